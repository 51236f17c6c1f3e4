// Testbench of one tile, replaying cycle vectors from the reference model
`timescale 1ns / 1ps

module iqr_tile_tb;

  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 20000;

  real   clk_period = 1.0;
  string cases = "tests/cases/tile";
  string name = "schedule";
  int    seed = 1;
  int    errors = 0;
  int    cycles = 0;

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
  logic         term_valid;
  logic [23:0]  term_real;
  logic [23:0]  term_imag;
  logic         term_unload_valid;
  logic [31:0]  term_unload_data;
  logic [3:0]   scan_out;

  iqr_tile dut (
      .clk               (clk),
      .rst               (rst),
      .stall             (stall),
      .tile_index        (tile_index),
      .command_valid     (command_valid),
      .command_operation (command_operation),
      .command_slot      (command_slot),
      .command_entry     (command_entry),
      .rotation_cosine   (rotation_cosine),
      .rotation_sine_real(rotation_sine_real),
      .rotation_sine_imag(rotation_sine_imag),
      .coefficient_valid (coefficient_valid),
      .coefficient_slot  (coefficient_slot),
      .coefficient_quad  (coefficient_quad),
      .coefficient_data  (coefficient_data),
      .load_valid        (load_valid),
      .load_slot         (load_slot),
      .load_quad         (load_quad),
      .load_data         (load_data),
      .term_valid        (term_valid),
      .term_real         (term_real),
      .term_imag         (term_imag),
      .term_unload_valid (term_unload_valid),
      .term_unload_data  (term_unload_data),
      .scan_en           (1'b0),
      .scan_in           (4'd0),
      .scan_out          (scan_out)
  );

  function automatic void fail(input string message);
    $display("ERROR %0t iqr_tile_tb: cycle %0d: %s", $realtime, cycles, message);
    errors++;
  endfunction

  function automatic void finish_run();
    if (errors == 0 && cycles > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in case %s after %0d cycles", errors, name, cycles);
    $finish;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // One line of the case file: the inputs of a cycle and the outputs expected in it
  logic [21:0] inputs;
  logic [17:0] cosine, sine_real, sine_imag;
  logic [31:0] coefficient_lane, load_lane;
  logic [2:0]  expected;
  logic [23:0] expected_real, expected_imag;
  logic [31:0] expected_unload;

  function automatic bit parse(input string line);
    return $sscanf(line, "%h %h %h %h %h %h %h %h %h %h", inputs, cosine, sine_real, sine_imag,
                   coefficient_lane, load_lane, expected, expected_real, expected_imag,
                   expected_unload) == 10;
  endfunction

  // Inputs that the tile must ignore get random values: those of a stalled cycle, of a reset
  // cycle and of the cycle after one, and the fields of a word or command that is not valid.
  bit reset_previous = 1'b1;

  task automatic drive();
    bit ignored = inputs[1] || inputs[0] || reset_previous;

    rst        = inputs[0];
    stall      = inputs[1];
    tile_index = inputs[21:18];
    reset_previous = inputs[0];

    command_valid      = ignored ? 1'($urandom) : inputs[2];
    command_operation  = inputs[4:3];
    command_slot       = inputs[5];
    command_entry      = inputs[9:6];
    rotation_cosine    = cosine;
    rotation_sine_real = sine_real;
    rotation_sine_imag = sine_imag;
    if (ignored || !inputs[2]) begin
      {command_operation, command_slot, command_entry} = 7'($urandom);
      rotation_cosine    = 18'($urandom);
      rotation_sine_real = 18'($urandom);
      rotation_sine_imag = 18'($urandom);
    end

    coefficient_valid = ignored ? 1'($urandom) : inputs[10];
    coefficient_slot  = inputs[11];
    coefficient_quad  = inputs[13:12];
    coefficient_data  = random_word();
    coefficient_data[32 * tile_index[1:0] +: 32] = coefficient_lane;
    if (ignored || !inputs[10]) {coefficient_slot, coefficient_quad} = 3'($urandom);

    load_valid = ignored ? 1'($urandom) : inputs[14];
    load_slot  = inputs[15];
    load_quad  = inputs[17:16];
    load_data  = random_word();
    load_data[32 * tile_index[1:0] +: 32] = load_lane;
    if (ignored || !inputs[14]) {load_slot, load_quad} = 3'($urandom);
  endtask

  // Valid bits are compared in every cycle, data while its valid bit is expected high.
  task automatic check();
    if (expected[2]) return;
    if (term_valid !== expected[0])
      fail($sformatf("term_valid %b, expected %b", term_valid, expected[0]));
    if (term_unload_valid !== expected[1])
      fail($sformatf("term_unload_valid %b, expected %b", term_unload_valid, expected[1]));
    if (expected[0] && (term_real !== expected_real || term_imag !== expected_imag))
      fail($sformatf("term %h %h, expected %h %h", term_real, term_imag, expected_real, expected_imag));
    if (expected[1] && term_unload_data !== expected_unload)
      fail($sformatf("term_unload_data %h, expected %h", term_unload_data, expected_unload));
  endtask

  // A case file states its length, so that a short file cannot pass.
  int stated = -1;

  task automatic replay(input string path);
    int    handle;
    string line;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end

    // Inputs change and outputs are judged at the falling edge, half a period from either
    // rising edge. The tile's clock gates latch stall while the clock is low.
    while ($fgets(line, handle)) begin
      if (line.len() < 2) continue;
      if (line.substr(0, 1) == "//") begin
        if ($sscanf(line, "// cycles %d", stated) == 1) ;
        continue;
      end
      if (!parse(line)) begin
        fail($sformatf("unreadable line in %s: %s", path, line));
        break;
      end
      @(negedge clk);
      check();
      drive();
      cycles++;
      if (errors >= ERROR_LIMIT) break;
    end
    $fclose(handle);
    if (errors == 0 && cycles != stated) fail($sformatf("%s holds %0d cycles, its header states %0d", path, cycles, stated));
  endtask

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) ;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("cases=%s", cases)) ;
    if ($value$plusargs("case=%s", name)) ;
    void'($urandom(seed));
    replay({cases, "/", name, ".vec"});
    finish_run();
  end

  initial begin
    #(WATCHDOG_CYCLES * clk_period);
    fail($sformatf("watchdog: case %s still going after %0d cycles", name, WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
