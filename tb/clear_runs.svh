// ---------------------------------------------------------------------------
// clear_runs.svh   Way locks across a double error and CLEAR_WAY
// ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // A recalled line's way cleared before the completion
  // ---------------------------------------------------------------------------
  // A stuck bit in way 0, then a double error on its correction's write, turns
  // the way of a line under recall FAILED, and CLEAR_WAY makes it INVALID. The
  // recall keeps its lock, since its completion writes the line there. A new
  // line C therefore installs in another way, the completion leaves C in
  // place, and a second ACQUIRE of C recalls it from its first owner.
  task automatic lost_way_under_recall(int shard);
    int          set       = 210;
    int          requester = 0;
    int          owner     = 1;
    int          installer = 2;
    int          prober    = 3;
    int          first     = 5;
    int          second    = 6;
    logic [31:0] line      = make_line(fresh_tag(), shard, set);
    logic [31:0] line_c    = make_line(fresh_tag(), shard, set);
    int          request_id;
    int          recalls_before;
    int          id;

    for (int p = 0; p < PIPELINES; p++)
      pipe[p].dirty_percent = 0;
    pipe[owner].dirty_percent = 100;
    snapshot_errors(shard);

    // Stuck bit in way 0, then the line and its recall
    inject(shard, set, 0, 5, 0, 0, 1);
    take_line(owner, line);
    pipe[owner].hold_acks = 1;
    recalls_before = pipe[owner].recalls;
    request_id = acquire(requester, line);
    wait_recall(owner, recalls_before);

    // Double error on the next correction's write, found by the next read
    inject(shard, set, 0, 9, 22, 1, 0);
    id = acquire(installer, make_line(fresh_tag(), shard, set));
    wait_answer(installer, id);
    id = pipe[prober].enqueue(OP_ACQUIRE, make_line(fresh_tag(), shard, set), CODE_LINE_LOST, 0,
                              edge_count + 1);
    wait_answer(prober, id);
    expect_errors(shard, SHARD_DOUBLE_COUNT, 1, "DOUBLE_COUNT after the way failed");
    clear_way(shard, set, 0);
    cycles(20);

    // C takes another way, then the completion writes the recalled line
    id = acquire(first, line_c);
    wait_answer(first, id);
    pipe[owner].hold_acks = 0;
    wait_answer(requester, request_id);
    wait_quiet();

    // C still has its owner
    recalls_before = pipe[first].recalls;
    id = acquire(second, line_c);
    wait_answer(second, id);
    if (pipe[first].recalls == recalls_before || pipe[first].last_recall_line != line_c)
      bench_fail($sformatf("shard %0d set %0d: line %08h granted to pipeline %0d without a RECALL from pipeline %0d",
                           shard, set, line_c, second, first));
    wait_quiet();
    for (int p = 0; p < PIPELINES; p++)
      pipe[p].dirty_percent = 50;
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // A draining entry's way cleared before its replay
  // ---------------------------------------------------------------------------
  // Set 200: way 0 holds a line of the waiter, ways 1 to 6 lines under
  // recalls that stay in flight, and way 7 line A. Entry E recalls A for the
  // requester, with the waiter's ACQUIRE of A in its queue, and entries F and
  // G recall lines of sets 201 and 202, each with a waiter. E's completion
  // writes way 7 with a double error while a slow pipeline holds the shard's
  // responses back, so that CLEAR_WAY makes way 7 INVALID before any replay.
  // A is lost with its way, and E no longer locks way 7. A new line C installs
  // there, a recall of way 0 locks that way, and E's replay then finds one
  // unlocked way, so the waiter is granted A after C is evicted.
  task automatic replay_lock_after_clear(int shard);
    int          set       = 200;
    int          requester = 0;
    int          owner     = 1;
    int          waiter    = 2;
    int          other     = 3;
    int          holder    = 4;
    int          newcomer  = 5;
    int          seeker    = 6;
    int          slow      = 7;
    logic [31:0] ways[WAYS];
    logic [31:0] line_x;
    logic [31:0] line_y;
    logic [31:0] line_c;
    int          request_id;
    int          waiter_id;
    int          newcomer_id;
    int          seeker_id;
    int          recalls_before;
    int          ids[$];

    for (int p = 0; p < PIPELINES; p++)
      pipe[p].dirty_percent = 0;
    pipe[holder].dirty_percent = 100;
    pipe[holder].memory_delay  = 800;
    pipe[owner].dirty_percent  = 100;

    // Lines
    ways[0] = make_line(fresh_tag(), shard, set);
    take_line(waiter, ways[0]);
    for (int way = 1; way < 7; way++) begin
      ways[way] = make_line(fresh_tag(), shard, set);
      take_line(holder, ways[way]);
    end
    ways[7] = make_line(fresh_tag(), shard, set);
    take_line(owner, ways[7]);
    line_x = make_line(fresh_tag(), shard, set + 1);
    line_y = make_line(fresh_tag(), shard, set + 2);
    take_line(owner, line_x);
    take_line(owner, line_y);
    line_c = make_line(fresh_tag(), shard, set);

    // The slow pipeline uses up its response credits and keeps them
    pipe[slow].consume_delay = 100000;
    ids.delete();
    for (int index = 0; index < 8; index++)
      ids.push_back(acquire(slow, random_line_in(shard + 1)));
    foreach (ids[index])
      wait_answer(slow, ids[index]);
    wait_quiet();

    // Ways 1 to 6 locked by recalls that end after the memory writes
    pipe[owner].hold_acks = 1;
    for (int way = 1; way < 7; way++)
      recall_held(holder, requester, ways[way]);

    // F, G and E, each with one waiter
    recall_held(owner, other, line_x);
    recall_held(owner, other, line_y);
    recalls_before = pipe[owner].recalls;
    request_id = acquire(requester, ways[7]);
    wait_recall(owner, recalls_before);
    void'(acquire(holder, line_x));
    void'(acquire(holder, line_y));
    waiter_id = acquire(waiter, ways[7]);
    cycles(30);
    expect_shard_usage(shard, 9, 3, "entries before the completions");

    // E's completion is the next write of way 7
    inject(shard, set, 7, 4, 19, 1, 0);

    // Three responses to the slow pipeline: two fill the top's buffer and one
    // stays in the shard's output queue, which the completions then fill
    for (int index = 0; index < 3; index++)
      void'(acquire(slow, make_line(fresh_tag(), shard, 220 + index)));
    cycles(40);
    fork
      drop_lost_line(requester, request_id, ways[7]);
    join_none
    pipe[owner].hold_acks = 0;
    cycles(20);

    // Way 7 failed and cleared while no response can leave
    clear_way(shard, set, 7);
    if (pipe[slow].pending_count != 3 || !pipe[waiter].pending[waiter_id])
      bench_fail($sformatf("shard %0d: the response path was not held during CLEAR_WAY", shard));
    cycles(20);
    newcomer_id = acquire(newcomer, line_c);
    seeker_id   = acquire(seeker, ways[0], 2);
    cycles(30);

    // The slow pipeline returns its credits
    foreach (pipe[slow].credit_returns[index])
      pipe[slow].credit_returns[index] = edge_count;
    pipe[slow].consume_delay = 0;
    wait_answer(waiter, waiter_id, 1000);
    wait_answer(newcomer, newcomer_id, 1000);
    wait_answer(seeker, seeker_id, 1000);
    wait_quiet(4000);

    pipe[holder].memory_delay = 2;
    for (int p = 0; p < PIPELINES; p++)
      pipe[p].dirty_percent = 50;
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // test=cleared_ways
  // ---------------------------------------------------------------------------
  task automatic run_cleared_ways();
    lost_way_under_recall(0);
    replay_lock_after_clear(0);
  endtask
