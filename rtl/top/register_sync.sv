// ---------------------------------------------------------------------------
// register_sync.sv   Register access handshake between reg_clk and core_clk
// ---------------------------------------------------------------------------

module register_sync (
    input  logic        reg_clk,
    input  logic        core_clk,
    input  logic        core_rst_n,

    // reg_clk side
    input  logic        request,
    input  logic        request_write,
    input  logic [15:0] request_addr,
    input  logic [31:0] request_wdata,
    output logic        acknowledge_synchronized,

    // core_clk side
    output logic        access_valid,
    output logic        access_write,
    output logic [15:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done
);

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------
    logic request_synchronized;
    logic acknowledge;

    sync_cell u_request_sync (
        .clock    (core_clk),
        .clear_n  (1'b1),
        .data_in  (request),
        .data_out (request_synchronized)
    );

    sync_cell u_acknowledge_sync (
        .clock    (reg_clk),
        .clear_n  (1'b1),
        .data_in  (acknowledge),
        .data_out (acknowledge_synchronized)
    );

    // -----------------------------------------------------------------------
    // Core side of the handshake
    // -----------------------------------------------------------------------
    // An access whose request falls before it completes was abandoned by a
    // register port reset. It finishes without an acknowledge, so that a
    // new request is not answered with the old access's data.
    logic active;
    logic abandoned;
    logic start;

    assign start = request_synchronized && !active && !acknowledge;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            access_write <= 1'b0;
            access_addr  <= '0;
            access_wdata <= '0;
        end else if (start) begin
            access_write <= request_write;
            access_addr  <= request_addr;
            access_wdata <= request_wdata;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            access_valid <= 1'b0;
            active       <= 1'b0;
            abandoned    <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            access_valid <= start;

            if (start) begin
                active <= 1'b1;
            end else if (access_done) begin
                active <= 1'b0;
            end

            if (start) begin
                abandoned <= 1'b0;
            end else if (active && !request_synchronized) begin
                abandoned <= 1'b1;
            end

            if (active && access_done) begin
                acknowledge <= !abandoned && request_synchronized;
            end else if (!request_synchronized) begin
                acknowledge <= 1'b0;
            end
        end
    end

endmodule
