`timescale 1ns/1ps

// the Liberty function of the cell: M0 follows GATE | SCE while CLK is low, GCLK = CLK & M0
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic m0;

  always_latch
    if (!CLK)
      m0 = GATE | SCE;

  assign GCLK = CLK & m0;

endmodule
