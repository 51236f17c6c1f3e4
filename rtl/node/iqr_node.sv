// Node top: the 16-tile array, the buffers, the sequencer with its gather and
// rotation unit, the link ports, the APB registers and the pass-through.
module iqr_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [127:0] channel_row_data,
  input  logic         channel_row_valid,
  output logic         channel_row_ready,

  input  logic [127:0] chain_in_data,
  input  logic         chain_in_first,
  input  logic         chain_in_valid,
  output logic         chain_in_credit,

  output logic [127:0] chain_out_data,
  output logic         chain_out_first,
  output logic         chain_out_valid,
  input  logic         chain_out_credit,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [255:0] fft_in_data,
  input  logic         fft_in_valid,
  output logic [255:0] fft_out_data,
  output logic         fft_out_valid,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic reset_released;
  logic rst;
  logic tile_rst;

  logic        config_valid;
  logic        config_enable;
  logic        config_first_node;
  logic [16:0] config_noise_variance;
  logic [5:0]  config_credits;
  logic        config_credits_load;
  logic        framing_error;
  logic [15:0] groups_sent_gray;

  logic         row_release;
  logic [4:0]   row_complete_groups;
  logic         row_read_request;
  logic [8:0]   row_read_address;
  logic         row_read_ready;
  logic         row_read_valid;
  logic [127:0] row_read_data;
  logic         row_read_pop;
  logic [3:0]   variance_group;
  logic [16:0]  variance;

  logic         word_valid;
  logic [127:0] word_data;
  logic         word_first;
  logic         word_ready;
  logic         factor_read_valid;
  logic [127:0] factor_read_data;
  logic         factor_read_pop;

  logic        seed_request_valid;
  logic [16:0] seed_request_noise_variance;
  logic        seed_valid;
  logic [15:0] seed_value;

  logic        projection_valid;
  logic        projection_slot;
  logic [3:0]  projection_entry;
  logic [23:0] projection_real;
  logic [23:0] projection_imag;
  logic        parameter_valid;
  logic        parameter_slot;
  logic [3:0]  parameter_entry;
  logic [17:0] parameter_cosine;
  logic [17:0] parameter_sine_real;
  logic [17:0] parameter_sine_imag;

  logic         push_pending;
  logic         push_valid;
  logic         push_first;
  logic [127:0] push_data;
  logic [4:0]   free_count;

  logic         stall;
  logic         command_valid;
  logic [1:0]   command_operation;
  logic         command_slot;
  logic [3:0]   command_entry;
  logic [17:0]  rotation_cosine;
  logic [17:0]  rotation_sine_real;
  logic [17:0]  rotation_sine_imag;
  logic         coefficient_valid;
  logic         coefficient_slot;
  logic [1:0]   coefficient_quad;
  logic [127:0] coefficient_data;
  logic         load_valid;
  logic         load_slot;
  logic [1:0]   load_quad;
  logic [127:0] load_data;

  logic [16*24-1:0] term_real;
  logic [16*24-1:0] term_imag;
  logic [16*32-1:0] term_unload_data;
  logic [15:0]      term_valid;
  logic [15:0]      term_unload_valid;
  logic [3:0]       tile_scan_out [16];

  // core reset
  synchronizer #(
    .WIDTH(1)
  ) u_reset_synchronizer (
    .clk     (clk),
    .data_in (rst_n),
    .data_out(reset_released)
  );

  always_ff @(posedge clk) begin
    rst <= !reset_released;
    tile_rst <= !reset_released;
  end

  // configuration
  apb_registers u_apb_registers (
    .pclk                 (pclk),
    .presetn              (presetn),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_pprot            (apb_pprot),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk),
    .rst                  (rst),
    .config_valid         (config_valid),
    .config_load          (),
    .config_enable        (config_enable),
    .config_first_node    (config_first_node),
    .config_noise_variance(config_noise_variance),
    .config_credits       (config_credits),
    .config_credits_load  (config_credits_load),
    .status_framing_error (framing_error),
    .groups_sent_gray     (groups_sent_gray)
  );

  // channel rows
  channel_row_buffer u_channel_row_buffer (
    .clk                  (clk),
    .rst                  (rst),
    .stall                (stall),
    .config_valid         (config_valid),
    .config_noise_variance(config_noise_variance),
    .channel_row_data     (channel_row_data),
    .channel_row_valid    (channel_row_valid),
    .channel_row_ready    (channel_row_ready),
    .complete_groups      (row_complete_groups),
    .release_group        (row_release),
    .read_request         (row_read_request),
    .read_address         (row_read_address),
    .read_ready           (row_read_ready),
    .read_valid           (row_read_valid),
    .read_data            (row_read_data),
    .read_pop             (row_read_pop),
    .variance_group       (variance_group),
    .variance             (variance)
  );

  // chain input and factors
  chain_receiver u_chain_receiver (
    .clk            (clk),
    .rst            (rst),
    .chain_in_data  (chain_in_data),
    .chain_in_first (chain_in_first),
    .chain_in_valid (chain_in_valid),
    .chain_in_credit(chain_in_credit),
    .first_node     (config_first_node),
    .framing_error  (framing_error),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_first     (word_first),
    .word_ready     (word_ready)
  );

  factor_buffer u_factor_buffer (
    .clk       (clk),
    .rst       (rst),
    .stall     (stall),
    .word_valid(word_valid),
    .word_data (word_data),
    .word_first(word_first),
    .word_ready(word_ready),
    .read_valid(factor_read_valid),
    .read_data (factor_read_data),
    .read_pop  (factor_read_pop)
  );

  // schedule
  sequencer u_sequencer (
    .clk                        (clk),
    .rst                        (rst),
    .config_enable              (config_enable),
    .config_first_node          (config_first_node),
    .framing_error              (framing_error),
    .row_complete_groups        (row_complete_groups),
    .row_release                (row_release),
    .row_read_request           (row_read_request),
    .row_read_address           (row_read_address),
    .row_read_ready             (row_read_ready),
    .row_read_valid             (row_read_valid),
    .row_read_data              (row_read_data),
    .row_read_pop               (row_read_pop),
    .variance_group             (variance_group),
    .variance                   (variance),
    .factor_read_valid          (factor_read_valid),
    .factor_read_data           (factor_read_data),
    .factor_read_pop            (factor_read_pop),
    .seed_request_valid         (seed_request_valid),
    .seed_request_noise_variance(seed_request_noise_variance),
    .seed_valid                 (seed_valid),
    .seed_value                 (seed_value),
    .parameter_valid            (parameter_valid),
    .parameter_slot             (parameter_slot),
    .parameter_entry            (parameter_entry),
    .parameter_cosine           (parameter_cosine),
    .parameter_sine_real        (parameter_sine_real),
    .parameter_sine_imag        (parameter_sine_imag),
    .free_count                 (free_count),
    .push_pending               (push_pending),
    .stall                      (stall),
    .command_valid              (command_valid),
    .command_operation          (command_operation),
    .command_slot               (command_slot),
    .command_entry              (command_entry),
    .rotation_cosine            (rotation_cosine),
    .rotation_sine_real         (rotation_sine_real),
    .rotation_sine_imag         (rotation_sine_imag),
    .coefficient_valid          (coefficient_valid),
    .coefficient_slot           (coefficient_slot),
    .coefficient_quad           (coefficient_quad),
    .coefficient_data           (coefficient_data),
    .load_valid                 (load_valid),
    .load_slot                  (load_slot),
    .load_quad                  (load_quad),
    .load_data                  (load_data)
  );

  seed_unit u_seed_unit (
    .clk                   (clk),
    .rst                   (rst),
    .stall                 (stall),
    .request_valid         (seed_request_valid),
    .request_noise_variance(seed_request_noise_variance),
    .seed_valid            (seed_valid),
    .seed_value            (seed_value)
  );

  // projections and rotation parameters
  gather u_gather (
    .clk              (clk),
    .rst              (rst),
    .stall            (stall),
    .command_valid    (command_valid),
    .command_operation(command_operation),
    .command_slot     (command_slot),
    .command_entry    (command_entry),
    .term_real        (term_real),
    .term_imag        (term_imag),
    .term_unload_data (term_unload_data),
    .projection_valid (projection_valid),
    .projection_slot  (projection_slot),
    .projection_entry (projection_entry),
    .projection_real  (projection_real),
    .projection_imag  (projection_imag),
    .push_pending     (push_pending),
    .push_valid       (push_valid),
    .push_first       (push_first),
    .push_data        (push_data)
  );

  rotation_unit u_rotation_unit (
    .clk                (clk),
    .rst                (rst),
    .stall              (stall),
    .projection_valid   (projection_valid),
    .projection_slot    (projection_slot),
    .projection_entry   (projection_entry),
    .projection_real    (projection_real),
    .projection_imag    (projection_imag),
    .parameter_valid    (parameter_valid),
    .parameter_slot     (parameter_slot),
    .parameter_entry    (parameter_entry),
    .parameter_cosine   (parameter_cosine),
    .parameter_sine_real(parameter_sine_real),
    .parameter_sine_imag(parameter_sine_imag)
  );

  // chain output
  chain_transmitter u_chain_transmitter (
    .clk             (clk),
    .rst             (rst),
    .push_valid      (push_valid),
    .push_first      (push_first),
    .push_data       (push_data),
    .free_count      (free_count),
    .credit_load     (config_credits_load),
    .credit_init     (config_credits),
    .chain_out_data  (chain_out_data),
    .chain_out_first (chain_out_first),
    .chain_out_valid (chain_out_valid),
    .chain_out_credit(chain_out_credit)
  );

  // groups sent, read on APB as GROUP_COUNT (release 1.2)
  group_counter u_group_counter (
    .clk             (clk),
    .rst             (rst),
    .word_sent       (chain_out_valid),
    .groups_sent_gray(groups_sent_gray)
  );

  // sample bus
  pass_through u_pass_through (
    .clk          (clk),
    .fft_in_data  (fft_in_data),
    .fft_in_valid (fft_in_valid),
    .fft_out_data (fft_out_data),
    .fft_out_valid(fft_out_valid)
  );

  // tile array
  // Each core scan chain runs through the four chains of one tile. The top's
  // own registers are stitched into chain 16 by the layout flow.

  iqr_tile u_tile_0 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd0),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[0]),
    .term_real          (term_real[23:0]),
    .term_imag          (term_imag[23:0]),
    .term_unload_valid  (term_unload_valid[0]),
    .term_unload_data   (term_unload_data[31:0]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[0][2:0], scan_in[0]}),
    .scan_out           (tile_scan_out[0])
  );

  iqr_tile u_tile_1 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd1),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[1]),
    .term_real          (term_real[47:24]),
    .term_imag          (term_imag[47:24]),
    .term_unload_valid  (term_unload_valid[1]),
    .term_unload_data   (term_unload_data[63:32]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[1][2:0], scan_in[1]}),
    .scan_out           (tile_scan_out[1])
  );

  iqr_tile u_tile_2 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd2),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[2]),
    .term_real          (term_real[71:48]),
    .term_imag          (term_imag[71:48]),
    .term_unload_valid  (term_unload_valid[2]),
    .term_unload_data   (term_unload_data[95:64]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[2][2:0], scan_in[2]}),
    .scan_out           (tile_scan_out[2])
  );

  iqr_tile u_tile_3 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd3),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[3]),
    .term_real          (term_real[95:72]),
    .term_imag          (term_imag[95:72]),
    .term_unload_valid  (term_unload_valid[3]),
    .term_unload_data   (term_unload_data[127:96]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[3][2:0], scan_in[3]}),
    .scan_out           (tile_scan_out[3])
  );

  iqr_tile u_tile_4 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd4),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[4]),
    .term_real          (term_real[119:96]),
    .term_imag          (term_imag[119:96]),
    .term_unload_valid  (term_unload_valid[4]),
    .term_unload_data   (term_unload_data[159:128]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[4][2:0], scan_in[4]}),
    .scan_out           (tile_scan_out[4])
  );

  iqr_tile u_tile_5 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd5),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[5]),
    .term_real          (term_real[143:120]),
    .term_imag          (term_imag[143:120]),
    .term_unload_valid  (term_unload_valid[5]),
    .term_unload_data   (term_unload_data[191:160]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[5][2:0], scan_in[5]}),
    .scan_out           (tile_scan_out[5])
  );

  iqr_tile u_tile_6 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd6),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[6]),
    .term_real          (term_real[167:144]),
    .term_imag          (term_imag[167:144]),
    .term_unload_valid  (term_unload_valid[6]),
    .term_unload_data   (term_unload_data[223:192]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[6][2:0], scan_in[6]}),
    .scan_out           (tile_scan_out[6])
  );

  iqr_tile u_tile_7 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd7),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[7]),
    .term_real          (term_real[191:168]),
    .term_imag          (term_imag[191:168]),
    .term_unload_valid  (term_unload_valid[7]),
    .term_unload_data   (term_unload_data[255:224]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[7][2:0], scan_in[7]}),
    .scan_out           (tile_scan_out[7])
  );

  iqr_tile u_tile_8 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd8),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[8]),
    .term_real          (term_real[215:192]),
    .term_imag          (term_imag[215:192]),
    .term_unload_valid  (term_unload_valid[8]),
    .term_unload_data   (term_unload_data[287:256]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[8][2:0], scan_in[8]}),
    .scan_out           (tile_scan_out[8])
  );

  iqr_tile u_tile_9 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd9),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[9]),
    .term_real          (term_real[239:216]),
    .term_imag          (term_imag[239:216]),
    .term_unload_valid  (term_unload_valid[9]),
    .term_unload_data   (term_unload_data[319:288]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[9][2:0], scan_in[9]}),
    .scan_out           (tile_scan_out[9])
  );

  iqr_tile u_tile_10 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd10),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[10]),
    .term_real          (term_real[263:240]),
    .term_imag          (term_imag[263:240]),
    .term_unload_valid  (term_unload_valid[10]),
    .term_unload_data   (term_unload_data[351:320]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[10][2:0], scan_in[10]}),
    .scan_out           (tile_scan_out[10])
  );

  iqr_tile u_tile_11 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd11),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[11]),
    .term_real          (term_real[287:264]),
    .term_imag          (term_imag[287:264]),
    .term_unload_valid  (term_unload_valid[11]),
    .term_unload_data   (term_unload_data[383:352]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[11][2:0], scan_in[11]}),
    .scan_out           (tile_scan_out[11])
  );

  iqr_tile u_tile_12 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd12),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[12]),
    .term_real          (term_real[311:288]),
    .term_imag          (term_imag[311:288]),
    .term_unload_valid  (term_unload_valid[12]),
    .term_unload_data   (term_unload_data[415:384]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[12][2:0], scan_in[12]}),
    .scan_out           (tile_scan_out[12])
  );

  iqr_tile u_tile_13 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd13),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[13]),
    .term_real          (term_real[335:312]),
    .term_imag          (term_imag[335:312]),
    .term_unload_valid  (term_unload_valid[13]),
    .term_unload_data   (term_unload_data[447:416]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[13][2:0], scan_in[13]}),
    .scan_out           (tile_scan_out[13])
  );

  iqr_tile u_tile_14 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd14),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[14]),
    .term_real          (term_real[359:336]),
    .term_imag          (term_imag[359:336]),
    .term_unload_valid  (term_unload_valid[14]),
    .term_unload_data   (term_unload_data[479:448]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[14][2:0], scan_in[14]}),
    .scan_out           (tile_scan_out[14])
  );

  iqr_tile u_tile_15 (
    .clk                (clk),
    .rst                (tile_rst),
    .stall              (stall),
    .tile_index         (4'd15),
    .command_valid      (command_valid),
    .command_operation  (command_operation),
    .command_slot       (command_slot),
    .command_entry      (command_entry),
    .rotation_cosine    (rotation_cosine),
    .rotation_sine_real (rotation_sine_real),
    .rotation_sine_imag (rotation_sine_imag),
    .coefficient_valid  (coefficient_valid),
    .coefficient_slot   (coefficient_slot),
    .coefficient_quad   (coefficient_quad),
    .coefficient_data   (coefficient_data),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_quad          (load_quad),
    .load_data          (load_data),
    .term_valid         (term_valid[15]),
    .term_real          (term_real[383:360]),
    .term_imag          (term_imag[383:360]),
    .term_unload_valid  (term_unload_valid[15]),
    .term_unload_data   (term_unload_data[511:480]),
    .scan_en            (scan_en),
    .scan_in            ({tile_scan_out[15][2:0], scan_in[15]}),
    .scan_out           (tile_scan_out[15])
  );

  for (genvar k = 0; k < 16; k++) begin : g_scan_out
    assign scan_out[k] = tile_scan_out[k][3];
  end

  assign scan_out[16] = 1'b0;

  // Checks start after the first reset, so that a random power-up state
  // is never judged. The register has no load in the netlist.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (rst === 1'b1)
      checks_armed <= 1'b1;

  // checks
  chain_out_never_full: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    !push_valid || free_count != '0);
  tiles_in_step: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    term_valid[0] == term_valid[15] && term_unload_valid[0] == term_unload_valid[15]);

endmodule
