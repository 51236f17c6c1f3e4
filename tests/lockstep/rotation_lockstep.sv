// Lockstep of the rotation unit against the base unit on directed rows
`timescale 1ns / 1ps

module rotation_lockstep;

  localparam int ENTRIES = 16;
  localparam int KINDS = 9;
  localparam int MIN_CASES = 20;

  int    rows = 4000;
  int    seed = 1;
  int    cycle = 0;
  string name = "rotation";

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               stall = 1'b0;
  logic               projection_valid = 1'b0;
  logic               projection_slot = 1'b0;
  logic [3:0]         projection_entry = '0;
  logic signed [23:0] projection_real = '0;
  logic signed [23:0] projection_imag = '0;

  typedef struct packed {
    logic        parameter_valid;
    logic        parameter_slot;
    logic [3:0]  parameter_entry;
    logic [17:0] parameter_cosine;
    logic [17:0] parameter_sine_real;
    logic [17:0] parameter_sine_imag;
  } outputs_t;

  outputs_t new_out, base_out;

  rotation_unit dut (
      .clk, .rst, .stall, .projection_valid, .projection_slot, .projection_entry, .projection_real,
      .projection_imag,
      .parameter_valid     (new_out.parameter_valid),
      .parameter_slot      (new_out.parameter_slot),
      .parameter_entry     (new_out.parameter_entry),
      .parameter_cosine    (new_out.parameter_cosine),
      .parameter_sine_real (new_out.parameter_sine_real),
      .parameter_sine_imag (new_out.parameter_sine_imag)
  );

  rotation_unit_base base (
      .clk, .rst, .stall, .projection_valid, .projection_slot, .projection_entry, .projection_real,
      .projection_imag,
      .parameter_valid     (base_out.parameter_valid),
      .parameter_slot      (base_out.parameter_slot),
      .parameter_entry     (base_out.parameter_entry),
      .parameter_cosine    (base_out.parameter_cosine),
      .parameter_sine_real (base_out.parameter_sine_real),
      .parameter_sine_imag (base_out.parameter_sine_imag)
  );

  task automatic differ(input string port, input logic [17:0] new_value, input logic [17:0] base_value);
    $display("LOCKSTEP FAIL %s: port %s differs in cycle %0d: new %h, base %h", name, port, cycle, new_value,
             base_value);
    $fatal(1, "lockstep %s stopped at cycle %0d", name, cycle);
  endtask

  always @(negedge clk) begin
    if (new_out.parameter_valid !== base_out.parameter_valid)
      differ("parameter_valid", 18'(new_out.parameter_valid), 18'(base_out.parameter_valid));
    if (new_out.parameter_slot !== base_out.parameter_slot)
      differ("parameter_slot", 18'(new_out.parameter_slot), 18'(base_out.parameter_slot));
    if (new_out.parameter_entry !== base_out.parameter_entry)
      differ("parameter_entry", 18'(new_out.parameter_entry), 18'(base_out.parameter_entry));
    if (new_out.parameter_cosine !== base_out.parameter_cosine)
      differ("parameter_cosine", new_out.parameter_cosine, base_out.parameter_cosine);
    if (new_out.parameter_sine_real !== base_out.parameter_sine_real)
      differ("parameter_sine_real", new_out.parameter_sine_real, base_out.parameter_sine_real);
    if (new_out.parameter_sine_imag !== base_out.parameter_sine_imag)
      differ("parameter_sine_imag", new_out.parameter_sine_imag, base_out.parameter_sine_imag);
  end

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle++;

  // projections of one row kind
  // Parts of 64 times an odd number put |b|^2 on a tie of the energy
  // rounding, and powers of two put the products with y on ties.
  function automatic logic signed [23:0] part(input int kind);
    int shift = $urandom_range(22);
    logic signed [23:0] value = 24'($urandom);
    case (kind)
      0: return $urandom_range(1) ? 24'sh7FFFFF : -24'sh800000;
      1: return 24'(64 * (2 * $urandom_range(1023) + 1)) * ($urandom_range(1) ? 1 : -1);
      2: return (24'sd1 <<< shift) * ($urandom_range(1) ? 1 : -1);
      3: return value & ~((24'sd1 <<< shift) - 24'sd1);
      4: return 24'sd0;
      5: return 24'($signed(8'($urandom)));
      6: return 24'(3 * (24'sd1 <<< $urandom_range(20))) * ($urandom_range(1) ? 1 : -1);
      7: return value >>> shift;
      default: return value;
    endcase
  endfunction

  // Two slots interleaved, with a cycle without stall after each issue, so
  // that each slot's projections are four unstalled cycles apart.
  task automatic issue(input bit slot, input int entry, input int kind);
    @(negedge clk);
    projection_valid = 1'b1;
    projection_slot  = slot;
    projection_entry = 4'(entry);
    projection_real  = part(kind);
    projection_imag  = $urandom_range(3) == 0 ? part($urandom_range(KINDS - 1)) : part(kind);
    stall = $urandom_range(9) == 0;
    while (stall) begin
      @(negedge clk);
      stall = $urandom_range(2) == 0;
    end
    @(negedge clk);
    projection_valid = 1'b0;
    projection_slot  = 1'($urandom);
    projection_entry = 4'($urandom);
    projection_real  = 24'($urandom);
    projection_imag  = 24'($urandom);
    stall = 1'b0;
  endtask

  // rounding cases, read from the base unit
  longint energy_ties = 0, norm_ties = 0, cosine_ties = 0, sine_ties = 0;
  longint norm_square_clamps = 0, cosine_clamps = 0;

  always @(posedge clk) begin
    if (!stall && !rst) begin
      if (base.stage1_valid && base.energy_tie && base.energy_sum[14]) energy_ties++;
      if (base.stage2_valid && base.norm_square_sum[36]) norm_square_clamps++;
      if (base.stage10_valid) begin
        if (base.norm_tie) norm_ties++;
        if (base.cosine_tie) cosine_ties++;
        if (base.real_tie) sine_ties++;
        if (base.imag_tie) sine_ties++;
        if (base.cosine > 18'h10000) cosine_clamps++;
      end
    end
  end

  longint resets = 0;

  initial begin
    if ($value$plusargs("rows=%d", rows)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int row = 0; row < rows; row += 2) begin
      int kind[2];
      kind[0] = row / 2 % KINDS;
      kind[1] = $urandom_range(KINDS - 1);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        issue(1'b0, entry, kind[0]);
        issue(1'b1, entry, kind[1]);
      end
      if ($urandom_range(199) == 0) begin
        @(negedge clk);
        rst = 1'b1;
        repeat ($urandom_range(3, 1)) @(negedge clk);
        rst = 1'b0;
        resets++;
      end
    end

    @(negedge clk);
    stall = 1'b0;
    repeat (30) @(negedge clk);
    $display("lockstep %s: ties: energy %0d, norm %0d, cosine %0d, sine %0d", name, energy_ties, norm_ties,
             cosine_ties, sine_ties);
    $display("lockstep %s: clamps: norm square %0d, cosine %0d; %0d resets", name, norm_square_clamps,
             cosine_clamps, resets);
    if (rows >= 1000 && (energy_ties < MIN_CASES || norm_ties < MIN_CASES || cosine_ties < MIN_CASES
        || sine_ties < MIN_CASES || norm_square_clamps < MIN_CASES || cosine_clamps < MIN_CASES))
      $fatal(1, "lockstep %s: fewer than %0d of some tie or clamp", name, MIN_CASES);
    $display("LOCKSTEP PASS %s: %0d cycles, %0d rows", name, cycle, rows);
    $finish;
  end

endmodule
