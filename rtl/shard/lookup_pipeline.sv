// ---------------------------------------------------------------------------
// lookup_pipeline.sv   Issue, read, decide and write of the shard
// ---------------------------------------------------------------------------

module lookup_pipeline
    import hubnerite_pkg::*;
#(
    parameter int ENTRIES = 32
) (
    input  logic                     core_clk,
    input  logic                     rst_n,
    input  logic                     test_mode,

    // Class queue heads
    input  logic [1:0]               head_valid,
    input  logic [1:0][44:0]         head_message,
    output logic [1:0]               pop,

    // Transaction table match
    input  logic [ENTRIES-1:0]       class0_match,
    input  logic                     class0_victim,
    input  logic [7:0]               class0_locks,
    input  logic [ENTRIES-1:0]       class1_complete,
    input  logic [2:0]               complete_way,
    input  logic [31:0]              complete_word,
    input  logic [2:0]               complete_requester,
    input  logic [7:0]               complete_id,
    input  logic [20:0]              complete_tag,
    input  logic [ENTRIES-1:0]       free_entry,
    input  logic [5:0]               entries_in_use,
    output logic [7:0]               read_set,
    input  logic [7:0]               read_locks,

    // Transaction table updates
    output logic                     load_valid,
    output logic [ENTRIES-1:0]       load_entry,
    output logic                     load_evict,
    output logic [20:0]              load_tag,
    output logic [20:0]              load_victim_tag,
    output logic [7:0]               load_set,
    output logic [2:0]               load_way,
    output logic [2:0]               load_responder,
    output logic [2:0]               load_requester,
    output logic [7:0]               load_id,
    output logic [31:0]              load_word,
    output logic                     complete_valid,
    output logic                     complete_keep,
    output logic                     replay_done,
    output logic [ENTRIES-1:0]       replay_done_entry,
    output logic                     replay_done_free,
    output logic                     replay_done_lock,
    output logic                     replay_done_unlock,
    output logic [2:0]               replay_done_way,
    output logic                     clear_done,
    output logic [7:0]               clear_done_set,
    output logic [2:0]               clear_done_way,

    // Wait queue
    input  logic [ENTRIES-1:0]       waiting,
    input  logic                     slot_available,
    output logic                     link_valid,
    output logic [ENTRIES-1:0]       link_entry,

    // Replay from a wait queue
    input  logic                     staged_valid,
    input  logic [44:0]              staged_message,
    input  logic [ENTRIES-1:0]       staged_entry,
    input  logic [7:0]               staged_locks,
    output logic                     staged_blocked,
    output logic                     staged_taken,

    // Victim choice
    output logic [7:0]               victim_candidates,
    input  logic [7:0]               victim,
    output logic                     eviction,

    // Registers
    input  logic                     clear_pending,
    input  logic [7:0]               clear_set,
    input  logic [2:0]               clear_way,
    output logic                     clear_taken,
    output logic                     event_enable,
    output logic                     count_lookup,
    output logic                     count_recall,
    output logic                     count_eviction,
    output logic [3:0]               count_corrected,
    output logic [3:0]               count_double,
    output logic                     count_hard,
    output logic                     log_valid,
    output logic [1:0]               log_kind,
    output logic [2:0]               log_way,
    output logic [7:0]               log_set,
    output logic                     initialized,

    // Directory ways
    output logic [7:0]               sram_chip_enable,
    output logic [7:0]               sram_write_enable,
    output logic [7:0]               sram_address,
    output logic [7:0][31:0]         sram_write_data,
    input  logic [7:0][31:0]         sram_read_data,

    // Responses
    input  logic [2:0]               output_count,
    output logic                     push_valid,
    output logic [2:0]               push_target,
    output logic [19:0]              push_header,
    output logic [31:0]              push_line,

    output logic                     active
);

    // Operations
    localparam logic OPERATION_LOOKUP = 1'b0;
    localparam logic OPERATION_CLEAR  = 1'b1;

    // Word constants
    localparam logic [31:0] INVALID_WORD = 32'h0000_0000;

    // Message fields
    localparam int BAD    = 44;
    localparam int OPCODE = 40;
    localparam int ID     = 32;
    localparam int SOURCE = 29;
    localparam int TAG    = 8;

    function automatic logic [31:0] rebuild_line(input logic [20:0] tag, input logic [7:0] set);
        rebuild_line = {tag, set ^ fold8(tag), fold3(tag)};
    endfunction

    function automatic logic [19:0] header(input logic [3:0] opcode, input logic [7:0] id, input logic [2:0] owner,
                                           input logic evict, input logic stale, input logic [2:0] code);
        header = {opcode, id, owner, evict, stale, code};
    endfunction

    // -----------------------------------------------------------------------
    // State
    // -----------------------------------------------------------------------

    logic                  unit_clock;
    logic                  unit_enable;

    // Initialization sweep
    logic [8:0]            sweep;

    // Read stage
    logic                  read_valid;
    logic                  read_operation;
    logic                  read_replay;
    logic                  read_held;
    logic [44:0]           read_message;
    logic [ENTRIES-1:0]    read_entry;
    logic [2:0]            read_clear_way;

    // Decide stage
    logic                  decide_valid;
    logic                  decide_operation;
    logic                  decide_replay;
    logic                  decide_held;
    logic [44:0]           decide_message;
    logic [ENTRIES-1:0]    decide_entry;
    logic [2:0]            decide_clear_way;
    logic [7:0][31:0]      decide_word;
    logic [31:0]           decide_install_word;
    logic [7:0]            decide_locks;

    // Held ECC replay
    logic                  held_valid;
    logic                  held_operation;
    logic                  held_replay;
    logic [44:0]           held_message;
    logic [ENTRIES-1:0]    held_entry;
    logic [2:0]            held_clear_way;
    logic [7:0][31:0]      held_word;

    // Message cancelled while the held replay was in use
    logic                  retry_valid;
    logic                  retry_operation;
    logic                  retry_replay;
    logic [44:0]           retry_message;
    logic [ENTRIES-1:0]    retry_entry;
    logic [2:0]            retry_clear_way;

    // Last corrected way
    logic                  corrected_valid;
    logic [7:0]            corrected_set;
    logic [2:0]            corrected_way;

    // Unit clock
    assign unit_enable = !rst_n | !initialized | (|head_valid) | staged_valid | clear_pending
                       | read_valid | decide_valid | held_valid | retry_valid;

    clock_gate unit_gate (
        .clock       (core_clk),
        .enable      (unit_enable),
        .test_enable (test_mode),
        .gated_clock (unit_clock)
    );

    // -----------------------------------------------------------------------
    // Issue
    // -----------------------------------------------------------------------

    logic [44:0]  class0_message;
    logic [44:0]  class1_message;
    logic [7:0]   class0_set;
    logic [7:0]   class1_set;
    logic [7:0]   retry_set;
    logic [7:0]   held_set;
    logic [7:0]   staged_set;
    logic         write_slot_open;
    logic         output_room;
    logic [2:0]   responses_in_flight;
    logic [2:0]   allocations_in_flight;
    logic         entry_available;

    assign class0_message = head_message[0];
    assign class1_message = head_message[1];
    assign class0_set     = class0_message[7:0];
    assign class1_set     = class1_message[7:0];
    assign retry_set      = retry_message[7:0];
    assign held_set       = held_message[7:0];
    assign staged_set     = staged_message[7:0];

    function automatic logic set_busy(input logic [7:0] set);
        set_busy = (read_valid & (read_message[7:0] == set))
                 | (decide_valid & (decide_message[7:0] == set))
                 | (held_valid & (held_set == set))
                 | (retry_valid & (retry_set == set));
    endfunction

    // A read at the next edge is allowed only if Decide holds no lookup,
    // because that lookup owns the next edge for its write.
    assign write_slot_open = initialized & !decide_valid;

    // Responses and allocations owed by the messages in flight
    always_comb begin
        responses_in_flight   = {2'b00, read_valid & (read_operation == OPERATION_LOOKUP)}
                              + {2'b00, decide_valid & (decide_operation == OPERATION_LOOKUP)}
                              + {2'b00, held_valid & (held_operation == OPERATION_LOOKUP)}
                              + {2'b00, retry_valid & (retry_operation == OPERATION_LOOKUP)};
        allocations_in_flight = {2'b00, read_valid & (read_operation == OPERATION_LOOKUP) & !read_replay}
                              + {2'b00, decide_valid & (decide_operation == OPERATION_LOOKUP) & !decide_replay}
                              + {2'b00, held_valid & (held_operation == OPERATION_LOOKUP) & !held_replay}
                              + {2'b00, retry_valid & (retry_operation == OPERATION_LOOKUP) & !retry_replay};
    end

    assign output_room     = ({1'b0, output_count} + {1'b0, responses_in_flight}) < 4'd4;
    assign entry_available = ({1'b0, entries_in_use} + {4'd0, allocations_in_flight}) < 7'(ENTRIES);

    // Candidates
    logic class1_ready;
    logic class1_completes;
    logic held_ready;
    logic retry_ready;
    logic clear_ready;
    logic replay_ready;
    logic class0_linked;
    logic class0_bad;
    logic class0_free;
    logic class0_ready;
    logic class0_link;
    logic class0_error;

    assign class1_ready     = head_valid[1] & write_slot_open & output_room & !set_busy(class1_set);
    assign class1_completes = !class1_message[BAD] & (|class1_complete);

    assign held_ready  = held_valid & write_slot_open
                       & !(read_valid & (read_message[7:0] == held_set));
    assign retry_ready = retry_valid & write_slot_open & !held_valid
                       & !(read_valid & (read_message[7:0] == retry_set));
    assign clear_ready = clear_pending & write_slot_open & !set_busy(clear_set);

    assign staged_blocked = staged_valid & (staged_locks == 8'hFF);
    assign replay_ready   = staged_valid & write_slot_open & output_room & !set_busy(staged_set) & !staged_blocked;

    // A class 0 head for an eviction's victim line waits for the completion,
    // so that every wait queue holds one line. A bad opcode for a line with
    // an entry is linked and answered at its replay, to keep the line's
    // responses in arrival order.
    assign class0_linked = |class0_match;
    assign class0_free   = head_valid[0] & initialized & !set_busy(class0_set) & !class0_victim;
    assign class0_bad    = class0_message[BAD];
    assign class0_error  = class0_bad & !class0_linked;
    assign class0_link   = class0_linked & slot_available;
    assign class0_ready  = class0_free & (class0_link
                         | (class0_error & write_slot_open & output_room)
                         | (!class0_bad & !class0_linked & write_slot_open & output_room
                            & entry_available & (class0_locks != 8'hFF)));

    // One candidate per cycle, in priority order
    logic take_class1;
    logic take_held;
    logic take_retry;
    logic take_clear;
    logic take_replay;
    logic take_class0;
    logic take_read;

    assign take_held   = held_ready;
    assign take_class1 = !held_ready & class1_ready;
    assign take_retry  = !held_ready & !class1_ready & retry_ready;
    assign take_clear  = !held_ready & !class1_ready & !retry_ready & clear_ready;
    assign take_replay = !held_ready & !class1_ready & !retry_ready & !clear_ready & replay_ready;
    assign take_class0 = !held_ready & !class1_ready & !retry_ready & !clear_ready & !replay_ready & class0_ready;

    assign take_read = take_retry | take_clear | take_replay | (take_class0 & !class0_bad & !class0_linked);

    assign pop[1]       = take_class1;
    assign pop[0]       = take_class0;
    assign clear_taken  = take_clear;
    assign staged_taken = take_replay;

    assign link_valid = take_class0 & class0_link;
    assign link_entry = class0_match;

    // Completion
    assign complete_valid = take_class1 & class1_completes;
    assign complete_keep  = |(class1_complete & waiting);

    // -----------------------------------------------------------------------
    // Read stage
    // -----------------------------------------------------------------------

    always_ff @(posedge unit_clock) begin
        if (!rst_n) begin
            read_valid     <= 1'b0;
            read_operation <= OPERATION_LOOKUP;
            read_replay    <= 1'b0;
            read_held      <= 1'b0;
            read_message   <= '0;
            read_entry     <= '0;
            read_clear_way <= '0;
        end else begin
            read_valid <= take_held | take_read;
            read_held  <= take_held;
            if (take_held) begin
                read_operation <= held_operation;
                read_replay    <= held_replay;
                read_message   <= held_message;
                read_entry     <= held_entry;
                read_clear_way <= held_clear_way;
            end else if (take_retry) begin
                read_operation <= retry_operation;
                read_replay    <= retry_replay;
                read_message   <= retry_message;
                read_entry     <= retry_entry;
                read_clear_way <= retry_clear_way;
            end else if (take_clear) begin
                read_operation <= OPERATION_CLEAR;
                read_replay    <= 1'b0;
                read_message   <= {37'd0, clear_set};
                read_entry     <= '0;
                read_clear_way <= clear_way;
            end else if (take_replay) begin
                read_operation <= OPERATION_LOOKUP;
                read_replay    <= 1'b1;
                read_message   <= staged_message;
                read_entry     <= staged_entry;
                read_clear_way <= '0;
            end else if (take_class0) begin
                read_operation <= OPERATION_LOOKUP;
                read_replay    <= 1'b0;
                read_message   <= class0_message;
                read_entry     <= '0;
                read_clear_way <= '0;
            end
        end
    end

    // Install word, encoded while the lookup is in Read
    logic [31:0] read_install_word;

    secded_encoder install_encoder (
        .data ({read_message[SOURCE +: 3], 2'(STATE_OWNED), read_message[TAG +: 21]}),
        .word (read_install_word)
    );

    assign read_set = read_message[7:0];

    // -----------------------------------------------------------------------
    // Decide stage
    // -----------------------------------------------------------------------

    logic cancel;

    always_ff @(posedge unit_clock) begin
        if (!rst_n) begin
            decide_valid        <= 1'b0;
            decide_operation    <= OPERATION_LOOKUP;
            decide_replay       <= 1'b0;
            decide_held         <= 1'b0;
            decide_message      <= '0;
            decide_entry        <= '0;
            decide_clear_way    <= '0;
            decide_word         <= '0;
            decide_install_word <= '0;
            decide_locks        <= '0;
        end else begin
            decide_valid <= read_valid;
            if (read_valid) begin
                decide_operation    <= read_operation;
                decide_replay       <= read_replay;
                decide_held         <= read_held;
                decide_message      <= read_message;
                decide_entry        <= read_entry;
                decide_clear_way    <= read_clear_way;
                decide_word         <= read_held ? held_word : sram_read_data;
                decide_install_word <= read_install_word;
                decide_locks        <= read_locks;
            end
        end
    end

    // Way check
    logic [7:0]        way_error;
    logic [7:0]        way_single;
    logic [7:0]        way_double;
    logic [7:0][31:0]  way_corrected;
    logic [31:0]       failed_word;

    for (genvar way = 0; way < 8; way++) begin : g_check
        secded_decoder way_decoder (
            .word      (decide_word[way]),
            .error     (way_error[way]),
            .single    (way_single[way]),
            .double    (way_double[way]),
            .corrected (way_corrected[way])
        );
    end

    secded_encoder failed_encoder (
        .data ({3'd0, 2'(STATE_FAILED), 21'd0}),
        .word (failed_word)
    );

    assign cancel = decide_valid & (|way_error);

    // Tag compare on the raw words
    logic [20:0]  tag;
    logic [7:0]   set;
    logic [2:0]   source;
    logic [3:0]   opcode;
    logic [7:0]   id;
    logic [7:0]   hit;
    logic [7:0]   owned;
    logic [7:0]   free;
    logic [7:0]   failed;
    logic [7:0]   open;
    logic [2:0]   hit_way;
    logic [2:0]   hit_owner;
    logic [7:0]   free_first;
    logic [2:0]   free_way;
    logic [2:0]   victim_way;
    logic [2:0]   victim_owner;
    logic [20:0]  victim_tag;

    assign tag    = decide_message[TAG +: 21];
    assign set    = decide_message[7:0];
    assign source = decide_message[SOURCE +: 3];
    assign opcode = decide_message[OPCODE +: 4];
    assign id     = decide_message[ID +: 8];

    logic [7:0][20:0] way_tag;
    logic [7:0][1:0]  way_state;
    logic [7:0][2:0]  way_owner;

    for (genvar way = 0; way < 8; way++) begin : g_field
        assign way_tag[way]   = decide_word[way][20:0];
        assign way_state[way] = decide_word[way][22:21];
        assign way_owner[way] = decide_word[way][25:23];
        assign owned[way]     = way_state[way] == STATE_OWNED;
        assign free[way]      = way_state[way] == STATE_INVALID;
        assign failed[way]    = way_state[way] == STATE_FAILED;
        assign hit[way]       = owned[way] & (way_tag[way] == tag);
    end

    always_comb begin
        hit_way      = '0;
        hit_owner    = '0;
        victim_way   = '0;
        victim_owner = '0;
        victim_tag   = '0;
        for (int way = 0; way < 8; way++) begin
            hit_way      = hit_way      | (3'(way) & {3{hit[way]}});
            hit_owner    = hit_owner    | (way_owner[way] & {3{hit[way]}});
            victim_way   = victim_way   | (3'(way) & {3{victim[way]}});
            victim_owner = victim_owner | (way_owner[way] & {3{victim[way]}});
            victim_tag   = victim_tag   | (way_tag[way] & {21{victim[way]}});
        end
    end

    // A free way that a recall in flight locks is written by its completion
    assign open = free & ~decide_locks;

    always_comb begin
        free_first = '0;
        free_way   = '0;
        for (int way = 7; way >= 0; way--) begin
            if (open[way]) begin
                free_first      = '0;
                free_first[way] = 1'b1;
                free_way        = 3'(way);
            end
        end
    end

    assign victim_candidates = owned & ~decide_locks;

    // Outcome
    logic decide_lookup;
    logic decide_clear;
    logic is_acquire;
    logic is_release;
    logic hit_any;
    logic hit_self;
    logic miss_lost;
    logic outcome_install;
    logic outcome_recall;
    logic outcome_evict;
    logic outcome_release;
    logic outcome_stale;
    logic outcome_lost;
    logic outcome_bad;
    logic outcome_clear;

    assign decide_lookup = decide_valid & !cancel & (decide_operation == OPERATION_LOOKUP);
    assign decide_clear  = decide_valid & !cancel & (decide_operation == OPERATION_CLEAR);

    assign is_acquire = !decide_message[BAD] & (opcode == OP_ACQUIRE);
    assign is_release = !decide_message[BAD] & ((opcode == OP_RELEASE) | (opcode == OP_WRITEBACK));
    assign hit_any    = |hit;
    assign hit_self   = hit_any & (hit_owner == source);

    // A miss with no unlocked free or OWNED way cannot occur after the issue
    // check, and is answered as a lost line to keep the set unchanged.
    assign miss_lost = !hit_any & ((|failed) | (is_acquire & !(|open) & !(|victim)));

    assign outcome_bad     = decide_lookup & decide_message[BAD];
    assign outcome_lost    = decide_lookup & (is_acquire | is_release) & miss_lost;
    assign outcome_recall  = decide_lookup & is_acquire & hit_any & !hit_self;
    assign outcome_install = decide_lookup & is_acquire & !hit_any & !miss_lost & (|open);
    assign outcome_evict   = decide_lookup & is_acquire & !hit_any & !miss_lost & !(|open);
    assign outcome_release = decide_lookup & is_release & hit_self;
    assign outcome_stale   = decide_lookup & is_release & !hit_self & !miss_lost;
    assign outcome_clear   = decide_clear & failed[decide_clear_way];

    assign clear_done     = outcome_clear;
    assign clear_done_set = set;
    assign clear_done_way = decide_clear_way;

    assign eviction = outcome_evict;

    // Response
    logic         decide_push;
    logic [2:0]   decide_target;
    logic [19:0]  decide_header;
    logic [31:0]  decide_line;

    assign decide_push = decide_lookup;

    always_comb begin
        decide_target = source;
        decide_line   = rebuild_line(tag, set);
        if (outcome_recall) begin
            decide_target = hit_owner;
            decide_header = header(OP_RECALL, 8'd0, source, 1'b0, 1'b0, 3'd0);
        end else if (outcome_evict) begin
            decide_target = victim_owner;
            decide_header = header(OP_RECALL, 8'd0, source, 1'b1, 1'b0, 3'd0);
            decide_line   = rebuild_line(victim_tag, set);
        end else if (outcome_release || outcome_stale) begin
            decide_header = header(OP_RELEASE_ACK, id, 3'd0, 1'b0, outcome_stale, 3'd0);
        end else if (outcome_lost) begin
            decide_header = header(OP_ERROR, id, 3'd0, 1'b0, 1'b0, ERROR_LINE_LOST);
        end else if (outcome_bad) begin
            decide_header = header(OP_ERROR, id, 3'd0, 1'b0, 1'b0, ERROR_BAD_OPCODE);
        end else begin
            decide_header = header(OP_GRANT, id, 3'd0, 1'b0, 1'b0, 3'd0);
        end
    end

    // Writes of the decision
    logic [7:0]        decide_write;
    logic [7:0][31:0]  decide_data;

    always_comb begin
        for (int way = 0; way < 8; way++) begin
            if (cancel) begin
                decide_write[way] = way_error[way];
                decide_data[way]  = way_double[way] ? failed_word : way_corrected[way];
            end else begin
                decide_write[way] = (outcome_install & free_first[way])
                                  | (outcome_release & hit[way])
                                  | (outcome_clear & (decide_clear_way == 3'(way)));
                decide_data[way]  = outcome_install ? decide_install_word : INVALID_WORD;
            end
        end
    end

    // Table updates
    assign load_valid      = outcome_recall | outcome_evict;
    assign load_entry      = decide_replay ? decide_entry : free_entry;
    assign load_evict      = outcome_evict;
    assign load_tag        = tag;
    assign load_victim_tag = victim_tag;
    assign load_set        = set;
    assign load_way        = outcome_evict ? victim_way : hit_way;
    assign load_responder  = outcome_evict ? victim_owner : hit_owner;
    assign load_requester  = source;
    assign load_id         = id;
    assign load_word       = decide_install_word;

    // A replay that needs no recall leaves its entry draining, or frees it
    // when nothing else waits.
    assign replay_done        = decide_lookup & decide_replay & !load_valid;
    assign replay_done_entry  = decide_entry;
    assign replay_done_free   = !(|(decide_entry & waiting));
    assign replay_done_lock   = outcome_install;
    assign replay_done_unlock = outcome_release;
    assign replay_done_way    = free_way;

    // -----------------------------------------------------------------------
    // Held replay and retry
    // -----------------------------------------------------------------------

    logic [7:0][31:0] repaired_word;

    always_comb begin
        for (int way = 0; way < 8; way++) begin
            repaired_word[way] = way_double[way] ? failed_word : way_corrected[way];
        end
    end

    always_ff @(posedge unit_clock) begin
        if (!rst_n) begin
            held_valid     <= 1'b0;
            held_operation <= OPERATION_LOOKUP;
            held_replay    <= 1'b0;
            held_message   <= '0;
            held_entry     <= '0;
            held_clear_way <= '0;
            held_word      <= '0;
        end else if (cancel && !held_valid) begin
            held_valid     <= 1'b1;
            held_operation <= decide_operation;
            held_replay    <= decide_replay;
            held_message   <= decide_message;
            held_entry     <= decide_entry;
            held_clear_way <= decide_clear_way;
            held_word      <= repaired_word;
        end else if (take_held) begin
            held_valid <= 1'b0;
        end
    end

    // A second cancelled lookup finds the held register in use. Its repair
    // is written all the same, and the message reads its set again later.
    always_ff @(posedge unit_clock) begin
        if (!rst_n) begin
            retry_valid     <= 1'b0;
            retry_operation <= OPERATION_LOOKUP;
            retry_replay    <= 1'b0;
            retry_message   <= '0;
            retry_entry     <= '0;
            retry_clear_way <= '0;
        end else if (cancel && held_valid) begin
            retry_valid     <= 1'b1;
            retry_operation <= decide_operation;
            retry_replay    <= decide_replay;
            retry_message   <= decide_message;
            retry_entry     <= decide_entry;
            retry_clear_way <= decide_clear_way;
        end else if (take_retry) begin
            retry_valid <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Error counting and log
    // -----------------------------------------------------------------------

    logic        checked_read;
    logic        repeat_error;
    logic [2:0]  first_error_way;
    logic [2:0]  first_single_way;
    logic        first_error_double;

    assign checked_read = decide_valid & !decide_held;
    assign repeat_error = checked_read & corrected_valid & (corrected_set == set) & way_single[corrected_way];

    always_comb begin
        first_error_way    = '0;
        first_single_way   = '0;
        first_error_double = 1'b0;
        for (int way = 7; way >= 0; way--) begin
            if (way_error[way]) begin
                first_error_way    = 3'(way);
                first_error_double = way_double[way];
            end
            if (way_single[way]) begin
                first_single_way = 3'(way);
            end
        end
    end

    always_ff @(posedge unit_clock) begin
        if (!rst_n) begin
            corrected_valid <= 1'b0;
            corrected_set   <= '0;
            corrected_way   <= '0;
        end else if (checked_read && (|way_single)) begin
            corrected_valid <= 1'b1;
            corrected_set   <= set;
            corrected_way   <= first_single_way;
        end else if (checked_read && corrected_set == set && !way_error[corrected_way]) begin
            corrected_valid <= 1'b0;
        end
    end

    always_comb begin
        count_corrected = '0;
        count_double    = '0;
        for (int way = 0; way < 8; way++) begin
            count_corrected = count_corrected + 4'(way_single[way] & checked_read);
            count_double    = count_double + 4'(way_double[way] & checked_read);
        end
    end

    assign event_enable   = decide_valid;
    assign count_lookup   = decide_lookup & !outcome_bad;
    assign count_recall   = outcome_recall | outcome_evict;
    assign count_eviction = outcome_evict;
    assign count_hard     = repeat_error;
    assign log_valid      = cancel;
    assign log_kind       = repeat_error ? 2'd3 : (first_error_double ? 2'd2 : 2'd1);
    assign log_way        = repeat_error ? corrected_way : first_error_way;
    assign log_set        = set;

    // -----------------------------------------------------------------------
    // Initialization sweep
    // -----------------------------------------------------------------------

    always_ff @(posedge unit_clock) begin
        if (!rst_n) begin
            sweep <= '0;
        end else if (!initialized) begin
            sweep <= sweep + 9'd1;
        end
    end

    assign initialized = sweep[8];

    // -----------------------------------------------------------------------
    // Directory access for the next edge
    // -----------------------------------------------------------------------

    logic [7:0] issue_set;
    logic [7:0] complete_select;

    always_comb begin
        if (take_retry) begin
            issue_set = retry_set;
        end else if (take_clear) begin
            issue_set = clear_set;
        end else if (take_replay) begin
            issue_set = staged_set;
        end else if (take_class1) begin
            issue_set = class1_set;
        end else begin
            issue_set = class0_set;
        end
    end

    for (genvar way = 0; way < 8; way++) begin : g_select
        assign complete_select[way] = complete_valid & (complete_way == 3'(way));
    end

    always_comb begin
        if (!initialized) begin
            sram_chip_enable  = {8{rst_n}};
            sram_write_enable = {8{rst_n}};
            sram_address      = sweep[7:0];
            sram_write_data   = '0;
        end else if (decide_valid) begin
            sram_chip_enable  = decide_write;
            sram_write_enable = decide_write;
            sram_address      = set;
            sram_write_data   = decide_data;
        end else begin
            sram_chip_enable  = complete_select | {8{take_read}};
            sram_write_enable = complete_select;
            sram_address      = issue_set;
            sram_write_data   = {8{complete_word}};
        end
    end

    // -----------------------------------------------------------------------
    // Response
    // -----------------------------------------------------------------------

    always_comb begin
        push_valid  = 1'b0;
        push_target = decide_target;
        push_header = decide_header;
        push_line   = decide_line;
        if (decide_push) begin
            push_valid = 1'b1;
        end else if (take_class1) begin
            push_valid = 1'b1;
            if (class1_completes) begin
                push_target = complete_requester;
                push_header = header(OP_GRANT, complete_id, 3'd0, 1'b0, 1'b0, 3'd0);
                push_line   = rebuild_line(complete_tag, class1_set);
            end else begin
                push_target = class1_message[SOURCE +: 3];
                push_header = header(OP_ERROR, class1_message[ID +: 8], 3'd0, 1'b0, 1'b0,
                                     class1_message[BAD] ? ERROR_BAD_OPCODE : ERROR_UNEXPECTED_ACK);
                push_line   = rebuild_line(class1_message[TAG +: 21], class1_set);
            end
        end else if (take_class0 && class0_error) begin
            push_valid  = 1'b1;
            push_target = class0_message[SOURCE +: 3];
            push_header = header(OP_ERROR, class0_message[ID +: 8], 3'd0, 1'b0, 1'b0, ERROR_BAD_OPCODE);
            push_line   = rebuild_line(class0_message[TAG +: 21], class0_set);
        end
    end

    assign active = !initialized | read_valid | decide_valid | held_valid | retry_valid;

    // Checks
    one_write_source : assert property (@(posedge core_clk) !rst_n || !decide_valid || (!take_read && !complete_valid));
    pair_schedule : assert property (@(posedge core_clk) !rst_n || !take_read || !decide_valid);
    victim_found : assert property (@(posedge core_clk) !rst_n || !(decide_lookup && is_acquire && !hit_any && !(|failed) && !(|open)) || (|victim));

endmodule
