// ---------------------------------------------------------------------------
// reset_control.sv   Reset synchronizers and pipelined core reset
// ---------------------------------------------------------------------------

module reset_control (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       reg_clk,
    input  logic       reg_rst_n,

    output logic       hub_rst_n,
    output logic [7:0] port_rst_n,
    output logic [7:0] shard_rst_n,
    output logic [7:0] shard_pin_rst_n,
    output logic       register_rst_n,
    output logic       register_core_rst_n
);

    // -----------------------------------------------------------------------
    // Core domain
    // -----------------------------------------------------------------------
    logic core_synchronized_n;
    logic core_root_n;

    sync_cell u_core_sync (
        .clock    (core_clk),
        .clear_n  (core_rst_n),
        .data_in  (1'b1),
        .data_out (core_synchronized_n)
    );

    // Every branch has the same depth, so the top's logic and all shards
    // leave reset on the same edge. The hub's logic, the ports and the
    // hub-side logic of each shard take two stages behind the synchronizer.
    always_ff @(posedge core_clk) begin
        core_root_n <= core_synchronized_n;
    end

    always_ff @(posedge core_clk) begin
        hub_rst_n   <= core_root_n;
        port_rst_n  <= {8{core_root_n}};
        shard_rst_n <= {8{core_root_n}};
    end

    // Each shard registers its reset pin once more inside, so its pin takes
    // one stage here. The eight branches are separate registers, each placed
    // beside its own shard; the flow keeps synthesis from merging them.
    for (genvar s = 0; s < 8; s++) begin : g_shard_pin
        (* keep *) logic branch_n;

        always_ff @(posedge core_clk) begin
            branch_n <= core_synchronized_n;
        end

        assign shard_pin_rst_n[s] = branch_n;
    end

    // -----------------------------------------------------------------------
    // Register port domain
    // -----------------------------------------------------------------------
    sync_cell u_register_sync (
        .clock    (reg_clk),
        .clear_n  (reg_rst_n),
        .data_in  (1'b1),
        .data_out (register_rst_n)
    );

    // The core reset as the register port sees it. It falls with core_rst_n,
    // so the port stops an access without csr_ack before the hub's branch
    // clears the registers that the access wrote.
    sync_cell u_register_core_sync (
        .clock    (reg_clk),
        .clear_n  (core_rst_n),
        .data_in  (1'b1),
        .data_out (register_core_rst_n)
    );

endmodule
