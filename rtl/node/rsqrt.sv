// Reciprocal square root, one operand a cycle. We normalize the operand by an
// even shift into a mantissa in [1, 4), look up a seed for its top eight bits
// and refine it with one Newton step. The exponent leaves one cycle ahead of
// the mantissa, so that a user can align its own operands to it in the cycle
// where the last stage finishes.
module rsqrt #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              stall,
  input  logic              operand_valid,
  input  logic [35:0]       operand,
  output logic signed [4:0] exponent,
  output logic              result_valid,
  output logic [COPIES-1:0][15:0] mantissa
);

  localparam int LATENCY = 6;

  `include "rsqrt_table.svh"

  // valid pipeline
  logic [LATENCY:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (!stall) begin
      valid <= {valid[LATENCY-1:1], operand_valid};
    end
  end

  assign result_valid = valid[LATENCY];

  // leading pair
  logic [4:0] leading_pair;

  always_comb begin
    leading_pair = '0;
    for (int pair = 0; pair < 18; pair++) begin
      if (operand[2 * pair +: 2] != 2'b00) begin
        leading_pair = 5'(pair);
      end
    end
  end

  // normalization
  logic [3:0]  shift_pairs;
  logic [47:0] widened;
  logic [17:0] normalized;

  assign shift_pairs = 4'(leading_pair - 5'd3);
  assign widened = {2'b0, operand, 10'b0};
  assign normalized = widened[2 * shift_pairs +: 18];

  logic [17:0]       stage1_mantissa;
  logic signed [4:0] stage1_exponent;

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage1_mantissa <= normalized;
      stage1_exponent <= 5'(leading_pair) - 5'sd8;
    end
  end

  // Squared seeds, round_shift(seed * seed, 16), as a second table. They save
  // the first multiply of the Newton step.
  logic [15:0] seed_square [256];

  for (genvar index = 0; index < 256; index++) begin : g_seed_square
    localparam logic [16:0] SEED = rsqrt_seed(8'(index));
    localparam logic [33:0] SQUARE = 34'(SEED) * 34'(SEED);
    localparam logic [17:0] QUOTIENT = SQUARE[33:16];
    localparam logic [15:0] REMAINDER = SQUARE[15:0];
    localparam bit ROUND_UP = REMAINDER > 16'h8000 || (REMAINDER == 16'h8000 && QUOTIENT[0]);

    assign seed_square[index] = 16'(QUOTIENT + 18'(ROUND_UP));
  end

  // Seed lookup. Every seed is below 2^16, so bit 16 of the table is dropped.
  logic [7:0]  table_index;
  logic [15:0] seed;

  assign table_index = stage1_mantissa[17:10];
  assign seed = 16'(rsqrt_seed(table_index));

  logic [17:0]       stage2_mantissa;
  logic [15:0]       stage2_seed;
  logic [15:0]       stage2_square;
  logic signed [4:0] stage2_exponent;

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage2_mantissa <= stage1_mantissa;
      stage2_seed <= seed;
      stage2_square <= seed_square[table_index];
      stage2_exponent <= stage1_exponent;
    end
  end

  // mantissa times squared seed, two partial products
  logic [19:0]       stage3_high_product;
  logic [25:0]       stage3_low_product;
  logic [15:0]       stage3_seed;
  logic signed [4:0] stage3_exponent;

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage3_high_product <= 20'(stage2_mantissa * stage2_square[15:8]);
      stage3_low_product <= stage2_mantissa * stage2_square[7:0];
      stage3_seed <= stage2_seed;
      stage3_exponent <= stage2_exponent;
    end
  end

  // Rounded product p. It lies within 1% of 2^16, so bits 11:0 carry all of
  // 2^16 - p and we add the product only up to bit 27. To round half to even
  // we add half an LSB and clear the LSB where the bits under it are zero.
  logic [27:0] scaled_sum;
  logic        scaled_tie;
  logic [11:0] scaled_low;

  assign scaled_sum = {stage3_high_product, 8'b0} + 28'(stage3_low_product) + 28'h8000;
  assign scaled_tie = scaled_sum[15:0] == 16'h0;
  assign scaled_low = {scaled_sum[27:17], scaled_sum[16] & !scaled_tie};

  logic signed [11:0] stage4_inverted;
  logic [15:0]        stage4_seed;
  logic signed [4:0]  stage4_exponent;

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage4_inverted <= ~scaled_low;
      stage4_seed <= stage3_seed;
      stage4_exponent <= stage3_exponent;
    end
  end

  // The Newton step is seed * (3 * 2^16 - p) / 2^17, that is seed plus
  // seed * (2^16 - p) / 2^17. With ~p = -p - 1 the second part becomes
  // seed * ~p + seed, plus half an LSB for the rounding.
  logic signed [16:0] signed_seed;
  logic signed [25:0] correction;

  assign signed_seed = {1'b0, stage4_seed};
  assign correction = 26'(stage4_inverted * signed_seed) + 26'(signed_seed) + 26'sh10000;

  logic signed [25:0] stage5_correction;
  logic [15:0]        stage5_seed;
  logic signed [4:0]  stage5_exponent;

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage5_correction <= correction;
      stage5_seed <= stage4_seed;
      stage5_exponent <= stage4_exponent;
    end
  end

  assign exponent = stage5_exponent;

  // Refined mantissa. For every mantissa the result lies in [2^15, 2^16 - 1],
  // so the clamp at 2^16 never acts and is left out.
  logic [15:0] refined;
  logic        refined_tie;

  assign refined = stage5_seed + 16'(stage5_correction >>> 17);
  assign refined_tie = stage5_correction[16:0] == 17'h0;

  // A user with many products takes copies of the result register, so
  // that each copy's Booth selects drive only its own products.
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        mantissa[copy] <= {refined[15:1], refined[0] & !refined_tie};
      end
    end
  end

  // Checks start after the first reset, so that a random power-up state
  // is never judged. The register has no load in the netlist.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (rst === 1'b1)
      checks_armed <= 1'b1;

  operand_range : assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1) !operand_valid || stall || operand >= 36'd64);

endmodule
