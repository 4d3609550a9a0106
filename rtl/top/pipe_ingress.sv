// ---------------------------------------------------------------------------
// pipe_ingress.sv   Request port, line hashing and class queues
// ---------------------------------------------------------------------------

module pipe_ingress
    import hubnerite_pkg::*;
(
    input  logic                 core_clk,
    input  logic                 port_clock,
    input  logic                 rst_n,
    // The block's raw core reset, read only by the assertions' disable
    // conditions, so that no check judges state before any reset has acted.
    input  logic                 check_rst_n,
    input  logic                 test_mode,

    input  logic                 pipe_req_valid,
    input  logic                 pipe_req_class,
    input  logic [63:0]          pipe_req_data,
    output logic [1:0]           pipe_req_credit,

    output logic [1:0][7:0]      head_target,
    output logic [1:0][63:0]     head_data,
    input  logic [1:0]           pop,

    output logic                 clock_request
);

    // -----------------------------------------------------------------------
    // Input port register
    // -----------------------------------------------------------------------
    logic        input_valid;
    logic        input_class;
    logic [63:0] input_data;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_class <= 1'b0;
            input_data  <= '0;
        end else begin
            input_valid <= pipe_req_valid;
            input_class <= pipe_req_class;
            input_data  <= pipe_req_data;
        end
    end

    // -----------------------------------------------------------------------
    // Class queues
    // -----------------------------------------------------------------------
    logic [2:0] input_shard;
    logic [1:0] push;
    logic [1:0] queue_not_empty;

    assign input_shard = line_shard(input_data[LINE_MSB:LINE_LSB]);
    assign push[0]     = input_valid & ~input_class;
    assign push[1]     = input_valid & input_class;

    for (genvar c = 0; c < 2; c++) begin : g_class
        message_queue #(
            .DEPTH (REQUEST_CREDITS)
        ) u_queue (
            .clock       (port_clock),
            .rst_n       (rst_n),
            .check_rst_n (check_rst_n),
            .test_mode   (test_mode),
            .push        (push[c]),
            .push_data   (input_data),
            .push_target (input_shard),
            .pop         (pop[c]),
            .head_data   (head_data[c]),
            .head_target (head_target[c]),
            .not_empty   (queue_not_empty[c])
        );
    end

    // -----------------------------------------------------------------------
    // Credit return
    // -----------------------------------------------------------------------
    // The owed count resets to the queue depth, so the first credits after
    // reset leave through the same path as the credits of freed slots.
    logic [1:0][2:0] credits_owed;

    for (genvar c = 0; c < 2; c++) begin : g_credit
        always_ff @(posedge port_clock) begin
            if (!rst_n) begin
                credits_owed[c]    <= 3'(REQUEST_CREDITS);
                pipe_req_credit[c] <= 1'b0;
            end else begin
                pipe_req_credit[c] <= (credits_owed[c] != 0) | pop[c];
                if (credits_owed[c] != 0 && !pop[c]) begin
                    credits_owed[c] <= credits_owed[c] - 1'b1;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Clock request
    // -----------------------------------------------------------------------
    assign clock_request = input_valid
                         | (|queue_not_empty)
                         | (|pipe_req_credit)
                         | (credits_owed[0] != 0)
                         | (credits_owed[1] != 0);

endmodule
