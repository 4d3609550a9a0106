// ---------------------------------------------------------------------------
// message_queue.sv   Flow-through message queue with one-hot head target
// ---------------------------------------------------------------------------

module message_queue #(
    parameter int DEPTH = 4
) (
    input  logic        clock,
    input  logic        rst_n,
    // The block's raw core reset, read only by the assertions' disable
    // conditions, so that no check judges state before any reset has acted.
    input  logic        check_rst_n,
    input  logic        test_mode,
    input  logic        push,
    input  logic [63:0] push_data,
    input  logic [2:0]  push_target,
    input  logic        pop,
    output logic [63:0] head_data,
    output logic [7:0]  head_target,
    output logic        not_empty
);

    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [DEPTH-1:0][63:0]   entry_data;
    logic [DEPTH-1:0][2:0]    entry_target;
    logic [DEPTH-1:0]         read_select;
    logic [DEPTH-1:0]         write_select;
    logic [DEPTH-1:0]         following_select;
    logic [COUNT_BITS-1:0]    count;

    logic [2:0]               following_target;
    logic [7:0]               push_onehot;
    logic [7:0]               following_onehot;
    logic [7:0]               target_if_pop;
    logic [7:0]               target_if_hold;

    // Storage
    // Each entry has its own clock gate instead of a load enable. The gates
    // are open during reset, and all entries share one cleared write bus.
    logic [63:0] write_data;
    logic [2:0]  write_target;

    assign write_data   = rst_n ? push_data : '0;
    assign write_target = rst_n ? push_target : '0;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        write_enable;
        logic        entry_clock;
        logic [63:0] stored_data;
        logic [2:0]  stored_target;

        assign write_enable = ~rst_n | (push & write_select[i]);

        clock_gate u_gate (
            .clock       (clock),
            .enable      (write_enable),
            .test_enable (test_mode),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored_data   <= write_data;
            stored_target <= write_target;
        end

        assign entry_data[i]   = stored_data;
        assign entry_target[i] = stored_target;
    end

    // Pointers and occupancy
    // Both pointers are one-hot, so that the read select and the entry gate
    // enables come straight from flops.
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            read_select  <= DEPTH'(1);
            write_select <= DEPTH'(1);
            count        <= '0;
        end else begin
            if (pop) begin
                read_select <= following_select;
            end
            if (push) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    // Registered one-hot head target
    // The head target is kept in its own register so that the crossbar
    // requests leave the queue straight from flops. Both successors are
    // prepared ahead of the late pop.
    assign following_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    assign push_onehot      = 8'(1) << push_target;
    assign following_onehot = 8'(1) << following_target;

    always_comb begin
        following_target = '0;
        head_data        = '0;
        for (int i = 0; i < DEPTH; i++) begin
            following_target = following_target | ({3{following_select[i]}} & entry_target[i]);
            head_data        = head_data | ({64{read_select[i]}} & entry_data[i]);
        end
    end

    always_comb begin
        if (count > 1) begin
            target_if_pop = following_onehot;
        end else if (push) begin
            target_if_pop = push_onehot;
        end else begin
            target_if_pop = '0;
        end
        if (count != 0) begin
            target_if_hold = head_target;
        end else if (push) begin
            target_if_hold = push_onehot;
        end else begin
            target_if_hold = '0;
        end
    end

    always_ff @(posedge clock) begin
        if (!rst_n) begin
            head_target <= '0;
        end else begin
            head_target <= pop ? target_if_pop : target_if_hold;
        end
    end

    assign not_empty = count != 0;

    // Credit discipline
    no_overflow: assert property (@(posedge clock) disable iff (!rst_n || !check_rst_n) !(push && !pop && count == COUNT_BITS'(DEPTH)));
    no_underflow: assert property (@(posedge clock) disable iff (!rst_n || !check_rst_n) !(pop && head_target == '0));

endmodule
