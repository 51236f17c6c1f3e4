// Diagonal entry sigma^-1 of the first node's seed, in link format.
module seed_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        request_valid,
  input  logic [16:0] request_noise_variance,
  output logic        seed_valid,
  output logic [15:0] seed_value
);

  localparam int LATENCY = 7;

  // accepted range
  logic [16:0] clamped;

  always_comb begin
    clamped = request_noise_variance;
    if (request_noise_variance < 17'd64) begin
      clamped = 17'd64;
    end
    if (request_noise_variance > 17'd65536) begin
      clamped = 17'd65536;
    end
  end

  // reciprocal square root
  logic signed [4:0] exponent;
  logic              result_valid;
  logic [15:0]       mantissa;

  rsqrt u_rsqrt (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .operand_valid (request_valid),
    .operand       (36'(clamped)),
    .exponent      (exponent),
    .result_valid  (result_valid),
    .mantissa      (mantissa)
  );

  logic signed [4:0] result_exponent;

  always_ff @(posedge clk) begin
    if (!stall) begin
      result_exponent <= exponent;
    end
  end

  // Link value, saturate(round_shift(y, 6 + e), 16). The exponent is -5 to 0
  // here, so we shift y left by -e and round at a fixed bit 6.
  logic [2:0]  alignment;
  logic [21:0] aligned;
  logic        tie;
  logic [15:0] quotient;

  assign alignment = 3'(-result_exponent);
  assign aligned = (22'(mantissa) << alignment) + 22'h20;
  assign tie = aligned[5:0] == 6'h0;
  assign quotient = {aligned[21:7], aligned[6] & !tie};

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_valid <= 1'b0;
    end else if (!stall) begin
      seed_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      seed_value <= quotient[15] ? 16'h7fff : quotient;
    end
  end

endmodule
