// ---------------------------------------------------------------------------
// hubnerite_dir.sv   Directory top with crossbars and register port
// ---------------------------------------------------------------------------

module hubnerite_dir
    import hubnerite_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    input  logic [7:0]   pipe_req_valid,
    input  logic [7:0]   pipe_req_class,
    input  logic [511:0] pipe_req_data,
    output logic [15:0]  pipe_req_credit,
    output logic [7:0]   pipe_rsp_valid,
    output logic [511:0] pipe_rsp_data,
    input  logic [7:0]   pipe_rsp_credit,

    input  logic         csr_req,
    input  logic         csr_write,
    input  logic [15:0]  csr_addr,
    input  logic [31:0]  csr_wdata,
    output logic         csr_ack,
    output logic [31:0]  csr_rdata,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [36:0]  scan_in,
    output logic [36:0]  scan_out
);

    // -----------------------------------------------------------------------
    // Resets and clocks
    // -----------------------------------------------------------------------
    logic       hub_rst_n;
    logic [7:0] port_rst_n;
    logic [7:0] shard_rst_n;
    logic [7:0] shard_pin_rst_n;
    logic       register_rst_n;
    logic       register_core_rst_n;
    logic [7:0] shard_clock;
    logic [7:0] shard_pin_clock;
    logic [7:0] shard_send;
    logic [7:0] port_clock;
    logic [7:0] shard_busy;
    logic [7:0] shard_clock_request;
    logic [7:0] port_clock_request;
    logic       force_clocks;

    reset_control u_reset_control (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .hub_rst_n      (hub_rst_n),
        .port_rst_n     (port_rst_n),
        .shard_rst_n    (shard_rst_n),
        .shard_pin_rst_n(shard_pin_rst_n),
        .register_rst_n (register_rst_n),
        .register_core_rst_n(register_core_rst_n)
    );

    clock_control u_clock_control (
        .core_clk      (core_clk),
        .test_mode     (test_mode),
        .force_clocks  (force_clocks),
        .shard_rst_n   (shard_rst_n),
        .shard_busy    (shard_busy),
        .shard_send    (shard_send),
        .shard_request (shard_clock_request),
        .shard_pin_clock (shard_pin_clock),
        .shard_clock   (shard_clock),
        .port_rst_n    (port_rst_n),
        .port_request  (port_clock_request),
        .port_clock    (port_clock)
    );

    // -----------------------------------------------------------------------
    // Pipeline ports
    // -----------------------------------------------------------------------
    logic [7:0][1:0][7:0]  head_target;
    logic [7:0][1:0][63:0] head_data;
    logic [7:0][1:0]       pop;
    logic [7:0]            ingress_clock_request;
    logic [7:0]            credit_available;
    logic [7:0]            response_valid;
    logic [7:0][63:0]      response_data;
    logic [7:0]            egress_clock_request;

    for (genvar p = 0; p < PIPELINES; p++) begin : g_pipeline
        pipe_ingress u_ingress (
            .core_clk        (core_clk),
            .port_clock      (port_clock[p]),
            .rst_n           (port_rst_n[p]),
            .check_rst_n     (core_rst_n),
            .test_mode       (test_mode),
            .pipe_req_valid  (pipe_req_valid[p]),
            .pipe_req_class  (pipe_req_class[p]),
            .pipe_req_data   (pipe_req_data[64*p +: 64]),
            .pipe_req_credit (pipe_req_credit[2*p +: 2]),
            .head_target     (head_target[p]),
            .head_data       (head_data[p]),
            .pop             (pop[p]),
            .clock_request   (ingress_clock_request[p])
        );

        pipe_egress u_egress (
            .core_clk         (core_clk),
            .port_clock       (port_clock[p]),
            .rst_n            (port_rst_n[p]),
            .check_rst_n      (core_rst_n),
            .test_mode        (test_mode),
            .response_valid   (response_valid[p]),
            .response_data    (response_data[p]),
            .credit_available (credit_available[p]),
            .pipe_rsp_valid   (pipe_rsp_valid[p]),
            .pipe_rsp_data    (pipe_rsp_data[64*p +: 64]),
            .pipe_rsp_credit  (pipe_rsp_credit[p]),
            .clock_request    (egress_clock_request[p])
        );
    end

    // -----------------------------------------------------------------------
    // Crossbars
    // -----------------------------------------------------------------------
    logic [7:0]       req_valid;
    logic [7:0]       req_class;
    logic [7:0][2:0]  req_source;
    logic [7:0][63:0] req_data;
    logic [7:0][1:0]  req_credit;
    logic [7:0]       rsp_valid;
    logic [7:0][2:0]  rsp_target;
    logic [7:0][63:0] rsp_data;
    logic [7:0]       rsp_credit;
    logic [7:0]       request_clock_request;
    logic [7:0]       response_clock_request;
    logic [7:0]       response_pending;

    request_crossbar u_request_crossbar (
        .shard_clock   (shard_clock),
        .shard_rst_n   (shard_rst_n),
        .check_rst_n   (core_rst_n),
        .test_mode     (test_mode),
        .head_target   (head_target),
        .head_data     (head_data),
        .pop           (pop),
        .req_valid     (req_valid),
        .req_class     (req_class),
        .req_source    (req_source),
        .req_data      (req_data),
        .req_credit    (req_credit),
        .clock_request (request_clock_request)
    );

    response_crossbar u_response_crossbar (
        .shard_clock         (shard_clock),
        .shard_rst_n         (shard_rst_n),
        .check_rst_n         (core_rst_n),
        .port_clock          (port_clock),
        .port_rst_n          (port_rst_n),
        .test_mode           (test_mode),
        .rsp_valid           (rsp_valid),
        .rsp_target          (rsp_target),
        .rsp_data            (rsp_data),
        .rsp_credit          (rsp_credit),
        .credit_available    (credit_available),
        .response_valid      (response_valid),
        .response_data       (response_data),
        .shard_clock_request (response_clock_request),
        .port_clock_request  (response_pending)
    );

    // -----------------------------------------------------------------------
    // Register port
    // -----------------------------------------------------------------------
    logic             request;
    logic             request_write;
    logic [15:0]      request_addr;
    logic [31:0]      request_wdata;
    logic             acknowledge;
    logic             access_valid;
    logic             access_write;
    logic [15:0]      access_addr;
    logic [31:0]      access_wdata;
    logic             access_done;
    logic [31:0]      access_rdata;
    logic [7:0]       shard_csr_req;
    logic             shard_csr_write;
    logic [3:0]       shard_csr_addr;
    logic [31:0]      shard_csr_wdata;
    logic [7:0]       shard_csr_ack;
    logic [7:0][31:0] shard_csr_rdata;
    logic [7:0]       shard_pending;

    register_port u_register_port (
        .reg_clk       (reg_clk),
        .rst_n         (register_rst_n),
        .core_rst_n    (register_core_rst_n),
        .csr_req       (csr_req),
        .csr_write     (csr_write),
        .csr_addr      (csr_addr),
        .csr_wdata     (csr_wdata),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata),
        .request       (request),
        .request_write (request_write),
        .request_addr  (request_addr),
        .request_wdata (request_wdata),
        .acknowledge   (acknowledge),
        .read_data     (access_rdata)
    );

    register_sync u_register_sync (
        .reg_clk                  (reg_clk),
        .core_clk                 (core_clk),
        .core_rst_n               (hub_rst_n),
        .request                  (request),
        .request_write            (request_write),
        .request_addr             (request_addr),
        .request_wdata            (request_wdata),
        .acknowledge_synchronized (acknowledge),
        .access_valid             (access_valid),
        .access_write             (access_write),
        .access_addr              (access_addr),
        .access_wdata             (access_wdata),
        .access_done              (access_done)
    );

    control_registers u_control_registers (
        .core_clk        (core_clk),
        .rst_n           (hub_rst_n),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata),
        .shard_csr_req   (shard_csr_req),
        .shard_csr_write (shard_csr_write),
        .shard_csr_addr  (shard_csr_addr),
        .shard_csr_wdata (shard_csr_wdata),
        .shard_csr_ack   (shard_csr_ack),
        .shard_csr_rdata (shard_csr_rdata),
        .shard_pending   (shard_pending),
        .force_clocks    (force_clocks)
    );

    // -----------------------------------------------------------------------
    // Clock requests
    // -----------------------------------------------------------------------
    // What the hub presents at a shard's inputs, which the shard must take
    assign shard_send = req_valid
                      | rsp_credit
                      | shard_csr_req
                      | shard_pending;

    assign shard_clock_request = request_clock_request
                               | response_clock_request
                               | shard_pending
                               | shard_csr_req;
    // A shard's response is taken by its slice's registers only if the
    // slice gate is open, and the slice gate's enable carries the shard's
    // busy in place of its rsp_valid.
    for (genvar s = 0; s < 8; s++) begin : g_rsp_check
        rsp_covered : assert property (@(posedge core_clk)
            disable iff (!core_rst_n || !shard_rst_n[s]) !rsp_valid[s] || shard_busy[s]);
    end

    assign port_clock_request  = ingress_clock_request
                               | egress_clock_request
                               | response_pending;

    // -----------------------------------------------------------------------
    // Shards
    // -----------------------------------------------------------------------
    hubnerite_shard u_shard0 (
        .core_clk   (shard_pin_clock[0]),
        .rst_n      (shard_pin_rst_n[0]),
        .req_valid  (req_valid[0]),
        .req_class  (req_class[0]),
        .req_source (req_source[0]),
        .req_data   (req_data[0]),
        .req_credit (req_credit[0]),
        .rsp_valid  (rsp_valid[0]),
        .rsp_target (rsp_target[0]),
        .rsp_data   (rsp_data[0]),
        .rsp_credit (rsp_credit[0]),
        .csr_req    (shard_csr_req[0]),
        .csr_write  (shard_csr_write),
        .csr_addr   (shard_csr_addr),
        .csr_wdata  (shard_csr_wdata),
        .csr_ack    (shard_csr_ack[0]),
        .csr_rdata  (shard_csr_rdata[0]),
        .busy       (shard_busy[0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    hubnerite_shard u_shard1 (
        .core_clk   (shard_pin_clock[1]),
        .rst_n      (shard_pin_rst_n[1]),
        .req_valid  (req_valid[1]),
        .req_class  (req_class[1]),
        .req_source (req_source[1]),
        .req_data   (req_data[1]),
        .req_credit (req_credit[1]),
        .rsp_valid  (rsp_valid[1]),
        .rsp_target (rsp_target[1]),
        .rsp_data   (rsp_data[1]),
        .rsp_credit (rsp_credit[1]),
        .csr_req    (shard_csr_req[1]),
        .csr_write  (shard_csr_write),
        .csr_addr   (shard_csr_addr),
        .csr_wdata  (shard_csr_wdata),
        .csr_ack    (shard_csr_ack[1]),
        .csr_rdata  (shard_csr_rdata[1]),
        .busy       (shard_busy[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    hubnerite_shard u_shard2 (
        .core_clk   (shard_pin_clock[2]),
        .rst_n      (shard_pin_rst_n[2]),
        .req_valid  (req_valid[2]),
        .req_class  (req_class[2]),
        .req_source (req_source[2]),
        .req_data   (req_data[2]),
        .req_credit (req_credit[2]),
        .rsp_valid  (rsp_valid[2]),
        .rsp_target (rsp_target[2]),
        .rsp_data   (rsp_data[2]),
        .rsp_credit (rsp_credit[2]),
        .csr_req    (shard_csr_req[2]),
        .csr_write  (shard_csr_write),
        .csr_addr   (shard_csr_addr),
        .csr_wdata  (shard_csr_wdata),
        .csr_ack    (shard_csr_ack[2]),
        .csr_rdata  (shard_csr_rdata[2]),
        .busy       (shard_busy[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    hubnerite_shard u_shard3 (
        .core_clk   (shard_pin_clock[3]),
        .rst_n      (shard_pin_rst_n[3]),
        .req_valid  (req_valid[3]),
        .req_class  (req_class[3]),
        .req_source (req_source[3]),
        .req_data   (req_data[3]),
        .req_credit (req_credit[3]),
        .rsp_valid  (rsp_valid[3]),
        .rsp_target (rsp_target[3]),
        .rsp_data   (rsp_data[3]),
        .rsp_credit (rsp_credit[3]),
        .csr_req    (shard_csr_req[3]),
        .csr_write  (shard_csr_write),
        .csr_addr   (shard_csr_addr),
        .csr_wdata  (shard_csr_wdata),
        .csr_ack    (shard_csr_ack[3]),
        .csr_rdata  (shard_csr_rdata[3]),
        .busy       (shard_busy[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    hubnerite_shard u_shard4 (
        .core_clk   (shard_pin_clock[4]),
        .rst_n      (shard_pin_rst_n[4]),
        .req_valid  (req_valid[4]),
        .req_class  (req_class[4]),
        .req_source (req_source[4]),
        .req_data   (req_data[4]),
        .req_credit (req_credit[4]),
        .rsp_valid  (rsp_valid[4]),
        .rsp_target (rsp_target[4]),
        .rsp_data   (rsp_data[4]),
        .rsp_credit (rsp_credit[4]),
        .csr_req    (shard_csr_req[4]),
        .csr_write  (shard_csr_write),
        .csr_addr   (shard_csr_addr),
        .csr_wdata  (shard_csr_wdata),
        .csr_ack    (shard_csr_ack[4]),
        .csr_rdata  (shard_csr_rdata[4]),
        .busy       (shard_busy[4]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[19:16]),
        .scan_out   (scan_out[19:16])
    );

    hubnerite_shard u_shard5 (
        .core_clk   (shard_pin_clock[5]),
        .rst_n      (shard_pin_rst_n[5]),
        .req_valid  (req_valid[5]),
        .req_class  (req_class[5]),
        .req_source (req_source[5]),
        .req_data   (req_data[5]),
        .req_credit (req_credit[5]),
        .rsp_valid  (rsp_valid[5]),
        .rsp_target (rsp_target[5]),
        .rsp_data   (rsp_data[5]),
        .rsp_credit (rsp_credit[5]),
        .csr_req    (shard_csr_req[5]),
        .csr_write  (shard_csr_write),
        .csr_addr   (shard_csr_addr),
        .csr_wdata  (shard_csr_wdata),
        .csr_ack    (shard_csr_ack[5]),
        .csr_rdata  (shard_csr_rdata[5]),
        .busy       (shard_busy[5]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[23:20]),
        .scan_out   (scan_out[23:20])
    );

    hubnerite_shard u_shard6 (
        .core_clk   (shard_pin_clock[6]),
        .rst_n      (shard_pin_rst_n[6]),
        .req_valid  (req_valid[6]),
        .req_class  (req_class[6]),
        .req_source (req_source[6]),
        .req_data   (req_data[6]),
        .req_credit (req_credit[6]),
        .rsp_valid  (rsp_valid[6]),
        .rsp_target (rsp_target[6]),
        .rsp_data   (rsp_data[6]),
        .rsp_credit (rsp_credit[6]),
        .csr_req    (shard_csr_req[6]),
        .csr_write  (shard_csr_write),
        .csr_addr   (shard_csr_addr),
        .csr_wdata  (shard_csr_wdata),
        .csr_ack    (shard_csr_ack[6]),
        .csr_rdata  (shard_csr_rdata[6]),
        .busy       (shard_busy[6]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[27:24]),
        .scan_out   (scan_out[27:24])
    );

    hubnerite_shard u_shard7 (
        .core_clk   (shard_pin_clock[7]),
        .rst_n      (shard_pin_rst_n[7]),
        .req_valid  (req_valid[7]),
        .req_class  (req_class[7]),
        .req_source (req_source[7]),
        .req_data   (req_data[7]),
        .req_credit (req_credit[7]),
        .rsp_valid  (rsp_valid[7]),
        .rsp_target (rsp_target[7]),
        .rsp_data   (rsp_data[7]),
        .rsp_credit (rsp_credit[7]),
        .csr_req    (shard_csr_req[7]),
        .csr_write  (shard_csr_write),
        .csr_addr   (shard_csr_addr),
        .csr_wdata  (shard_csr_wdata),
        .csr_ack    (shard_csr_ack[7]),
        .csr_rdata  (shard_csr_rdata[7]),
        .busy       (shard_busy[7]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[31:28]),
        .scan_out   (scan_out[31:28])
    );

    // The flow stitches the top's own chains
    assign scan_out[36:32] = '0;

endmodule
