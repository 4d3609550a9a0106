// ---------------------------------------------------------------------------
// power_ratio_cells.v   Scan flop and clock gate models for Verilator
// ---------------------------------------------------------------------------
// The kit's sequential models are built on UDP tables, which Verilator does
// not read. These models keep the kit's port names, so that the activity of
// every pin reaches OpenSTA by name.

`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// Scan flops
// ---------------------------------------------------------------------------
`define POWER_SCAN_FLOP(NAME) \
module NAME (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) \
        QN <= ~(SE ? SI : D); \
endmodule

`POWER_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`POWER_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`POWER_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`POWER_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`POWER_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`POWER_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`POWER_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`POWER_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// ---------------------------------------------------------------------------
// Synchronizer stages
// ---------------------------------------------------------------------------
`define POWER_FLOP(NAME) \
module NAME (output reg QN, input D, input CLK); \
    always @(posedge CLK) \
        QN <= ~D; \
endmodule

`POWER_FLOP(DFFHQNx1_ASAP7_75t_L)
`POWER_FLOP(DFFHQNx2_ASAP7_75t_L)
`POWER_FLOP(DFFHQNx3_ASAP7_75t_L)
`POWER_FLOP(DFFHQNx1_ASAP7_75t_SL)
`POWER_FLOP(DFFHQNx2_ASAP7_75t_SL)
`POWER_FLOP(DFFHQNx3_ASAP7_75t_SL)

// RESETN low sets QN, as in the kit's model
`define POWER_CLEAR_FLOP(NAME) \
module NAME (output reg QN, input D, input RESETN, input SETN, input CLK); \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
        if (!RESETN) \
            QN <= 1'b1; \
        else if (!SETN) \
            QN <= 1'b0; \
        else \
            QN <= ~D; \
endmodule

`POWER_CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`POWER_CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

// ---------------------------------------------------------------------------
// Clock gates
// ---------------------------------------------------------------------------
// ICGx2_ASAP7_75t_L comes from the bench's own model. The other sizes
// behave alike, transparent while CLK is low.
`define POWER_CLOCK_GATE(NAME) \
module NAME (output GCLK, input ENA, input SE, input CLK); \
    reg enable_latched; \
    always_latch \
        if (!CLK) \
            enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
endmodule

`POWER_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`POWER_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`POWER_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`POWER_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`POWER_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`POWER_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
