// Clock gate wrapper: every clock gate of the RTL is an instance of this module.
// It instantiates the kit's integrated clock gate ICGx1_ASAP7_75t_R (latch on the
// enable while clk is low, gated_clk = clk & latched enable). test_enable (scan_en)
// opens the gate in scan shift. For simulation, rtl/model/ICGx1_ASAP7_75t_R.v is the
// project's model of the cell; synthesis takes the cell from the kit's Liberty.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );
endmodule
