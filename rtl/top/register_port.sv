// ---------------------------------------------------------------------------
// register_port.sv   Register port on reg_clk
// ---------------------------------------------------------------------------

module register_port (
    input  logic        reg_clk,
    input  logic        rst_n,
    input  logic        core_rst_n,

    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [15:0] csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,

    // Handshake with the core side
    output logic        request,
    output logic        request_write,
    output logic [15:0] request_addr,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] read_data
);

    typedef enum logic [1:0] {
        IDLE     = 2'd0,
        REQUEST  = 2'd1,
        RELEASE  = 2'd2
    } port_state_t;

    port_state_t state;
    logic        requested;
    logic        start;

    // -----------------------------------------------------------------------
    // Input port register
    // -----------------------------------------------------------------------
    // The port registers double as the held request toward the core side.
    // They reload in every state but REQUEST, so the old access, which the
    // initiator still drives in the cycle of csr_ack, has been replaced by
    // the time the handshake returns to IDLE.
    assign start = state == IDLE && requested && !acknowledge && core_rst_n;

    always_ff @(posedge reg_clk) begin
        if (!rst_n) begin
            requested     <= 1'b0;
            request_write <= 1'b0;
            request_addr  <= '0;
            request_wdata <= '0;
        end else if (state != REQUEST && !start) begin
            requested     <= csr_req;
            request_write <= csr_write;
            request_addr  <= csr_addr;
            request_wdata <= csr_wdata;
        end
    end

    // -----------------------------------------------------------------------
    // Four-phase handshake
    // -----------------------------------------------------------------------
    // A core reset drops the request of an access that has no csr_ack yet.
    // The initiator still holds csr_req, so the access starts again once the
    // core side is out of reset, and a write acts on the reset registers.
    // core_rst_n falls asynchronously, so each flop that it reaches may
    // decide differently at one edge. Every mix is safe. request falls
    // either way, csr_rdata loads without it, csr_ack in IDLE ends the
    // access as the initiator drops csr_req, and RELEASE without csr_ack
    // waits for the acknowledge to fall and starts the access again.
    always_ff @(posedge reg_clk) begin
        if (!rst_n) begin
            state     <= IDLE;
            request   <= 1'b0;
            csr_ack   <= 1'b0;
            csr_rdata <= '0;
        end else begin
            csr_ack <= 1'b0;
            case (state)
                IDLE: begin
                    request <= start;
                    if (start) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (acknowledge) begin
                        csr_rdata <= read_data;
                    end
                    if (!core_rst_n) begin
                        state   <= IDLE;
                        request <= 1'b0;
                    end else if (acknowledge) begin
                        state   <= RELEASE;
                        request <= 1'b0;
                        csr_ack <= 1'b1;
                    end
                end
                default: begin
                    if (!acknowledge) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
