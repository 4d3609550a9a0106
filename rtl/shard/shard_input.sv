// ---------------------------------------------------------------------------
// shard_input.sv   Class queues and request credit return
// ---------------------------------------------------------------------------

module shard_input
    import hubnerite_pkg::*;
(
    input  logic                core_clk,
    input  logic                rst_n,
    input  logic                test_mode,

    input  logic                req_valid,
    input  logic                req_class,
    input  logic [2:0]          req_source,
    input  logic [63:0]         req_data,
    output logic [1:0]          req_credit,

    output logic [1:0]          head_valid,
    output logic [1:0][3:0]     head_opcode,
    output logic [1:0]          head_bad_opcode,
    output logic [1:0][7:0]     head_id,
    output logic [1:0][2:0]     head_source,
    output logic [1:0][20:0]    head_tag,
    output logic [1:0][7:0]     head_set,
    input  logic [1:0]          pop,

    output logic                active
);

    localparam int WIDTH = 45;

    logic                   unit_clock;
    logic                   unit_enable;
    logic [WIDTH-1:0]       incoming [2];
    logic [WIDTH-1:0]       head [2];
    logic [1:0]             push;
    logic [1:0]             owing;

    // Unit clock
    assign unit_enable = !rst_n | req_valid | (|head_valid) | (|owing) | (|req_credit);

    clock_gate unit_gate (
        .clock       (core_clk),
        .enable      (unit_enable),
        .test_enable (test_mode),
        .gated_clock (unit_clock)
    );

    // Message capture
    logic [3:0]  request_opcode;
    logic [20:0] request_tag;
    logic        class0_opcode_good;
    logic        class1_opcode_good;

    assign request_opcode     = req_data[OPCODE_MSB:OPCODE_LSB];
    assign request_tag        = req_data[31:11];
    assign class0_opcode_good = (request_opcode == OP_ACQUIRE) | (request_opcode == OP_RELEASE) | (request_opcode == OP_WRITEBACK);
    assign class1_opcode_good = (request_opcode == OP_ACK_CLEAN) | (request_opcode == OP_ACK_DIRTY) | (request_opcode == OP_ACK_ABSENT);

    assign incoming[0] = {!class0_opcode_good, request_opcode, req_data[ID_MSB:ID_LSB], req_source, request_tag, line_set(req_data[31:0])};
    assign incoming[1] = {!class1_opcode_good, request_opcode, req_data[ID_MSB:ID_LSB], req_source, request_tag, line_set(req_data[31:0])};

    assign push[0] = req_valid & !req_class;
    assign push[1] = req_valid & req_class;

    // Class queues
    for (genvar queue = 0; queue < 2; queue++) begin : g_queue
        localparam int DEPTH      = (queue == 0) ? CLASS0_SLOTS : CLASS1_SLOTS;
        localparam int COUNT_BITS = $clog2(DEPTH + 1);

        logic [WIDTH-1:0]      entry [DEPTH];
        logic [COUNT_BITS-1:0] count;
        logic [COUNT_BITS-1:0] fill;
        logic [COUNT_BITS-1:0] owed;

        assign fill = count - COUNT_BITS'(pop[queue]);

        always_ff @(posedge unit_clock) begin
            if (!rst_n) begin
                count <= '0;
            end else begin
                count <= fill + COUNT_BITS'(push[queue]);
            end
        end

        // The head is entry 0, so a message that arrives at an empty queue
        // is issued from the same register that captured it.
        for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
            logic [WIDTH-1:0] shifted;

            if (slot < DEPTH - 1) begin : g_shift
                assign shifted = pop[queue] ? entry[slot + 1] : entry[slot];
            end else begin : g_last
                assign shifted = entry[slot];
            end

            always_ff @(posedge unit_clock) begin
                if (!rst_n) begin
                    entry[slot] <= '0;
                end else if (push[queue] && fill == COUNT_BITS'(slot)) begin
                    entry[slot] <= incoming[queue];
                end else begin
                    entry[slot] <= shifted;
                end
            end
        end

        assign head[queue]            = entry[0];
        assign head_valid[queue]      = count != '0;
        assign head_bad_opcode[queue] = head[queue][44];
        assign head_opcode[queue]     = head[queue][43:40];
        assign head_id[queue]         = head[queue][39:32];
        assign head_source[queue]     = head[queue][31:29];
        assign head_tag[queue]        = head[queue][28:8];
        assign head_set[queue]        = head[queue][7:0];

        // Credit return
        always_ff @(posedge unit_clock) begin
            if (!rst_n) begin
                owed              <= COUNT_BITS'(DEPTH);
                req_credit[queue] <= 1'b0;
            end else begin
                owed              <= owed - COUNT_BITS'(owed != '0) + COUNT_BITS'(pop[queue]);
                req_credit[queue] <= owed != '0;
            end
        end

        assign owing[queue] = owed != '0;

        // Checks
        no_overflow : assert property (@(posedge core_clk) !rst_n || !push[queue] || fill != COUNT_BITS'(DEPTH));
        no_underflow : assert property (@(posedge core_clk) !rst_n || !pop[queue] || head_valid[queue]);
    end

    assign active = (|head_valid) | (|owing) | (|req_credit);

endmodule
