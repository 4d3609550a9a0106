// ---------------------------------------------------------------------------
// shard_output.sv   Response queue and response credits
// ---------------------------------------------------------------------------

module shard_output
    import hubnerite_pkg::*;
(
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        push_possible,
    input  logic        push,
    input  logic [2:0]  push_target,
    input  logic [19:0] push_header,
    input  logic [31:0] push_line,

    output logic        rsp_valid,
    output logic [2:0]  rsp_target,
    output logic [63:0] rsp_data,
    input  logic        rsp_credit,

    output logic [2:0]  count,
    output logic        active
);

    localparam int DEPTH       = 4;
    localparam int CREDITS     = RESPONSE_CREDITS;
    localparam int CREDIT_BITS = $clog2(CREDITS + 1);

    // Only bits [63:44] and the line are ever nonzero in a response
    localparam int WIDTH = 3 + 20 + 32;

    logic             unit_clock;
    logic             unit_enable;
    logic [WIDTH-1:0] entry [DEPTH];
    logic [WIDTH-1:0] incoming;
    logic [CREDIT_BITS-1:0] credits;
    logic [CREDIT_BITS-1:0] credits_next;
    logic [2:0]       fill;
    logic [2:0]       count_next;

    // Unit clock
    assign unit_enable = !rst_n | push_possible | (count != 3'd0) | rsp_credit | (credits != CREDIT_BITS'(CREDITS));

    clock_gate unit_gate (
        .clock       (core_clk),
        .enable      (unit_enable),
        .test_enable (test_mode),
        .gated_clock (unit_clock)
    );

    // Queue
    assign incoming   = {push_target, push_header, push_line};
    assign fill       = count - {2'b00, rsp_valid};
    assign count_next = fill + {2'b00, push};

    always_ff @(posedge unit_clock) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= count_next;
        end
    end

    // Entry 0 drives the ports, and it is popped at the edge that ends a
    // cycle with rsp_valid high.
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic [WIDTH-1:0] shifted;

        if (slot < DEPTH - 1) begin : g_shift
            assign shifted = rsp_valid ? entry[slot + 1] : entry[slot];
        end else begin : g_last
            assign shifted = entry[slot];
        end

        always_ff @(posedge unit_clock) begin
            if (!rst_n) begin
                entry[slot] <= '0;
            end else if (push && fill == 3'(slot)) begin
                entry[slot] <= incoming;
            end else begin
                entry[slot] <= shifted;
            end
        end
    end

    assign rsp_target = entry[0][WIDTH-1 -: 3];
    assign rsp_data   = {entry[0][51:32], 12'd0, entry[0][31:0]};

    // Credits and send
    assign credits_next = credits - CREDIT_BITS'(rsp_valid) + CREDIT_BITS'(rsp_credit);

    always_ff @(posedge unit_clock) begin
        if (!rst_n) begin
            credits   <= CREDIT_BITS'(CREDITS);
            rsp_valid <= 1'b0;
        end else begin
            credits   <= credits_next;
            rsp_valid <= (count_next != 3'd0) & (credits_next != '0);
        end
    end

    assign active = (count != 3'd0) | (credits != CREDIT_BITS'(CREDITS));

    // Checks
    no_overflow : assert property (@(posedge core_clk) !rst_n || !push || fill != 3'(DEPTH));
    credit_limit : assert property (@(posedge core_clk) !rst_n || !rsp_credit || credits != CREDIT_BITS'(CREDITS) || rsp_valid);

endmodule
