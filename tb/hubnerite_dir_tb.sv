// ---------------------------------------------------------------------------
// hubnerite_dir_tb.sv   Self-checking top-level testbench of hubnerite_dir
// ---------------------------------------------------------------------------

module hubnerite_dir_tb;

  import hubnerite_tb_pkg::*;
  import line_ledger_pkg::*;
  import pipeline_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------
  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;

  logic [7:0]   pipe_req_valid;
  logic [7:0]   pipe_req_class;
  logic [511:0] pipe_req_data;
  logic [15:0]  pipe_req_credit;
  logic [7:0]   pipe_rsp_valid;
  logic [511:0] pipe_rsp_data;
  logic [7:0]   pipe_rsp_credit;

  logic         csr_req;
  logic         csr_write;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic         scan_en;
  logic         test_mode;
  logic [36:0]  scan_in;
  logic [36:0]  scan_out;

  hubnerite_dir dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .pipe_req_valid  (pipe_req_valid),
    .pipe_req_class  (pipe_req_class),
    .pipe_req_data   (pipe_req_data),
    .pipe_req_credit (pipe_req_credit),
    .pipe_rsp_valid  (pipe_rsp_valid),
    .pipe_rsp_data   (pipe_rsp_data),
    .pipe_rsp_credit (pipe_rsp_credit),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  register_initiator u_registers (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  real     core_period_ns = 1.25;
  real     reg_period_ns  = 10.0;
  // reg_clk starts at an odd offset so that its edges never meet core_clk's
  real     reg_offset_ns  = 3.7071;
  string   test_name      = "latency";
  int      seed           = 1;
  longint  watchdog_cycles = 60000;

  // ---------------------------------------------------------------------------
  // Models
  // ---------------------------------------------------------------------------
  line_ledger    ledger;
  pipeline_model pipe[PIPELINES];
  bit            models_ready     = 0;
  longint        edge_count       = 0;
  int            reset_low_cycles = 0;
  int            next_tag = 21'h00100;
  event          engine_done;
  longint        released_edge = 0;
  bit            traffic_on  = 0;
  bit            reset_noise = 0;
  logic [63:0]   held_response[PIPELINES];
  bit            held_known = 0;

  initial begin
    core_clk = 0;
    wait (models_ready);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 0;
    wait (models_ready);
    #(reg_offset_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk)
    edge_count = edge_count + 1;

  // ---------------------------------------------------------------------------
  // Pins are read and driven at the falling edge
  // ---------------------------------------------------------------------------
  always @(negedge core_clk) begin
    if (models_ready) begin
      if (!core_rst_n)
        reset_low_cycles++;
      else
        reset_low_cycles = 0;

      // Outputs once the core reset has passed its synchronizer
      if (reset_low_cycles > 8 && (pipe_rsp_valid != 0 || pipe_req_credit != 0))
        bench_fail($sformatf("outputs move during core reset: rsp_valid %02h credit %04h",
                             pipe_rsp_valid, pipe_req_credit));
      if (core_rst_n && ($isunknown(pipe_rsp_valid) || $isunknown(pipe_req_credit)))
        bench_fail("unknown value on pipe_rsp_valid or pipe_req_credit");

      // Response data is 0 in reset and holds the last response while idle
      if (reset_low_cycles > 8) begin
        for (int p = 0; p < PIPELINES; p++)
          if (pipe_rsp_data[64*p +: 64] !== 64'h0)
            bench_fail($sformatf("pipeline %0d pipe_rsp_data %016h during core reset", p,
                                 pipe_rsp_data[64*p +: 64]));
        foreach (held_response[p])
          held_response[p] = '0;
        held_known = 1;
      end else if (!core_rst_n) begin
        held_known = 0;
      end else if (held_known) begin
        for (int p = 0; p < PIPELINES; p++) begin
          if (!pipe_rsp_valid[p] && pipe_rsp_data[64*p +: 64] !== held_response[p])
            bench_fail($sformatf("pipeline %0d pipe_rsp_data changed to %016h with pipe_rsp_valid low, last response %016h",
                                 p, pipe_rsp_data[64*p +: 64], held_response[p]));
          held_response[p] = pipe_rsp_data[64*p +: 64];
        end
      end

      for (int p = 0; p < PIPELINES; p++)
        pipe[p].observe(edge_count, pipe_rsp_valid[p], pipe_rsp_data[64*p +: 64],
                        pipe_req_credit[2*p +: 2]);

      for (int p = 0; p < PIPELINES; p++) begin
        bit          valid;
        bit          message_class;
        bit          credit;
        logic [63:0] data;
        pipe[p].step(edge_count, valid, message_class, data, credit);
        pipe_req_valid[p]         = valid;
        pipe_req_class[p]         = message_class;
        pipe_req_data[64*p +: 64] = data;
        pipe_rsp_credit[p]        = credit;
      end

      // Random messages while the core is in reset must be ignored
      if (reset_noise && !core_rst_n) begin
        pipe_req_valid = 8'($urandom);
        pipe_req_class = 8'($urandom);
        for (int p = 0; p < PIPELINES; p++)
          pipe_req_data[64*p +: 64] = {4'h1, 28'($urandom), 32'($urandom)};
      end

      if (edge_count % 128 == 0)
        for (int p = 0; p < PIPELINES; p++)
          pipe[p].check_ages(edge_count);

      if (bench_failures >= bench_failure_limit) begin
        $display("BENCH FAIL: stopped after %0d failures", bench_failures);
        $finish;
      end
      if (edge_count > watchdog_cycles) begin
        bench_fail($sformatf("watchdog: run exceeded %0d core cycles", watchdog_cycles));
        $finish;
      end
      -> engine_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  task automatic cycles(int count);
    repeat (count) @(engine_done);
  endtask

  function automatic logic [20:0] fresh_tag();
    next_tag = next_tag + 1;
    return 21'(next_tag);
  endfunction

  function automatic int acquire(int p, logic [31:0] line, int delay = 0);
    return pipe[p].acquire(line, edge_count + 1, delay);
  endfunction

  function automatic int release_line(int p, logic [31:0] line, int delay = 0, bit writeback = 0,
                                      logic [2:0] expected_code = CODE_NONE);
    return pipe[p].release_line(line, edge_count + 1, delay, writeback, expected_code);
  endfunction

  function automatic int send_raw(int p, logic [3:0] opcode, int message_class, logic [31:0] line,
                                  logic [2:0] expected_code, int delay = 0);
    return pipe[p].enqueue(opcode, line, expected_code, delay, edge_count + 1, message_class);
  endfunction

  function automatic bit all_idle();
    for (int p = 0; p < PIPELINES; p++)
      if (!pipe[p].idle())
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit = 4000);
    int quiet = 0;
    int waited = 0;
    while (quiet < 6) begin
      cycles(1);
      waited++;
      quiet = all_idle() ? quiet + 1 : 0;
      if (waited > limit) begin
        bench_fail($sformatf("traffic did not settle within %0d cycles", limit));
        for (int p = 0; p < PIPELINES; p++)
          if (!pipe[p].idle())
            $display("  pipeline %0d: %0d queued, %0d acks queued, %0d unanswered", p,
                     pipe[p].request_queue.size(), pipe[p].ack_queue.size(), pipe[p].pending_count);
        return;
      end
    end
  endtask

  // A line lost with its way leaves its holder's cache and the ledger
  task automatic drop_lost_line(int p, int id, logic [31:0] line);
    while (pipe[p].pending[id])
      cycles(1);
    pipe[p].cache_version.delete(line);
    pipe[p].cache_dirty.delete(line);
    ledger.drop(p, line);
  endtask

  task automatic wait_answer(int p, int id, int limit = 2000);
    int waited = 0;
    while (pipe[p].pending[id]) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        bench_fail($sformatf("pipeline %0d id %0d not answered in %0d cycles", p, id, limit));
        return;
      end
    end
  endtask

  // A RECALL reaches pipeline p, or a failure after the limit
  task automatic wait_recall(int p, int recalls_before, int limit = 500);
    int waited = 0;
    while (pipe[p].recalls == recalls_before && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (pipe[p].recalls == recalls_before)
      bench_fail($sformatf("pipeline %0d got no RECALL within %0d cycles", p, limit));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    u_registers.read(address, value);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    u_registers.write(address, value);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    u_registers.expect_value(address, expected, what);
  endtask

  task automatic read_counter(int shard, logic [7:0] offset, output int value);
    logic [31:0] raw;
    u_registers.read(shard_register(shard, offset), raw);
    value = int'(raw);
  endtask

  // Every pipeline gives up every line it holds
  task automatic release_everything();
    logic [31:0] lines[$];
    wait_quiet();
    for (int p = 0; p < PIPELINES; p++) begin
      lines.delete();
      foreach (pipe[p].cache_version[line])
        lines.push_back(line);
      foreach (lines[index]) begin
        int waited = 0;
        while (!pipe[p].can_issue(128) && waited < 3000) begin
          cycles(1);
          waited++;
        end
        if (waited == 3000) begin
          bench_fail($sformatf("pipeline %0d: RELEASEs not answered", p));
          return;
        end
        void'(release_line(p, lines[index]));
      end
    end
    wait_quiet();
  endtask

  function automatic logic [31:0] random_line_in(int shard);
    return make_line(fresh_tag(), shard, $urandom_range(SETS - 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and start-up
  // ---------------------------------------------------------------------------
  task automatic assert_core_reset();
    core_rst_n = 0;
    for (int p = 0; p < PIPELINES; p++)
      pipe[p].reset();
    ledger.reset_all();
  endtask

  task automatic release_core_reset();
    longint released;
    @(negedge core_clk);
    core_rst_n = 1;
    released = edge_count;
    released_edge = edge_count;
    for (int p = 0; p < PIPELINES; p++)
      pipe[p].in_reset = 0;
    fork
      check_credit_handout(released);
    join_none
  endtask

  // Four credits of each class within 64 cycles of the release
  task automatic check_credit_handout(longint released);
    cycles(64);
    if (!core_rst_n)
      return;
    for (int p = 0; p < PIPELINES; p++)
      for (int c = 0; c < 2; c++)
        if (pipe[p].credit_pulses[c] < REQUEST_CREDITS)
          bench_fail($sformatf("pipeline %0d got %0d class %0d credits in the 64 cycles after reset",
                               p, pipe[p].credit_pulses[c], c));
  endtask

  // The clearing sweep takes about 260 cycles, so an early STATUS reads 0
  task automatic wait_initialized();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls == 1 && edge_count - released_edge < 150 && status[7:0] != 8'h00)
        bench_fail($sformatf("STATUS reads %08h %0d cycles after the core reset", status,
                             edge_count - released_edge));
    end while (status[7:0] != 8'hFF && polls < 40);
    if (status[7:0] != 8'hFF)
      bench_fail($sformatf("STATUS reads %08h, shards not initialized", status));
    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY");
  endtask

  task automatic start_block();
    // Checks stay off until the core reset has reached every shard. A shard's
    // checks are disabled only by its registered reset, which starts random.
    $assertoff;
    core_rst_n = 0;
    reg_rst_n  = 0;
    cycles(20);
    $asserton;
    @(negedge reg_clk);
    reg_rst_n = 1;
    release_core_reset();
    u_registers.monitor_enable = 1;
    wait_initialized();
    cycles(70);
  endtask

  // Outstanding work done, credits home and no table entry in use
  task automatic final_checks(bit read_shards = 1);
    wait_quiet();
    cycles(20);
    for (int p = 0; p < PIPELINES; p++)
      pipe[p].check_settled();
    if (read_shards)
      for (int s = 0; s < SHARDS; s++) begin
        logic [31:0] status;
        read_register(shard_register(s, SHARD_STATUS), status);
        if (status[0] != 1'b1 || status[13:8] != 0 || status[21:16] != 0)
          bench_fail($sformatf("shard %0d SHARD_STATUS %08h at the end, expected idle", s, status));
      end
  endtask

  // ---------------------------------------------------------------------------
  // test=latency
  // ---------------------------------------------------------------------------
  task automatic run_latency();
    int expected_lookups[SHARDS];
    longint latency_max = 0;

    foreach (expected_lookups[s])
      expected_lookups[s] = 0;
    for (int round = 0; round < 3; round++)
      for (int s = 0; s < SHARDS; s++) begin
        int          p    = (s + 3 * round) % PIPELINES;
        logic [31:0] line = random_line_in(s);
        int          id;

        // Miss, hit by the owner, then release, each with the shard gone idle
        id = acquire(p, line);
        wait_answer(p, id);
        cycles(30);
        id = acquire(p, line);
        wait_answer(p, id);
        cycles(30);
        id = release_line(p, line);
        wait_answer(p, id);
        cycles(30);
        expected_lookups[s] += 3;
      end
    wait_quiet();

    for (int p = 0; p < PIPELINES; p++) begin
      if (pipe[p].recalls != 0)
        bench_fail($sformatf("pipeline %0d got a RECALL in the latency run", p));
      if (pipe[p].latency_max > latency_max)
        latency_max = pipe[p].latency_max;
    end

    // Hashing seen through the shard counters
    for (int s = 0; s < SHARDS; s++) begin
      int count;
      read_counter(s, SHARD_LOOKUP_COUNT, count);
      if (count != expected_lookups[s])
        bench_fail($sformatf("shard %0d LOOKUP_COUNT %0d, expected %0d", s, count, expected_lookups[s]));
    end

    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (latency_max > 12)
      bench_fail($sformatf("lookup latency %0d cycles exceeds the limit of 12", latency_max));
  endtask

  // ---------------------------------------------------------------------------
  // test=throughput
  // ---------------------------------------------------------------------------
  // Consecutive lines must spread evenly over the shards
  task automatic check_spread(logic [31:0] base);
    int earlier[SHARDS];
    int expected[SHARDS];
    for (int s = 0; s < SHARDS; s++) begin
      read_counter(s, SHARD_LOOKUP_COUNT, earlier[s]);
      expected[s] = 0;
    end
    for (int offset = 0; offset < 64; offset++) begin
      void'(acquire(offset % PIPELINES, base + offset));
      expected[line_shard(base + offset)]++;
    end
    wait_quiet();
    for (int s = 0; s < SHARDS; s++) begin
      int after;
      read_counter(s, SHARD_LOOKUP_COUNT, after);
      if (expected[s] != 8)
        bench_fail($sformatf("bench hashing puts %0d of 64 consecutive lines in shard %0d", expected[s], s));
      if (after - earlier[s] != expected[s])
        bench_fail($sformatf("shard %0d took %0d of 64 consecutive lines from %08h, expected %0d", s,
                             after - earlier[s], base, expected[s]));
    end
    release_everything();
  endtask

  task automatic run_throughput();
    int     issued[PIPELINES];
    int     answered_before;
    int     answered_after;
    longint window_start;
    localparam int WINDOW = 4096;
    localparam int WARMUP = 600;

    check_spread(32'h0000_0000);
    check_spread(32'h5A5A_3C40);

    foreach (issued[p])
      issued[p] = 0;
    for (int p = 0; p < PIPELINES; p++) begin
      pipe[p].dirty_percent = 0;
      pipe[p].consume_delay = 0;
    end

    // Pipeline p's k-th request goes to shard (p + k) mod 8, in a set of its
    // own; 2048 lines per pipeline fill every way of those sets exactly
    window_start = edge_count + WARMUP;
    answered_before = 0;
    while (edge_count < window_start + WINDOW) begin
      if (edge_count == window_start) begin
        answered_before = 0;
        for (int p = 0; p < PIPELINES; p++)
          answered_before += pipe[p].answered;
      end
      for (int p = 0; p < PIPELINES; p++)
        while (pipe[p].request_queue.size() < 3 && pipe[p].can_issue(200)) begin
          int k     = issued[p];
          int shard = (p + k) % SHARDS;
          int set   = (8 * (k / 8) + p) % SETS;
          void'(acquire(p, make_line(21'h1F0000 + 21'((k / 256) % WAYS), shard, set)));
          issued[p]++;
        end
      cycles(1);
    end
    answered_after = 0;
    for (int p = 0; p < PIPELINES; p++)
      answered_after += pipe[p].answered;
    $display("FIGURE requests_per_cycle %0.4f", real'(answered_after - answered_before) / WINDOW);

    wait_quiet();
    for (int p = 0; p < PIPELINES; p++)
      if (pipe[p].recalls != 0)
        bench_fail($sformatf("pipeline %0d got %0d RECALLs in the throughput run", p, pipe[p].recalls));
    release_everything();
    check_fairness();
  endtask

  // Every pipeline floods one shard, which serves them in turn
  task automatic check_fairness();
    for (int shard = 0; shard < SHARDS; shard++) begin
      int     served[PIPELINES];
      int     issued = 0;
      longint stop = edge_count + 400;
      foreach (served[p])
        served[p] = pipe[p].answered;
      while (edge_count < stop) begin
        for (int p = 0; p < PIPELINES; p++)
          while (pipe[p].request_queue.size() < 3 && pipe[p].can_issue(100)) begin
            void'(acquire(p, make_line(fresh_tag(), shard, issued % SETS)));
            issued++;
          end
        cycles(1);
      end
      foreach (served[p])
        served[p] = pipe[p].answered - served[p];
      for (int p = 1; p < PIPELINES; p++)
        if (served[p] > served[0] + 3 || served[p] < served[0] - 3)
          bench_fail($sformatf("shard %0d served pipeline 0 %0d times and pipeline %0d %0d times", shard,
                               served[0], p, served[p]));
      release_everything();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Recall-heavy mix of the reset runs
  // ---------------------------------------------------------------------------
  localparam int POOL_LINES = 2048;
  logic [31:0] pool[POOL_LINES];

  function automatic void build_pool();
    for (int index = 0; index < POOL_LINES; index++)
      pool[index] = make_line(21'h0A0000 + 21'($urandom_range(63)), $urandom_range(SHARDS - 1),
                              $urandom_range(SETS - 1));
  endfunction

  function automatic bit line_busy(int p, logic [31:0] line);
    return pipe[p].line_busy(line);
  endfunction

  // One request of the recall-heavy mix: a third each of releases, free
  // acquires and acquires of lines another pipeline holds
  function automatic bit generate_request(int p);
    int choice = $urandom_range(2);
    if (choice == 0) begin
      foreach (pipe[p].cache_version[line]) begin
        if (!line_busy(p, line) && $urandom_range(3) == 0) begin
          void'(release_line(p, line));
          return 1;
        end
      end
      choice = 1;
    end
    for (int tries = 0; tries < 12; tries++) begin
      logic [31:0] line   = pool[$urandom_range(POOL_LINES - 1)];
      int          holder = ledger.holder_of(line);
      bit          wanted = (choice == 2) ? (holder >= 0 && holder != p) : (holder < 0);
      if (wanted && !pipe[p].holds(line) && !line_busy(p, line)) begin
        void'(acquire(p, line));
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic preload(int lines_each);
    for (int p = 0; p < PIPELINES; p++) begin
      int taken = 0;
      for (int index = p; index < POOL_LINES && taken < lines_each; index += PIPELINES)
        if (ledger.holder_of(pool[index]) < 0 && !line_busy(p, pool[index])) begin
          void'(acquire(p, pool[index]));
          taken++;
        end
    end
    wait_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // test=workload and test=quarter
  // ---------------------------------------------------------------------------
  localparam int LOAD_LINES    = 512;
  localparam int LOAD_WINDOW   = 8000;
  // A backlog that the block does not carry grows by hundreds of requests
  // in the window. One that it carries stays within the bursts that 83% of
  // the SRAM edges leave, a few tens of requests.
  localparam int LOAD_BACKLOG  = 128;
  localparam int LOAD_RESPONSE = 15;
  logic [31:0] load_line[LOAD_LINES];

  // Line i of a shard sits in a set of its own and starts with pipeline i mod 8
  task automatic preload_owned_lines();
    for (int s = 0; s < SHARDS; s++) begin
      int sets[$];
      for (int set = 0; set < SETS; set++)
        sets.push_back(set);
      sets.shuffle();
      for (int i = 0; i < LOAD_LINES / SHARDS; i++) begin
        int index = s * (LOAD_LINES / SHARDS) + i;
        load_line[index] = make_line(fresh_tag(), s, sets[i]);
        void'(acquire(i % PIPELINES, load_line[index]));
      end
    end
    wait_quiet();
  endtask

  // An ACQUIRE of a line that pipeline p owns or that another pipeline owns,
  // chosen when it is sent. Lines between owners are skipped.
  function automatic bit load_acquire(int p, bit own);
    logic [31:0] candidates[$];
    foreach (load_line[index]) begin
      int holder = ledger.holder_of(load_line[index]);
      if (own ? pipe[p].holds(load_line[index]) : (holder >= 0 && holder != p))
        candidates.push_back(load_line[index]);
    end
    if (candidates.size() == 0)
      return 0;
    void'(acquire(p, candidates[$urandom_range(candidates.size() - 1)]));
    return 1;
  endfunction

  task automatic run_load(int issuers, string figure);
    int     backlog[PIPELINES]       = '{default: 0};
    int     deepest[PIPELINES]       = '{default: 0};
    int     waiting_cycles[PIPELINES] = '{default: 0};
    int     starved_cycles[PIPELINES] = '{default: 0};
    int     in_recall[SHARDS]        = '{default: 0};
    int     in_recall_max[SHARDS]    = '{default: 0};
    bit     recalled[bit [31:0]];
    int     offered = 0;
    int     sent = 0;
    int     own_sent = 0;
    int     answered_before = 0;
    int     answered_after = 0;
    int     recalls_before = 0;
    int     recalls_after = 0;
    int     waiting_total = 0;
    int     starved_total = 0;
    int     backlog_end = 0;
    int     backlog_max = 0;
    int     in_recall_peak = 0;
    real    offered_rate;
    real    carried_rate;
    real    start_ns;
    longint window_start;

    preload_owned_lines();
    for (int p = 0; p < PIPELINES; p++) begin
      pipe[p].ack_delay     = 0;
      pipe[p].memory_delay  = 0;
      pipe[p].consume_delay = 0;
      pipe[p].add_response_credits(LOAD_RESPONSE);
    end
    cycles(20);

    for (int p = 0; p < PIPELINES; p++) begin
      answered_before += pipe[p].answered;
      recalls_before  += pipe[p].recalls;
    end
    window_start = edge_count;
    start_ns     = $realtime;

    while (edge_count < window_start + LOAD_WINDOW) begin
      // Arrivals, then one send per pipeline that holds a class 0 credit
      for (int p = 0; p < issuers; p++) begin
        if ($urandom_range(2) == 0) begin
          backlog[p]++;
          offered++;
        end
        if (backlog[p] > 0) begin
          waiting_cycles[p]++;
          if (pipe[p].credits[0] <= pipe[p].request_queue.size()) begin
            starved_cycles[p]++;
          end else begin
            bit own  = $urandom_range(1);
            bit taken = load_acquire(p, own);
            if (!taken) begin
              own   = !own;
              taken = load_acquire(p, own);
            end
            if (taken) begin
              own_sent += own;
              backlog[p]--;
              sent++;
            end
          end
        end
        if (backlog[p] > deepest[p])
          deepest[p] = backlog[p];
      end
      cycles(1);

      // Recalls from the RECALL to the new owner's GRANT, by shard
      for (int p = 0; p < PIPELINES; p++)
        if (pipe_rsp_valid[p]) begin
          logic [63:0] response = pipe_rsp_data[64*p +: 64];
          logic [31:0] line     = field_line(response);
          int          shard    = line_shard(line);
          if (field_opcode(response) == RSP_RECALL) begin
            recalled[line] = 1;
            in_recall[shard]++;
            if (in_recall[shard] > in_recall_max[shard])
              in_recall_max[shard] = in_recall[shard];
          end else if (field_opcode(response) == RSP_GRANT && recalled.exists(line)) begin
            recalled.delete(line);
            in_recall[shard]--;
          end
        end
    end

    for (int p = 0; p < PIPELINES; p++) begin
      answered_after += pipe[p].answered;
      recalls_after  += pipe[p].recalls;
    end
    for (int p = 0; p < issuers; p++) begin
      waiting_total += waiting_cycles[p];
      starved_total += starved_cycles[p];
      backlog_end   += backlog[p];
      if (deepest[p] > backlog_max)
        backlog_max = deepest[p];
    end
    foreach (in_recall_max[s])
      if (in_recall_max[s] > in_recall_peak)
        in_recall_peak = in_recall_max[s];
    offered_rate = real'(offered) / LOAD_WINDOW;
    carried_rate = real'(answered_after - answered_before) / LOAD_WINDOW;

    $display("FIGURE %s_requests_per_cycle %0.4f", figure, carried_rate);
    $display("FIGURE %s_window_start_ns %0.1f", figure, start_ns);
    $display("FIGURE %s_window_end_ns %0.1f", figure, $realtime);
    $display("NOTE %s: offered %0.4f per cycle (%0d), sent %0d, %0d of them of the sender's own lines, recalls %0d",
             figure, offered_rate, offered, sent, own_sent, recalls_after - recalls_before);
    $display("NOTE %s: backlog at most %0d, %0d in all at the end; no class 0 credit in %0.1f%% of the cycles with a request waiting",
             figure, backlog_max, backlog_end, waiting_total > 0 ? 100.0 * starved_total / waiting_total : 0.0);
    $display("NOTE %s: at most %0d recalls in flight at a shard", figure, in_recall_peak);
    for (int p = 0; p < issuers; p++)
      $display("NOTE %s: pipeline %0d backlog at most %0d, %0d at the end, no credit in %0d of %0d waiting cycles",
               figure, p, deepest[p], backlog[p], starved_cycles[p], waiting_cycles[p]);

    // Sustained back-pressure
    if (carried_rate < 0.99 * offered_rate)
      bench_fail($sformatf("%s: %0.4f requests per cycle carried of %0.4f offered", figure, carried_rate,
                           offered_rate));
    for (int p = 0; p < issuers; p++)
      if (deepest[p] > LOAD_BACKLOG)
        bench_fail($sformatf("%s: pipeline %0d backlog reached %0d requests, limit %0d", figure, p,
                             deepest[p], LOAD_BACKLOG));
    wait_quiet();
    release_everything();
  endtask

  // ---------------------------------------------------------------------------
  // test=idle
  // ---------------------------------------------------------------------------
  task automatic run_idle();
    localparam int WINDOW = 3000;
    int  pulses[PIPELINES][2];
    int  responses = 0;
    real start_ns;

    for (int p = 0; p < PIPELINES; p++) begin
      pulses[p][0] = pipe[p].credit_pulses[0];
      pulses[p][1] = pipe[p].credit_pulses[1];
    end
    start_ns = $realtime;
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      @(negedge core_clk);
      if (pipe_rsp_valid != 0)
        responses++;
    end
    $display("FIGURE idle_window_start_ns %0.1f", start_ns);
    $display("FIGURE idle_window_end_ns %0.1f", $realtime);
    if (responses != 0)
      bench_fail($sformatf("idle: %0d responses with no requests", responses));
    for (int p = 0; p < PIPELINES; p++)
      for (int c = 0; c < 2; c++)
        if (pipe[p].credit_pulses[c] != pulses[p][c])
          bench_fail($sformatf("idle: pipeline %0d got class %0d credits with no requests", p, c));
    expect_register(REG_IDENTITY, IDENTITY_VALUE, "IDENTITY");
  endtask

  `include "collision_runs.svh"
  `include "ecc_runs.svh"
  `include "reset_runs.svh"
  `include "queue_runs.svh"
  `include "lock_runs.svh"
  `include "clear_runs.svh"

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    scan_en         = 0;
    test_mode       = 0;
    scan_in         = '0;
    core_rst_n      = 0;
    reg_rst_n       = 0;
    pipe_req_valid  = '0;
    pipe_req_class  = '0;
    pipe_req_data   = '0;
    pipe_rsp_credit = '0;
    edge_count      = 0;

    ledger = new();
    for (int p = 0; p < PIPELINES; p++)
      pipe[p] = new(p, ledger);
    models_ready = 1;
    $display("NOTE test=%s core_clk %0.3f ns seed %0d", test_name, core_period_ns, seed);

    case (test_name)
      "collisions", "ecc", "queues", "locks", "reset_core": watchdog_cycles = 150000;
      default:                       watchdog_cycles = 60000;
    endcase
    start_block();
    case (test_name)
      "latency":    run_latency();
      "throughput": run_throughput();
      "workload":   run_load(PIPELINES, "workload");
      "quarter":    run_load(2, "quarter");
      "idle":       run_idle();
      "collisions": run_collisions();
      "ecc":        run_ecc();
      "reset_core": run_reset_core();
      "reset_reg":  run_reset_reg();
      "queues":     run_queues();
      "locks":      run_locks();
      "cleared_ways": run_cleared_ways();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks(test_name != "idle");

    $display("NOTE %0d GRANTs checked against the ledger, %0d core cycles", ledger.grants_checked,
             edge_count);
    if (bench_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", bench_failures);
    $finish;
  end

endmodule
