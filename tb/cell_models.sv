// ==============================================================================
// cell_models.sv : kit clock gate model for the long testbench runs
// ==============================================================================

`timescale 1ns / 1ps

// The enable passes while CLK is low and holds while it is high, so GCLK
// carries no glitch from GATE or SCE
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

logic enable;

always_latch
    if (!CLK)
        enable = GATE | SCE;

assign GCLK = CLK & enable;

endmodule
