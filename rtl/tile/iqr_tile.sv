// Hardened tile of the SHIBATA-IQR node. It holds one column of the inverse factor F
// and the cross-vector entry for each of two group slots, and each cycle applies one
// Givens rotation to them and forms one projection term, in nine stages whose results
// reach the ports ten unstalled cycles after the command. The cross-vector update is a
// loop of four registers, so operations of one slot follow each other four cycles
// apart or more; stall holds every register through the enables of its clock gates.
module iqr_tile (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic [3:0]   tile_index,
  input  logic         command_valid,
  input  logic [1:0]   command_operation,
  input  logic         command_slot,
  input  logic [3:0]   command_entry,
  input  logic [17:0]  rotation_cosine,
  input  logic [17:0]  rotation_sine_real,
  input  logic [17:0]  rotation_sine_imag,
  input  logic         coefficient_valid,
  input  logic         coefficient_slot,
  input  logic [1:0]   coefficient_quad,
  input  logic [127:0] coefficient_data,
  input  logic         load_valid,
  input  logic         load_slot,
  input  logic [1:0]   load_quad,
  input  logic [127:0] load_data,
  output logic         term_valid,
  output logic [23:0]  term_real,
  output logic [23:0]  term_imag,
  output logic         term_unload_valid,
  output logic [31:0]  term_unload_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);
  // Operations: 0 load, 1 rotate, 2 unload, 3 unload and load.
  localparam logic [1:0] OP_LOAD        = 2'd0;
  localparam logic [1:0] OP_UNLOAD      = 2'd2;
  localparam logic [1:0] OP_UNLOAD_LOAD = 2'd3;

  // Complex values, imaginary part above the real part as in a link lane.
  typedef struct packed {
    logic signed [17:0] im;
    logic signed [17:0] re;
  } entry_t;   // F or x, Q6.12

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } lane_t;    // link entry (Q6.10) or channel coefficient (Q1.15)

  typedef struct packed {
    logic [1:0] op;
    logic       slot;
    logic [3:0] entry;
  } control_t;

  typedef struct packed {
    logic signed [17:0] c;
    logic signed [17:0] s_re;
    logic signed [17:0] s_im;
  } rotation_t;

  // ---------------------------------------------------------------------------------
  // Arithmetic of model/iqr_model.py
  // ---------------------------------------------------------------------------------

  // The parts of round_shift(v, 16) of a 37-bit sum that the next stage needs:
  // the quotient v >> 16, the half bit and the sticky bit below it.
  typedef struct packed {
    logic signed [20:0] quotient;
    logic               half;
    logic               sticky;
  } rounding_t;

  function automatic rounding_t round_parts16(input logic signed [36:0] v);
    rounding_t r;
    r.quotient = v[36:16];
    r.half     = v[15];
    r.sticky   = |v[14:0];
    return r;
  endfunction

  // saturate(round_shift(v, 16), 18): round to nearest, ties to even.
  function automatic logic signed [17:0] round_saturate16(input rounding_t r);
    logic               up;
    logic signed [21:0] rounded;
    up      = r.half & (r.sticky | r.quotient[0]);
    rounded = 22'(r.quotient) + 22'(up);
    if (rounded > 22'sd131071)       return 18'sd131071;
    else if (rounded < -22'sd131072) return -18'sd131072;
    else                             return rounded[17:0];
  endfunction

  // internal_to_link for one part: saturate(round_shift(v, 2), 16).
  function automatic logic signed [15:0] to_link(input logic signed [17:0] v);
    logic               up;
    logic signed [16:0] rounded;
    up      = v[1] & (v[0] | v[2]);
    rounded = 17'($signed(v[17:2])) + 17'(up);
    if (rounded > 17'sd32767) return 16'sd32767;
    else                      return rounded[15:0];  // cannot fall below -32768
  endfunction

  // round_shift(v, 12) of a term sum. |v| <= 2^33, so the result stays inside
  // [-2^21, 2^21] and saturate(., 24) of the model never acts.
  function automatic logic signed [23:0] round12(input logic signed [34:0] v);
    logic               up;
    logic signed [22:0] quotient;
    quotient = v[34:12];
    up       = v[11] & ((|v[10:0]) | quotient[0]);
    return 24'(quotient) + 24'(up);
  endfunction

  // An 18x18 product a b split as (a b_hi) 2^9 + a b_lo with b_hi = b[17:9] (signed)
  // and b_lo = b[8:0] (unsigned); the next stage adds the halves into its sum.
  typedef struct packed {
    logic signed [26:0] hi;
    logic signed [26:0] lo;
  } product_t;

  function automatic product_t times(input logic signed [17:0] a, input logic signed [17:0] b);
    product_t p;
    p.hi = a * $signed(b[17:9]);
    p.lo = a * $signed({1'b0, b[8:0]});
    return p;
  endfunction

  function automatic logic signed [36:0] value(input product_t p);
    return (37'(p.hi) <<< 9) + 37'(p.lo);
  endfunction

  // ---------------------------------------------------------------------------------
  // Reset pin register and the run (not stalled) condition. The pin register of rst
  // is the one register that is not stalled, so that a reset acts during a stall.
  // ---------------------------------------------------------------------------------

  logic rst_q;
  always_ff @(posedge clk) rst_q <= rst;

  logic run;
  assign run = ~stall;

  // ---------------------------------------------------------------------------------
  // Valid bits: pins, stages 1 to 8 (outputs: stage 9). Cleared by rst.
  // ---------------------------------------------------------------------------------

  logic       command_valid_q, coefficient_valid_q, load_valid_q;
  logic [8:1] stage_valid;
  logic       term_valid_d, term_unload_valid_d;  // output valid registers: stage 9

  localparam int VALID_BITS = 3 + 8;
  logic [VALID_BITS-1:0] valid_d, valid_q;

  iqr_tile_reg #(.W(VALID_BITS), .CLEAR(1'b1)) u_valid (
    .clk, .scan_en, .enable(run), .clear(rst_q), .d(valid_d), .q(valid_q)
  );

  assign valid_d = {command_valid, coefficient_valid, load_valid,
                    stage_valid[7:1], command_valid_q};
  assign {command_valid_q, coefficient_valid_q, load_valid_q, stage_valid[8:1]} = valid_q;

  // ---------------------------------------------------------------------------------
  // Pin registers: every input but stall, scan_en and scan_in
  // ---------------------------------------------------------------------------------

  typedef struct packed {
    control_t     command;
    rotation_t    rotation;
    logic         coefficient_slot;
    logic [1:0]   coefficient_quad;
    logic [127:0] coefficient_data;
    logic         load_slot;
    logic [1:0]   load_quad;
    logic [127:0] load_data;
    logic [3:0]   tile_index;
  } pins_t;

  pins_t pins_d, pins_q;

  assign pins_d = '{
    command:          '{op: command_operation, slot: command_slot, entry: command_entry},
    rotation:         '{c: rotation_cosine, s_re: rotation_sine_real, s_im: rotation_sine_imag},
    coefficient_slot: coefficient_slot,
    coefficient_quad: coefficient_quad,
    coefficient_data: coefficient_data,
    load_slot:        load_slot,
    load_quad:        load_quad,
    load_data:        load_data,
    tile_index:       tile_index
  };

  iqr_tile_reg #(.W($bits(pins_t))) u_pins (
    .clk, .scan_en, .enable(run), .clear(1'b0), .d(pins_d), .q(pins_q)
  );

  // ---------------------------------------------------------------------------------
  // Slot state: F columns, cross-vector, coefficients, load staging
  // ---------------------------------------------------------------------------------

  entry_t factor_q  [2][16];
  entry_t cross_q   [2];
  lane_t  pending_q [2];
  lane_t  active_q  [2];
  lane_t  staging_q [2];

  // Lane k mod 4 of a broadcast word belongs to this tile when its quad is k div 4.
  lane_t coefficient_lane, load_lane;
  logic  coefficient_hit, load_hit;

  assign coefficient_lane = pins_q.coefficient_data[32 * pins_q.tile_index[1:0] +: 32];
  assign load_lane        = pins_q.load_data[32 * pins_q.tile_index[1:0] +: 32];
  assign coefficient_hit  = coefficient_valid_q && pins_q.coefficient_quad == pins_q.tile_index[3:2];
  assign load_hit         = load_valid_q && pins_q.load_quad == pins_q.tile_index[3:2];

  // Write ports, from later stages (declared with the stages below).
  /* verilator lint_off UNUSEDSIGNAL */
  control_t s6_control_q;  // x write: op and slot
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t   s6_cross_q, s7_factor_q;

  // F write selects, one for each slot and entry, decoded with the valid
  // bit a stage ahead. Only the stall then stands between a register and
  // the F column's clock-gate enables, whose budget is the tightest in the
  // tile. Like the valid bits, they load whenever the tile runs.
  logic [1:0][15:0] write_select_d, write_select_q;

  iqr_tile_reg #(.W(32), .CLEAR(1'b1)) u_write_select (
    .clk, .scan_en, .enable(run), .clear(rst_q), .d(write_select_d), .q(write_select_q)
  );

  for (genvar s = 0; s < 2; s++) begin : slot
    // The copy to active at entry 0 reads pending before a same-cycle coefficient write.
    iqr_tile_reg #(.W(32)) u_pending (
      .clk, .scan_en, .clear(1'b0),
      .enable(run && coefficient_hit && pins_q.coefficient_slot == 1'(s)),
      .d(coefficient_lane), .q(pending_q[s])
    );
    iqr_tile_reg #(.W(32)) u_active (
      .clk, .scan_en, .clear(1'b0),
      .enable(run && command_valid_q && pins_q.command.slot == 1'(s) && pins_q.command.entry == 4'd0),
      .d(pending_q[s]), .q(active_q[s])
    );
    iqr_tile_reg #(.W(32)) u_staging (
      .clk, .scan_en, .clear(1'b0),
      .enable(run && load_hit && pins_q.load_slot == 1'(s)),
      .d(load_lane), .q(staging_q[s])
    );
    // x: written by every operation but load, at the end of stage 7.
    iqr_tile_reg #(.W(36)) u_cross (
      .clk, .scan_en, .clear(1'b0),
      .enable(run && stage_valid[6] && s6_control_q.op != OP_LOAD && s6_control_q.slot == 1'(s)),
      .d(s6_cross_q), .q(cross_q[s])
    );
    // F column: entry j written by every operation at the end of stage 8.
    for (genvar j = 0; j < 16; j++) begin : entry
      iqr_tile_reg #(.W(36)) u_factor (
        .clk, .scan_en, .clear(1'b0),
        .enable(run && write_select_q[s][j]),
        .d(s7_factor_q), .q(factor_q[s][j])
      );
    end
  end

  // ---------------------------------------------------------------------------------
  // Stage 1: read F[slot][entry] and the load staging entry (before a same-cycle write)
  // ---------------------------------------------------------------------------------

  typedef struct packed {
    control_t  control;
    rotation_t rotation;
    entry_t    factor;
    lane_t     staged;
  } s1_t;

  s1_t s1_d, s1_q;

  assign s1_d = '{
    control:  pins_q.command,
    rotation: pins_q.rotation,
    factor:   factor_q[pins_q.command.slot][pins_q.command.entry],
    staged:   staging_q[pins_q.command.slot]
  };

  iqr_tile_reg #(.W($bits(s1_t))) u_s1 (
    .clk, .scan_en, .enable(run && command_valid_q), .clear(1'b0), .d(s1_d), .q(s1_q)
  );

  // ---------------------------------------------------------------------------------
  // Stage 2: the products of F, ahead of the loop: six 18x18 products, each as two
  // 18x9 products of the halves of c or s
  // ---------------------------------------------------------------------------------

  typedef struct packed {
    control_t  control;
    rotation_t rotation;
    product_t  sre_fre, sim_fim, sre_fim, sim_fre, c_fre, c_fim;
    lane_t     staged;
  } s2_t;

  s2_t s2_d, s2_q;

  assign s2_d = '{
    control:  s1_q.control,
    rotation: s1_q.rotation,
    sre_fre:  times(s1_q.factor.re, s1_q.rotation.s_re),
    sim_fim:  times(s1_q.factor.im, s1_q.rotation.s_im),
    sre_fim:  times(s1_q.factor.im, s1_q.rotation.s_re),
    sim_fre:  times(s1_q.factor.re, s1_q.rotation.s_im),
    c_fre:    times(s1_q.factor.re, s1_q.rotation.c),
    c_fim:    times(s1_q.factor.im, s1_q.rotation.c),
    staged:   s1_q.staged
  };

  iqr_tile_reg #(.W($bits(s2_t))) u_s2 (
    .clk, .scan_en, .enable(run && stage_valid[1]), .clear(1'b0), .d(s2_d), .q(s2_q)
  );

  // ---------------------------------------------------------------------------------
  // Stage 3: P = conj(s) F terms; the x operand of the loop
  // ---------------------------------------------------------------------------------

  typedef struct packed {
    control_t           control;
    rotation_t          rotation;
    logic signed [36:0] p_re, p_im;
    logic signed [35:0] c_fre, c_fim;
    entry_t             x;
    lane_t              staged;
  } s3_t;

  s3_t    s3_d, s3_q;
  entry_t cross_operand;
  logic   cross_bypass;

  // The slot's previous operation may be in stage 7 now, its x not yet in cross_q.
  assign cross_bypass = stage_valid[6] && s6_control_q.op != OP_LOAD
                     && s6_control_q.slot == s2_q.control.slot;

  always_comb begin
    if (s2_q.control.entry == 4'd0) cross_operand = '0;
    else if (cross_bypass)          cross_operand = s6_cross_q;
    else                            cross_operand = cross_q[s2_q.control.slot];
  end

  assign s3_d = '{
    control:  s2_q.control,
    rotation: s2_q.rotation,
    p_re:     value(s2_q.sre_fre) + value(s2_q.sim_fim),
    p_im:     value(s2_q.sre_fim) - value(s2_q.sim_fre),
    c_fre:    36'(value(s2_q.c_fre)),
    c_fim:    36'(value(s2_q.c_fim)),
    x:        cross_operand,
    staged:   s2_q.staged
  };

  iqr_tile_reg #(.W($bits(s3_t))) u_s3 (
    .clk, .scan_en, .enable(run && stage_valid[2]), .clear(1'b0), .d(s3_d), .q(s3_q)
  );

  // ---------------------------------------------------------------------------------
  // Stage 4: the products of x (loop): six 18x18 products as halves
  // ---------------------------------------------------------------------------------

  typedef struct packed {
    control_t           control;
    product_t           c_xre, c_xim, sre_xre, sim_xim, sre_xim, sim_xre;
    logic signed [36:0] p_re, p_im;
    logic signed [35:0] c_fre, c_fim;
    lane_t              staged;
  } s4_t;

  s4_t s4_d, s4_q;

  assign s4_d = '{
    control: s3_q.control,
    c_xre:   times(s3_q.x.re, s3_q.rotation.c),
    c_xim:   times(s3_q.x.im, s3_q.rotation.c),
    sre_xre: times(s3_q.x.re, s3_q.rotation.s_re),
    sim_xim: times(s3_q.x.im, s3_q.rotation.s_im),
    sre_xim: times(s3_q.x.im, s3_q.rotation.s_re),
    sim_xre: times(s3_q.x.re, s3_q.rotation.s_im),
    p_re:    s3_q.p_re,
    p_im:    s3_q.p_im,
    c_fre:   s3_q.c_fre,
    c_fim:   s3_q.c_fim,
    staged:  s3_q.staged
  };

  iqr_tile_reg #(.W($bits(s4_t))) u_s4 (
    .clk, .scan_en, .enable(run && stage_valid[3]), .clear(1'b0), .d(s4_d), .q(s4_q)
  );

  // ---------------------------------------------------------------------------------
  // Stage 5: the rotation sums (loop); the active coefficient of the slot. Read here,
  // it is still the operation's own: the next operation of the slot, at least four
  // cycles behind, copies pending to active at the end of its stage 1 at the earliest.
  // ---------------------------------------------------------------------------------

  typedef struct packed {
    control_t  control;
    rounding_t x_re, x_im, f_re, f_im;
    lane_t     coefficient;
    lane_t     staged;
  } s5_t;

  s5_t s5_d, s5_q;

  logic signed [36:0] sum_x_re, sum_x_im, sum_f_re, sum_f_im;

  assign sum_x_re = value(s4_q.c_xre) + s4_q.p_re;
  assign sum_x_im = value(s4_q.c_xim) + s4_q.p_im;
  assign sum_f_re = 37'(s4_q.c_fre) - value(s4_q.sre_xre) + value(s4_q.sim_xim);
  assign sum_f_im = 37'(s4_q.c_fim) - value(s4_q.sre_xim) - value(s4_q.sim_xre);

  assign s5_d = '{
    control:     s4_q.control,
    x_re:        round_parts16(sum_x_re),
    x_im:        round_parts16(sum_x_im),
    f_re:        round_parts16(sum_f_re),
    f_im:        round_parts16(sum_f_im),
    coefficient: active_q[s4_q.control.slot],
    staged:      s4_q.staged
  };

  iqr_tile_reg #(.W($bits(s5_t))) u_s5 (
    .clk, .scan_en, .enable(run && stage_valid[4]), .clear(1'b0), .d(s5_d), .q(s5_q)
  );

  // ---------------------------------------------------------------------------------
  // Stage 6: round and saturate (loop)
  // ---------------------------------------------------------------------------------

  typedef struct packed {
    control_t control;
    entry_t   x;
    entry_t   factor;
    lane_t    coefficient;
    lane_t    staged;
  } s6_t;

  s6_t s6_d, s6_q;

  assign s6_d = '{
    control:     s5_q.control,
    x:           '{im: round_saturate16(s5_q.x_im), re: round_saturate16(s5_q.x_re)},
    factor:      '{im: round_saturate16(s5_q.f_im), re: round_saturate16(s5_q.f_re)},
    coefficient: s5_q.coefficient,
    staged:      s5_q.staged
  };

  iqr_tile_reg #(.W($bits(s6_t))) u_s6 (
    .clk, .scan_en, .enable(run && stage_valid[5]), .clear(1'b0), .d(s6_d), .q(s6_q)
  );

  assign s6_control_q = s6_q.control;
  assign s6_cross_q   = s6_q.x;

  always_comb begin
    write_select_d = '0;
    if (stage_valid[6]) begin
      write_select_d[s6_q.control.slot][s6_q.control.entry] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------
  // Stage 7: x written (above); the entry that F keeps and the term uses; unload entry
  // ---------------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] op;
    entry_t   factor;       // written to F[slot][entry] and used for the term
    lane_t    coefficient;
    lane_t    unload;       // rotated entry in link format
  } s7_t;

  s7_t    s7_d, s7_q;
  entry_t loaded;
  logic   takes_load;

  assign loaded     = '{im: {s6_q.staged.im, 2'b00}, re: {s6_q.staged.re, 2'b00}};
  assign takes_load = s6_q.control.op == OP_LOAD || s6_q.control.op == OP_UNLOAD_LOAD;

  assign s7_d = '{
    op:          s6_q.control.op,
    factor:      takes_load ? loaded : s6_q.factor,
    coefficient: s6_q.coefficient,
    unload:      '{im: to_link(s6_q.factor.im), re: to_link(s6_q.factor.re)}
  };

  iqr_tile_reg #(.W($bits(s7_t))) u_s7 (
    .clk, .scan_en, .enable(run && stage_valid[6]), .clear(1'b0), .d(s7_d), .q(s7_q)
  );

  assign s7_factor_q  = s7_q.factor;

  // ---------------------------------------------------------------------------------
  // Stage 8: F written (above); the products of the projection term
  // ---------------------------------------------------------------------------------

  // F h = (F h_hi) 2^8 + F h_lo with h_hi = h[15:8] (signed), h_lo = h[7:0] (unsigned):
  // the shorter products fit the stage, and stage 9 adds them up.
  typedef struct packed {
    logic signed [25:0] hi;
    logic signed [25:0] lo;
  } halves_t;

  function automatic halves_t times_halves(input logic signed [17:0] f, input logic signed [15:0] h);
    halves_t p;
    p.hi = f * $signed(h[15:8]);
    p.lo = f * $signed({1'b0, h[7:0]});
    return p;
  endfunction

  function automatic logic signed [34:0] joined(input halves_t p);
    return (35'(p.hi) <<< 8) + 35'(p.lo);
  endfunction

  typedef struct packed {
    logic [1:0] op;
    halves_t    fre_hre, fim_him, fim_hre, fre_him;
    lane_t      unload;
  } s8_t;

  s8_t s8_d, s8_q;

  assign s8_d = '{
    op:      s7_q.op,
    fre_hre: times_halves(s7_q.factor.re, s7_q.coefficient.re),
    fim_him: times_halves(s7_q.factor.im, s7_q.coefficient.im),
    fim_hre: times_halves(s7_q.factor.im, s7_q.coefficient.re),
    fre_him: times_halves(s7_q.factor.re, s7_q.coefficient.im),
    unload:  s7_q.unload
  };

  iqr_tile_reg #(.W($bits(s8_t))) u_s8 (
    .clk, .scan_en, .enable(run && stage_valid[7]), .clear(1'b0), .d(s8_d), .q(s8_q)
  );

  // ---------------------------------------------------------------------------------
  // Stage 9: term sums and rounding into the output registers
  // ---------------------------------------------------------------------------------

  // The output registers hold the complement of the outputs: the kit's flip-flops have
  // only a QN output, so each port is driven by QN with no inverter in its 150 ps.
  assign term_valid_d        = stage_valid[8] && s8_q.op != OP_UNLOAD;
  assign term_unload_valid_d = stage_valid[8] && s8_q.op[1];

  logic [1:0] output_valid_n_q;

  iqr_tile_reg #(.W(2), .CLEAR(1'b1), .CLEAR_VALUE(2'b11)) u_output_valid (
    .clk, .scan_en, .enable(run), .clear(rst_q),
    .d(~{term_valid_d, term_unload_valid_d}), .q(output_valid_n_q)
  );

  assign {term_valid, term_unload_valid} = ~output_valid_n_q;

  typedef struct packed {
    logic [23:0] term_real;
    logic [23:0] term_imag;
    lane_t       unload;
  } outputs_t;

  outputs_t outputs_d, outputs_n_q;

  assign outputs_d = '{
    term_real: round12(joined(s8_q.fre_hre) + joined(s8_q.fim_him)),
    term_imag: round12(joined(s8_q.fim_hre) - joined(s8_q.fre_him)),
    unload:    s8_q.unload
  };

  iqr_tile_reg #(.W($bits(outputs_t))) u_outputs (
    .clk, .scan_en, .enable(run && stage_valid[8]), .clear(1'b0), .d(~outputs_d), .q(outputs_n_q)
  );

  assign term_real        = ~outputs_n_q.term_real;
  assign term_imag        = ~outputs_n_q.term_imag;
  assign term_unload_data = ~outputs_n_q.unload;

  // Scan chains are stitched after placement; scan_in is connected there.
  assign scan_out = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Checks start after the first reset, so that a random power-up state
  // is never judged. The register has no load in the netlist.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (rst_q === 1'b1)
      checks_armed <= 1'b1;

  // loop latency
  // An operation of a slot arrives only when the slot's previous one has left
  // stage 3, and takes its x operand only when no earlier x write of the slot is
  // still in stages 4 to 6, so L = 4 and every operation sees the previous x.
  slot_spacing: assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || checks_armed !== 1'b1)
    (command_valid_q
      && ((stage_valid[1] && s1_q.control.slot == pins_q.command.slot)
        || (stage_valid[2] && s2_q.control.slot == pins_q.command.slot)
        || (stage_valid[3] && s3_q.control.slot == pins_q.command.slot))) !== 1'b1);

  cross_written: assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || checks_armed !== 1'b1)
    (stage_valid[2] && s2_q.control.op != OP_LOAD && s2_q.control.entry != 4'd0
      && ((stage_valid[3] && s3_q.control.op != OP_LOAD && s3_q.control.slot == s2_q.control.slot)
        || (stage_valid[4] && s4_q.control.op != OP_LOAD && s4_q.control.slot == s2_q.control.slot)
        || (stage_valid[5] && s5_q.control.op != OP_LOAD && s5_q.control.slot == s2_q.control.slot))) !== 1'b1);

  // stall hold
  stall_holds: assert property (@(posedge clk) disable iff (rst_q !== 1'b0 || checks_armed !== 1'b1)
    !($past(stall) === 1'b1 && $past(rst_q) === 1'b0)
    || ({valid_q, output_valid_n_q} === $past({valid_q, output_valid_n_q})
      && cross_q[0] === $past(cross_q[0])
      && cross_q[1] === $past(cross_q[1])));
endmodule
