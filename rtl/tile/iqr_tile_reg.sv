// A register of the tile behind its own clock gates. The bits are split into groups of
// at most MAX_LOAD registers, each clocked by one clock_gate instance that drives its
// registers directly, with no buffer after the gate. The caller's enable already holds
// ~stall; with CLEAR set the gates also open while clear (the tile's rst) is high, and
// the register then loads CLEAR_VALUE, so a reset acts during a stall too.
module iqr_tile_reg #(
  parameter int W        = 1,
  parameter bit CLEAR    = 1'b0,  // synchronous clear to CLEAR_VALUE on clear
  parameter logic [W-1:0] CLEAR_VALUE = '0,
  parameter int MAX_LOAD = 36     // registers driven by one clock gate
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         clear,   // unused without CLEAR
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);
  localparam int GROUPS = (W + MAX_LOAD - 1) / MAX_LOAD;

  logic gate_enable;

  if (CLEAR) begin : clearable
    assign gate_enable = enable | clear;
  end else begin : plain
    assign gate_enable = enable;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int LO = g * W / GROUPS;
    localparam int HI = (g + 1) * W / GROUPS - 1;

    logic              gated_clk;
    logic [HI:LO]      bits;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (CLEAR) begin : clearable
      always_ff @(posedge gated_clk) bits <= clear ? CLEAR_VALUE[HI:LO] : d[HI:LO];
    end else begin : plain
      always_ff @(posedge gated_clk) bits <= d[HI:LO];
    end

    assign q[HI:LO] = bits;
  end
endmodule
