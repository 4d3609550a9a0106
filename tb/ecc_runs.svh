// ---------------------------------------------------------------------------
// ecc_runs.svh   Register map and error injection scenarios
// ---------------------------------------------------------------------------

  function automatic logic [31:0] inject_value(int set, int way, int first_bit, int second_bit,
                                               bit double, bit persistent);
    return {1'b1, persistent, 8'h00, double, 5'(second_bit), 5'(first_bit), 3'(way), 8'(set)};
  endfunction

  task automatic inject(int shard, int set, int way, int first_bit, int second_bit, bit double,
                        bit persistent);
    write_register(shard_register(shard, SHARD_INJECT),
                   inject_value(set, way, first_bit, second_bit, double, persistent));
  endtask

  task automatic clear_way(int shard, int set, int way);
    write_register(shard_register(shard, SHARD_CLEAR_WAY), {21'h0, 3'(way), 8'(set)});
  endtask

  task automatic expect_counter(int shard, logic [7:0] offset, int expected, string what);
    int value;
    read_counter(shard, offset, value);
    if (value != expected)
      bench_fail($sformatf("shard %0d %s is %0d, expected %0d", shard, what, value, expected));
  endtask

  // Error counters of one shard, so that scenarios check their own increments
  int error_base[SHARD_HARD_COUNT + 1];

  task automatic snapshot_errors(int shard);
    logic [31:0] unused;
    for (logic [7:0] offset = SHARD_EVICTION_COUNT; offset <= SHARD_HARD_COUNT; offset++)
      read_counter(shard, offset, error_base[offset]);
    read_register(shard_register(shard, SHARD_ERROR_LOG), unused);
  endtask

  task automatic expect_errors(int shard, logic [7:0] offset, int increment, string what);
    expect_counter(shard, offset, error_base[offset] + increment, what);
  endtask

  task automatic expect_error_log(int shard, int kind, int set, int way);
    logic [31:0] value;
    read_register(shard_register(shard, SHARD_ERROR_LOG), value);
    if (value[31] != 1'b1 || int'(value[30:29]) != kind || int'(value[10:8]) != way ||
        int'(value[7:0]) != set)
      bench_fail($sformatf("shard %0d ERROR_LOG %08h, expected kind %0d way %0d set %0d", shard,
                           value, kind, way, set));
    read_register(shard_register(shard, SHARD_ERROR_LOG), value);
    if (value[31] != 1'b0)
      bench_fail($sformatf("shard %0d ERROR_LOG valid bit not cleared by a read", shard));
  endtask

  // One message and its answer, with the expected response opcode or error code
  task automatic expect_acquire(int p, logic [31:0] line, logic [2:0] code = CODE_NONE);
    int id = pipe[p].enqueue(OP_ACQUIRE, line, code, 0, edge_count + 1);
    wait_answer(p, id, 1500);
    wait_quiet();
  endtask

  task automatic expect_release(int p, logic [31:0] line, logic [2:0] code = CODE_NONE);
    int id = release_line(p, line, 0, 0, code);
    wait_answer(p, id, 1500);
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  task automatic check_register_map();
    logic [15:0] unmapped[8] = '{16'h0004, 16'h00FF, 16'h0100, 16'h0FFF, 16'h100A, 16'h17FF,
                                 16'h1800, 16'hFFFF};
    logic [31:0] value;
    bit          done;

    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY");
    write_register(REG_SCRATCH, 32'hA5C3_5A3C);
    expect_register(REG_SCRATCH, 32'hA5C3_5A3C, "SCRATCH");
    write_register(REG_SCRATCH, 32'hFFFF_FFFF);
    expect_register(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    write_register(REG_CONTROL, 32'h0000_0001);
    read_register(REG_CONTROL, value);
    if (value[0] != 1'b1)
      bench_fail($sformatf("CONTROL reads %08h after writing 1", value));
    write_register(REG_CONTROL, 32'h0000_0000);
    read_register(REG_CONTROL, value);
    if (value[0] != 1'b0)
      bench_fail($sformatf("CONTROL reads %08h after writing 0", value));
    read_register(REG_STATUS, value);
    if (value[7:0] != 8'hFF)
      bench_fail($sformatf("STATUS reads %08h", value));
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hDEAD_BEEF);
      expect_register(unmapped[index], 32'h0, "unmapped");
    end
    for (int s = 0; s < SHARDS; s++) begin
      for (logic [7:0] offset = SHARD_LOOKUP_COUNT; offset <= SHARD_HARD_COUNT; offset++)
        expect_register(shard_register(s, offset), 32'h0, "counter after reset");
      read_register(shard_register(s, SHARD_STATUS), value);
      if (value[0] != 1'b1 || value[21:8] != 0)
        bench_fail($sformatf("shard %0d SHARD_STATUS %08h after reset", s, value));
    end
    write_register(shard_register(6, SHARD_INJECT), 32'h4023_4567);
    expect_register(shard_register(6, SHARD_INJECT), 32'h4023_4567, "INJECT");
    write_register(shard_register(6, SHARD_INJECT), 32'h0);

    // Back-to-back accesses with csr_req held high
    u_registers.access(0, REG_IDENTITY, '0, value, done, 1);
    u_registers.access(0, REG_SCRATCH, '0, value, done, 0);
    if (value != 32'hFFFF_FFFF)
      bench_fail($sformatf("second of two back-to-back reads returned %08h", value));
  endtask

  // ---------------------------------------------------------------------------
  // Single-bit errors, one-shot and persistent
  // ---------------------------------------------------------------------------
  task automatic ecc_single_one_shot(int shard);
    int          set   = 10;
    logic [31:0] line  = make_line(fresh_tag(), shard, set);
    logic [31:0] value;

    snapshot_errors(shard);
    inject(shard, set, 0, 5 + shard, 0, 0, 0);
    read_register(shard_register(shard, SHARD_INJECT), value);
    if (value[31] != 1'b1)
      bench_fail("INJECT does not read back armed");
    expect_acquire(1, line);
    read_register(shard_register(shard, SHARD_INJECT), value);
    if (value[31] != 1'b0)
      bench_fail("one-shot INJECT still armed after its write");
    expect_acquire(2, line);
    expect_errors(shard, SHARD_CORRECTED_COUNT, 1, "CORRECTED_COUNT");
    expect_error_log(shard, LOG_CORRECTED, set, 0);
    expect_acquire(3, line);
    expect_errors(shard, SHARD_CORRECTED_COUNT, 1, "CORRECTED_COUNT after the write-back");
    expect_errors(shard, SHARD_HARD_COUNT, 0, "HARD_COUNT");
    expect_errors(shard, SHARD_DOUBLE_COUNT, 0, "DOUBLE_COUNT");
    release_everything();
  endtask

  task automatic ecc_single_persistent(int shard);
    int          set   = 20;
    logic [31:0] line  = make_line(fresh_tag(), shard, set);
    int          corrected;

    snapshot_errors(shard);
    inject(shard, set, 0, 23, 0, 0, 1);
    expect_acquire(1, line);
    expect_acquire(2, line);
    expect_errors(shard, SHARD_HARD_COUNT, 0, "HARD_COUNT after the first error");
    expect_acquire(3, line);
    expect_errors(shard, SHARD_HARD_COUNT, 1, "HARD_COUNT after the second error");
    expect_error_log(shard, LOG_HARD, set, 0);
    write_register(shard_register(shard, SHARD_INJECT), 32'h0);
    expect_acquire(1, line);
    expect_acquire(2, line);
    expect_errors(shard, SHARD_HARD_COUNT, 2, "HARD_COUNT after disarming");
    expect_errors(shard, SHARD_DOUBLE_COUNT, 0, "DOUBLE_COUNT");
    read_counter(shard, SHARD_CORRECTED_COUNT, corrected);
    corrected -= error_base[SHARD_CORRECTED_COUNT];
    if (corrected != 3)
      bench_fail($sformatf("shard %0d CORRECTED_COUNT is %0d, expected 3 (hard errors are corrected too)",
                           shard, corrected));
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Double-bit errors
  // ---------------------------------------------------------------------------
  task automatic ecc_double_on_hit(int shard);
    int          set   = 30;
    logic [31:0] good  = make_line(fresh_tag(), shard, set);
    logic [31:0] lost  = make_line(fresh_tag(), shard, set);
    logic [31:0] other = make_line(fresh_tag(), shard, set);

    snapshot_errors(shard);
    expect_acquire(1, good);
    inject(shard, set, 1, 3, 17, 1, 0);
    expect_acquire(1, lost);
    expect_acquire(2, lost, CODE_LINE_LOST);
    expect_errors(shard, SHARD_DOUBLE_COUNT, 1, "DOUBLE_COUNT");
    expect_error_log(shard, LOG_DOUBLE, set, 1);
    expect_acquire(2, good);
    expect_acquire(2, other, CODE_LINE_LOST);
    expect_release(1, lost, CODE_LINE_LOST);
    clear_way(shard, set, 0);
    expect_acquire(3, good);
    clear_way(shard, set, 1);
    expect_acquire(2, other);
    expect_acquire(4, other);
    expect_errors(shard, SHARD_DOUBLE_COUNT, 1, "DOUBLE_COUNT at the end");
    release_everything();
  endtask

  task automatic ecc_double_in_full_set(int shard);
    int          set   = 40;
    logic [31:0] ways[WAYS];
    logic [31:0] ninth = make_line(fresh_tag(), shard, set);
    int          evictions;

    for (int way = 0; way < WAYS; way++) begin
      ways[way] = make_line(fresh_tag(), shard, set);
      if (way == WAYS - 1)
        inject(shard, set, way, 0, 31, 1, 0);
      expect_acquire(way, ways[way]);
    end
    read_counter(shard, SHARD_EVICTION_COUNT, evictions);
    expect_acquire(0, ninth, CODE_LINE_LOST);
    expect_counter(shard, SHARD_EVICTION_COUNT, evictions, "EVICTION_COUNT after a lost ninth line");
    expect_release(WAYS - 1, ways[WAYS - 1], CODE_LINE_LOST);
    clear_way(shard, set, WAYS - 1);
    expect_acquire(0, ninth);
    expect_counter(shard, SHARD_EVICTION_COUNT, evictions, "EVICTION_COUNT after the refill");
    release_everything();
  endtask

  // The install of an eviction is written with a double error
  task automatic ecc_double_on_victim(int shard);
    int          set   = 41;
    int          owner = 1;
    logic [31:0] ways[WAYS];
    logic [31:0] line = make_line(fresh_tag(), shard, set);
    logic [31:0] victim;
    int          victim_way = -1;
    int          recalls_before;
    int          id;

    fill_set(shard, set, owner, ways);
    pipe[owner].hold_acks = 1;
    recalls_before = pipe[owner].recalls;
    id = acquire(4, line);
    wait_recall(owner, recalls_before);
    victim = pipe[owner].last_recall_line;
    foreach (ways[way])
      if (ways[way] == victim)
        victim_way = way;
    if (victim_way < 0) begin
      bench_fail("eviction recalled a line outside its set");
      victim_way = 0;
    end
    inject(shard, set, victim_way, 9, 22, 1, 0);
    pipe[owner].hold_acks = 0;
    wait_answer(4, id);
    wait_quiet();
    expect_acquire(5, line, CODE_LINE_LOST);
    expect_error_log(shard, LOG_DOUBLE, set, victim_way);
    expect_release(4, line, CODE_LINE_LOST);
    clear_way(shard, set, victim_way);
    release_everything();
  endtask

  // A completion in a set whose other way failed still completes
  task automatic ecc_double_beside_completion(int shard);
    int          set   = 50;
    int          owner = 1;
    logic [31:0] recalled = make_line(fresh_tag(), shard, set);
    logic [31:0] broken   = make_line(fresh_tag(), shard, set);
    logic [31:0] probe    = make_line(fresh_tag(), shard, set);
    int          id;
    int          recalls_before;

    expect_acquire(owner, recalled);
    pipe[owner].hold_acks = 1;
    recalls_before = pipe[owner].recalls;
    id = acquire(2, recalled);
    wait_recall(owner, recalls_before);
    inject(shard, set, 1, 2, 12, 1, 0);
    id = pipe[3].enqueue(OP_ACQUIRE, broken, CODE_NONE, 0, edge_count + 1);
    wait_answer(3, id);
    id = pipe[4].enqueue(OP_ACQUIRE, probe, CODE_LINE_LOST, 0, edge_count + 1);
    wait_answer(4, id);
    pipe[owner].hold_acks = 0;
    wait_quiet();
    if (ledger.holder_of(recalled) != 2)
      bench_fail("completion beside a failed way did not grant the line");
    expect_release(3, broken, CODE_LINE_LOST);
    clear_way(shard, set, 1);
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // A correction must never overwrite a newer owner
  // ---------------------------------------------------------------------------
  task automatic ecc_correction_against_completion(int shard);
    int          set   = 60;
    logic [31:0] line  = make_line(fresh_tag(), shard, set);
    int          owner = 1;
    int          latency;
    int          hard;

    snapshot_errors(shard);
    learn_recall_latency(shard, latency);
    release_everything();
    inject(shard, set, 0, 24, 0, 0, 1);
    expect_acquire(owner, line);
    for (int offset = -3; offset <= 10; offset += (shard == 5) ? 1 : 3) begin
      int          requester = (owner + 1 + (offset & 3)) % PIPELINES;
      int          prober    = (requester + 1) % PIPELINES;
      logic [31:0] other     = make_line(fresh_tag(), shard, set);
      if (prober == owner)
        prober = (prober + 1) % PIPELINES;
      cycles(30);
      void'(acquire(requester, line));
      void'(acquire(prober, other, latency + offset));
      wait_quiet();
      if (ledger.holder_of(line) != requester)
        bench_fail($sformatf("line %08h not with its requester after a corrected recall", line));
      owner = requester;
      void'(release_line(prober, other));
      wait_quiet();
    end
    write_register(shard_register(shard, SHARD_INJECT), 32'h0);
    expect_acquire((owner + 1) % PIPELINES, line);
    read_counter(shard, SHARD_HARD_COUNT, hard);
    if (hard == error_base[SHARD_HARD_COUNT])
      bench_fail("persistent error in the sweep logged no hard error");
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Every way of a set, single errors and then double errors
  // ---------------------------------------------------------------------------
  task automatic ecc_every_way(int shard);
    int          set = 150 + shard;
    logic [31:0] lines[WAYS];

    snapshot_errors(shard);
    for (int way = 0; way < WAYS; way++) begin
      lines[way] = make_line(fresh_tag(), shard, set);
      inject(shard, set, way, (5 * way + shard) % 32, 0, 0, 0);
      expect_acquire(way, lines[way]);
    end
    expect_acquire(0, lines[0]);
    expect_errors(shard, SHARD_CORRECTED_COUNT, WAYS, "CORRECTED_COUNT over every way");
    expect_error_log(shard, LOG_CORRECTED, set, WAYS - 1);

    for (int way = 0; way < WAYS; way++) begin
      inject(shard, set, way, way, 31 - way, 1, 0);
      expect_release(way, lines[way]);
      expect_acquire((way + 1) % PIPELINES, lines[way], CODE_LINE_LOST);
      expect_errors(shard, SHARD_DOUBLE_COUNT, way + 1, "DOUBLE_COUNT over every way");
      expect_error_log(shard, LOG_DOUBLE, set, way);
      clear_way(shard, set, way);
      expect_acquire(way, lines[way]);
    end
    expect_errors(shard, SHARD_HARD_COUNT, 0, "HARD_COUNT over every way");
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Two corrected reads back to back
  // ---------------------------------------------------------------------------
  // Two hits reach the shard in consecutive cycles and both read a single-bit
  // error, so the second is cancelled while the first holds the replay
  // register and must read its set again. Stray acknowledgements, sent in
  // several numbers and at several delays, go ahead of that second read and
  // move it in time.
  task automatic ecc_two_reads_back_to_back(int shard, int acks, int ack_delay);
    logic [31:0] first  = make_line(fresh_tag(), shard, 90);
    logic [31:0] second = make_line(fresh_tag(), shard, 91);
    int          first_id;
    int          second_id;

    snapshot_errors(shard);
    inject(shard, 90, 0, 3 + shard, 0, 0, 0);
    expect_acquire(1, first);
    inject(shard, 91, 0, 12 + shard, 0, 0, 0);
    expect_acquire(2, second);
    cycles(30);

    first_id  = acquire(1, first);
    second_id = acquire(2, second);
    repeat (acks)
      void'(send_raw(3, OP_ACK_CLEAN, 1, random_line_in(shard), CODE_UNEXPECTED_ACK, ack_delay));
    wait_answer(1, first_id);
    wait_answer(2, second_id);
    wait_quiet();
    if (!pipe[1].pending[first_id] && !pipe[2].pending[second_id] &&
        (pipe[1].last_response[first_id][63:60] != RSP_GRANT ||
         pipe[2].last_response[second_id][63:60] != RSP_GRANT))
      bench_fail($sformatf("shard %0d: corrected hits back to back got %s and %s", shard,
                           describe_response(pipe[1].last_response[first_id]),
                           describe_response(pipe[2].last_response[second_id])));
    expect_errors(shard, SHARD_CORRECTED_COUNT, 2, "CORRECTED_COUNT after two reads back to back");
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // Two corrected reads back to back, both needing a recall
  // ---------------------------------------------------------------------------
  // As above, but each line is acquired by a pipeline that does not own it.
  // The retried message reads its own set again, so it must find the owner
  // and recall the line. The retry's set is 0x00 or 0xFF, so that its read
  // address has every bit low or every bit high.
  task automatic ecc_retry_with_recalls(int shard, int retry_set);
    int          held_set       = retry_set ^ 8'h80;
    logic [31:0] lines[2];
    int          owners[2]      = '{1, 2};
    int          requesters[2]  = '{3, 4};
    int          ids[2];
    int          recalls_before[2];

    snapshot_errors(shard);
    lines[0] = make_line(fresh_tag(), shard, held_set);
    lines[1] = make_line(fresh_tag(), shard, retry_set);
    inject(shard, held_set, 0, 6 + shard, 0, 0, 0);
    expect_acquire(owners[0], lines[0]);
    inject(shard, retry_set, 0, 14 + shard, 0, 0, 0);
    expect_acquire(owners[1], lines[1]);
    cycles(30);

    foreach (lines[index]) begin
      recalls_before[index] = pipe[owners[index]].recalls;
      ids[index] = acquire(requesters[index], lines[index]);
    end
    foreach (lines[index])
      wait_answer(requesters[index], ids[index]);
    wait_quiet();

    foreach (lines[index]) begin
      if (pipe[owners[index]].recalls != recalls_before[index] + 1)
        bench_fail($sformatf("shard %0d set %0d: corrected read recalled line %08h %0d times, expected once",
                             shard, line_set(lines[index]), lines[index],
                             pipe[owners[index]].recalls - recalls_before[index]));
      if (!pipe[requesters[index]].pending[ids[index]] &&
          pipe[requesters[index]].last_response[ids[index]][63:60] != RSP_GRANT)
        bench_fail($sformatf("shard %0d set %0d: corrected read got %s", shard, line_set(lines[index]),
                             describe_response(pipe[requesters[index]].last_response[ids[index]])));
      if (ledger.holder_of(lines[index]) != requesters[index])
        bench_fail($sformatf("shard %0d: line %08h ends with pipeline %0d, expected %0d", shard,
                             lines[index], ledger.holder_of(lines[index]), requesters[index]));
    end
    expect_errors(shard, SHARD_CORRECTED_COUNT, 2, "CORRECTED_COUNT after two recalling reads back to back");
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // An acknowledgement behind a retried read of its set
  // ---------------------------------------------------------------------------
  // One pipeline sends two corrected hits in consecutive cycles, so that the
  // second waits in the retry register, and then a stray acknowledgement for
  // the second one's set, 2 to 5 cycles after the first hit. The
  // acknowledgement reaches Issue while the retry register holds the message
  // of its set, so it must stall and be answered after the message.
  task automatic ecc_retry_then_acknowledgement(int shard, int retry_set, int ack_delay);
    int          p        = 1;
    int          held_set = retry_set ^ 8'h80;
    logic [31:0] first    = make_line(fresh_tag(), shard, held_set);
    logic [31:0] second   = make_line(fresh_tag(), shard, retry_set);
    int          second_id;
    int          ack_id;

    inject(shard, held_set, 0, 4 + shard, 0, 0, 0);
    expect_acquire(p, first);
    inject(shard, retry_set, 0, 13 + shard, 0, 0, 0);
    expect_acquire(p, second);
    cycles(30);

    void'(acquire(p, first));
    second_id = acquire(p, second);
    ack_id    = send_raw(p, OP_ACK_CLEAN, 1, make_line(fresh_tag(), shard, retry_set),
                         CODE_UNEXPECTED_ACK, ack_delay);
    wait_answer(p, second_id);
    wait_answer(p, ack_id);
    wait_quiet();
    if (!pipe[p].pending[second_id] && !pipe[p].pending[ack_id] &&
        pipe[p].response_edge[ack_id] <= pipe[p].response_edge[second_id])
      bench_fail($sformatf("shard %0d set %0d: acknowledgement sent %0d cycles after the first hit answered at edge %0d, before the retried hit at edge %0d",
                           shard, retry_set, ack_delay, pipe[p].response_edge[ack_id],
                           pipe[p].response_edge[second_id]));
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // test=ecc
  // ---------------------------------------------------------------------------
  task automatic run_ecc();
    for (int p = 0; p < PIPELINES; p++)
      pipe[p].dirty_percent = 30;
    check_register_map();
    replay_cases("tests/cases/ecc_stimulus.hex", "tests/cases/ecc_expected.hex");
    release_everything();
    for (int shard = 0; shard < SHARDS; shard++) begin
      ecc_single_one_shot(shard);
      ecc_single_persistent(shard);
      ecc_double_on_hit(shard);
      ecc_double_in_full_set(shard);
      ecc_double_on_victim(shard);
      ecc_double_beside_completion(shard);
      ecc_correction_against_completion(shard);
      ecc_every_way(shard);
    end
    for (int shard = 0; shard < SHARDS; shard += 5)
      for (int acks = 0; acks < 4; acks++)
        for (int ack_delay = 0; ack_delay < 6; ack_delay++)
          ecc_two_reads_back_to_back(shard, acks, ack_delay);

    // Retried reads on every shard
    for (int shard = 0; shard < SHARDS; shard++) begin
      ecc_retry_with_recalls(shard, 8'h00);
      ecc_retry_with_recalls(shard, 8'hFF);
      for (int ack_delay = 2; ack_delay <= 5; ack_delay++) begin
        ecc_retry_then_acknowledgement(shard, 8'h00, ack_delay);
        ecc_retry_then_acknowledgement(shard, 8'hFF, ack_delay);
      end
    end
  endtask
