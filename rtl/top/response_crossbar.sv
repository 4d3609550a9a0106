// ---------------------------------------------------------------------------
// response_crossbar.sv   Shard response buffers and per-pipeline arbitration
// ---------------------------------------------------------------------------

module response_crossbar
    import hubnerite_pkg::*;
(
    input  logic [7:0]            shard_clock,
    input  logic [7:0]            shard_rst_n,
    // The block's raw core reset, read only by the assertions' disable
    // conditions, so that no check judges state before any reset has acted.
    input  logic                  check_rst_n,
    input  logic [7:0]            port_clock,
    input  logic [7:0]            port_rst_n,
    input  logic                  test_mode,

    // Shard response ports
    input  logic [7:0]            rsp_valid,
    input  logic [7:0][2:0]       rsp_target,
    input  logic [7:0][63:0]      rsp_data,
    output logic [7:0]            rsp_credit,

    // Egress ports
    input  logic [7:0]            credit_available,
    output logic [7:0]            response_valid,
    output logic [7:0][63:0]      response_data,

    output logic [7:0]            shard_clock_request,
    output logic [7:0]            port_clock_request
);

    logic [7:0][7:0]  head_target;
    logic [7:0][63:0] head_data;
    logic [7:0][7:0]  grant;
    logic [7:0]       pop;

    // -----------------------------------------------------------------------
    // Response buffers, one per shard
    // -----------------------------------------------------------------------
    for (genvar s = 0; s < SHARDS; s++) begin : g_shard
        logic [63:0] line_corrected;
        logic        buffer_not_empty;

        // The shard sends line bits [2:0] as its tag fold only
        assign line_corrected = {rsp_data[s][63:3], rsp_data[s][2:0] ^ 3'(s)};

        message_queue #(
            .DEPTH (RESPONSE_CREDITS)
        ) u_buffer (
            .clock       (shard_clock[s]),
            .rst_n       (shard_rst_n[s]),
            .check_rst_n (check_rst_n),
            .test_mode   (test_mode),
            .push        (rsp_valid[s]),
            .push_data   (line_corrected),
            .push_target (rsp_target[s]),
            .pop         (pop[s]),
            .head_data   (head_data[s]),
            .head_target (head_target[s]),
            .not_empty   (buffer_not_empty)
        );

        logic credit_return;

        always_ff @(posedge shard_clock[s]) begin
            if (!shard_rst_n[s]) begin
                credit_return <= 1'b0;
            end else begin
                credit_return <= pop[s];
            end
        end

        // A response in flight needs no request of its own: the shard's
        // registered busy is high in every cycle in which rsp_valid is, and
        // opens this slice's gate through the pin gate's enable. rsp_valid
        // leaves the shard late in the cycle and could not reach the gate,
        // which is clocked early, in time. The top checks the rule by an
        // assertion (rsp_covered).
        assign rsp_credit[s]          = credit_return;
        assign shard_clock_request[s] = buffer_not_empty | credit_return;
    end

    // -----------------------------------------------------------------------
    // Per-pipeline arbitration
    // -----------------------------------------------------------------------
    for (genvar p = 0; p < PIPELINES; p++) begin : g_pipeline
        logic [7:0]  request;
        logic [7:0]  shard_grant;
        logic [63:0] selected_data;

        for (genvar s = 0; s < SHARDS; s++) begin : g_request
            assign request[s] = head_target[s][p];
        end

        round_robin_arbiter #(
            .WIDTH (SHARDS)
        ) u_arbiter (
            .clock   (port_clock[p]),
            .rst_n   (port_rst_n[p]),
            .request (request),
            .advance (credit_available[p]),
            .grant   (shard_grant)
        );

        assign grant[p] = shard_grant & {8{credit_available[p]}};

        always_comb begin
            selected_data = '0;
            for (int s = 0; s < SHARDS; s++) begin
                selected_data = selected_data | ({64{grant[p][s]}} & head_data[s]);
            end
        end

        assign response_valid[p]     = |grant[p];
        assign response_data[p]      = selected_data;
        assign port_clock_request[p] = |request;
    end

    // -----------------------------------------------------------------------
    // Buffer pops
    // -----------------------------------------------------------------------
    always_comb begin
        pop = '0;
        for (int p = 0; p < PIPELINES; p++) begin
            pop = pop | grant[p];
        end
    end

endmodule
