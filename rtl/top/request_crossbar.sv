// ---------------------------------------------------------------------------
// request_crossbar.sv   Per-shard arbitration of the ingress queue heads
// ---------------------------------------------------------------------------

module request_crossbar
    import hubnerite_pkg::*;
(
    input  logic [7:0]            shard_clock,
    input  logic [7:0]            shard_rst_n,
    // The block's raw core reset, read only by the assertions' disable
    // conditions, so that no check judges state before any reset has acted.
    input  logic                  check_rst_n,
    input  logic                  test_mode,

    // Ingress queue heads, by pipeline and class
    input  logic [7:0][1:0][7:0]  head_target,
    input  logic [7:0][1:0][63:0] head_data,
    output logic [7:0][1:0]       pop,

    // Shard request ports
    output logic [7:0]            req_valid,
    output logic [7:0]            req_class,
    output logic [7:0][2:0]       req_source,
    output logic [7:0][63:0]      req_data,
    input  logic [7:0][1:0]       req_credit,

    output logic [7:0]            clock_request
);

    logic [7:0][7:0][1:0] grant;

    for (genvar s = 0; s < SHARDS; s++) begin : g_shard

        // -------------------------------------------------------------------
        // Request credits held for the shard
        // -------------------------------------------------------------------
        localparam int CREDIT_BITS = $clog2((CLASS0_SLOTS > CLASS1_SLOTS ? CLASS0_SLOTS : CLASS1_SLOTS) + 1);

        logic [1:0][CREDIT_BITS-1:0] credit_count;
        logic [1:0]      has_credit;
        logic [1:0]      sent;

        for (genvar c = 0; c < 2; c++) begin : g_credit
            assign has_credit[c] = credit_count[c] != 0;

            always_ff @(posedge shard_clock[s]) begin
                if (!shard_rst_n[s]) begin
                    credit_count[c] <= '0;
                end else if (req_credit[s][c] && !sent[c]) begin
                    credit_count[c] <= credit_count[c] + 1'b1;
                end else if (sent[c] && !req_credit[s][c]) begin
                    credit_count[c] <= credit_count[c] - 1'b1;
                end
            end
        end

        // -------------------------------------------------------------------
        // Class 1 first, round robin within a class
        // -------------------------------------------------------------------
        logic [1:0][7:0] request;
        logic [1:0][7:0] class_grant;
        logic            completion_first;

        for (genvar p = 0; p < PIPELINES; p++) begin : g_request
            assign request[0][p] = head_target[p][0][s] & has_credit[0];
            assign request[1][p] = head_target[p][1][s] & has_credit[1];
        end

        assign completion_first = |request[1];

        round_robin_arbiter #(
            .WIDTH (PIPELINES)
        ) u_arbiter0 (
            .clock   (shard_clock[s]),
            .rst_n   (shard_rst_n[s]),
            .request (request[0]),
            .advance (~completion_first),
            .grant   (class_grant[0])
        );

        round_robin_arbiter #(
            .WIDTH (PIPELINES)
        ) u_arbiter1 (
            .clock   (shard_clock[s]),
            .rst_n   (shard_rst_n[s]),
            .request (request[1]),
            .advance (1'b1),
            .grant   (class_grant[1])
        );

        assign sent[0] = |request[0] & ~completion_first;
        assign sent[1] = completion_first;

        // -------------------------------------------------------------------
        // Message select
        // -------------------------------------------------------------------
        logic [15:0]       candidate_grant;
        logic [15:0][63:0] candidate_data;
        logic [7:0]        pipeline_grant;
        logic [63:0]       selected_data;
        logic [2:0]        selected_source;

        for (genvar p = 0; p < PIPELINES; p++) begin : g_grant
            assign grant[s][p][0]         = class_grant[0][p] & ~completion_first;
            assign grant[s][p][1]         = class_grant[1][p];
            assign candidate_grant[2*p]   = grant[s][p][0];
            assign candidate_grant[2*p+1] = grant[s][p][1];
            assign candidate_data[2*p]    = head_data[p][0];
            assign candidate_data[2*p+1]  = head_data[p][1];
            assign pipeline_grant[p]      = |grant[s][p];
        end

        always_comb begin
            selected_data = '0;
            for (int i = 0; i < 2 * PIPELINES; i++) begin
                selected_data = selected_data | ({64{candidate_grant[i]}} & candidate_data[i]);
            end
        end

        assign selected_source[0] = |(pipeline_grant & 8'b1010_1010);
        assign selected_source[1] = |(pipeline_grant & 8'b1100_1100);
        assign selected_source[2] = |(pipeline_grant & 8'b1111_0000);

        // -------------------------------------------------------------------
        // Output register
        // -------------------------------------------------------------------
        logic        output_valid;
        logic        output_class;
        logic [2:0]  output_source;
        logic [63:0] output_data;
        logic        load_enable;
        logic        load_clock;

        always_ff @(posedge shard_clock[s]) begin
            if (!shard_rst_n[s]) begin
                output_valid <= 1'b0;
            end else begin
                output_valid <= |sent;
            end
        end

        // Message fields hold between messages behind their own gate
        assign load_enable = ~shard_rst_n[s] | (|sent);

        clock_gate u_load_gate (
            .clock       (shard_clock[s]),
            .enable      (load_enable),
            .test_enable (test_mode),
            .gated_clock (load_clock)
        );

        always_ff @(posedge load_clock) begin
            if (!shard_rst_n[s]) begin
                output_class  <= 1'b0;
                output_source <= '0;
                output_data   <= '0;
            end else begin
                output_class  <= completion_first;
                output_source <= selected_source;
                output_data   <= selected_data;
            end
        end

        assign req_valid[s]  = output_valid;
        assign req_class[s]  = output_class;
        assign req_source[s] = output_source;
        assign req_data[s]   = output_data;

        // The register runs on the shard's own gated clock, so the gate must
        // open for every edge that loads or clears it.
        assign clock_request[s] = output_valid | (|request[0]) | (|request[1]) | (|req_credit[s]);

        // Credit discipline
        credit_bound: assert property (@(posedge shard_clock[s]) disable iff (!shard_rst_n[s] || !check_rst_n) credit_count[0] <= CREDIT_BITS'(CLASS0_SLOTS) && credit_count[1] <= CREDIT_BITS'(CLASS1_SLOTS));
    end

    // -----------------------------------------------------------------------
    // Queue pops
    // -----------------------------------------------------------------------
    // A head targets one shard, so at most one term of each OR is set.
    for (genvar p = 0; p < PIPELINES; p++) begin : g_pop
        for (genvar c = 0; c < 2; c++) begin : g_class
            logic [7:0] shard_grant;

            for (genvar s = 0; s < SHARDS; s++) begin : g_shard
                assign shard_grant[s] = grant[s][p][c];
            end

            assign pop[p][c] = |shard_grant;
        end
    end

endmodule
