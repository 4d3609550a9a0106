// ---------------------------------------------------------------------------
// clock_gating_tb.sv   Shard, slice and port clocks against their enables
// ---------------------------------------------------------------------------

module clock_gating_tb;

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

  hubnerite_dir dut (.*);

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

  real    core_period_ns  = 1.25;
  real    reg_period_ns   = 10.0;
  real    reg_offset_ns   = 3.7071;
  longint watchdog_cycles = 20000;

  bit     models_ready = 0;
  longint edge_count   = 0;
  event   engine_done;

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
  // Gated clock probes
  // ---------------------------------------------------------------------------
  localparam int GATES = 24;
  localparam int PIN   = 0;
  localparam int SLICE = 8;
  localparam int PORT  = 16;

  int unsigned rising[GATES];

  // The pin clocks are taken at the shards' core_clk pins, whose instance and
  // pin names the hardened shard keeps in every netlist. The slice and port
  // clocks are nets of the top's RTL, which a flattened netlist need not keep.
  always @(posedge dut.u_shard0.core_clk) rising[PIN + 0]++;
  always @(posedge dut.u_shard1.core_clk) rising[PIN + 1]++;
  always @(posedge dut.u_shard2.core_clk) rising[PIN + 2]++;
  always @(posedge dut.u_shard3.core_clk) rising[PIN + 3]++;
  always @(posedge dut.u_shard4.core_clk) rising[PIN + 4]++;
  always @(posedge dut.u_shard5.core_clk) rising[PIN + 5]++;
  always @(posedge dut.u_shard6.core_clk) rising[PIN + 6]++;
  always @(posedge dut.u_shard7.core_clk) rising[PIN + 7]++;

  for (genvar s = 0; s < SHARDS; s++) begin : g_slice
    always @(posedge dut.shard_clock[s]) rising[SLICE + s]++;
  end

  for (genvar p = 0; p < PIPELINES; p++) begin : g_port
    always @(posedge dut.port_clock[p]) rising[PORT + p]++;
  end

  function automatic string gate_name(int gate);
    if (gate < SLICE)
      return $sformatf("shard %0d pin clock", gate - PIN);
    if (gate < PORT)
      return $sformatf("shard %0d slice clock", gate - SLICE);
    return $sformatf("port %0d clock", gate - PORT);
  endfunction

  // ---------------------------------------------------------------------------
  // Expectations, checked at every falling edge
  // ---------------------------------------------------------------------------
  typedef enum {FREE, RUNS, STOPS} expectation_t;

  expectation_t     expected[GATES];
  string            phase = "start";
  int unsigned      seen[GATES];
  bit [GATES-1:0]   pulsed_at[longint];
  int               gate_misses[GATES];
  longint           checked_running = 0;
  longint           checked_stopped = 0;

  function automatic void expect_gates(int first, int count, expectation_t value);
    for (int gate = first; gate < first + count; gate++)
      expected[gate] = value;
  endfunction

  function automatic void expect_all(expectation_t value, string name);
    expect_gates(0, GATES, value);
    phase = name;
  endfunction

  function automatic void check_gates();
    bit [GATES-1:0] pulsed = '0;
    for (int gate = 0; gate < GATES; gate++) begin
      int unsigned count = rising[gate] - seen[gate];
      seen[gate] = rising[gate];
      pulsed[gate] = count != 0;
      if (expected[gate] == RUNS)
        checked_running++;
      if (expected[gate] == STOPS)
        checked_stopped++;
      if (count > 1)
        bench_fail($sformatf("%s rose %0d times in core_clk cycle %0d (%s)", gate_name(gate), count,
                             edge_count, phase));
      // Only the first miss of each gate in a phase is printed
      if (expected[gate] == RUNS && count == 0) begin
        if (gate_misses[gate] == 0)
          bench_fail($sformatf("%s stopped at edge %0d, expected to run (%s)", gate_name(gate),
                               edge_count, phase));
        gate_misses[gate]++;
      end
      if (expected[gate] == STOPS && count != 0) begin
        if (gate_misses[gate] == 0)
          bench_fail($sformatf("%s pulsed at edge %0d, expected to stay stopped (%s)", gate_name(gate),
                               edge_count, phase));
        gate_misses[gate]++;
      end
    end
    pulsed_at[edge_count] = pulsed;
  endfunction

  function automatic void clear_misses();
    foreach (gate_misses[gate])
      gate_misses[gate] = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Pipelines, driven and observed at the falling edge
  // ---------------------------------------------------------------------------
  line_ledger    ledger;
  pipeline_model pipe[PIPELINES];
  int            next_tag = 21'h00200;
  longint        last_activity = 0;
  bit            watch_request = 0;
  int            watched_port;
  longint        request_edge = -1;

  always @(negedge core_clk) begin
    if (models_ready) begin
      check_gates();

      if (pipe_req_valid != 0 || pipe_req_credit != 0 || pipe_rsp_valid != 0 ||
          pipe_rsp_credit != 0 || csr_req || csr_ack || !core_rst_n)
        last_activity = edge_count;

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

      // The next rising edge samples the watched request
      if (watch_request && pipe_req_valid[watched_port]) begin
        request_edge  = edge_count + 1;
        watch_request = 0;
      end

      if (bench_failures >= bench_failure_limit) begin
        $display("BENCH FAIL: stopped after %0d failures", bench_failures);
        $finish;
      end
      if (edge_count > watchdog_cycles) begin
        bench_fail($sformatf("watchdog: run exceeded %0d core cycles", watchdog_cycles));
        $display("BENCH FAIL: %0d failures", bench_failures);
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

  function automatic logic [31:0] fresh_line(int shard);
    next_tag = next_tag + 1;
    return make_line(21'(next_tag), shard, $urandom_range(SETS - 1));
  endfunction

  // Idle: no message outstanding, and every request and response credit home
  function automatic bit ports_quiet();
    for (int p = 0; p < PIPELINES; p++)
      if (!pipe[p].idle() || !pipe[p].port_up || pipe[p].credit_returns.size() != 0 ||
          pipe[p].response_credits_owed != 0 || pipe[p].credits[0] != REQUEST_CREDITS ||
          pipe[p].credits[1] != REQUEST_CREDITS)
        return 0;
    return !u_registers.in_flight && !csr_req;
  endfunction

  task automatic wait_answer(int p, int id, int limit = 500);
    int waited = 0;
    while (pipe[p].pending[id] && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (pipe[p].pending[id])
      bench_fail($sformatf("pipeline %0d id %0d not answered in %0d cycles", p, id, limit));
  endtask

  task automatic write_control(logic [31:0] value);
    u_registers.write(REG_CONTROL, value);
  endtask

  task automatic assert_core_reset();
    core_rst_n = 0;
    for (int p = 0; p < PIPELINES; p++)
      pipe[p].reset();
    ledger.reset_all();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1;
    for (int p = 0; p < PIPELINES; p++)
      pipe[p].in_reset = 0;
  endtask

  task automatic wait_initialized();
    logic [31:0] status;
    int polls = 0;
    do begin
      u_registers.read(REG_STATUS, status);
      polls++;
    end while (status[7:0] != 8'hFF && polls < 40);
    if (status[7:0] != 8'hFF)
      bench_fail($sformatf("STATUS reads %08h, shards not initialized", status));
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Every enable term is a register, and the last one to fall follows the
  // last transfer at the ports by a few edges, so every gate must be closed
  // SETTLE_CYCLES after it.
  localparam int SETTLE_CYCLES = 8;
  localparam int STOP_WINDOW   = 128;

  task automatic check_stopped(string name, int window = STOP_WINDOW);
    int waited = 0;
    expect_all(FREE, name);
    while (!ports_quiet() && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (!ports_quiet())
      bench_fail($sformatf("ports not quiet within 2000 cycles (%s)", name));
    while (edge_count - last_activity < SETTLE_CYCLES)
      cycles(1);
    clear_misses();
    expect_all(STOPS, name);
    cycles(window);
    expect_all(FREE, name);
  endtask

  // Core reset: every gate runs once the reset branches are low, and the
  // shards' gates stay open through the clearing sweep
  task automatic check_reset(string name);
    $assertoff;
    assert_core_reset();
    cycles(8);
    clear_misses();
    expect_all(RUNS, {name, ", core reset asserted"});
    cycles(12);
    $asserton;
    if (!reg_rst_n) begin
      @(negedge reg_clk);
      reg_rst_n = 1;
      u_registers.monitor_enable = 1;
      @(engine_done);
    end
    release_core_reset();
    expect_gates(PORT, PIPELINES, FREE);
    phase = {name, ", reset release and clearing sweep"};
    cycles(256);
    expect_all(FREE, name);
    wait_initialized();
  endtask

  // One ACQUIRE from pipeline p to shard s, with every other gate stopped.
  // The shard's pin clock must run from its input register's edge to the
  // edge at which the top's response buffer takes the response, and its
  // slice clock from the crossbar output register's edge. The port clock
  // must run at the ingress queue's edge and at the output port register's.
  task automatic check_request(int p, int s);
    logic [31:0] line = fresh_line(s);
    longint      response_edge;
    int          id;
    bit          missed;

    clear_misses();
    expect_all(STOPS, $sformatf("ACQUIRE from pipeline %0d to shard %0d", p, s));
    expect_gates(PIN + s, 1, FREE);
    expect_gates(SLICE + s, 1, FREE);
    expect_gates(PORT + p, 1, FREE);

    request_edge  = -1;
    watched_port  = p;
    watch_request = 1;
    id = pipe[p].acquire(line, edge_count + 1);
    wait_answer(p, id);
    if (request_edge < 0) begin
      bench_fail($sformatf("ACQUIRE from pipeline %0d was never sent", p));
      return;
    end
    response_edge = pipe[p].response_edge[id];

    // Edges 4 to 8 of the latency count for the shard, 3 to 8 for its slice
    missed = 0;
    for (longint edge_index = request_edge + 3; edge_index < response_edge; edge_index++)
      if (!pulsed_at[edge_index][PIN + s])
        missed = 1;
    if (missed)
      bench_fail($sformatf("shard %0d pin clock stopped between edges %0d and %0d with a request in the shard",
                           s, request_edge + 3, response_edge - 1));
    missed = 0;
    for (longint edge_index = request_edge + 2; edge_index < response_edge; edge_index++)
      if (!pulsed_at[edge_index][SLICE + s])
        missed = 1;
    if (missed)
      bench_fail($sformatf("shard %0d slice clock stopped between edges %0d and %0d with a request in the slice",
                           s, request_edge + 2, response_edge - 1));
    if (!pulsed_at[request_edge + 1][PORT + p])
      bench_fail($sformatf("port %0d clock stopped at edge %0d, when the ingress queue takes the request",
                           p, request_edge + 1));
    if (!pulsed_at[response_edge][PORT + p])
      bench_fail($sformatf("port %0d clock stopped at edge %0d, when the output port register takes the response",
                           p, response_edge));

    check_stopped($sformatf("after the ACQUIRE from pipeline %0d to shard %0d", p, s));
  endtask

  // CONTROL[0] keeps every first-level gate open
  task automatic check_forced();
    logic [31:0] value;
    int          id;

    write_control(32'h1);
    clear_misses();
    expect_all(RUNS, "CONTROL[0] set, idle");
    cycles(64);
    u_registers.read(REG_CONTROL, value);
    if (value !== 32'h1)
      bench_fail($sformatf("CONTROL reads %08h after writing 1", value));

    phase = "CONTROL[0] set, one ACQUIRE to shard 6";
    id = pipe[2].acquire(fresh_line(6), edge_count + 1);
    wait_answer(2, id);
    while (!ports_quiet())
      cycles(1);
    phase = "CONTROL[0] set, idle again";
    cycles(64);

    expect_all(FREE, "CONTROL[0] cleared");
    write_control(32'h0);
    check_stopped("CONTROL[0] cleared");
  endtask

  // test_mode opens every gate
  task automatic check_test_mode();
    test_mode = 1;
    clear_misses();
    expect_all(RUNS, "test_mode set");
    cycles(32);
    expect_all(FREE, "test_mode cleared");
    test_mode = 0;
    check_stopped("test_mode cleared");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] value;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(1));

    scan_en         = 0;
    test_mode       = 0;
    scan_in         = '0;
    core_rst_n      = 0;
    reg_rst_n       = 0;
    pipe_req_valid  = '0;
    pipe_req_class  = '0;
    pipe_req_data   = '0;
    pipe_rsp_credit = '0;
    expect_all(FREE, "start");

    ledger = new();
    for (int p = 0; p < PIPELINES; p++)
      pipe[p] = new(p, ledger);
    models_ready = 1;
    $display("NOTE clock gating, core_clk %0.3f ns", core_period_ns);

    // Power-up reset
    check_reset("power-up");
    check_stopped("idle after power-up", 256);

    // Isolated requests
    for (int s = 0; s < SHARDS; s++)
      check_request((s + 3) % PIPELINES, s);

    // Forced clocks and test mode
    check_forced();
    check_test_mode();

    // Core reset with CONTROL[0] set, which the reset clears
    write_control(32'h1);
    cycles(16);
    check_reset("core reset with CONTROL[0] set");
    u_registers.read(REG_CONTROL, value);
    if (value !== 32'h0)
      bench_fail($sformatf("CONTROL reads %08h after a core reset", value));
    check_stopped("idle after the core reset");

    $display("NOTE %0d core cycles, %0d gate cycles checked running and %0d stopped", edge_count,
             checked_running, checked_stopped);
    if (bench_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", bench_failures);
    $finish;
  end

endmodule
