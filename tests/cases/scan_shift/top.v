// ---------------------------------------------------------------------------
// top.v   Top netlist with two block instances and own chains
// ---------------------------------------------------------------------------
// u_block0 connects its scan buses by concatenation and u_block1 bit by bit,
// as write_verilog may do for a hardened block. Chains 0 to 3 pass through
// the blocks, chain 0 after one flop of the top. Chain 4 runs on core_clk
// and chain 5 on reg_clk.
module scan_top (core_clk,
    data_in,
    reg_clk,
    reg_rst_n,
    scan_en,
    sync_out,
    test_mode,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input data_in;
 input reg_clk;
 input reg_rst_n;
 input scan_en;
 output sync_out;
 input test_mode;
 output [1:0] data_out;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire clknet_0_core_clk;
 wire clknet_0_reg_clk;
 wire clknet_1_reg_clk;
 wire gate_enable;
 wire \u_clock_control.gated_clock ;
 wire scan_in_buffered_0;
 wire scan_in_buffered_1;
 wire scan_in_buffered_4;
 wire \u_front.capture ;
 wire \u_block0.scan_out[0] ;
 wire \u_block1.scan_out[1] ;
 wire \u_core.stage[0] ;
 wire \u_core.stage[0]_n ;
 wire \u_core.stage[1] ;
 wire \u_register.stage[0] ;
 wire \u_register.stage[1] ;
 wire \u_register.stage[2] ;
 wire \u_sync.first_stage ;

 BUFx4f_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 CKINVDCx5p33_ASAP7_75t_L clkinv_0_reg_clk (.A(reg_clk),
    .Y(clknet_0_reg_clk));
 CKINVDCx5p33_ASAP7_75t_L clkinv_1_reg_clk (.A(clknet_0_reg_clk),
    .Y(clknet_1_reg_clk));
 NAND2xp5_ASAP7_75t_L gate_request (.A(data_in),
    .B(reg_rst_n),
    .Y(gate_enable));
 ICGx2_ASAP7_75t_L \u_clock_control.u_gate.gate  (.CLK(clknet_0_core_clk),
    .ENA(gate_enable),
    .GCLK(\u_clock_control.gated_clock ),
    .SE(test_mode));

 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffered_0));
 SDFHx1_ASAP7_75t_L \u_front.capture_reg  (.CLK(clknet_0_core_clk),
    .D(data_in),
    .QN(\u_front.capture ),
    .SE(scan_en),
    .SI(scan_in_buffered_0));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_buffered_1));
 scan_block u_block0 (.core_clk(\u_clock_control.gated_clock ),
    .data_in(\u_front.capture ),
    .data_out(data_out[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in_buffered_1,
    \u_front.capture }),
    .scan_out({scan_out[1],
    \u_block0.scan_out[0] }));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(\u_block0.scan_out[0] ),
    .Y(scan_out[0]));
 scan_block u_block1 (.core_clk(clknet_0_core_clk),
    .data_in(data_in),
    .data_out(data_out[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .\scan_in[0] (scan_in[2]),
    .\scan_in[1] (scan_in[3]),
    .\scan_out[0] (scan_out[2]),
    .\scan_out[1] (\u_block1.scan_out[1] ));
 assign scan_out[3] = \u_block1.scan_out[1] ;

 BUFx2_ASAP7_75t_L scan_in_buffer_4 (.A(scan_in[4]),
    .Y(scan_in_buffered_4));
 SDFHx1_ASAP7_75t_L \u_core.stage_reg[0]  (.CLK(clknet_0_core_clk),
    .D(data_in),
    .QN(\u_core.stage[0] ),
    .SE(scan_en),
    .SI(scan_in_buffered_4));
 INVx1_ASAP7_75t_L core_inverter (.A(\u_core.stage[0] ),
    .Y(\u_core.stage[0]_n ));
 SDFHx1_ASAP7_75t_SL \u_core.stage_reg[1]  (.CLK(\u_clock_control.gated_clock ),
    .D(\u_core.stage[0] ),
    .QN(\u_core.stage[1] ),
    .SE(scan_en),
    .SI(\u_core.stage[0]_n ));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(\u_core.stage[1] ),
    .Y(scan_out[4]));

 SDFHx1_ASAP7_75t_L \u_register.stage_reg[0]  (.CLK(clknet_1_reg_clk),
    .D(data_in),
    .QN(\u_register.stage[0] ),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx2_ASAP7_75t_L \u_register.stage_reg[1]  (.CLK(clknet_1_reg_clk),
    .D(\u_register.stage[0] ),
    .QN(\u_register.stage[1] ),
    .SE(scan_en),
    .SI(\u_register.stage[0] ));
 SDFHx1_ASAP7_75t_L \u_register.stage_reg[2]  (.CLK(clknet_1_reg_clk),
    .D(\u_register.stage[1] ),
    .QN(\u_register.stage[2] ),
    .SE(scan_en),
    .SI(\u_register.stage[1] ));
 INVx1_ASAP7_75t_L scan_out_buffer_5 (.A(\u_register.stage[2] ),
    .Y(scan_out[5]));

 DFFHQNx1_ASAP7_75t_L \u_sync.first_stage_reg  (.CLK(clknet_1_reg_clk),
    .D(\u_register.stage[2] ),
    .QN(\u_sync.first_stage ));
 DFFASRHQNx1_ASAP7_75t_L \u_sync.data_out_reg  (.CLK(clknet_1_reg_clk),
    .D(\u_sync.first_stage ),
    .QN(sync_out),
    .RESETN(reg_rst_n),
    .SETN(test_mode));
endmodule
