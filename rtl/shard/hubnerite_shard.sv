// ---------------------------------------------------------------------------
// hubnerite_shard.sv   One directory shard
// ---------------------------------------------------------------------------

module hubnerite_shard
    import hubnerite_pkg::*;
#(
    parameter int TRANSACTION_ENTRIES = 16
) (
    input  logic        core_clk,
    input  logic        rst_n,

    input  logic        req_valid,
    input  logic        req_class,
    input  logic [2:0]  req_source,
    input  logic [63:0] req_data,
    output logic [1:0]  req_credit,

    output logic        rsp_valid,
    output logic [2:0]  rsp_target,
    output logic [63:0] rsp_data,
    input  logic        rsp_credit,

    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [3:0]  csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,

    output logic        busy,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    localparam int ENTRIES = TRANSACTION_ENTRIES;

    // -----------------------------------------------------------------------
    // Reset
    // -----------------------------------------------------------------------
    // The reset pin is registered once, so that the wire from the top ends
    // on one flop and the reset tree inside starts at a register on this
    // clock. The top takes this stage into the reset's depth.
    logic reset_n;

    always_ff @(posedge core_clk) begin
        reset_n <= rst_n;
    end

    // -----------------------------------------------------------------------
    // Interconnect
    // -----------------------------------------------------------------------

    // Class queues
    logic [1:0]           head_valid;
    logic [1:0][3:0]      head_opcode;
    logic [1:0]           head_bad_opcode;
    logic [1:0][7:0]      head_id;
    logic [1:0][2:0]      head_source;
    logic [1:0][20:0]     head_tag;
    logic [1:0][7:0]      head_set;
    logic [1:0][44:0]     head_message;
    logic [1:0]           pop;
    logic                 input_active;

    // Transaction table
    logic [ENTRIES-1:0]   class0_match;
    logic                 class0_victim;
    logic [7:0]           class0_locks;
    logic [ENTRIES-1:0]   class1_complete;
    logic [2:0]           complete_way;
    logic [31:0]          complete_word;
    logic [2:0]           complete_requester;
    logic [7:0]           complete_id;
    logic [20:0]          complete_tag;
    logic [20:0]          peek_tag;
    logic [7:0]           peek_set;
    logic [7:0]           staged_locks;
    logic [ENTRIES-1:0]   draining;
    logic [7:0]           read_set;
    logic [7:0]           read_locks;
    logic [ENTRIES-1:0]   free_entry;
    logic [5:0]           entries_in_use;
    logic                 load_valid;
    logic [ENTRIES-1:0]   load_entry;
    logic                 load_evict;
    logic [20:0]          load_tag;
    logic [20:0]          load_victim_tag;
    logic [7:0]           load_set;
    logic [2:0]           load_way;
    logic [2:0]           load_responder;
    logic [2:0]           load_requester;
    logic [7:0]           load_id;
    logic [31:0]          load_word;
    logic                 complete_valid;
    logic                 complete_keep;
    logic                 replay_done;
    logic [ENTRIES-1:0]   replay_done_entry;
    logic                 replay_done_free;
    logic                 replay_done_lock;
    logic                 replay_done_unlock;
    logic [2:0]           replay_done_way;
    logic                 clear_done;
    logic [7:0]           clear_done_set;
    logic [2:0]           clear_done_way;

    // Wait queue
    logic [ENTRIES-1:0]   waiting;
    logic                 slot_available;
    logic [5:0]           slots_in_use;
    logic                 link_valid;
    logic [ENTRIES-1:0]   link_entry;
    logic [ENTRIES-1:0]   peek_entry;
    logic [15:0]          peek_message;

    // Recall engine
    logic [7:0]           victim_candidates;
    logic [7:0]           victim;
    logic                 eviction;
    logic                 staged_valid;
    logic [44:0]          staged_message;
    logic [ENTRIES-1:0]   staged_entry;
    logic                 staged_blocked;
    logic                 staged_taken;
    logic                 recall_active;

    // Registers
    logic                 clear_pending;
    logic [7:0]           clear_set;
    logic [2:0]           clear_way;
    logic                 clear_taken;
    logic                 event_enable;
    logic                 decide_possible;
    logic                 count_lookup;
    logic                 count_recall;
    logic                 count_eviction;
    logic [3:0]           count_corrected;
    logic [3:0]           count_double;
    logic                 count_hard;
    logic                 log_valid;
    logic [1:0]           log_kind;
    logic [2:0]           log_way;
    logic [7:0]           log_set;
    logic                 initialized;
    logic                 inject_armed;
    logic [7:0]           inject_set;
    logic [2:0]           inject_way;
    logic [31:0]          inject_mask;
    logic                 inject_fired;
    logic                 register_active;

    // Directory ways
    logic [7:0]           sram_chip_enable;
    logic [7:0]           sram_write_enable;
    logic [7:0]           sram_address;
    logic [7:0][31:0]     sram_write_data;
    logic [7:0][31:0]     sram_read_data;

    // Responses
    logic [2:0]           output_count;
    logic                 push_valid;
    logic [2:0]           push_target;
    logic [19:0]          push_header;
    logic [31:0]          push_line;
    logic                 output_active;
    logic                 pipeline_active;

    // -----------------------------------------------------------------------
    // Units
    // -----------------------------------------------------------------------

    // Decide holds a lookup, so a table, victim or response update can follow
    assign decide_possible = event_enable;

    shard_input u_input (
        .core_clk        (core_clk),
        .rst_n           (reset_n),
        .test_mode       (test_mode),
        .req_valid       (req_valid),
        .req_class       (req_class),
        .req_source      (req_source),
        .req_data        (req_data),
        .req_credit      (req_credit),
        .head_valid      (head_valid),
        .head_opcode     (head_opcode),
        .head_bad_opcode (head_bad_opcode),
        .head_id         (head_id),
        .head_source     (head_source),
        .head_tag        (head_tag),
        .head_set        (head_set),
        .pop             (pop),
        .active          (input_active)
    );

    for (genvar queue = 0; queue < 2; queue++) begin : g_head
        assign head_message[queue] = {head_bad_opcode[queue], head_opcode[queue], head_id[queue],
                                      head_source[queue], head_tag[queue], head_set[queue]};
    end

    transaction_table #(
        .ENTRIES (ENTRIES)
    ) u_table (
        .core_clk           (core_clk),
        .rst_n              (reset_n),
        .test_mode          (test_mode),
        .class0_tag         (head_tag[0]),
        .class0_set         (head_set[0]),
        .class0_match       (class0_match),
        .class0_victim      (class0_victim),
        .class0_locks       (class0_locks),
        .class1_tag         (head_tag[1]),
        .class1_set         (head_set[1]),
        .class1_source      (head_source[1]),
        .class1_complete    (class1_complete),
        .complete_way       (complete_way),
        .complete_word      (complete_word),
        .complete_requester (complete_requester),
        .complete_id        (complete_id),
        .complete_tag       (complete_tag),
        .peek_entry         (peek_entry),
        .peek_tag           (peek_tag),
        .peek_set           (peek_set),
        .staged_set         (staged_message[7:0]),
        .staged_entry       (staged_entry),
        .staged_locks       (staged_locks),
        .draining           (draining),
        .read_set           (read_set),
        .read_locks         (read_locks),
        .free_entry         (free_entry),
        .entries_in_use     (entries_in_use),
        .load_valid         (load_valid),
        .load_entry         (load_entry),
        .load_evict         (load_evict),
        .load_tag           (load_tag),
        .load_victim_tag    (load_victim_tag),
        .load_set           (load_set),
        .load_way           (load_way),
        .load_responder     (load_responder),
        .load_requester     (load_requester),
        .load_id            (load_id),
        .load_word          (load_word),
        .complete_valid     (complete_valid),
        .complete_keep      (complete_keep),
        .update_possible    (decide_possible | head_valid[1] | staged_valid),
        .replay_start       (staged_taken),
        .replay_done        (replay_done),
        .replay_done_entry  (replay_done_entry),
        .replay_done_free   (replay_done_free),
        .replay_done_lock   (replay_done_lock),
        .replay_done_unlock (replay_done_unlock),
        .replay_done_way    (replay_done_way),
        .clear_done         (clear_done),
        .clear_done_set     (clear_done_set),
        .clear_done_way     (clear_done_way)
    );

    wait_queue #(
        .ENTRIES (ENTRIES),
        .WIDTH   (16)
    ) u_wait (
        .core_clk        (core_clk),
        .rst_n           (reset_n),
        .test_mode       (test_mode),
        .link_valid      (link_valid),
        .link_entry      (link_entry),
        .link_message    (head_message[0][44:29]),
        .update_possible (head_valid[0] | staged_valid),
        .peek_entry      (peek_entry),
        .peek_message    (peek_message),
        .release_valid   (staged_taken),
        .release_entry   (staged_entry),
        .waiting         (waiting),
        .slot_available  (slot_available),
        .slots_in_use    (slots_in_use)
    );

    recall_engine #(
        .ENTRIES (ENTRIES)
    ) u_recall (
        .core_clk          (core_clk),
        .rst_n             (reset_n),
        .test_mode         (test_mode),
        .victim_candidates (victim_candidates),
        .victim            (victim),
        .eviction_possible (decide_possible),
        .eviction          (eviction),
        .draining          (draining),
        .waiting           (waiting),
        .peek_entry        (peek_entry),
        .peek_message      (peek_message),
        .peek_tag          (peek_tag),
        .peek_set          (peek_set),
        .staged_valid      (staged_valid),
        .staged_message    (staged_message),
        .staged_entry      (staged_entry),
        .staged_blocked    (staged_blocked),
        .staged_taken      (staged_taken),
        .active            (recall_active)
    );

    lookup_pipeline #(
        .ENTRIES (ENTRIES)
    ) u_lookup (
        .core_clk           (core_clk),
        .rst_n              (reset_n),
        .test_mode          (test_mode),
        .head_valid         (head_valid),
        .head_message       (head_message),
        .pop                (pop),
        .class0_match       (class0_match),
        .class0_victim      (class0_victim),
        .class0_locks       (class0_locks),
        .class1_complete    (class1_complete),
        .complete_way       (complete_way),
        .complete_word      (complete_word),
        .complete_requester (complete_requester),
        .complete_id        (complete_id),
        .complete_tag       (complete_tag),
        .free_entry         (free_entry),
        .entries_in_use     (entries_in_use),
        .read_set           (read_set),
        .read_locks         (read_locks),
        .load_valid         (load_valid),
        .load_entry         (load_entry),
        .load_evict         (load_evict),
        .load_tag           (load_tag),
        .load_victim_tag    (load_victim_tag),
        .load_set           (load_set),
        .load_way           (load_way),
        .load_responder     (load_responder),
        .load_requester     (load_requester),
        .load_id            (load_id),
        .load_word          (load_word),
        .complete_valid     (complete_valid),
        .complete_keep      (complete_keep),
        .replay_done        (replay_done),
        .replay_done_entry  (replay_done_entry),
        .replay_done_free   (replay_done_free),
        .replay_done_lock   (replay_done_lock),
        .replay_done_unlock (replay_done_unlock),
        .replay_done_way    (replay_done_way),
        .clear_done         (clear_done),
        .clear_done_set     (clear_done_set),
        .clear_done_way     (clear_done_way),
        .waiting            (waiting),
        .slot_available     (slot_available),
        .link_valid         (link_valid),
        .link_entry         (link_entry),
        .staged_valid       (staged_valid),
        .staged_message     (staged_message),
        .staged_entry       (staged_entry),
        .staged_locks       (staged_locks),
        .staged_blocked     (staged_blocked),
        .staged_taken       (staged_taken),
        .victim_candidates  (victim_candidates),
        .victim             (victim),
        .eviction           (eviction),
        .clear_pending      (clear_pending),
        .clear_set          (clear_set),
        .clear_way          (clear_way),
        .clear_taken        (clear_taken),
        .event_enable       (event_enable),
        .count_lookup       (count_lookup),
        .count_recall       (count_recall),
        .count_eviction     (count_eviction),
        .count_corrected    (count_corrected),
        .count_double       (count_double),
        .count_hard         (count_hard),
        .log_valid          (log_valid),
        .log_kind           (log_kind),
        .log_way            (log_way),
        .log_set            (log_set),
        .initialized        (initialized),
        .sram_chip_enable   (sram_chip_enable),
        .sram_write_enable  (sram_write_enable),
        .sram_address       (sram_address),
        .sram_write_data    (sram_write_data),
        .sram_read_data     (sram_read_data),
        .output_count       (output_count),
        .push_valid         (push_valid),
        .push_target        (push_target),
        .push_header        (push_header),
        .push_line          (push_line),
        .active             (pipeline_active)
    );

    directory_array u_array (
        .core_clk     (core_clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .chip_enable  (sram_chip_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (sram_write_data),
        .read_data    (sram_read_data),
        .inject_armed (inject_armed),
        .inject_set   (inject_set),
        .inject_way   (inject_way),
        .inject_mask  (inject_mask),
        .inject_fired (inject_fired)
    );

    shard_output u_output (
        .core_clk      (core_clk),
        .rst_n         (reset_n),
        .test_mode     (test_mode),
        .push_possible (decide_possible | (|head_valid)),
        .push          (push_valid),
        .push_target   (push_target),
        .push_header   (push_header),
        .push_line     (push_line),
        .rsp_valid     (rsp_valid),
        .rsp_target    (rsp_target),
        .rsp_data      (rsp_data),
        .rsp_credit    (rsp_credit),
        .count         (output_count),
        .active        (output_active)
    );

    shard_registers u_registers (
        .core_clk        (core_clk),
        .rst_n           (reset_n),
        .test_mode       (test_mode),
        .csr_req         (csr_req),
        .csr_write       (csr_write),
        .csr_addr        (csr_addr),
        .csr_wdata       (csr_wdata),
        .csr_ack         (csr_ack),
        .csr_rdata       (csr_rdata),
        .event_enable    (event_enable),
        .count_lookup    (count_lookup),
        .count_recall    (count_recall),
        .count_eviction  (count_eviction),
        .count_corrected (count_corrected),
        .count_double    (count_double),
        .count_hard      (count_hard),
        .log_valid       (log_valid),
        .log_kind        (log_kind),
        .log_way         (log_way),
        .log_set         (log_set),
        .initialized     (initialized),
        .entries_in_use  (entries_in_use),
        .slots_in_use    (slots_in_use),
        .inject_armed    (inject_armed),
        .inject_set      (inject_set),
        .inject_way      (inject_way),
        .inject_mask     (inject_mask),
        .inject_fired    (inject_fired),
        .clear_pending   (clear_pending),
        .clear_set       (clear_set),
        .clear_way       (clear_way),
        .clear_taken     (clear_taken),
        .active          (register_active)
    );

    // -----------------------------------------------------------------------
    // Clock request
    // -----------------------------------------------------------------------

    // The port inputs join so that busy is already high in the cycle in
    // which their work is held by the shard.
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            busy <= 1'b1;
        end else begin
            busy <= input_active | pipeline_active | recall_active | output_active | register_active
                  | req_valid | rsp_credit | csr_req;
        end
    end

    // Scan chains are stitched by the flow
    assign scan_out = 4'd0;

endmodule
