// ---------------------------------------------------------------------------
// reset_runs.svh   Core and register port resets in mid-traffic
// ---------------------------------------------------------------------------

  realtime     acknowledged_at = 0;
  bit          abandoned_done  = 0;
  logic [31:0] abandoned_value = '0;

  // Background load at one request every three cycles per pipeline
  task automatic background_traffic();
    while (traffic_on) begin
      for (int p = 0; p < PIPELINES; p++)
        if (core_rst_n && $urandom_range(2) == 0 && pipe[p].request_queue.size() < 8)
          void'(generate_request(p));
      cycles(1);
    end
  endtask

  // One isolated ACQUIRE to every shard; returns the lookups per shard
  task automatic probe_every_shard(ref int lookups[SHARDS]);
    for (int s = 0; s < SHARDS; s++) begin
      int id = acquire(s, random_line_in(s));
      wait_answer(s, id, 1000);
      lookups[s]++;
      cycles(20);
    end
  endtask

  task automatic expect_lookups(int lookups[SHARDS], string what);
    for (int s = 0; s < SHARDS; s++)
      expect_counter(s, SHARD_LOOKUP_COUNT, lookups[s], what);
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_core
  // ---------------------------------------------------------------------------
  task automatic core_reset_pulse(int low_cycles, output realtime released_at);
    #(core_period_ns * 0.37);
    assert_core_reset();
    repeat (low_cycles) @(negedge core_clk);
    release_core_reset();
    released_at = $realtime;
  endtask

  // A register access with the core reset asserted k core_clk cycles after
  // csr_req rises, for every k up to two cycles past the undisturbed csr_ack.
  // An access acknowledged before the reset is complete, and its write is
  // then cleared by the reset. Any other gets csr_ack after the release, and
  // its write then acts on the reset registers.
  task automatic sweep_access_over_core_reset(bit write);
    longint  request_edge;
    longint  ack_edge;
    int      latency;
    realtime asserted_at;
    realtime released_at;
    realtime ack_rise;
    logic [31:0] value;
    logic [31:0] written;
    logic [15:0] address;
    bit          done;

    address = write ? REG_SCRATCH : REG_IDENTITY;

    // Undisturbed access
    fork
      u_registers.access(write, address, 32'h0BAD_F00D, value, done);
      begin
        wait (csr_req);
        request_edge = edge_count;
        @(posedge csr_ack);
        ack_edge = edge_count;
      end
    join
    latency = int'(ack_edge - request_edge);
    if (latency < 8 || latency > 200)
      bench_fail($sformatf("register access took %0d core_clk cycles", latency));

    for (int k = 0; k <= latency + 2; k++) begin
      written     = 32'h5C00_0000 | (k << 4) | 32'h1;
      ack_rise    = 0;
      asserted_at = 0;
      released_at = 0;
      fork
        u_registers.access(write, address, written, value, done);
        begin
          @(posedge csr_ack);
          ack_rise = $realtime;
        end
        begin
          wait (csr_req);
          repeat (k) @(negedge core_clk);
          #(core_period_ns * 0.37);
          assert_core_reset();
          asserted_at = $realtime;
          repeat (16) @(negedge core_clk);
          release_core_reset();
          released_at = $realtime;
        end
      join
      if (!done) begin
        bench_fail($sformatf("reset at cycle %0d: access to %04h not completed", k, address));
        continue;
      end
      if (ack_rise >= asserted_at && ack_rise <= released_at)
        bench_fail($sformatf("reset at cycle %0d: csr_ack during the core reset", k));
      if (!write && value !== IDENTITY_VALUE)
        bench_fail($sformatf("reset at cycle %0d: IDENTITY read %08h", k, value));
      wait_initialized();
      if (write) begin
        logic [31:0] expected;
        expected = ack_rise < asserted_at ? 32'h0 : written;
        read_register(REG_SCRATCH, value);
        if (value !== expected)
          bench_fail($sformatf("reset at cycle %0d (%s): SCRATCH reads %08h, expected %08h", k,
                               ack_rise < asserted_at ? "acknowledged before it" : "acknowledged after it",
                               value, expected));
      end
    end
  endtask

  task automatic run_reset_core();
    int          lookups[SHARDS];
    realtime     released_at;
    logic [31:0] value;
    int          first_ids[PIPELINES];

    build_pool();
    preload(16);
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    cycles(400);

    // Reset with a register write in flight
    acknowledged_at = 0;
    fork
      begin
        write_register(REG_SCRATCH, 32'h1234_5678);
        acknowledged_at = $realtime;
      end
    join_none
    wait (csr_req);
    cycles(2);
    traffic_on  = 0;
    reset_noise = 1;
    #(core_period_ns * 0.37);
    assert_core_reset();
    repeat (4) @(negedge core_clk);
    if (acknowledged_at != 0)
      bench_fail("register write in flight was acknowledged during the core reset");

    // First ACQUIREs go out with the first credits after the release
    repeat (20) @(negedge core_clk);
    reset_noise = 0;
    foreach (lookups[s])
      lookups[s] = 0;
    for (int p = 0; p < PIPELINES; p++) begin
      logic [31:0] line = random_line_in(p);
      first_ids[p] = pipe[p].acquire(line, 0, 0);
      lookups[line_shard(line)]++;
    end
    release_core_reset();
    released_at = $realtime;
    wait (acknowledged_at != 0);
    if (acknowledged_at < released_at)
      bench_fail("register write in flight was acknowledged before the core reset ended");
    for (int p = 0; p < PIPELINES; p++)
      wait_answer(p, first_ids[p], 1500);
    for (int p = 0; p < PIPELINES; p++)
      if (pipe[p].first_send_edge != pipe[p].first_credit_edge + 1)
        bench_fail($sformatf("pipeline %0d sent at edge %0d, first credit at edge %0d", p,
                             pipe[p].first_send_edge, pipe[p].first_credit_edge));
    wait_initialized();
    expect_register(REG_SCRATCH, 32'h1234_5678, "SCRATCH written across the core reset");
    probe_every_shard(lookups);
    expect_lookups(lookups, "LOOKUP_COUNT after the core reset");

    // Traffic again, then a reset with every shard idle and gated
    build_pool();
    preload(8);
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    cycles(600);
    traffic_on = 0;
    release_everything();
    cycles(300);
    core_reset_pulse(18, released_at);
    wait_initialized();
    foreach (lookups[s])
      lookups[s] = 0;
    probe_every_shard(lookups);
    expect_lookups(lookups, "LOOKUP_COUNT after a reset of idle shards");
    for (int s = 0; s < SHARDS; s++) begin
      read_register(shard_register(s, SHARD_STATUS), value);
      if (value[0] != 1'b1)
        bench_fail($sformatf("shard %0d not initialized after an idle reset", s));
    end
    release_everything();

    // Register accesses over a core reset, at every cycle of the access
    sweep_access_over_core_reset(0);
    sweep_access_over_core_reset(1);
  endtask

  // ---------------------------------------------------------------------------
  // test=reset_reg
  // ---------------------------------------------------------------------------
  task automatic reg_reset_with_access(bit write, logic [15:0] address, logic [31:0] data,
                                       int hold_cycles);
    abandoned_done = 1;
    fork
      u_registers.access(write, address, data, abandoned_value, abandoned_done);
    join_none
    wait (csr_req);
    #(reg_period_ns * 1.3);
    reg_rst_n = 0;
    #(reg_period_ns * 1.01);
    if (csr_req)
      bench_fail("initiator kept csr_req during the register port reset");
    repeat (hold_cycles) @(negedge reg_clk);
    if (abandoned_done)
      bench_fail("access in flight completed across the register port reset");
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    bit          done;
    int          answered_before;

    build_pool();
    preload(16);
    write_register(REG_SCRATCH, 32'h0BAD_F00D);
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    cycles(300);

    // Abandoned read, then a read raised in the first cycle after the release
    reg_reset_with_access(0, REG_SCRATCH, '0, 4);
    @(negedge reg_clk);
    reg_rst_n = 1;
    u_registers.keep_request_time = $realtime;
    u_registers.access(0, REG_IDENTITY, '0, value, done);
    if (!done || value != IDENTITY_VALUE)
      bench_fail($sformatf("first access after the register reset read %08h", value));

    // Abandoned write; it may or may not take effect
    reg_reset_with_access(1, REG_SCRATCH, 32'h600D_CAFE, 6);
    @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (12) @(negedge reg_clk);
    read_register(REG_SCRATCH, value);
    if (value != 32'h0BAD_F00D && value != 32'h600D_CAFE)
      bench_fail($sformatf("SCRATCH reads %08h after an abandoned write", value));

    // Pipeline traffic went on throughout
    answered_before = 0;
    for (int p = 0; p < PIPELINES; p++)
      answered_before += pipe[p].answered;
    cycles(300);
    traffic_on = 0;
    for (int p = 0; p < PIPELINES; p++)
      answered_before -= pipe[p].answered;
    if (answered_before == 0)
      bench_fail("no pipeline traffic answered after the register port reset");
    release_everything();
    read_register(REG_STATUS, value);
    if (value[7:0] != 8'hFF)
      bench_fail($sformatf("STATUS reads %08h after the register port reset", value));
  endtask
