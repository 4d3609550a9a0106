// ---------------------------------------------------------------------------
// queue_runs.svh   Crossbar order, wait queues and way locks
// ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Round robin of the request crossbar
  // ---------------------------------------------------------------------------
  function automatic int arbitration_message(int p, int shard, int message_class);
    if (message_class == 0)
      return acquire(p, random_line_in(shard));
    return send_raw(p, OP_ACK_CLEAN, 1, random_line_in(shard), CODE_UNEXPECTED_ACK);
  endfunction

  // After a message from pipeline last alone, eight messages sent in one
  // cycle must reach the shard in the order last + 1, last + 2, ..., last.
  task automatic check_round_robin(int shard);
    for (int message_class = 0; message_class < 2; message_class++)
      for (int last = 0; last < PIPELINES; last++) begin
        int ids[PIPELINES];
        int id = arbitration_message(last, shard, message_class);

        wait_answer(last, id);
        wait_quiet();
        cycles(10);
        for (int p = 0; p < PIPELINES; p++)
          ids[p] = arbitration_message(p, shard, message_class);
        wait_quiet();

        for (int position = 1; position < PIPELINES; position++) begin
          int earlier = (last + position) % PIPELINES;
          int later   = (last + position + 1) % PIPELINES;
          if (pipe[later].response_edge[ids[later]] <= pipe[earlier].response_edge[ids[earlier]])
            bench_fail($sformatf("shard %0d class %0d after pipeline %0d: pipeline %0d answered at edge %0d, before pipeline %0d at edge %0d",
                                 shard, message_class, last, later, pipe[later].response_edge[ids[later]],
                                 earlier, pipe[earlier].response_edge[ids[earlier]]));
        end
      end
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Two waiters on every transaction-table entry
  // ---------------------------------------------------------------------------
  // Each waiter's replay recalls the line from the one granted before it, so
  // exactly one RECALL follows every completion.
  task automatic collide_deep_queues(int shard);
    int owner         = (shard + 1) % PIPELINES;
    int requester     = (shard + 2) % PIPELINES;
    int first_waiter  = (shard + 3) % PIPELINES;
    int second_waiter = (shard + 4) % PIPELINES;

    for (int half = 0; half < 2; half++) begin
      logic [31:0] lines[TRANSACTION_ENTRIES];
      int          recalls_before;
      int          recalls_after;
      int          owner_recalls;

      foreach (lines[index]) begin
        lines[index] = make_line(fresh_tag(), shard, 3 * index + 1 + half);
        void'(acquire(owner, lines[index]));
      end
      wait_quiet();

      // Entries 0 to 15 in order of decision
      recalls_before = 0;
      for (int p = 0; p < PIPELINES; p++)
        recalls_before += pipe[p].recalls;
      owner_recalls = pipe[owner].recalls;
      pipe[owner].hold_acks = 1;
      foreach (lines[index])
        void'(acquire(requester, lines[index]));
      cycles(200);
      if (pipe[owner].recalls - owner_recalls != TRANSACTION_ENTRIES)
        bench_fail($sformatf("deep queues: %0d recalls in flight, expected %0d",
                             pipe[owner].recalls - owner_recalls, TRANSACTION_ENTRIES));
      bad_opcode_now((shard + 5) % PIPELINES, make_line(fresh_tag(), shard, 200 + half),
                     "deep queues, every entry in use");

      // Waiters fill every wait slot. In the second half the second waiter
      // takes the lines in falling order. Each queue's two slots are then
      // apart, and its link differs from the one the first half left behind.
      for (int position = 0; position < 8; position++) begin
        void'(acquire(first_waiter, lines[8 * half + position]));
        void'(acquire(second_waiter, lines[8 * half + (half ? 7 - position : position)]));
      end
      cycles(150);
      expect_shard_usage(shard, TRANSACTION_ENTRIES, TRANSACTION_ENTRIES, "deep queues");
      bad_opcode_now((shard + 5) % PIPELINES, make_line(fresh_tag(), shard, 200 + half),
                     "deep queues, every entry and wait slot in use");

      pipe[owner].hold_acks = 0;
      wait_quiet(8000);
      recalls_after = 0;
      for (int p = 0; p < PIPELINES; p++)
        recalls_after += pipe[p].recalls;
      if (recalls_after - recalls_before != TRANSACTION_ENTRIES + 16)
        bench_fail($sformatf("deep queues on shard %0d: %0d RECALLs, expected %0d", shard,
                             recalls_after - recalls_before, TRANSACTION_ENTRIES + 16));
      for (int index = 8 * half; index < 8 * half + 8; index++)
        if (ledger.holder_of(lines[index]) != first_waiter && ledger.holder_of(lines[index]) != second_waiter)
          bench_fail($sformatf("deep queues: line %08h ends with pipeline %0d, not with a waiter",
                               lines[index], ledger.holder_of(lines[index])));
      release_everything();
    end
  endtask

  // Entry k drains alone, with entries below it held by recalls in flight, so
  // that its second waiter is the only replay that can be staged next.
  task automatic collide_drain_each_entry(int shard);
    int          filler_owner     = (shard + 1) % PIPELINES;
    int          filler_requester = (shard + 2) % PIPELINES;
    int          owner            = (shard + 3) % PIPELINES;
    int          requester        = (shard + 4) % PIPELINES;
    int          first_waiter     = (shard + 5) % PIPELINES;
    int          second_waiter    = (shard + 6) % PIPELINES;

    // The fillers stay unanswered for the whole sweep
    pipe[filler_owner].hold_acks = 1;
    pipe[filler_requester].answer_limit = 20000;
    for (int entry = 0; entry < TRANSACTION_ENTRIES; entry++) begin
      logic [31:0] line = make_line(fresh_tag(), shard, 160 + entry);
      int          recalls_before;
      int          recalls_after;
      int          id;

      id = acquire(owner, line);
      wait_answer(owner, id);
      expect_shard_usage(shard, entry, 0, $sformatf("entry %0d before its recall", entry));

      recalls_before = 0;
      for (int p = 0; p < PIPELINES; p++)
        recalls_before += pipe[p].recalls;
      pipe[owner].hold_acks = 1;
      void'(acquire(requester, line));
      cycles(40);
      void'(acquire(first_waiter, line));
      id = acquire(second_waiter, line, 6);
      cycles(40);
      expect_shard_usage(shard, entry + 1, 2, $sformatf("entry %0d with two waiters", entry));
      pipe[owner].hold_acks = 0;
      wait_answer(second_waiter, id, 1000);
      cycles(40);

      recalls_after = 0;
      for (int p = 0; p < PIPELINES; p++)
        recalls_after += pipe[p].recalls;
      if (recalls_after - recalls_before != 3)
        bench_fail($sformatf("shard %0d entry %0d drained with %0d RECALLs, expected 3", shard, entry,
                             recalls_after - recalls_before));
      if (ledger.holder_of(line) != second_waiter)
        bench_fail($sformatf("shard %0d entry %0d: line %08h ends with pipeline %0d, expected %0d", shard,
                             entry, line, ledger.holder_of(line), second_waiter));

      // One more recall held in flight takes this entry
      if (entry < TRANSACTION_ENTRIES - 1) begin
        logic [31:0] filler = make_line(fresh_tag(), shard, 180 + entry);
        int          filler_recalls = pipe[filler_owner].recalls;
        id = acquire(filler_owner, filler);
        wait_answer(filler_owner, id);
        void'(acquire(filler_requester, filler));
        wait_recall(filler_owner, filler_recalls);
      end
    end
    pipe[filler_owner].hold_acks = 0;
    wait_quiet();
    pipe[filler_requester].answer_limit = 3000;
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Every entry locks every way of a set in turn
  // ---------------------------------------------------------------------------
  // The eight recalls of one set take entries 0 to 7 or 8 to 15, in rising or
  // falling way order, so that each entry holds ways of both parities and both
  // halves. A ninth line in that set must then be held.
  task automatic collide_locks_every_entry(int shard);
    int set              = 111 + shard;
    int owner            = 1;
    int requester        = 2;
    int filler_owner     = 3;
    int filler_requester = 4;
    int prober           = 5;

    for (int layout = 0; layout < 4; layout++) begin
      bit          descending  = layout[0];
      bit          upper_half  = layout[1];
      logic [31:0] ways[WAYS];
      logic [31:0] fillers[WAYS];
      int          recalls_before;
      int          ninth;

      fill_set(shard, set, owner, ways);

      // Entries 0 to 7 taken by recalls in other sets
      if (upper_half) begin
        foreach (fillers[index]) begin
          fillers[index] = make_line(fresh_tag(), shard, set + 1 + index);
          give_line(filler_owner, fillers[index]);
        end
        pipe[filler_owner].hold_acks = 1;
        recalls_before = pipe[filler_owner].recalls;
        foreach (fillers[index])
          void'(acquire(filler_requester, fillers[index]));
        cycles(100);
        if (pipe[filler_owner].recalls - recalls_before != WAYS)
          bench_fail($sformatf("locks: %0d filler recalls, expected %0d",
                               pipe[filler_owner].recalls - recalls_before, WAYS));
      end

      pipe[owner].hold_acks = 1;
      recalls_before = pipe[owner].recalls;
      for (int index = 0; index < WAYS; index++)
        void'(acquire(requester, ways[descending ? WAYS - 1 - index : index]));
      cycles(100);
      if (pipe[owner].recalls - recalls_before != WAYS)
        bench_fail($sformatf("locks: %0d recalls in set %0d, expected %0d",
                             pipe[owner].recalls - recalls_before, set, WAYS));

      // The fillers complete, which leaves only the set's eight entries
      if (upper_half) begin
        pipe[filler_owner].hold_acks = 0;
        cycles(100);
      end
      expect_shard_usage(shard, WAYS, -1, $sformatf("locks layout %0d", layout));

      bad_opcode_now(prober, make_line(fresh_tag(), shard, set), $sformatf("locks layout %0d", layout));
      ninth = acquire(prober, make_line(fresh_tag(), shard, set));
      cycles(100);
      if (!pipe[prober].pending[ninth])
        bench_fail($sformatf("shard %0d layout %0d: ninth line answered while entries %0d to %0d lock its set",
                             shard, layout, upper_half ? 8 : 0, upper_half ? 15 : 7));
      unexpected_ack_now(6, shard);
      pipe[owner].hold_acks = 0;
      wait_answer(prober, ninth, 1000);
      if (pipe[prober].last_response[ninth][63:60] != RSP_GRANT)
        bench_fail($sformatf("shard %0d layout %0d: ninth line got %s", shard, layout,
                             describe_response(pipe[prober].last_response[ninth])));
      release_everything();
    end
  endtask

  // ---------------------------------------------------------------------------
  // A waiter installs its line after a double error and CLEAR_WAY
  // ---------------------------------------------------------------------------
  // The completion writes the recalled line's way with a double error. A slow
  // pipeline holds the shard's responses back until CLEAR_WAY has made the way
  // INVALID, so one waiter installs the line again while others still wait. A
  // new line decided then in the full set must not evict it.
  task automatic collide_install_after_clear(int shard);
    int          set         = 230 + shard;
    int          filler      = 0;
    int          requester   = 2;
    int          waiters[3]  = '{3, 4, 6};
    int          slow        = 5;
    int          prober      = 6;
    int          stepper     = 7;
    int          dirty_saved = pipe[requester].dirty_percent;
    logic [31:0] ways[WAYS];
    logic [31:0] line;
    logic [31:0] probe;
    int          owner;
    int          victim_way  = -1;
    int          recalls_before;
    int          request_id;
    int          waiter_ids[3];
    int          probe_id;

    fill_set(shard, set, filler, ways);

    // Evict until way 2 is the victim, which leaves the pointer at way 3
    for (int step = 0; step < 2 * WAYS && victim_way != 2; step++) begin
      logic [31:0] fresh = make_line(fresh_tag(), shard, set);
      int          earlier[PIPELINES];
      foreach (earlier[p])
        earlier[p] = pipe[p].evictions;
      give_line(stepper, fresh);
      victim_way = -1;
      foreach (earlier[p])
        if (pipe[p].evictions != earlier[p])
          foreach (ways[way])
            if (ways[way] == pipe[p].last_recall_line)
              victim_way = way;
      if (victim_way < 0) begin
        bench_fail($sformatf("shard %0d set %0d: eviction victim not found in the set", shard, set));
        release_everything();
        return;
      end
      ways[victim_way] = fresh;
    end
    line  = ways[3];
    owner = ledger.holder_of(line);

    // Recall in flight with three waiters, and the completion's write armed
    pipe[requester].dirty_percent = 0;
    pipe[owner].hold_acks = 1;
    recalls_before = pipe[owner].recalls;
    request_id = acquire(requester, line);
    wait_recall(owner, recalls_before);
    foreach (waiters[index]) begin
      waiter_ids[index] = acquire(waiters[index], line, 2 * index);
      pipe[waiters[index]].pending_code[waiter_ids[index]]   = CODE_LINE_LOST;
      pipe[waiters[index]].pending_either[waiter_ids[index]] = 1;
    end
    cycles(40);
    inject(shard, set, 3, 4, 19, 1, 0);

    // Errors to the slow pipeline fill the response path
    pipe[slow].consume_delay = 300;
    for (int index = 0; index < 13; index++)
      void'(send_raw(slow, 4'h4, 0, random_line_in(shard), CODE_BAD_OPCODE));
    cycles(100);

    pipe[owner].hold_acks = 0;
    cycles(30);
    probe    = make_line(fresh_tag(), shard, set);
    probe_id = acquire(prober, probe);

    fork
      // The line granted by the completion was lost with its way
      drop_lost_line(requester, request_id, line);

      // The line must not be evicted while a waiter for it is unanswered
      begin
        int earlier[PIPELINES];
        foreach (earlier[p])
          earlier[p] = pipe[p].evictions;
        while (pipe[prober].pending[probe_id]) begin
          cycles(1);
          foreach (earlier[p])
            if (pipe[p].evictions != earlier[p]) begin
              earlier[p] = pipe[p].evictions;
              if (pipe[p].last_recall_line == line)
                foreach (waiter_ids[index])
                  if (pipe[waiters[index]].pending[waiter_ids[index]])
                    bench_fail($sformatf("shard %0d: line %08h evicted while pipeline %0d waits for it",
                                         shard, line, waiters[index]));
            end
        end
      end
    join_none

    clear_way(shard, set, 3);
    wait_quiet(4000);
    pipe[slow].consume_delay      = 0;
    pipe[requester].dirty_percent = dirty_saved;
    if (pipe[prober].last_response[probe_id][63:60] != RSP_GRANT)
      bench_fail($sformatf("shard %0d: new line in the cleared set got %s", shard,
                           describe_response(pipe[prober].last_response[probe_id])));
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Bad opcodes behind a recall
  // ---------------------------------------------------------------------------
  // A bad opcode for an address with no entry is answered at once, whatever
  // the table and the locks of its set hold.
  task automatic bad_opcode_now(int p, logic [31:0] line, string what);
    int id = send_raw(p, 4'h6, 0, line, CODE_BAD_OPCODE);
    wait_answer(p, id, 200);
    if (!pipe[p].pending[id] && pipe[p].response_edge[id] - pipe[p].pending_edge[id] > 12)
      bench_fail($sformatf("%s: bad opcode for %08h with no entry answered after %0d cycles", what, line,
                           pipe[p].response_edge[id] - pipe[p].pending_edge[id]));
  endtask

  // Pipeline 0 is granted the line and holds its ACK_DIRTY to the RECALL that
  // pipeline 3's ACQUIRE causes. Pipeline 3's bad opcode for the line must
  // wait behind that ACQUIRE and be answered after its GRANT, and a follower's
  // ACQUIRE behind it must then recall the line from pipeline 3. A bad opcode
  // for another line of the set is answered at once. LOOKUP_COUNT counts
  // the ACQUIREs alone.
  task automatic queue_bad_opcode(logic [31:0] line, logic [3:0] opcode, bit follower);
    int          owner       = 0;
    int          requester   = 3;
    int          latecomer   = 5;
    int          bystander   = 6;
    int          shard       = line_shard(line);
    logic [31:0] unmatched   = make_line(fresh_tag(), shard, line_set(line));
    int          dirty_saved = pipe[owner].dirty_percent;
    string       what        = $sformatf("bad opcode %0h behind a recall of %08h", opcode, line);
    int          lookups_before;
    int          lookups_after;
    longint      start;
    int          first_id;
    int          acquire_id;
    int          bad_id;
    int          unmatched_id;
    int          late_id     = 0;
    logic [63:0] log[$];
    logic [3:0]  expected_opcode[$];
    int          expected_id[$];

    wait_quiet();
    read_counter(shard, SHARD_LOOKUP_COUNT, lookups_before);
    pipe[owner].dirty_percent = 100;
    pipe[owner].hold_acks     = 1;
    pipe[requester].response_log.delete();
    pipe[requester].log_enable = 1;

    // Messages at cycles 0, 10, 20, 30 and 40, with fixed ids
    pipe[owner].next_id = 122;
    first_id = acquire(owner, line);
    start    = edge_count + 1;
    pipe[requester].next_id = 143;
    acquire_id = acquire(requester, line, 10);
    pipe[requester].next_id = 222;
    bad_id       = send_raw(requester, opcode, 0, line, CODE_BAD_OPCODE, 20);
    unmatched_id = send_raw(bystander, opcode, 0, unmatched, CODE_BAD_OPCODE, 30);
    if (follower)
      late_id = acquire(latecomer, line, 40);

    // The owner's acknowledgement is sent at cycle 99
    fork
      begin
        while (edge_count < start + 98)
          cycles(1);
        pipe[owner].hold_acks = 0;
      end
    join_none

    while (edge_count < start + 50)
      cycles(1);
    expect_shard_usage(shard, 1, follower ? 2 : 1, what);
    wait_answer(requester, bad_id, 1000);
    wait_quiet();
    pipe[requester].log_enable = 0;
    pipe[owner].dirty_percent  = dirty_saved;

    $display("NOTE %s: GRANT id %0d at cycle %0d, RECALL at %0d, GRANT id %0d at %0d, ERROR id %0d at %0d, unmatched ERROR at %0d",
             what, first_id, pipe[owner].response_edge[first_id] - start, pipe[owner].last_recall_edge - start,
             acquire_id, pipe[requester].response_edge[acquire_id] - start, bad_id,
             pipe[requester].response_edge[bad_id] - start, pipe[bystander].response_edge[unmatched_id] - start);

    // Pipeline 3 sees its GRANT, then the error, then the follower's RECALL
    expected_opcode = '{RSP_GRANT, RSP_ERROR};
    expected_id     = '{acquire_id, bad_id};
    if (follower) begin
      expected_opcode.push_back(RSP_RECALL);
      expected_id.push_back(0);
    end
    log = pipe[requester].response_log;
    if (log.size() != expected_opcode.size())
      bench_fail($sformatf("%s: pipeline %0d got %0d responses, expected %0d", what, requester, log.size(),
                           expected_opcode.size()));
    foreach (log[position])
      if (position < expected_opcode.size() &&
          (field_opcode(log[position]) != expected_opcode[position] ||
           int'(field_id(log[position])) != expected_id[position]))
        bench_fail($sformatf("%s: response %0d to pipeline %0d is %s, expected %s id %0d", what, position,
                             requester, describe_response(log[position]),
                             opcode_name(expected_opcode[position], 1), expected_id[position]));
    pipe[requester].response_log.delete();

    if (follower && pipe[latecomer].last_response[late_id][63:60] != RSP_GRANT)
      bench_fail($sformatf("%s: ACQUIRE behind the bad opcode got %s", what,
                           describe_response(pipe[latecomer].last_response[late_id])));
    if (pipe[bystander].response_edge[unmatched_id] - pipe[bystander].pending_edge[unmatched_id] > 12)
      bench_fail($sformatf("%s: bad opcode for %08h with no entry answered after %0d cycles", what, unmatched,
                           pipe[bystander].response_edge[unmatched_id] - pipe[bystander].pending_edge[unmatched_id]));

    read_counter(shard, SHARD_LOOKUP_COUNT, lookups_after);
    if (lookups_after - lookups_before != 2 + int'(follower))
      bench_fail($sformatf("%s: LOOKUP_COUNT moved by %0d, expected %0d", what, lookups_after - lookups_before,
                           2 + int'(follower)));
    expect_shard_usage(shard, 0, 0, $sformatf("%s, after the replays", what));
    release_everything();
  endtask

  task automatic order_bad_opcodes();
    logic [3:0] spread[SHARDS] = '{4'h0, 4'h5, 4'h8, 4'hF, 4'h6, 4'hA, 4'h7, 4'h4};
    for (int opcode = 4; opcode <= 7; opcode++)
      queue_bad_opcode(32'h5800_00AC, 4'(opcode), 0);
    for (int shard = 0; shard < SHARDS; shard++)
      queue_bad_opcode(make_line(fresh_tag(), shard, 20 + shard), spread[shard], 1);
  endtask

  // ---------------------------------------------------------------------------
  // test=queues
  // ---------------------------------------------------------------------------
  task automatic run_queues();
    order_bad_opcodes();
    for (int shard = 0; shard < SHARDS; shard++) begin
      check_round_robin(shard);
      collide_deep_queues(shard);
      collide_drain_each_entry(shard);
      collide_install_after_clear(shard);
      collide_locks_every_entry(shard);
    end
  endtask
