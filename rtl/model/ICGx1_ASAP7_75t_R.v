// Project simulation model of the ASAP7 kit cell ICGx1_ASAP7_75t_R (not the kit's own
// UDP-based Verilog): the enable latch is transparent while CLK is low and takes
// ENA | SE; GCLK = CLK & latch. Zero delay. For RTL simulation only; synthesis and the
// flow use the kit's cell.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
