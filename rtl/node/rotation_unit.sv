// Rotation parameters c_j and s_j from the projections b_j, one entry a cycle,
// with the running norm square G and norm g kept for each slot. We square b,
// add it to G in a one-cycle loop and take the reciprocal square root of G.
// While its last stage runs, b, G and the previous g are shifted left by
// 9 - e, so that the three products with the mantissa all round at a fixed
// bit position.
module rotation_unit (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               projection_valid,
  input  logic               projection_slot,
  input  logic [3:0]         projection_entry,
  input  logic signed [23:0] projection_real,
  input  logic signed [23:0] projection_imag,
  output logic               parameter_valid,
  output logic               parameter_slot,
  output logic [3:0]         parameter_entry,
  output logic [17:0]        parameter_cosine,
  output logic signed [17:0] parameter_sine_real,
  output logic signed [17:0] parameter_sine_imag
);

  localparam int LATENCY = 11;
  localparam int RSQRT_LATENCY = 6;
  localparam int DELAY = RSQRT_LATENCY - 1;

  // valid and control pipeline
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       stage9_valid;
  logic       stage10_valid;
  logic       stage1_slot;
  logic       stage2_slot;
  logic       stage3_slot;
  logic       stage9_slot;
  logic       stage10_slot;
  logic [3:0] stage1_entry;
  logic [3:0] stage2_entry;
  logic [3:0] stage3_entry;
  logic [3:0] stage9_entry;
  logic [3:0] stage10_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage10_valid <= 1'b0;
      parameter_valid <= 1'b0;
    end else if (!stall) begin
      stage1_valid <= projection_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage10_valid <= stage9_valid;
      parameter_valid <= stage10_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage1_slot <= projection_slot;
      stage2_slot <= stage1_slot;
      stage3_slot <= stage2_slot;
      stage10_slot <= stage9_slot;
      parameter_slot <= stage10_slot;
      stage1_entry <= projection_entry;
      stage2_entry <= stage1_entry;
      stage3_entry <= stage2_entry;
      stage10_entry <= stage9_entry;
      parameter_entry <= stage10_entry;
    end
  end

  // Square partials. Each part is split into a signed high byte and two
  // unsigned bytes, so that only 8 x 8 products sit behind the input pins.
  logic signed [7:0] high [2];
  logic signed [8:0] middle [2];
  logic signed [8:0] low [2];

  assign high[0] = projection_real[23:16];
  assign high[1] = projection_imag[23:16];
  assign middle[0] = {1'b0, projection_real[15:8]};
  assign middle[1] = {1'b0, projection_imag[15:8]};
  assign low[0] = {1'b0, projection_real[7:0]};
  assign low[1] = {1'b0, projection_imag[7:0]};

  logic signed [15:0] stage1_high_square [2];
  logic signed [16:0] stage1_high_middle [2];
  logic signed [16:0] stage1_high_low [2];
  logic [15:0]        stage1_middle_square [2];
  logic [15:0]        stage1_middle_low [2];
  logic [15:0]        stage1_low_square [2];
  logic signed [23:0] stage1_real;
  logic signed [23:0] stage1_imag;

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int part = 0; part < 2; part++) begin
        stage1_high_square[part] <= high[part] * high[part];
        stage1_high_middle[part] <= high[part] * middle[part];
        stage1_high_low[part] <= high[part] * low[part];
        stage1_middle_square[part] <= 16'(middle[part] * middle[part]);
        stage1_middle_low[part] <= 16'(middle[part] * low[part]);
        stage1_low_square[part] <= 16'(low[part] * low[part]);
      end
      stage1_real <= projection_real;
      stage1_imag <= projection_imag;
    end
  end

  // Energy, round_shift(|b|^2, 14). Here and below we round half to even by
  // adding half an LSB and clearing the LSB where the bits under it are zero.
  logic [47:0] energy_sum;
  logic        energy_tie;

  always_comb begin
    energy_sum = 48'h2000;
    for (int part = 0; part < 2; part++) begin
      energy_sum += 48'(stage1_high_square[part]) << 32;
      energy_sum += 48'(stage1_high_middle[part]) << 25;
      energy_sum += 48'(stage1_high_low[part]) << 17;
      energy_sum += 48'(stage1_middle_square[part]) << 16;
      energy_sum += 48'(stage1_middle_low[part]) << 9;
      energy_sum += 48'(stage1_low_square[part]);
    end
  end

  assign energy_tie = energy_sum[13:0] == 14'h0;

  logic [33:0]        stage2_energy;
  logic signed [23:0] stage2_real;
  logic signed [23:0] stage2_imag;

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage2_energy <= {energy_sum[47:15], energy_sum[14] & !energy_tie};
      stage2_real <= stage1_real;
      stage2_imag <= stage1_imag;
    end
  end

  // Norm square loop. The per-slot G and g have no reset, because entry 0 of
  // every row loads their start values.
  logic [35:0] slot_norm_square [2];
  logic [35:0] norm_square_previous;
  logic [36:0] norm_square_sum;
  logic [35:0] norm_square;

  assign norm_square_previous = stage2_entry == 4'd0 ? 36'h10000 : slot_norm_square[stage2_slot];
  assign norm_square_sum = 37'(norm_square_previous) + 37'(stage2_energy);
  assign norm_square = norm_square_sum[36] ? '1 : norm_square_sum[35:0];

  logic [35:0]        stage3_norm_square;
  logic signed [23:0] stage3_real;
  logic signed [23:0] stage3_imag;

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage3_norm_square <= norm_square;
      stage3_real <= stage2_real;
      stage3_imag <= stage2_imag;
      if (stage2_valid) begin
        slot_norm_square[stage2_slot] <= norm_square;
      end
    end
  end

  // reciprocal square root
  logic signed [4:0] exponent;
  logic [3:0][15:0]  mantissa;

  rsqrt #(.COPIES(4)) u_rsqrt (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .operand_valid (stage3_valid),
    .operand       (stage3_norm_square),
    .exponent      (exponent),
    .result_valid  (stage9_valid),
    .mantissa      (mantissa)
  );

  // operands waiting for the exponent
  logic signed [23:0] delay_real [DELAY];
  logic signed [23:0] delay_imag [DELAY];
  logic [35:0]        delay_norm_square [DELAY];
  logic               delay_slot [DELAY];
  logic [3:0]         delay_entry [DELAY];

  always_ff @(posedge clk) begin
    if (!stall) begin
      delay_real[0] <= stage3_real;
      delay_imag[0] <= stage3_imag;
      delay_norm_square[0] <= stage3_norm_square;
      delay_slot[0] <= stage3_slot;
      delay_entry[0] <= stage3_entry;
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_real[stage] <= delay_real[stage - 1];
        delay_imag[stage] <= delay_imag[stage - 1];
        delay_norm_square[stage] <= delay_norm_square[stage - 1];
        delay_slot[stage] <= delay_slot[stage - 1];
        delay_entry[stage] <= delay_entry[stage - 1];
      end
    end
  end

  // Alignment by 9 - e. G is at least 2^16, so e is never negative. Below
  // 2^(18 + 2e), G aligns within 36 bits. The previous g is at most
  // 2^(17 + e) and |b| is below 2^(16 + e) because G holds at least |b|^2,
  // so they align within 27 and 26 bits.
  logic [26:0] slot_norm [2];
  logic [26:0] norm_previous;
  logic [3:0]  alignment;
  logic        aligned_slot;
  logic [3:0]  aligned_entry;

  assign aligned_slot = delay_slot[DELAY - 1];
  assign aligned_entry = delay_entry[DELAY - 1];
  assign alignment = 4'(5'sd9 - exponent);
  assign norm_previous = aligned_entry == 4'd0 ? 27'h10000 : slot_norm[aligned_slot];

  logic [35:0]        stage9_norm_square;
  logic [26:0]        stage9_norm;
  logic signed [25:0] stage9_real;
  logic signed [25:0] stage9_imag;

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage9_norm_square <= delay_norm_square[DELAY - 1] << alignment;
      stage9_norm <= norm_previous << alignment;
      stage9_real <= 26'(delay_real[DELAY - 1]) <<< alignment;
      stage9_imag <= 26'(delay_imag[DELAY - 1]) <<< alignment;
      stage9_slot <= aligned_slot;
      stage9_entry <= aligned_entry;
    end
  end

  // mantissa products, by byte of the mantissa
  logic signed [8:0] real_mantissa_high;
  logic signed [8:0] real_mantissa_low;
  logic signed [8:0] imag_mantissa_high;
  logic signed [8:0] imag_mantissa_low;

  assign real_mantissa_high = {1'b0, mantissa[2][15:8]};
  assign real_mantissa_low = {1'b0, mantissa[2][7:0]};
  assign imag_mantissa_high = {1'b0, mantissa[3][15:8]};
  assign imag_mantissa_low = {1'b0, mantissa[3][7:0]};

  logic [43:0]        stage10_norm_square_high;
  logic [43:0]        stage10_norm_square_low;
  logic [34:0]        stage10_norm_high;
  logic [34:0]        stage10_norm_low;
  logic signed [33:0] stage10_real_high;
  logic signed [33:0] stage10_real_low;
  logic signed [33:0] stage10_imag_high;
  logic signed [33:0] stage10_imag_low;

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage10_norm_square_high <= stage9_norm_square * mantissa[0][15:8];
      stage10_norm_square_low <= stage9_norm_square * mantissa[0][7:0];
      stage10_norm_high <= stage9_norm * mantissa[1][15:8];
      stage10_norm_low <= stage9_norm * mantissa[1][7:0];
      stage10_real_high <= stage9_real * real_mantissa_high;
      stage10_real_low <= stage9_real * real_mantissa_low;
      stage10_imag_high <= stage9_imag * imag_mantissa_high;
      stage10_imag_low <= stage9_imag * imag_mantissa_low;
    end
  end

  // norm, round_shift(G y, 16 + e)
  logic [51:0] norm_product;
  logic        norm_tie;
  logic [26:0] norm;

  assign norm_product = {stage10_norm_square_high, 8'b0} + 52'(stage10_norm_square_low) + 52'h1000000;
  assign norm_tie = norm_product[24:0] == 25'h0;
  assign norm = {norm_product[51:26], norm_product[25] & !norm_tie};

  always_ff @(posedge clk) begin
    if (!stall && stage10_valid) begin
      slot_norm[stage10_slot] <= norm;
    end
  end

  // cosine, min(round_shift(g y, 16 + e), 2^16)
  logic [42:0] cosine_product;
  logic        cosine_tie;
  logic [17:0] cosine;

  assign cosine_product = {stage10_norm_high, 8'b0} + 43'(stage10_norm_low) + 43'h1000000;
  assign cosine_tie = cosine_product[24:0] == 25'h0;
  assign cosine = {cosine_product[42:26], cosine_product[25] & !cosine_tie};

  // Sines, round_shift(b y, 15 + e). With |b| below 2^(16 + e) they stay
  // within 18 bits, so the saturation never acts.
  logic signed [41:0] real_product;
  logic signed [41:0] imag_product;
  logic               real_tie;
  logic               imag_tie;

  assign real_product = {stage10_real_high, 8'b0} + 42'(stage10_real_low) + 42'sh800000;
  assign imag_product = {stage10_imag_high, 8'b0} + 42'(stage10_imag_low) + 42'sh800000;
  assign real_tie = real_product[23:0] == 24'h0;
  assign imag_tie = imag_product[23:0] == 24'h0;

  always_ff @(posedge clk) begin
    if (!stall) begin
      parameter_cosine <= cosine > 18'h10000 ? 18'h10000 : cosine;
      parameter_sine_real <= {real_product[41:25], real_product[24] & !real_tie};
      parameter_sine_imag <= {imag_product[41:25], imag_product[24] & !imag_tie};
    end
  end

  // Checks start after the first reset, so that a random power-up state
  // is never judged. The register has no load in the netlist.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (rst === 1'b1)
      checks_armed <= 1'b1;

  // Two projections of one slot must be at least four cycles apart. The norm
  // loop needs three.
  projection_spacing : assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    !projection_valid || stall
    || !(stage1_valid && stage1_slot == projection_slot)
    && !(stage2_valid && stage2_slot == projection_slot)
    && !(stage3_valid && stage3_slot == projection_slot));

endmodule
