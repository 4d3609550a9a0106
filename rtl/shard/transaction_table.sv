// ---------------------------------------------------------------------------
// transaction_table.sv   In-flight recall entries and line match
// ---------------------------------------------------------------------------

module transaction_table #(
    parameter int ENTRIES = 32
) (
    input  logic                 core_clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic                 update_possible,

    // Class 0 head
    input  logic [20:0]          class0_tag,
    input  logic [7:0]           class0_set,
    output logic [ENTRIES-1:0]   class0_match,
    output logic                 class0_victim,
    output logic [7:0]           class0_locks,

    // Class 1 head
    input  logic [20:0]          class1_tag,
    input  logic [7:0]           class1_set,
    input  logic [2:0]           class1_source,
    output logic [ENTRIES-1:0]   class1_complete,
    output logic [2:0]           complete_way,
    output logic [31:0]          complete_word,
    output logic [2:0]           complete_requester,
    output logic [7:0]           complete_id,
    output logic [20:0]          complete_tag,

    // Replay
    input  logic [ENTRIES-1:0]   peek_entry,
    output logic [20:0]          peek_tag,
    output logic [7:0]           peek_set,
    input  logic [7:0]           staged_set,
    input  logic [ENTRIES-1:0]   staged_entry,
    output logic [7:0]           staged_locks,
    output logic [ENTRIES-1:0]   draining,

    // Read stage, for the victim choice
    input  logic [7:0]           read_set,
    output logic [7:0]           read_locks,

    // Allocation and occupancy
    output logic [ENTRIES-1:0]   free_entry,
    output logic [5:0]           entries_in_use,

    // Updates
    input  logic                 load_valid,
    input  logic [ENTRIES-1:0]   load_entry,
    input  logic                 load_evict,
    input  logic [20:0]          load_tag,
    input  logic [20:0]          load_victim_tag,
    input  logic [7:0]           load_set,
    input  logic [2:0]           load_way,
    input  logic [2:0]           load_responder,
    input  logic [2:0]           load_requester,
    input  logic [7:0]           load_id,
    input  logic [31:0]          load_word,

    input  logic                 complete_valid,
    input  logic                 complete_keep,

    input  logic                 replay_start,

    input  logic                 clear_done,
    input  logic [7:0]           clear_done_set,
    input  logic [2:0]           clear_done_way,

    input  logic                 replay_done,
    input  logic [ENTRIES-1:0]   replay_done_entry,
    input  logic                 replay_done_free,
    input  logic                 replay_done_lock,
    input  logic                 replay_done_unlock,
    input  logic [2:0]           replay_done_way
);

    // Entry storage
    logic [ENTRIES-1:0]  valid;
    logic [ENTRIES-1:0]  recalling;
    logic [ENTRIES-1:0]  evict;
    logic [ENTRIES-1:0]  replaying;
    logic [ENTRIES-1:0]  locked;
    logic [20:0]         line_tag     [ENTRIES];
    logic [20:0]         victim_tag   [ENTRIES];
    logic [7:0]          entry_set    [ENTRIES];
    logic [2:0]          way          [ENTRIES];
    logic [2:0]          responder    [ENTRIES];
    logic [2:0]          requester    [ENTRIES];
    logic [7:0]          request_id   [ENTRIES];
    logic [31:0]         word         [ENTRIES];

    logic                unit_clock;
    logic                unit_enable;

    // Unit clock
    assign unit_enable = !rst_n | update_possible;

    clock_gate unit_gate (
        .clock       (core_clk),
        .enable      (unit_enable),
        .test_enable (test_mode),
        .gated_clock (unit_clock)
    );

    // Match
    always_comb begin
        class0_victim = 1'b0;
        class0_locks  = '0;
        staged_locks  = '0;
        read_locks    = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            logic class0_set_equal;
            logic class1_set_equal;
            logic [7:0] lock;
            lock                   = {7'd0, locked[entry]} << way[entry];
            class0_set_equal       = valid[entry] & (entry_set[entry] == class0_set);
            class1_set_equal       = valid[entry] & (entry_set[entry] == class1_set);
            class0_match[entry]    = class0_set_equal & (line_tag[entry] == class0_tag);
            class0_victim          = class0_victim | (class0_set_equal & recalling[entry] & evict[entry] & (victim_tag[entry] == class0_tag));
            class1_complete[entry] = class1_set_equal & recalling[entry] & (responder[entry] == class1_source)
                                   & ((evict[entry] ? victim_tag[entry] : line_tag[entry]) == class1_tag);
            if (class0_set_equal) begin
                class0_locks = class0_locks | lock;
            end
            if (valid[entry] && !staged_entry[entry] && entry_set[entry] == staged_set) begin
                staged_locks = staged_locks | lock;
            end
            if (valid[entry] && entry_set[entry] == read_set) begin
                read_locks = read_locks | lock;
            end
        end
    end

    // Selected entry fields
    always_comb begin
        complete_way       = '0;
        complete_word      = '0;
        complete_requester = '0;
        complete_id        = '0;
        complete_tag       = '0;
        peek_tag           = '0;
        peek_set           = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            complete_way       = complete_way       | (way[entry]        & {3{class1_complete[entry]}});
            complete_word      = complete_word      | (word[entry]       & {32{class1_complete[entry]}});
            complete_requester = complete_requester | (requester[entry]  & {3{class1_complete[entry]}});
            complete_id        = complete_id        | (request_id[entry] & {8{class1_complete[entry]}});
            complete_tag       = complete_tag       | (line_tag[entry]   & {21{class1_complete[entry]}});
            peek_tag           = peek_tag           | (line_tag[entry]   & {21{peek_entry[entry]}});
            peek_set           = peek_set           | (entry_set[entry]  & {8{peek_entry[entry]}});
        end
    end

    // Free entry and occupancy
    always_comb begin
        free_entry = '0;
        for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
            if (!valid[entry]) begin
                free_entry        = '0;
                free_entry[entry] = 1'b1;
            end
        end
    end

    always_comb begin
        entries_in_use = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            entries_in_use = entries_in_use + 6'(valid[entry]);
        end
    end

    assign draining = valid & ~recalling & ~replaying;

    // Entry updates
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic load_here;
        logic complete_here;
        logic start_here;
        logic done_here;
        logic unlock_here;

        assign load_here     = load_valid & load_entry[entry];
        assign complete_here = complete_valid & class1_complete[entry];
        assign start_here    = replay_start & staged_entry[entry];
        assign done_here     = replay_done & replay_done_entry[entry];

        // A cleared way holds no line, so a draining entry's lock on it goes.
        // A recall in flight keeps it, since its completion writes the way.
        assign unlock_here   = clear_done & valid[entry] & !recalling[entry] & (entry_set[entry] == clear_done_set)
                             & (way[entry] == clear_done_way);

        always_ff @(posedge unit_clock) begin
            if (!rst_n) begin
                valid[entry]      <= 1'b0;
                recalling[entry]  <= 1'b0;
                evict[entry]      <= 1'b0;
                replaying[entry]  <= 1'b0;
                locked[entry]     <= 1'b0;
                line_tag[entry]   <= '0;
                victim_tag[entry] <= '0;
                entry_set[entry]  <= '0;
                way[entry]        <= '0;
                responder[entry]  <= '0;
                requester[entry]  <= '0;
                request_id[entry] <= '0;
                word[entry]       <= '0;
            end else if (load_here) begin
                valid[entry]      <= 1'b1;
                recalling[entry]  <= 1'b1;
                evict[entry]      <= load_evict;
                replaying[entry]  <= 1'b0;
                locked[entry]     <= 1'b1;
                line_tag[entry]   <= load_tag;
                victim_tag[entry] <= load_victim_tag;
                entry_set[entry]  <= load_set;
                way[entry]        <= load_way;
                responder[entry]  <= load_responder;
                requester[entry]  <= load_requester;
                request_id[entry] <= load_id;
                word[entry]       <= load_word;
            end else if (complete_here) begin
                valid[entry]     <= complete_keep;
                recalling[entry] <= 1'b0;
                evict[entry]     <= 1'b0;
            end else if (start_here) begin
                replaying[entry] <= 1'b1;
            end else if (done_here) begin
                valid[entry]     <= !replay_done_free;
                replaying[entry] <= 1'b0;
                if (replay_done_lock) begin
                    locked[entry] <= 1'b1;
                    way[entry]    <= replay_done_way;
                end else if (replay_done_unlock) begin
                    locked[entry] <= 1'b0;
                end
            end else if (unlock_here) begin
                locked[entry] <= 1'b0;
            end
        end
    end

    // Checks
    one_completion : assert property (@(posedge core_clk) !rst_n || (class1_complete & (class1_complete - 1'b1)) == '0);
    one_match : assert property (@(posedge core_clk) !rst_n || (class0_match & (class0_match - 1'b1)) == '0);
    load_target : assert property (@(posedge core_clk) !rst_n || !load_valid || ((load_entry != '0) && (load_entry & (load_entry - 1'b1)) == '0));

endmodule
