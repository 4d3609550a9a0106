// ---------------------------------------------------------------------------
// clock_control.sv   Per-shard and per-port clock gates
// ---------------------------------------------------------------------------

module clock_control (
    input  logic       core_clk,
    input  logic       test_mode,
    input  logic       force_clocks,

    input  logic [7:0] shard_rst_n,
    input  logic [7:0] shard_busy,
    input  logic [7:0] shard_send,
    input  logic [7:0] shard_request,
    output logic [7:0] shard_pin_clock,
    output logic [7:0] shard_clock,

    input  logic [7:0] port_rst_n,
    input  logic [7:0] port_request,
    output logic [7:0] port_clock
);

    // -----------------------------------------------------------------------
    // Shard gates
    // -----------------------------------------------------------------------
    // Each shard has two gates. The pin gate clocks the shard itself, and is
    // clocked ahead of the top's registers by the shard's own insertion
    // delay, so its enable comes only from registers: the shard's busy and
    // the hub's registers that drive the shard's inputs. The slice gate
    // clocks the hub's registers of that shard, which also load on the
    // shard's outputs (rsp_valid, req_credit). A shard output that opened the
    // pin gate would have to cross the hub and come back within the shard's
    // early clock edge. The pin gate stays open for a few edges after
    // release, until the shard's registered busy covers its initialization
    // sweep.
    //
    // The release window and force_clocks reach the gates of each shard
    // through a register of that shard (hold_open), which the placer puts
    // beside its gates: force_clocks, one register for the whole die, had
    // less than the gates' early edge to reach the far shards. hold_open is
    // high in the cycles in which the release count is not zero, as the
    // count itself would be, and follows force_clocks one cycle later. The
    // forced window moves by a cycle; the functional enables do not depend
    // on it, since force_clocks only keeps idle clocks running.
    localparam logic [1:0] RELEASE_EDGES = 2'd3;

    for (genvar s = 0; s < 8; s++) begin : g_shard
        logic [1:0] release_count;
        logic       hold_open;
        logic       pin_enable;
        logic       enable;

        always_ff @(posedge core_clk) begin
            if (!shard_rst_n[s]) begin
                release_count <= RELEASE_EDGES;
                hold_open     <= 1'b1;
            end else begin
                if (release_count != 0) begin
                    release_count <= release_count - 1'b1;
                end
                // The count is above one exactly when it is not zero after
                // this edge.
                hold_open <= release_count[1] | force_clocks;
            end
        end

        assign pin_enable = ~shard_rst_n[s]
                          | hold_open
                          | shard_busy[s]
                          | shard_send[s];

        assign enable = pin_enable | shard_request[s];

        clock_gate u_pin_gate (
            .clock       (core_clk),
            .enable      (pin_enable),
            .test_enable (test_mode),
            .gated_clock (shard_pin_clock[s])
        );

        clock_gate u_gate (
            .clock       (core_clk),
            .enable      (enable),
            .test_enable (test_mode),
            .gated_clock (shard_clock[s])
        );
    end

    // -----------------------------------------------------------------------
    // Port gates
    // -----------------------------------------------------------------------
    for (genvar p = 0; p < 8; p++) begin : g_port
        logic enable;

        assign enable = ~port_rst_n[p]
                      | port_request[p]
                      | force_clocks;

        clock_gate u_gate (
            .clock       (core_clk),
            .enable      (enable),
            .test_enable (test_mode),
            .gated_clock (port_clock[p])
        );
    end

endmodule
