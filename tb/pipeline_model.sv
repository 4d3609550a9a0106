// ---------------------------------------------------------------------------
// pipeline_model.sv   Packet pipeline model and response checker
// ---------------------------------------------------------------------------

package pipeline_model_pkg;

  import hubnerite_tb_pkg::*;
  import line_ledger_pkg::*;

  typedef struct {
    logic [63:0] data;
    longint      ready_edge;
    int          version;
    bit          drops_line;
    bit          writes_memory;
  } queued_message_t;

  class pipeline_model;

    int         index;
    line_ledger ledger;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    int response_depth  = 8;
    int ack_delay       = 0;
    int memory_delay    = 2;
    int dirty_percent   = 50;
    int consume_delay   = 0;
    bit hold_acks       = 0;
    int answer_limit    = 3000;

    // ------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------
    bit     in_reset;
    bit     port_up;
    int     credits[2];
    int     credit_pulses[2];
    longint first_credit_edge;
    longint first_send_edge;
    int     block_response_credits;
    int     response_credits_owed;
    longint credit_returns[$];

    queued_message_t request_queue[$];
    queued_message_t ack_queue[$];
    int     credit_wait;
    int     credit_wait_max;

    // ------------------------------------------------------------------------
    // Outstanding messages by id
    // ------------------------------------------------------------------------
    bit          pending[256];
    bit          pending_sent[256];
    logic [3:0]  pending_opcode[256];
    logic [31:0] pending_line[256];
    longint      pending_edge[256];
    bit          pending_recalled[256];
    logic [2:0]  pending_code[256];
    bit          pending_either[256];
    bit          pending_reported[256];
    logic [63:0] last_response[256];
    longint      response_edge[256];
    int          pending_count;
    int          next_id;
    int          line_pending[bit [31:0]];
    longint      release_edge[bit [31:0]];

    // ------------------------------------------------------------------------
    // Cache
    // ------------------------------------------------------------------------
    int cache_version[bit [31:0]];
    bit cache_dirty[bit [31:0]];

    // ------------------------------------------------------------------------
    // Statistics and log
    // ------------------------------------------------------------------------
    longint latency_max;
    longint last_grant_edge;
    longint last_recall_edge;
    logic [31:0] last_recall_line;
    int     grants;
    int     recalls;
    int     evictions;
    int     release_acks;
    int     errors;
    int     answered;
    int     sent[2];
    int     recalled_releases;
    bit          log_enable;
    logic [63:0] response_log[$];

    function new(int index, line_ledger ledger);
      this.index  = index;
      this.ledger = ledger;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset drops channel state and every cached line
    // ------------------------------------------------------------------------
    function void reset();
      in_reset               = 1;
      port_up                = 0;
      credits                = '{0, 0};
      credit_pulses          = '{0, 0};
      first_credit_edge      = -1;
      first_send_edge        = -1;
      block_response_credits = 0;
      response_credits_owed  = 0;
      credit_returns.delete();
      request_queue.delete();
      ack_queue.delete();
      credit_wait     = 0;
      foreach (pending[id]) begin
        pending[id]          = 0;
        pending_sent[id]     = 0;
        pending_reported[id] = 0;
      end
      pending_count = 0;
      next_id       = 1;
      line_pending.delete();
      release_edge.delete();
      cache_version.delete();
      cache_dirty.delete();
    endfunction

    // Raises the port's response credits to depth and hands out the
    // difference at once
    function void add_response_credits(int depth);
      response_credits_owed += depth - response_depth;
      response_depth = depth;
    endfunction

    function bit idle();
      return request_queue.size() == 0 && ack_queue.size() == 0 && pending_count == 0;
    endfunction

    function bit holds(logic [31:0] line);
      return cache_version.exists(line);
    endfunction

    function bit line_busy(logic [31:0] line);
      return line_pending.exists(line) && line_pending[line] > 0;
    endfunction

    function void retire(int id);
      pending[id]      = 0;
      pending_sent[id] = 0;
      pending_count--;
      if (line_pending.exists(pending_line[id])) begin
        line_pending[pending_line[id]]--;
        if (line_pending[pending_line[id]] <= 0)
          line_pending.delete(pending_line[id]);
      end
    endfunction

    function bit can_issue(int limit);
      return pending_count < limit;
    endfunction

    function string name();
      return $sformatf("pipeline %0d", index);
    endfunction

    // ------------------------------------------------------------------------
    // Message queueing
    // ------------------------------------------------------------------------
    function int allocate_id();
      for (int tries = 0; tries < 255; tries++) begin
        int id = next_id;
        next_id = (next_id == 255) ? 1 : next_id + 1;
        if (!pending[id])
          return id;
      end
      bench_fail($sformatf("%s ran out of message ids", name()));
      return 0;
    endfunction

    function int enqueue(logic [3:0] opcode, logic [31:0] line, logic [2:0] expected_code,
                         int delay, longint cycle, int message_class = -1);
      queued_message_t message;
      int id = allocate_id();
      pending[id]          = 1;
      pending_sent[id]     = 0;
      pending_opcode[id]   = opcode;
      pending_line[id]     = line;
      pending_recalled[id] = 0;
      pending_code[id]     = expected_code;
      pending_either[id]   = 0;
      pending_reported[id] = 0;
      pending_count++;
      line_pending[line]++;
      message.data          = make_message(opcode, 8'(id), line);
      message.ready_edge    = cycle + delay;
      message.version       = 0;
      message.drops_line    = 0;
      message.writes_memory = 0;
      if (message_class < 0)
        message_class = int'(opcode[3]);
      if (message_class == 1)
        ack_queue.push_back(message);
      else
        request_queue.push_back(message);
      return id;
    endfunction

    function int acquire(logic [31:0] line, longint cycle, int delay = 0);
      return enqueue(OP_ACQUIRE, line, CODE_NONE, delay, cycle);
    endfunction

    // RELEASE for a clean line, WRITEBACK for a dirty one, chosen when sent
    function int release_line(logic [31:0] line, longint cycle, int delay = 0,
                              bit writeback = 0, logic [2:0] expected_code = CODE_NONE);
      return enqueue(writeback ? OP_WRITEBACK : OP_RELEASE, line, expected_code, delay, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Per-cycle drive, called at the falling edge
    // ------------------------------------------------------------------------
    function void step(longint cycle, output bit valid, output bit message_class,
                       output logic [63:0] data, output bit response_credit);
      valid           = 0;
      message_class   = 0;
      data            = '0;
      response_credit = 0;
      if (in_reset)
        return;

      // Response credits
      while (credit_returns.size() > 0 && credit_returns[0] <= cycle) begin
        void'(credit_returns.pop_front());
        response_credits_owed++;
      end
      if (response_credits_owed > 0) begin
        response_credit = 1;
        response_credits_owed--;
        block_response_credits++;
      end

      // Class 1 goes first
      if (!hold_acks && ack_queue.size() > 0 && ack_queue[0].ready_edge <= cycle && credits[1] > 0) begin
        queued_message_t message = ack_queue.pop_front();
        int id = int'(field_id(message.data));
        credits[1]--;
        sent[1]++;
        if (message.drops_line) begin
          if (message.writes_memory)
            ledger.write_memory(field_line(message.data), message.version);
          ledger.drop(index, field_line(message.data));
        end
        if (id != 0 && pending[id]) begin
          pending_sent[id] = 1;
          pending_edge[id] = cycle + 1;
        end
        valid         = 1;
        message_class = 1;
        data          = message.data;
        return;
      end

      // Class 0
      if (request_queue.size() > 0 && request_queue[0].ready_edge <= cycle) begin
        if (credits[0] == 0) begin
          credit_wait++;
          if (credit_wait > credit_wait_max)
            credit_wait_max = credit_wait;
          return;
        end
        credit_wait = 0;
        begin
          queued_message_t message = request_queue.pop_front();
          int          id     = int'(field_id(message.data));
          logic [3:0]  opcode = field_opcode(message.data);
          logic [31:0] line   = field_line(message.data);
          if (opcode == OP_RELEASE || opcode == OP_WRITEBACK) begin
            if (holds(line) && cache_dirty[line]) begin
              opcode = OP_WRITEBACK;
              ledger.write_memory(line, cache_version[line]);
            end
            if (holds(line)) begin
              cache_version.delete(line);
              cache_dirty.delete(line);
            end
            ledger.drop(index, line);
            message.data[63:60] = opcode;
            pending_opcode[id]  = opcode;
            release_edge[line]  = cycle + 1;
          end
          if (opcode == OP_ACQUIRE)
            ledger.acquire_sent(index, line);
          credits[0]--;
          sent[0]++;
          if (first_send_edge < 0)
            first_send_edge = cycle + 1;
          pending_sent[id] = 1;
          pending_edge[id] = cycle + 1;
          valid            = 1;
          message_class    = 0;
          data             = message.data;
        end
      end else begin
        credit_wait = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Outputs of the block, seen at the falling edge
    // ------------------------------------------------------------------------
    function void observe(longint cycle, bit response_valid, logic [63:0] response,
                          logic [1:0] credit_pulse);
      if (in_reset)
        return;

      for (int message_class = 0; message_class < 2; message_class++) begin
        if (credit_pulse[message_class]) begin
          credits[message_class]++;
          credit_pulses[message_class]++;
          if (credits[message_class] > REQUEST_CREDITS)
            bench_fail($sformatf("%s holds %0d class %0d credits", name(),
                                 credits[message_class], message_class));
          if (message_class == 0 && first_credit_edge < 0)
            first_credit_edge = cycle;
          if (!port_up) begin
            port_up               = 1;
            response_credits_owed = response_depth;
          end
        end
      end

      if (response_valid)
        take_response(cycle, response);
    endfunction

    function void take_response(longint cycle, logic [63:0] response);
      logic [3:0]  opcode = field_opcode(response);
      int          id     = int'(field_id(response));
      logic [31:0] line   = field_line(response);

      if (log_enable)
        response_log.push_back(response);

      if (block_response_credits == 0)
        bench_fail($sformatf("%s got a response without a response credit: %s", name(),
                             describe_response(response)));
      else
        block_response_credits--;
      credit_returns.push_back(cycle + consume_delay);

      if (response[43:32] != 0)
        bench_fail($sformatf("%s response has unused bits set: %016h", name(), response));

      if (opcode == RSP_RECALL) begin
        take_recall(cycle, response);
        return;
      end

      if (opcode != RSP_GRANT && opcode != RSP_RELEASE_ACK && opcode != RSP_ERROR) begin
        bench_fail($sformatf("%s got an unknown response %016h", name(), response));
        return;
      end
      if (!pending[id] || !pending_sent[id]) begin
        bench_fail($sformatf("%s got %s for no outstanding request", name(), describe_response(response)));
        return;
      end
      if (pending_line[id] != line)
        bench_fail($sformatf("%s got %s, request was for line %08h", name(),
                             describe_response(response), pending_line[id]));

      last_response[id] = response;
      response_edge[id] = cycle;
      answered++;
      if (cycle - pending_edge[id] > latency_max)
        latency_max = cycle - pending_edge[id];

      case (opcode)
        RSP_GRANT: begin
          if (pending_opcode[id] != OP_ACQUIRE)
            bench_fail($sformatf("%s got %s for a %s", name(), describe_response(response),
                                 opcode_name(pending_opcode[id], 0)));
          else if (pending_code[id] != CODE_NONE && !pending_either[id])
            bench_fail($sformatf("%s got %s, expected ERROR code %0d", name(),
                                 describe_response(response), pending_code[id]));
          else
            take_grant(cycle, id, line);
        end

        RSP_RELEASE_ACK: begin
          release_acks++;
          if (pending_opcode[id] != OP_RELEASE && pending_opcode[id] != OP_WRITEBACK)
            bench_fail($sformatf("%s got %s for a %s", name(), describe_response(response),
                                 opcode_name(pending_opcode[id], 0)));
          else if (pending_code[id] != CODE_NONE)
            bench_fail($sformatf("%s got %s, expected ERROR code %0d", name(),
                                 describe_response(response), pending_code[id]));
          else if (field_stale(response) != pending_recalled[id])
            bench_fail($sformatf("%s got %s, stale should be %0d", name(),
                                 describe_response(response), pending_recalled[id]));
        end

        default: begin
          errors++;
          if (pending_code[id] != field_code(response))
            bench_fail($sformatf("%s got %s for a %s, expected code %0d", name(),
                                 describe_response(response), opcode_name(pending_opcode[id], 0),
                                 pending_code[id]));
          if (pending_opcode[id] == OP_ACQUIRE)
            ledger.acquire_answered(index, line);
        end
      endcase

      retire(id);
    endfunction

    function void take_grant(longint cycle, int id, logic [31:0] line);
      grants++;
      last_grant_edge = cycle;
      ledger.acquire_answered(index, line);

      // An ACQUIRE sent before this pipeline's own later RELEASE of the line
      // is decided before it, so its GRANT gives no ownership now.
      if (release_edge.exists(line) && pending_edge[id] < release_edge[line])
        return;

      if (holds(line)) begin
        if (ledger.holder_of(line) != index)
          bench_fail($sformatf("%s was granted line %08h that the ledger gives to %0d", name(),
                               line, ledger.holder_of(line)));
        return;
      end
      cache_version[line] = ledger.grant(index, line);
      cache_dirty[line]   = 0;
      if ($urandom_range(99) < dirty_percent) begin
        cache_version[line] = ledger.modify(line);
        cache_dirty[line]   = 1;
      end
    endfunction

    // A RECALL is answered at once from the cache state
    function void take_recall(longint cycle, logic [63:0] response);
      logic [31:0]     line      = field_line(response);
      int              new_owner = field_owner(response);
      bit              evict     = field_evict(response);
      int              release_id = -1;
      queued_message_t answer;

      recalls++;
      last_recall_edge = cycle;
      last_recall_line = line;
      if (evict)
        evictions++;
      if (field_id(response) != 0)
        bench_fail($sformatf("%s got %s with a nonzero id", name(), describe_response(response)));

      foreach (pending[id])
        if (pending[id] && pending_sent[id] && pending_line[id] == line &&
            (pending_opcode[id] == OP_RELEASE || pending_opcode[id] == OP_WRITEBACK))
          release_id = id;

      if (!holds(line) && release_id < 0)
        bench_fail($sformatf("%s got %s but neither holds the line nor is releasing it", name(),
                             describe_response(response)));
      if (!evict && new_owner == index)
        bench_fail($sformatf("%s got %s naming itself", name(), describe_response(response)));
      if (!evict && !ledger.acquire_outstanding(new_owner, line))
        bench_fail($sformatf("%s got %s but pipeline %0d has no ACQUIRE of it outstanding", name(),
                             describe_response(response), new_owner));
      if (evict && !ledger.acquire_outstanding_in_set(new_owner, line))
        bench_fail($sformatf("%s got %s but pipeline %0d has no ACQUIRE in that set outstanding",
                             name(), describe_response(response), new_owner));

      if (release_id >= 0) begin
        pending_recalled[release_id] = 1;
        recalled_releases++;
      end

      // Queued releases of this line are withdrawn, the line is given up now
      for (int position = request_queue.size() - 1; position >= 0; position--) begin
        logic [3:0] opcode = field_opcode(request_queue[position].data);
        if (field_line(request_queue[position].data) == line &&
            (opcode == OP_RELEASE || opcode == OP_WRITEBACK) && holds(line)) begin
          retire(int'(field_id(request_queue[position].data)));
          request_queue.delete(position);
        end
      end

      answer.data          = make_message(OP_ACK_ABSENT, 8'd0, line);
      answer.ready_edge    = cycle + ack_delay;
      answer.version       = 0;
      answer.drops_line    = 0;
      answer.writes_memory = 0;
      if (holds(line)) begin
        answer.drops_line = 1;
        answer.version    = cache_version[line];
        if (cache_dirty[line]) begin
          answer.data[63:60]   = OP_ACK_DIRTY;
          answer.writes_memory = 1;
          answer.ready_edge    = cycle + ack_delay + memory_delay;
        end else begin
          answer.data[63:60] = OP_ACK_CLEAN;
        end
        cache_version.delete(line);
        cache_dirty.delete(line);
      end
      ack_queue.push_back(answer);
    endfunction

    // ------------------------------------------------------------------------
    // Deadlock and end-of-run checks
    // ------------------------------------------------------------------------
    function void check_ages(longint cycle);
      foreach (pending[id])
        if (pending[id] && pending_sent[id] && !pending_reported[id] &&
            cycle - pending_edge[id] > answer_limit) begin
          pending_reported[id] = 1;
          bench_fail($sformatf("%s: %s id %0d line %08h unanswered after %0d cycles", name(),
                               opcode_name(pending_opcode[id], 0), id, pending_line[id],
                               answer_limit));
        end
    endfunction

    function void check_settled();
      if (credits[0] != REQUEST_CREDITS || credits[1] != REQUEST_CREDITS)
        bench_fail($sformatf("%s holds %0d and %0d request credits at the end, not %0d each",
                             name(), credits[0], credits[1], REQUEST_CREDITS));
      if (block_response_credits + response_credits_owed + credit_returns.size() != response_depth)
        bench_fail($sformatf("%s response credits do not add up to %0d", name(), response_depth));
      if (pending_count != 0)
        bench_fail($sformatf("%s has %0d messages unanswered at the end", name(), pending_count));
    endfunction

  endclass

endpackage
