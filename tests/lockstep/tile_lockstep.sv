// Lockstep of the tile against the base tile on random, legal traffic
`timescale 1ns / 1ps

module tile_lockstep;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam int MIN_TIES = 100;

  int    cycles = 1000000;
  int    seed = 1;
  int    cycle = 0;
  string name = "tile";

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         stall = 1'b0;
  logic [3:0]   tile_index = '0;
  logic         command_valid = 1'b0;
  logic [1:0]   command_operation = '0;
  logic         command_slot = 1'b0;
  logic [3:0]   command_entry = '0;
  logic [17:0]  rotation_cosine = '0;
  logic [17:0]  rotation_sine_real = '0;
  logic [17:0]  rotation_sine_imag = '0;
  logic         coefficient_valid = 1'b0;
  logic         coefficient_slot = 1'b0;
  logic [1:0]   coefficient_quad = '0;
  logic [127:0] coefficient_data = '0;
  logic         load_valid = 1'b0;
  logic         load_slot = 1'b0;
  logic [1:0]   load_quad = '0;
  logic [127:0] load_data = '0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;

  typedef struct packed {
    logic        term_valid;
    logic [23:0] term_real;
    logic [23:0] term_imag;
    logic        term_unload_valid;
    logic [31:0] term_unload_data;
    logic [3:0]  scan_out;
  } outputs_t;

  outputs_t new_out, base_out;

  iqr_tile dut (
      .clk, .rst, .stall, .tile_index, .command_valid, .command_operation, .command_slot, .command_entry,
      .rotation_cosine, .rotation_sine_real, .rotation_sine_imag,
      .coefficient_valid, .coefficient_slot, .coefficient_quad, .coefficient_data,
      .load_valid, .load_slot, .load_quad, .load_data,
      .term_valid        (new_out.term_valid),
      .term_real         (new_out.term_real),
      .term_imag         (new_out.term_imag),
      .term_unload_valid (new_out.term_unload_valid),
      .term_unload_data  (new_out.term_unload_data),
      .scan_en, .scan_in,
      .scan_out          (new_out.scan_out)
  );

  iqr_tile_base base (
      .clk, .rst, .stall, .tile_index, .command_valid, .command_operation, .command_slot, .command_entry,
      .rotation_cosine, .rotation_sine_real, .rotation_sine_imag,
      .coefficient_valid, .coefficient_slot, .coefficient_quad, .coefficient_data,
      .load_valid, .load_slot, .load_quad, .load_data,
      .term_valid        (base_out.term_valid),
      .term_real         (base_out.term_real),
      .term_imag         (base_out.term_imag),
      .term_unload_valid (base_out.term_unload_valid),
      .term_unload_data  (base_out.term_unload_data),
      .scan_en, .scan_in,
      .scan_out          (base_out.scan_out)
  );

  // comparison
  task automatic differ(input string port, input logic [127:0] new_value, input logic [127:0] base_value);
    $display("LOCKSTEP FAIL %s: port %s differs in cycle %0d: new %h, base %h", name, port, cycle, new_value,
             base_value);
    $fatal(1, "lockstep %s stopped at cycle %0d", name, cycle);
  endtask

  task automatic compare();
    if (new_out.term_valid !== base_out.term_valid)
      differ("term_valid", 128'(new_out.term_valid), 128'(base_out.term_valid));
    if (new_out.term_real !== base_out.term_real)
      differ("term_real", 128'(new_out.term_real), 128'(base_out.term_real));
    if (new_out.term_imag !== base_out.term_imag)
      differ("term_imag", 128'(new_out.term_imag), 128'(base_out.term_imag));
    if (new_out.term_unload_valid !== base_out.term_unload_valid)
      differ("term_unload_valid", 128'(new_out.term_unload_valid), 128'(base_out.term_unload_valid));
    if (new_out.term_unload_data !== base_out.term_unload_data)
      differ("term_unload_data", 128'(new_out.term_unload_data), 128'(base_out.term_unload_data));
    if (new_out.scan_out !== base_out.scan_out)
      differ("scan_out", 128'(new_out.scan_out), 128'(base_out.scan_out));
  endtask

  // operands
  // Extremes, powers of two, powers of two times a small odd number and values
  // with their low bits cleared make the rounding sums land on ties often.
  function automatic logic signed [17:0] operand18();
    int pick = $urandom_range(99);
    int power = $urandom_range(17);
    logic signed [17:0] value = 18'($urandom);
    if (pick < 12) begin
      case ($urandom_range(7))
        0: value = 18'sd131071;
        1: value = -18'sd131072;
        2: value = -18'sd131071;
        3: value = 18'sd65536;
        4: value = -18'sd65536;
        5: value = 18'sd0;
        6: value = 18'sd1;
        default: value = -18'sd1;
      endcase
    end else if (pick < 30) begin
      value = 18'(1) <<< power;
      if ($urandom_range(1)) value = -value;
    end else if (pick < 50) begin
      value = 18'(2 * $urandom_range(7) + 1) <<< power;
    end else if (pick < 80) begin
      value = value & ~((18'(1) << power) - 18'(1));
    end
    return value;
  endfunction

  function automatic logic [15:0] operand16();
    logic [17:0] value = operand18();
    if ($urandom_range(3) == 0) return 16'(value >>> 2);
    return 16'(value);
  endfunction

  function automatic logic [127:0] word();
    logic [127:0] value;
    for (int lane = 0; lane < 8; lane++) value[16 * lane +: 16] = operand16();
    return value;
  endfunction

  // Cosines are mostly inside [-2^16, 2^16], as the rotation unit gives them,
  // with a share of full-range values.
  function automatic logic [17:0] cosine();
    logic signed [17:0] value = operand18();
    if ($urandom_range(3) != 0 && (value > 18'sd65536 || value < -18'sd65536)) value = value >>> 1;
    return value;
  endfunction

  // Run edges since each slot's last command. A slot takes a command only
  // after three run edges without one, because the x loop holds four stages.
  int gap[2] = '{100, 100};
  int stall_left = 0;
  int stall_percent = 10;
  int reset_left = 0;
  bit reset_previous = 1'b1;
  int command_percent = 60;

  task automatic drive();
    bit ignored;
    bit allowed[2];

    // reset, now and then in mid-traffic
    if (reset_left > 0) begin
      reset_left--;
      rst = 1'b1;
    end else if (cycle > 20 && $urandom_range(99999) < 4) begin
      reset_left = $urandom_range(6);
      rst = 1'b1;
    end else begin
      rst = 1'b0;
    end

    // stalls: short ones, and now and then a long one
    if (stall_left > 0) begin
      stall_left--;
      stall = 1'b1;
    end else if ($urandom_range(9999) < 3) begin
      stall_left = $urandom_range(2000, 100);
      stall = 1'b1;
    end else if ($urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(3);
      stall = 1'b1;
    end else begin
      stall = 1'b0;
    end

    // traffic mix, changed every few thousand cycles
    if (cycle % 4096 == 0) begin
      command_percent = $urandom_range(100, 20);
      stall_percent = $urandom_range(40);
      if ($urandom_range(3) == 0) tile_index = 4'($urandom);
    end

    ignored = rst || reset_previous || stall;
    reset_previous = rst;
    allowed[0] = gap[0] >= 3;
    allowed[1] = gap[1] >= 3;

    rotation_cosine    = cosine();
    rotation_sine_real = operand18();
    rotation_sine_imag = operand18();
    command_operation  = 2'($urandom);
    command_entry      = $urandom_range(3) == 0 ? 4'd0 : 4'($urandom);
    command_slot       = 1'($urandom);
    if (!allowed[command_slot]) command_slot = !command_slot;

    if (ignored) command_valid = 1'($urandom);
    else command_valid = allowed[command_slot] && $urandom_range(99) < command_percent;

    coefficient_valid = $urandom_range(3) == 0;
    coefficient_slot  = 1'($urandom);
    coefficient_quad  = $urandom_range(1) ? tile_index[3:2] : 2'($urandom);
    coefficient_data  = word();
    load_valid = $urandom_range(3) == 0;
    load_slot  = 1'($urandom);
    load_quad  = $urandom_range(1) ? tile_index[3:2] : 2'($urandom);
    load_data  = word();
    scan_in    = 4'($urandom);

    // slot spacing as the tile will see it at the coming edge
    if (rst || reset_previous) begin
      gap = '{100, 100};
    end else if (!stall) begin
      for (int slot = 0; slot < 2; slot++)
        gap[slot] = command_valid && command_slot == 1'(slot) ? 0 : gap[slot] + 1;
    end
  endtask

  // tie and saturation counts, read from the base tile
  longint ties16 = 0, saturations16 = 0, link_ties = 0, link_saturations = 0, ties12 = 0, stalled = 0, commands = 0;

  function automatic void count_rounding(input logic signed [20:0] quotient, input logic half, input logic sticky);
    if (half && !sticky) ties16++;
    if (quotient > 21'sd131071 || quotient < -21'sd131072) saturations16++;
  endfunction

  function automatic void count_link(input logic signed [17:0] value);
    if (value[1:0] == 2'b10) link_ties++;
    if (value[17:2] == 16'h7FFF && value[1]) link_saturations++;
  endfunction

  function automatic logic signed [34:0] joined(input logic signed [51:0] halves);
    return (35'(signed'(halves[51:26])) <<< 8) + 35'(signed'(halves[25:0]));
  endfunction

  always @(posedge clk) begin
    if (!stall && !base.rst_q) begin
      if (base.stage_valid[5]) begin
        count_rounding(base.s5_q.x_re.quotient, base.s5_q.x_re.half, base.s5_q.x_re.sticky);
        count_rounding(base.s5_q.x_im.quotient, base.s5_q.x_im.half, base.s5_q.x_im.sticky);
        count_rounding(base.s5_q.f_re.quotient, base.s5_q.f_re.half, base.s5_q.f_re.sticky);
        count_rounding(base.s5_q.f_im.quotient, base.s5_q.f_im.half, base.s5_q.f_im.sticky);
      end
      if (base.stage_valid[6]) begin
        count_link(base.s6_q.factor.re);
        count_link(base.s6_q.factor.im);
      end
      if (base.stage_valid[8]) begin
        if (((joined(base.s8_q.fre_hre) + joined(base.s8_q.fim_him)) & 35'hFFF) == 35'h800) ties12++;
        if (((joined(base.s8_q.fim_hre) - joined(base.s8_q.fre_him)) & 35'hFFF) == 35'h800) ties12++;
      end
      if (base.command_valid_q) commands++;
    end
    if (stall) stalled++;
  end

  always #0.5 clk = ~clk;

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));

    while (cycle < cycles) begin
      @(negedge clk);
      compare();
      drive();
      cycle++;
    end
    @(negedge clk);
    compare();

    $display("lockstep %s: %0d commands, %0d stalled cycles", name, commands, stalled);
    $display("lockstep %s: round_saturate16 %0d ties, %0d saturations", name, ties16, saturations16);
    $display("lockstep %s: to_link %0d ties, %0d saturations; round12 %0d ties", name, link_ties,
             link_saturations, ties12);
    if (cycles >= 100000 && (ties16 < MIN_TIES || saturations16 < MIN_TIES || link_ties < MIN_TIES
        || link_saturations < MIN_TIES || ties12 < MIN_TIES))
      $fatal(1, "lockstep %s: fewer than %0d of some tie or saturation", name, MIN_TIES);
    $display("LOCKSTEP PASS %s: %0d cycles", name, cycle);
    $finish;
  end

endmodule
