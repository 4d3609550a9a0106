// ---------------------------------------------------------------------------
// control_registers.sv   Top registers and register bus to the shards
// ---------------------------------------------------------------------------

module control_registers (
    input  logic             core_clk,
    input  logic             rst_n,

    // Access from the register port
    input  logic             access_valid,
    input  logic             access_write,
    input  logic [15:0]      access_addr,
    input  logic [31:0]      access_wdata,
    output logic             access_done,
    output logic [31:0]      access_rdata,

    // Register bus to the shards
    output logic [7:0]       shard_csr_req,
    output logic             shard_csr_write,
    output logic [3:0]       shard_csr_addr,
    output logic [31:0]      shard_csr_wdata,
    input  logic [7:0]       shard_csr_ack,
    input  logic [7:0][31:0] shard_csr_rdata,
    output logic [7:0]       shard_pending,

    output logic             force_clocks
);

    // -----------------------------------------------------------------------
    // Address map
    // -----------------------------------------------------------------------
    localparam logic [15:0] ADDRESS_IDENTITY     = 16'h0000;
    localparam logic [15:0] ADDRESS_CONTROL      = 16'h0001;
    localparam logic [15:0] ADDRESS_STATUS       = 16'h0002;
    localparam logic [15:0] ADDRESS_SCRATCH      = 16'h0003;
    localparam logic [3:0]  OFFSET_SHARD_STATUS  = 4'h9;
    localparam logic [31:0] IDENTITY_VALUE       = 32'h4855_4244;

    logic        shard_access;
    logic        status_access;
    logic [7:0]  shard_select;
    logic [31:0] top_read_data;
    logic [31:0] scratch;
    logic        status_read;
    logic        valid_top_access;

    assign shard_access  = access_addr[15:11] == 5'b00010 && access_addr[7:0] <= 8'h09;
    assign status_access = access_addr == ADDRESS_STATUS && !access_write;
    assign shard_select  = 8'(1) << access_addr[10:8];
    assign valid_top_access = access_valid && !status_access && !shard_access;

    always_comb begin
        case (access_addr)
            ADDRESS_IDENTITY: top_read_data = IDENTITY_VALUE;
            ADDRESS_CONTROL:  top_read_data = {31'b0, force_clocks};
            ADDRESS_SCRATCH:  top_read_data = scratch;
            default:          top_read_data = '0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Top registers
    // -----------------------------------------------------------------------
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            force_clocks <= 1'b0;
            scratch      <= '0;
        end else if (access_valid && access_write) begin
            if (access_addr == ADDRESS_CONTROL) begin
                force_clocks <= access_wdata[0];
            end
            if (access_addr == ADDRESS_SCRATCH) begin
                scratch <= access_wdata;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Shard register bus
    // -----------------------------------------------------------------------
    // STATUS is assembled from SHARD_STATUS[0] of every shard, read from all
    // eight buses at once.
    logic [7:0]  answered;
    logic [7:0]  remaining;
    logic [31:0] answer_data;
    logic [7:0]  answer_status;

    assign answered  = shard_pending & shard_csr_ack;
    assign remaining = shard_pending & ~shard_csr_ack;

    always_comb begin
        answer_data = '0;
        for (int s = 0; s < 8; s++) begin
            answer_data = answer_data | ({32{answered[s]}} & shard_csr_rdata[s]);
        end
    end

    for (genvar s = 0; s < 8; s++) begin : g_status
        assign answer_status[s] = answered[s] & shard_csr_rdata[s][0];
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            shard_csr_req   <= '0;
            shard_csr_write <= 1'b0;
            shard_csr_addr  <= '0;
            shard_csr_wdata <= '0;
            shard_pending   <= '0;
            status_read     <= 1'b0;
        end else begin
            shard_csr_req <= '0;
            if (access_valid && status_access) begin
                shard_csr_req   <= '1;
                shard_csr_write <= 1'b0;
                shard_csr_addr  <= OFFSET_SHARD_STATUS;
                shard_pending   <= '1;
                status_read     <= 1'b1;
            end else if (access_valid && shard_access) begin
                shard_csr_req   <= shard_select;
                shard_csr_write <= access_write;
                shard_csr_addr  <= access_addr[3:0];
                shard_csr_wdata <= access_wdata;
                shard_pending   <= shard_select;
                status_read     <= 1'b0;
            end else begin
                shard_pending <= remaining;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Completion
    // -----------------------------------------------------------------------
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            access_done <= 1'b0;
        end else begin
            access_done <= valid_top_access | (!access_valid && shard_pending != 0 && remaining == 0);
        end
    end

    // The read data keeps its value over a core reset, so that the register
    // port, which sees the reset a little later, never loads a cleared value.
    always_ff @(posedge core_clk) begin
        if (access_valid && (status_access || shard_access)) begin
            access_rdata <= '0;
        end else if (access_valid) begin
            access_rdata <= top_read_data;
        end else if (shard_pending != 0) begin
            access_rdata <= access_rdata | (status_read ? {24'b0, answer_status} : answer_data);
        end
    end

endmodule
