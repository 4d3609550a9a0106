// ---------------------------------------------------------------------------
// lock_runs.svh   Way locks, victim choice and replay order
// ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Helpers for recalls held in flight
  // ---------------------------------------------------------------------------
  task automatic take_line(int p, logic [31:0] line);
    int id = acquire(p, line);
    wait_answer(p, id);
  endtask

  // The owner must already hold its acknowledgements
  task automatic recall_held(int owner, int requester, logic [31:0] line);
    int recalls_before = pipe[owner].recalls;
    void'(acquire(requester, line));
    wait_recall(owner, recalls_before);
  endtask

  task automatic wait_recall_count(int p, int count, int limit = 500);
    int waited = 0;
    while (pipe[p].recalls < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (pipe[p].recalls < count)
      bench_fail($sformatf("pipeline %0d got %0d RECALLs within %0d cycles, expected %0d", p,
                           pipe[p].recalls, limit, count));
  endtask

  // Each line installs in the lowest free way, so an empty set fills in way order
  task automatic fill_set_alone(int shard, int set, int owner, ref logic [31:0] ways[WAYS]);
    for (int way = 0; way < WAYS; way++) begin
      ways[way] = make_line(fresh_tag(), shard, set);
      take_line(owner, ways[way]);
    end
  endtask

  function automatic int way_of(logic [31:0] ways[WAYS], logic [31:0] line);
    foreach (ways[way])
      if (ways[way] == line)
        return way;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Line echo with every tag bit
  // ---------------------------------------------------------------------------
  // Each response echoes the whole line, so a tag of one bit, and its
  // complement, must come back unchanged in every response kind.
  task automatic echo_every_tag_bit();
    for (int variant = 0; variant < 2; variant++)
      for (int bit_index = 0; bit_index < 21; bit_index++) begin
        logic [20:0] tag   = 21'(1) << bit_index;
        int          shard = bit_index % SHARDS;
        int          p     = (bit_index + 3 * variant) % PIPELINES;
        logic [31:0] line;
        int          id;

        if (variant == 1)
          tag = ~tag;
        line = make_line(tag, shard, (37 * bit_index + 11) % SETS);
        void'(send_raw(p, 4'h4, 0, line, CODE_BAD_OPCODE));
        void'(send_raw((p + 1) % PIPELINES, 4'h1, 1, line, CODE_BAD_OPCODE));
        void'(send_raw((p + 2) % PIPELINES, OP_ACK_CLEAN, 1, line, CODE_UNEXPECTED_ACK));
        id = acquire((p + 3) % PIPELINES, line, 4);
        wait_answer((p + 3) % PIPELINES, id);
        id = release_line((p + 3) % PIPELINES, line);
        wait_answer((p + 3) % PIPELINES, id);
        wait_quiet();
      end
  endtask

  // ---------------------------------------------------------------------------
  // Victim pointer with locked ways
  // ---------------------------------------------------------------------------
  // Ways pointer to pointer + locked - 1 are locked by recalls in flight, so
  // the eviction must take way pointer + locked. The holder takes every line
  // back afterwards, which leaves the set full and unlocked again.
  task automatic evict_with_locks(int shard, int set, ref logic [31:0] ways[WAYS], input int pointer,
                                  input int locked, output int victim_way);
    int          holder         = 6;
    int          locker         = 7;
    int          newcomer       = 5;
    int          recalls_before = pipe[holder].recalls;
    int          evictions      = pipe[holder].evictions;
    logic [31:0] line           = make_line(fresh_tag(), shard, set);
    int          id;

    pipe[holder].hold_acks = 1;
    for (int index = 0; index < locked; index++)
      void'(acquire(locker, ways[(pointer + index) % WAYS]));
    wait_recall_count(holder, recalls_before + locked);
    id = acquire(newcomer, line);
    wait_recall_count(holder, recalls_before + locked + 1);
    victim_way = way_of(ways, pipe[holder].last_recall_line);
    if (pipe[holder].evictions != evictions + 1 || victim_way < 0)
      bench_fail($sformatf("shard %0d set %0d: line %08h gave no eviction in its set", shard, set, line));
    pipe[holder].hold_acks = 0;
    wait_answer(newcomer, id);
    wait_quiet();

    if (victim_way < 0)
      return;
    ways[victim_way] = line;
    for (int index = 0; index < locked; index++)
      take_line(holder, ways[(pointer + index) % WAYS]);
    take_line(holder, line);
    wait_quiet();
  endtask

  task automatic sweep_victim_pointer(int shard, int set);
    localparam int TRIAL_LIMIT = 96;
    logic [31:0] ways[WAYS];
    bit          covered[WAYS][WAYS];
    int          uncovered = WAYS * WAYS;
    int          pointer;
    int          victim_way;

    foreach (covered[from, count])
      covered[from][count] = 0;
    fill_set_alone(shard, set, 6, ways);

    // The first eviction with no lock shows where the pointer stands
    evict_with_locks(shard, set, ways, 0, 0, victim_way);
    pointer = (victim_way + 1) % WAYS;

    for (int trial = 0; trial < TRIAL_LIMIT && uncovered > 0; trial++) begin
      int locked = -1;
      for (int count = 0; count < WAYS && locked < 0; count++)
        if (!covered[pointer][count])
          locked = count;
      for (int count = 0; count < WAYS && locked < 0; count++)
        foreach (covered[(pointer + count + 1) % WAYS][next])
          if (locked < 0 && !covered[(pointer + count + 1) % WAYS][next])
            locked = count;
      if (locked < 0)
        locked = 0;

      evict_with_locks(shard, set, ways, pointer, locked, victim_way);
      if (victim_way != (pointer + locked) % WAYS)
        bench_fail($sformatf("shard %0d: pointer at way %0d with %0d ways locked evicted way %0d, expected way %0d",
                             shard, pointer, locked, victim_way, (pointer + locked) % WAYS));
      if (!covered[pointer][locked])
        uncovered--;
      covered[pointer][locked] = 1;
      if (victim_way < 0)
        return;
      pointer = (victim_way + 1) % WAYS;
    end
    if (uncovered != 0)
      bench_fail($sformatf("shard %0d: %0d pointer and lock cases not reached", shard, uncovered));
  endtask

  // ---------------------------------------------------------------------------
  // An eviction in every table entry
  // ---------------------------------------------------------------------------
  // Entries below the eviction's are held by recalls in other sets. An
  // ACQUIRE of the victim line must wait for the acknowledgement without a
  // second RECALL, and the acknowledgement must complete the eviction.
  task automatic evict_in_every_entry(int shard);
    int filler_owner     = 0;
    int filler_requester = 1;
    int owner            = 2;
    int installer        = 3;
    int seeker           = 4;
    int follower         = 5;

    pipe[filler_owner].hold_acks        = 1;
    pipe[filler_requester].answer_limit = 40000;
    for (int entry = 0; entry < TRANSACTION_ENTRIES; entry++) begin
      int          set = 40 + entry;
      logic [31:0] ways[WAYS];
      logic [31:0] line = make_line(fresh_tag(), shard, set);
      logic [31:0] victim;
      int          recalls_before;
      int          evictions_before;
      int          install_id;
      int          seek_id;
      int          follow_id;

      expect_shard_usage(shard, entry, 0, $sformatf("entry %0d before its eviction", entry));
      fill_set_alone(shard, set, owner, ways);

      pipe[owner].hold_acks = 1;
      recalls_before   = pipe[owner].recalls;
      evictions_before = pipe[owner].evictions;
      install_id = acquire(installer, line);
      wait_recall(owner, recalls_before);
      victim = pipe[owner].last_recall_line;
      if (pipe[owner].evictions != evictions_before + 1 || way_of(ways, victim) < 0)
        bench_fail($sformatf("shard %0d entry %0d: line %08h in a full set recalled %08h", shard, entry,
                             line, victim));
      seek_id   = acquire(seeker, victim);
      follow_id = acquire(follower, line, 2);
      cycles(60);
      if (pipe[owner].recalls != recalls_before + 1)
        bench_fail($sformatf("shard %0d entry %0d: %0d RECALLs while the eviction is in flight, expected 1",
                             shard, entry, pipe[owner].recalls - recalls_before));
      if (!pipe[installer].pending[install_id] || !pipe[seeker].pending[seek_id] ||
          !pipe[follower].pending[follow_id])
        bench_fail($sformatf("shard %0d entry %0d: a message for the evicting lines was answered before the acknowledgement",
                             shard, entry));
      expect_shard_usage(shard, entry + 1, 0, $sformatf("eviction in entry %0d", entry));

      pipe[owner].hold_acks = 0;
      wait_answer(installer, install_id);
      wait_answer(seeker, seek_id);
      wait_answer(follower, follow_id);
      if (!pipe[installer].pending[install_id] && !pipe[seeker].pending[seek_id] &&
          !pipe[follower].pending[follow_id]) begin
        if (pipe[installer].last_response[install_id][63:60] != RSP_GRANT)
          bench_fail($sformatf("shard %0d entry %0d: eviction ended with %s", shard, entry,
                               describe_response(pipe[installer].last_response[install_id])));
        if (pipe[seeker].response_edge[seek_id] <= pipe[installer].response_edge[install_id] ||
            pipe[follower].response_edge[follow_id] <= pipe[installer].response_edge[install_id])
          bench_fail($sformatf("shard %0d entry %0d: waiters of the eviction answered before the install",
                               shard, entry));
      end
      cycles(40);

      // One more recall held in flight takes this entry
      if (entry < TRANSACTION_ENTRIES - 1) begin
        logic [31:0] filler = make_line(fresh_tag(), shard, 20 + entry);
        take_line(filler_owner, filler);
        recall_held(filler_owner, filler_requester, filler);
      end
    end
    pipe[filler_owner].hold_acks = 0;
    wait_quiet();
    pipe[filler_requester].answer_limit = 3000;
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Replay order over the draining entries
  // ---------------------------------------------------------------------------
  // Six recalls take entries 0 to 5, each with one waiter that recalls the
  // line again from the requester. The completions come back to back, and the
  // replays then follow the entries in round-robin order, which the requester
  // sees as the order of its RECALLs.
  task automatic check_replay_order(int shard);
    int          owner     = 1;
    int          requester = 2;
    int          waiter    = 3;
    logic [31:0] lines[6];
    int          position  = 0;

    expect_shard_usage(shard, 0, 0, "before the replay order check");
    foreach (lines[index]) begin
      lines[index] = make_line(fresh_tag(), shard, 60 + index);
      take_line(owner, lines[index]);
    end
    pipe[owner].hold_acks = 1;
    foreach (lines[index])
      recall_held(owner, requester, lines[index]);
    foreach (lines[index])
      void'(acquire(waiter, lines[index]));
    cycles(40);
    expect_shard_usage(shard, 6, 6, "replay order");

    pipe[requester].response_log.delete();
    pipe[requester].log_enable = 1;
    pipe[owner].hold_acks = 0;
    wait_quiet();
    pipe[requester].log_enable = 0;

    foreach (pipe[requester].response_log[index]) begin
      logic [63:0] response = pipe[requester].response_log[index];
      if (response[63:60] == RSP_RECALL) begin
        if (position < 6 && field_line(response) != lines[position])
          bench_fail($sformatf("shard %0d: replay %0d recalled %08h, expected entry %0d's line %08h",
                               shard, position, field_line(response), position, lines[position]));
        position++;
      end
    end
    if (position != 6)
      bench_fail($sformatf("shard %0d: %0d replays recalled their lines, expected 6", shard, position));
    pipe[requester].response_log.delete();
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // A replay beside a lock in another set
  // ---------------------------------------------------------------------------
  // Entry 0 recalls the line in way 0 of one set, with one waiter. Seven
  // entries lock ways 1 to 7 of that set, and the entry named foreign locks
  // way 0 of the next set. Only seven ways of the waiter's set are locked by
  // other entries, so the waiter must be decided while they all stay held.
  task automatic replay_beside_foreign_lock(int shard, int foreign);
    int          first_owner = 0;
    int          holder      = 1;
    int          requester   = 2;
    int          waiter      = 3;
    int          set         = 100 + 2 * foreign;
    logic [31:0] ways[WAYS];
    logic [31:0] other_line;
    int          next_way    = 1;
    int          id;

    expect_shard_usage(shard, 0, 0, $sformatf("before the foreign lock in entry %0d", foreign));
    ways[0] = make_line(fresh_tag(), shard, set);
    take_line(first_owner, ways[0]);
    for (int way = 1; way < WAYS; way++) begin
      ways[way] = make_line(fresh_tag(), shard, set);
      take_line(holder, ways[way]);
    end
    other_line = make_line(fresh_tag(), shard, set + 1);
    take_line(holder, other_line);

    pipe[first_owner].hold_acks = 1;
    pipe[holder].hold_acks      = 1;
    for (int entry = 0; entry <= WAYS; entry++)
      if (entry == 0)
        recall_held(first_owner, requester, ways[0]);
      else if (entry == foreign)
        recall_held(holder, requester, other_line);
      else
        recall_held(holder, requester, ways[next_way++]);
    id = acquire(waiter, ways[0]);
    cycles(30);
    expect_shard_usage(shard, WAYS + 1, 1, $sformatf("foreign lock in entry %0d", foreign));

    pipe[first_owner].hold_acks = 0;
    wait_answer(waiter, id, 400);
    if (!pipe[waiter].pending[id] && pipe[waiter].last_response[id][63:60] != RSP_GRANT)
      bench_fail($sformatf("shard %0d foreign entry %0d: waiter got %s", shard, foreign,
                           describe_response(pipe[waiter].last_response[id])));
    pipe[holder].hold_acks = 0;
    wait_quiet();
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // A released way taken again while a waiter is queued
  // ---------------------------------------------------------------------------
  // The entry marked ROLE_RELEASED recalls the line in way 0 of the set.
  // Behind it wait the new owner's duplicate ACQUIREs, its RELEASE and one
  // ACQUIRE from another pipeline. Recalls held in flight lock ways 1 to 7,
  // or 1 to 6, and two draining entries in other sets share the replays.
  // Once the RELEASE is decided, way 0 is free and unlocked and new messages
  // may take it. The queued ACQUIRE is then held while other entries lock all
  // eight ways, and is never answered with LINE_LOST.
  //
  // Entries are taken in the order in which the recalls are decided, so the
  // layout gives the role of each entry from 0 upwards.
  typedef enum int {ROLE_NONE, ROLE_LOCK, ROLE_DRAIN, ROLE_FILLER, ROLE_LOOSE_FILLER, ROLE_RELEASED} role_t;

  task automatic release_and_refill(int shard, int set, role_t layout[TRANSACTION_ENTRIES],
                                    int locked_ways, int refill_offset, bit refill_recall);
    int          loose_owner    = 0;
    int          holder         = 1;
    int          owner          = 2;
    int          requester      = 3;
    int          drain_owner    = 4;
    int          waiter         = 5;
    int          refill_second  = 6;
    int          spare_owner    = 7;
    logic [31:0] ways[WAYS];
    logic [31:0] drain_lines[2];
    logic [31:0] refill;
    int          next_way       = 1;
    int          next_drain     = 0;
    int          next_filler    = 0;
    int          first_id;
    int          waiter_id;

    expect_shard_usage(shard, 0, 0, "before the released-way refill");

    // Lines: way 0 for the released entry, then the locked ways, then the
    // unlocked way 7 when only six are locked
    ways[0] = make_line(fresh_tag(), shard, set);
    take_line(loose_owner, ways[0]);
    for (int way = 1; way < WAYS; way++) begin
      ways[way] = make_line(fresh_tag(), shard, set);
      take_line(way <= locked_ways ? holder : spare_owner, ways[way]);
    end
    foreach (drain_lines[index]) begin
      drain_lines[index] = make_line(fresh_tag(), shard, set + 1 + index);
      take_line(loose_owner, drain_lines[index]);
    end

    // Entries in the order of the layout
    pipe[loose_owner].hold_acks = 1;
    pipe[holder].hold_acks      = 1;
    foreach (layout[entry]) begin
      case (layout[entry])
        ROLE_LOCK:
          recall_held(holder, requester, ways[next_way++]);
        ROLE_DRAIN: begin
          recall_held(loose_owner, drain_owner, drain_lines[next_drain]);
          repeat (5)
            void'(acquire(drain_owner, drain_lines[next_drain]));
          next_drain++;
        end
        ROLE_FILLER, ROLE_LOOSE_FILLER: begin
          logic [31:0] filler = make_line(fresh_tag(), shard, set + 3 + next_filler++);
          int          filler_owner = (layout[entry] == ROLE_FILLER) ? holder : loose_owner;
          take_line(filler_owner, filler);
          recall_held(filler_owner, requester, filler);
        end
        ROLE_RELEASED: begin
          int recalls_before = pipe[loose_owner].recalls;
          first_id = acquire(owner, ways[0]);
          wait_recall(loose_owner, recalls_before);
          repeat (2)
            void'(acquire(owner, ways[0]));
        end
        default: ;
      endcase
    end
    cycles(40);

    // Completions of the released entry, the draining entries and the loose fillers
    pipe[requester].answer_limit = 20000;
    pipe[loose_owner].hold_acks  = 0;
    wait_answer(owner, first_id, 400);
    void'(release_line(owner, ways[0]));
    waiter_id = acquire(waiter, ways[0], 1);
    refill    = make_line(fresh_tag(), shard, set);
    void'(acquire(holder, refill, refill_offset));
    if (refill_recall)
      void'(acquire(refill_second, refill, refill_offset + 1));
    else
      void'(acquire(refill_second, make_line(fresh_tag(), shard, set), refill_offset + 1));
    cycles(300);

    // The recalls still held end, and everything queued is decided
    pipe[holder].hold_acks = 0;
    wait_answer(waiter, waiter_id, 1500);
    if (!pipe[waiter].pending[waiter_id] && pipe[waiter].last_response[waiter_id][63:60] != RSP_GRANT)
      bench_fail($sformatf("shard %0d: ACQUIRE queued behind the RELEASE got %s", shard,
                           describe_response(pipe[waiter].last_response[waiter_id])));
    wait_quiet();
    pipe[requester].answer_limit = 3000;
    release_everything();
  endtask

  // Released entry 0 and a refill recall that takes entry 13
  task automatic refill_recall_after_release(int shard);
    role_t layout[TRANSACTION_ENTRIES];
    foreach (layout[entry])
      layout[entry] = ROLE_NONE;
    layout[0] = ROLE_RELEASED;
    for (int entry = 1; entry < 8; entry++)
      layout[entry] = ROLE_LOCK;
    layout[8]  = ROLE_DRAIN;
    layout[9]  = ROLE_DRAIN;
    layout[10] = ROLE_FILLER;
    layout[11] = ROLE_FILLER;
    layout[12] = ROLE_FILLER;
    release_and_refill(shard, 130, layout, 7, 3, 1);
  endtask

  // Released entry 15 with way 7 unlocked, the refill sent at each offset
  task automatic refill_eviction_after_release(int shard);
    role_t layout[TRANSACTION_ENTRIES];
    foreach (layout[entry])
      layout[entry] = ROLE_FILLER;
    for (int entry = 0; entry < 6; entry++)
      layout[entry] = ROLE_LOCK;
    layout[6]  = ROLE_DRAIN;
    layout[7]  = ROLE_DRAIN;
    layout[14] = ROLE_LOOSE_FILLER;
    layout[15] = ROLE_RELEASED;
    for (int offset = 0; offset < 24; offset++)
      release_and_refill(shard, 140, layout, 6, offset, 0);
  endtask

  // ---------------------------------------------------------------------------
  // test=locks
  // ---------------------------------------------------------------------------
  task automatic run_locks();
    echo_every_tag_bit();
    for (int shard = 0; shard < SHARDS; shard += 5) begin
      check_replay_order(shard);
      for (int foreign = 1; foreign <= WAYS; foreign++)
        replay_beside_foreign_lock(shard, foreign);
      refill_recall_after_release(shard);
      refill_eviction_after_release(shard);
      evict_in_every_entry(shard);
      sweep_victim_pointer(shard, 150);
    end

    // Evictions in every entry of the other shards
    for (int shard = 0; shard < SHARDS; shard++)
      if (shard % 5 != 0)
        evict_in_every_entry(shard);
  endtask
