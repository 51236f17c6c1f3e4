// Lockstep of the reciprocal square root against the base unit, over every mantissa
`timescale 1ns / 1ps

module rsqrt_lockstep;

  localparam int MANTISSA_FIRST = 1 << 16;
  localparam int MANTISSA_LAST  = (1 << 18) - 1;
  localparam int SMALL_FIRST    = 64;

  int    seed = 1;
  int    cycle = 0;
  string name = "rsqrt";

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        stall = 1'b0;
  logic        operand_valid = 1'b0;
  logic [35:0] operand = '0;

  typedef struct packed {
    logic signed [4:0] exponent;
    logic              result_valid;
    logic [15:0]       mantissa;
  } outputs_t;

  outputs_t new_out, base_out;

  rsqrt dut (
      .clk, .rst, .stall, .operand_valid, .operand,
      .exponent     (new_out.exponent),
      .result_valid (new_out.result_valid),
      .mantissa     (new_out.mantissa)
  );

  rsqrt_base base (
      .clk, .rst, .stall, .operand_valid, .operand,
      .exponent     (base_out.exponent),
      .result_valid (base_out.result_valid),
      .mantissa     (base_out.mantissa)
  );

  task automatic differ(input string port, input logic [15:0] new_value, input logic [15:0] base_value);
    $display("LOCKSTEP FAIL %s: port %s differs in cycle %0d (operand %h): new %h, base %h", name, port, cycle,
             operand, new_value, base_value);
    $fatal(1, "lockstep %s stopped at cycle %0d", name, cycle);
  endtask

  always @(negedge clk) begin
    if (new_out.exponent !== base_out.exponent) differ("exponent", 16'(new_out.exponent), 16'(base_out.exponent));
    if (new_out.result_valid !== base_out.result_valid)
      differ("result_valid", 16'(new_out.result_valid), 16'(base_out.result_valid));
    if (new_out.mantissa !== base_out.mantissa) differ("mantissa", new_out.mantissa, base_out.mantissa);
  end

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle++;

  // One legal operand, presented until a cycle without stall takes it. Now
  // and then a cycle without an operand, or with a reset, comes first.
  longint operands = 0;
  longint resets = 0;

  task automatic present(input logic [35:0] value);
    @(negedge clk);
    rst = 1'b0;
    while ($urandom_range(15) == 0) begin
      operand_valid = 1'b0;
      operand = 36'({$urandom, $urandom});
      stall = 1'($urandom);
      @(negedge clk);
    end
    if ($urandom_range(49999) == 0) begin
      rst = 1'b1;
      stall = 1'($urandom);
      operand_valid = 1'($urandom);
      repeat ($urandom_range(4, 1)) @(negedge clk);
      rst = 1'b0;
      resets++;
    end
    operand_valid = 1'b1;
    operand = value;
    stall = $urandom_range(9) == 0;
    while (stall) begin
      @(negedge clk);
      stall = $urandom_range(3) == 0;
    end
    operands++;
  endtask

  int mantissas = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    repeat (4) @(negedge clk);

    // Every mantissa in [2^16, 2^18), each at one of the exponents 0 to 9
    // that the norm square reaches.
    for (int mantissa = MANTISSA_FIRST; mantissa <= MANTISSA_LAST; mantissa++) begin
      present(36'(mantissa) << (2 * (mantissa % 10)));
      mantissas++;
    end

    // Operands below 2^16, as the seed unit gives them (negative exponents),
    // and the largest ones.
    for (int value = SMALL_FIRST; value < MANTISSA_FIRST; value++) present(36'(value));
    for (int shift = 0; shift < 20; shift++) present(~36'(0) >> shift);

    @(negedge clk);
    operand_valid = 1'b0;
    stall = 1'b0;
    repeat (20) @(negedge clk);
    $display("lockstep %s: %0d mantissas, %0d operands, %0d resets", name, mantissas, operands, resets);
    if (mantissas != MANTISSA_LAST - MANTISSA_FIRST + 1) $fatal(1, "lockstep %s: sweep incomplete", name);
    $display("LOCKSTEP PASS %s: %0d cycles, %0d mantissas", name, cycle, mantissas);
    $finish;
  end

endmodule
