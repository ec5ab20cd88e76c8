// ============================================================================
// kit_cells.sv: simulation models of kit cells in the RTL
// ============================================================================
`timescale 1ns/1ps

// Integrated clock gate: the enable is latched while the clock is low.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable;

  always_latch
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
