// ---------------------------------------------------------------------------
// pipe_egress.sv   Response port and response credit counter
// ---------------------------------------------------------------------------

module pipe_egress (
    input  logic        core_clk,
    input  logic        port_clock,
    input  logic        rst_n,
    // The block's raw core reset, read only by the assertions' disable
    // conditions, so that no check judges state before any reset has acted.
    input  logic        check_rst_n,
    input  logic        test_mode,

    input  logic        response_valid,
    input  logic [63:0] response_data,
    output logic        credit_available,

    output logic        pipe_rsp_valid,
    output logic [63:0] pipe_rsp_data,
    input  logic        pipe_rsp_credit,

    output logic        clock_request
);

    // -----------------------------------------------------------------------
    // Credit input port register
    // -----------------------------------------------------------------------
    logic credit_returned;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            credit_returned <= 1'b0;
        end else begin
            credit_returned <= pipe_rsp_credit;
        end
    end

    // -----------------------------------------------------------------------
    // Response credit counter
    // -----------------------------------------------------------------------
    logic [3:0] credit_count;
    logic [3:0] next_count;

    always_comb begin
        next_count = credit_count;
        if (credit_returned && !response_valid && credit_count != 4'd15) begin
            next_count = credit_count + 1'b1;
        end else if (response_valid && !credit_returned) begin
            next_count = credit_count - 1'b1;
        end
    end

    always_ff @(posedge port_clock) begin
        if (!rst_n) begin
            credit_count     <= '0;
            credit_available <= 1'b0;
        end else begin
            credit_count     <= next_count;
            credit_available <= next_count != 0;
        end
    end

    // -----------------------------------------------------------------------
    // Output port register
    // -----------------------------------------------------------------------
    logic load_enable;
    logic load_clock;

    always_ff @(posedge port_clock) begin
        if (!rst_n) begin
            pipe_rsp_valid <= 1'b0;
        end else begin
            pipe_rsp_valid <= response_valid;
        end
    end

    // The data register holds between responses behind its own gate
    assign load_enable = ~rst_n | response_valid;

    clock_gate u_load_gate (
        .clock       (port_clock),
        .enable      (load_enable),
        .test_enable (test_mode),
        .gated_clock (load_clock)
    );

    always_ff @(posedge load_clock) begin
        if (!rst_n) begin
            pipe_rsp_data <= '0;
        end else begin
            pipe_rsp_data <= response_data;
        end
    end

    assign clock_request = credit_returned | pipe_rsp_valid;

    // Credit discipline
    no_send_without_credit: assert property (@(posedge port_clock) disable iff (!rst_n || !check_rst_n) !(response_valid && !credit_available));

endmodule
