// ---------------------------------------------------------------------------
// scan_shift_cells.v   Flop, clock gate and SRAM models for shifting
// ---------------------------------------------------------------------------
// The kit's sequential models are RVT only and update QN in the same event
// as the clock, which races along a zero-delay chain behind a clock tree.
// These update through nonblocking assignments instead.

`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// Scan flops
// ---------------------------------------------------------------------------
`define SCAN_FLOP(NAME) \
module NAME (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) \
        QN <= ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// ---------------------------------------------------------------------------
// Flops without scan
// ---------------------------------------------------------------------------
// Synchronizer stages stay off the chains and only need to compile
`define FLOP(NAME) \
module NAME (output reg QN, input D, input CLK); \
    always @(posedge CLK) \
        QN <= ~D; \
endmodule

`FLOP(DFFHQNx1_ASAP7_75t_L)
`FLOP(DFFHQNx2_ASAP7_75t_L)
`FLOP(DFFHQNx3_ASAP7_75t_L)
`FLOP(DFFHQNx1_ASAP7_75t_SL)
`FLOP(DFFHQNx2_ASAP7_75t_SL)
`FLOP(DFFHQNx3_ASAP7_75t_SL)

// RESETN low sets QN as in the kit's model
`define CLEAR_FLOP(NAME) \
module NAME (output reg QN, input D, input RESETN, input SETN, input CLK); \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
        if (!RESETN) \
            QN <= 1'b1; \
        else if (!SETN) \
            QN <= 1'b0; \
        else \
            QN <= ~D; \
endmodule

`CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

// ---------------------------------------------------------------------------
// Clock gates
// ---------------------------------------------------------------------------
// Latch open while the clock is low, as in the cell
`define CLOCK_GATE(NAME) \
module NAME (output GCLK, input ENA, input SE, input CLK); \
    reg open; \
    always @(CLK or ENA or SE) \
        if (!CLK) \
            open <= ENA | SE; \
    assign GCLK = CLK & open; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

// ---------------------------------------------------------------------------
// SRAM
// ---------------------------------------------------------------------------
// No chain passes through it, so its read data stays unknown
module fakeram7_256x32 (
    output [31:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [31:0] wd_in,
    input         clk,
    input         ce_in
);
    assign rd_out = 32'bx;
endmodule
