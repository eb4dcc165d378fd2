// Kit cell models for bench runs outside sign-off
`timescale 1ns/1ps

// Latch-based clock gate, transparent while CLK is low
module sg13g2_lgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule
