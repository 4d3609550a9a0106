// ---------------------------------------------------------------------------
// block.v   Hardened block netlist with two scan chains
// ---------------------------------------------------------------------------
// Chain 0 holds three flops and one inverter, chain 1 two flops behind a
// clock gate whose enable is tied low, so that it only shifts through SE.
module scan_block (core_clk,
    data_in,
    data_out,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input data_in;
 output data_out;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gate_enable;
 wire gated_clock;
 wire clock_buffered;
 wire scan_in_buffered_0;
 wire scan_in_buffered_1;
 wire \chain0.stage[0] ;
 wire \chain0.stage[0]_n ;
 wire \chain0.stage[1] ;
 wire \chain0.stage[2] ;
 wire \chain1.stage[0] ;
 wire \chain1.stage[1] ;
 wire \chain1.stage[1]_n ;
 wire logic_0;
 wire [31:0] read_data;

 BUFx4f_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clock_buffered));
 TIELOx1_ASAP7_75t_L gate_tie (.L(gate_enable));
 ICGx2_ASAP7_75t_L \u_gate.gate  (.CLK(clock_buffered),
    .ENA(gate_enable),
    .GCLK(gated_clock),
    .SE(test_mode));
 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffered_0));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_buffered_1));
 SDFHx1_ASAP7_75t_L \chain0.stage_reg[0]  (.CLK(clock_buffered),
    .D(data_in),
    .QN(\chain0.stage[0] ),
    .SE(scan_en),
    .SI(scan_in_buffered_0));
 INVx1_ASAP7_75t_L chain0_inverter (.A(\chain0.stage[0] ),
    .Y(\chain0.stage[0]_n ));
 SDFHx2_ASAP7_75t_SL \chain0.stage_reg[1]  (.CLK(clock_buffered),
    .D(\chain0.stage[0] ),
    .QN(\chain0.stage[1] ),
    .SE(scan_en),
    .SI(\chain0.stage[0]_n ));
 SDFHx1_ASAP7_75t_L \chain0.stage_reg[2]  (.CLK(clock_buffered),
    .D(\chain0.stage[1] ),
    .QN(\chain0.stage[2] ),
    .SE(scan_en),
    .SI(\chain0.stage[1] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(\chain0.stage[2] ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \chain1.stage_reg[0]  (.CLK(gated_clock),
    .D(read_data[0]),
    .QN(\chain1.stage[0] ),
    .SE(scan_en),
    .SI(scan_in_buffered_1));
 SDFHx1_ASAP7_75t_L \chain1.stage_reg[1]  (.CLK(gated_clock),
    .D(\chain1.stage[0] ),
    .QN(\chain1.stage[1] ),
    .SE(scan_en),
    .SI(\chain1.stage[0] ));
 INVx1_ASAP7_75t_L scan_out_buffer_1 (.A(\chain1.stage[1] ),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_L data_out_driver (.A(\chain1.stage[1] ),
    .Y(data_out));
 TIELOx1_ASAP7_75t_L memory_tie (.L(logic_0));
 fakeram7_256x32 \u_memory.memory  (.ce_in(logic_0),
    .clk(gated_clock),
    .we_in(logic_0),
    .addr_in({logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    \chain0.stage[2] }),
    .rd_out({read_data[31],
    read_data[30],
    read_data[29],
    read_data[28],
    read_data[27],
    read_data[26],
    read_data[25],
    read_data[24],
    read_data[23],
    read_data[22],
    read_data[21],
    read_data[20],
    read_data[19],
    read_data[18],
    read_data[17],
    read_data[16],
    read_data[15],
    read_data[14],
    read_data[13],
    read_data[12],
    read_data[11],
    read_data[10],
    read_data[9],
    read_data[8],
    read_data[7],
    read_data[6],
    read_data[5],
    read_data[4],
    read_data[3],
    read_data[2],
    read_data[1],
    read_data[0]}),
    .wd_in({logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    logic_0,
    data_in}));
endmodule
