// The APB registers live on pclk and are reset by the synchronized presetn. After every write,
// and while the core reports that it has no configuration, we copy all three registers into a
// snapshot and hand it to clk with a four-phase request and acknowledge. The snapshot is held
// while the request is high, and the core takes it in a single cycle, so it never sees half of
// a write.
//
// GROUP_COUNT (added in release 1.2) reads the core's count of groups sent on
// chain out. The count arrives as a Gray code and crosses through its own
// synchronizer and a filter of two equal samples, with no reset on the pclk
// side, so an APB reset leaves it as it is.
//
// From release 1.4 only privileged writes (apb_pprot[0] = 1) change the
// configuration. Any other write is refused like a write to STATUS: it gets
// apb_pslverr, changes no register and sends no snapshot. STATUS bit 2,
// write_refused, records that some write was refused since the last APB
// reset. apb_pprot[2:1] are not read.
//
// Each snapshot also carries whether CHAIN_CREDITS has been written since the
// last APB reset. The core's chain output takes its credit count from the
// first snapshot after a core reset and, until its first word, from each later
// snapshot that carries a written CHAIN_CREDITS (config_credits_load). So the
// reset value that the registers hold after an APB reset alone never replaces
// a count that software wrote.

module apb_registers (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst,
  output logic        config_valid,
  output logic        config_load,
  output logic        config_enable,
  output logic        config_first_node,
  output logic [16:0] config_noise_variance,
  output logic [5:0]  config_credits,
  output logic        config_credits_load,
  input  logic        status_framing_error,
  input  logic [15:0] groups_sent_gray
);

  localparam logic [1:0]  CONTROL_OFFSET = 2'd0;
  localparam logic [1:0]  NOISE_VARIANCE_OFFSET = 2'd1;
  localparam logic [1:0]  CHAIN_CREDITS_OFFSET = 2'd2;
  localparam logic [1:0]  STATUS_OFFSET = 2'd3;
  localparam logic [1:0]  GROUP_COUNT_OFFSET = 2'd0;
  localparam logic [16:0] NOISE_VARIANCE_RESET = 17'h10000;
  localparam logic [5:0]  CHAIN_CREDITS_RESET = 6'd16;

  // APB reset and status crossings
  logic apb_active;
  logic acknowledge;
  logic acknowledge_pclk;
  logic framing_error_pclk;
  logic core_ready_pclk;

  synchronizer u_preset_sync (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (apb_active)
  );

  synchronizer #(
    .WIDTH (3)
  ) u_pclk_sync (
    .clk      (pclk),
    .data_in  ({acknowledge, status_framing_error, config_valid}),
    .data_out ({acknowledge_pclk, framing_error_pclk, core_ready_pclk})
  );

  // Group count crossing: the Gray code changes one bit at a time, at most
  // once a group, so each value taken on pclk is one that the core held.
  // A core reset clears it in one step, which may change several bits at
  // once, so a value is read only once two samples in a row agree; a sample
  // taken while the bits were changing is never followed by an equal one.
  logic [15:0] groups_gray_sampled;
  logic [15:0] groups_gray_previous;
  logic [15:0] groups_gray_held;
  logic [15:0] groups_gray_read;
  logic [15:0] groups_sent_read;

  synchronizer #(
    .WIDTH (16)
  ) u_group_sync (
    .clk      (pclk),
    .data_in  (groups_sent_gray),
    .data_out (groups_gray_sampled)
  );

  assign groups_gray_read = groups_gray_sampled == groups_gray_previous ? groups_gray_previous : groups_gray_held;

  always_ff @(posedge pclk) begin
    groups_gray_previous <= groups_gray_sampled;
    groups_gray_held <= groups_gray_read;
  end

  // Binary bit i is the parity of Gray bits 15 down to i.
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++)
      groups_sent_read[bit_index] = ^(groups_gray_read >> bit_index);
  end

  // Access decode
  logic       mapped;
  logic       group_count_select;
  logic [1:0] offset;
  logic       access_error;
  logic       unprivileged_write;
  logic       register_write;
  logic       write_refused;

  assign offset = apb_paddr[3:2];
  assign group_count_select = apb_paddr[11:4] == 8'd1 && offset == GROUP_COUNT_OFFSET;
  assign mapped = apb_paddr[11:4] == 8'd0 || group_count_select;
  assign unprivileged_write = apb_pwrite && !apb_pprot[0];
  assign access_error = !mapped || unprivileged_write || (apb_pwrite && (group_count_select || offset == STATUS_OFFSET));
  assign register_write = apb_psel && apb_penable && apb_active && apb_pwrite && !access_error;

  assign apb_pready = apb_active;
  assign apb_pslverr = apb_psel && apb_penable && access_error;

  // A write transfer completes when apb_pready is high, and apb_pready is
  // apb_active, so the set term needs no apb_active of its own: the
  // register is held clear while apb_active is low.
  always_ff @(posedge pclk) begin
    if (!apb_active)
      write_refused <= 1'b0;
    else if (apb_psel && apb_penable && apb_pwrite && access_error)
      write_refused <= 1'b1;
  end

  // Registers
  logic        control_enable;
  logic        control_first_node;
  logic [16:0] noise_variance;
  logic [5:0]  chain_credits;
  logic        chain_credits_written;

  always_ff @(posedge pclk) begin
    if (!apb_active) begin
      control_enable <= 1'b0;
      control_first_node <= 1'b0;
      noise_variance <= NOISE_VARIANCE_RESET;
      chain_credits <= CHAIN_CREDITS_RESET;
      chain_credits_written <= 1'b0;
    end else if (register_write) begin
      case (offset)
        CONTROL_OFFSET: begin
          if (apb_pstrb[0]) begin
            control_enable <= apb_pwdata[0];
            control_first_node <= apb_pwdata[1];
          end
        end
        NOISE_VARIANCE_OFFSET: begin
          if (apb_pstrb[0])
            noise_variance[7:0] <= apb_pwdata[7:0];
          if (apb_pstrb[1])
            noise_variance[15:8] <= apb_pwdata[15:8];
          if (apb_pstrb[2])
            noise_variance[16] <= apb_pwdata[16];
        end
        CHAIN_CREDITS_OFFSET: begin
          if (apb_pstrb[0]) begin
            chain_credits <= apb_pwdata[5:0];
            chain_credits_written <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // Read data
  always_comb begin
    apb_prdata = 32'd0;
    if (group_count_select)
      apb_prdata[15:0] = groups_sent_read;
    else if (mapped) begin
      case (offset)
        CONTROL_OFFSET: apb_prdata[1:0] = {control_first_node, control_enable};
        NOISE_VARIANCE_OFFSET: apb_prdata[16:0] = noise_variance;
        CHAIN_CREDITS_OFFSET: apb_prdata[5:0] = chain_credits;
        default: apb_prdata[2:0] = {write_refused, core_ready_pclk, framing_error_pclk};
      endcase
    end
  end

  // Transfer request
  // An APB reset can drop the request before the acknowledge, but never within a pclk
  // period of raising it. That is long enough for the core to take the snapshot, because
  // pclk is ten times slower than clk.
  logic        request;
  logic        write_pending;
  logic        start_transfer;
  logic [25:0] snapshot;

  assign start_transfer = apb_active && !request && !acknowledge_pclk && (write_pending || !core_ready_pclk);

  always_ff @(posedge pclk) begin
    if (!apb_active) begin
      request <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (start_transfer)
        request <= 1'b1;
      else if (acknowledge_pclk)
        request <= 1'b0;

      if (register_write)
        write_pending <= 1'b1;
      else if (start_transfer)
        write_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (start_transfer)
      snapshot <= {control_enable, control_first_node, noise_variance, chain_credits, chain_credits_written};
  end

  // Core side
  logic request_clk;
  logic take_snapshot;
  logic config_credits_written;

  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_clk)
  );

  assign take_snapshot = request_clk && !acknowledge;

  // The acknowledge has no reset and simply follows the request, so a core reset never
  // breaks a handshake. A snapshot that lands during the reset is dropped, and because
  // config_valid stays low the APB side sends another one.
  always_ff @(posedge clk) begin
    acknowledge <= request_clk;
  end

  // The copies change at the edge that raises config_load, and config_valid follows a cycle
  // later. So config_load marks a snapshot while its values are already on the outputs.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_load <= 1'b0;
      config_valid <= 1'b0;
      config_enable <= 1'b0;
      config_first_node <= 1'b0;
      config_noise_variance <= NOISE_VARIANCE_RESET;
      config_credits <= CHAIN_CREDITS_RESET;
      config_credits_written <= 1'b0;
    end else begin
      config_load <= take_snapshot;
      if (config_load)
        config_valid <= 1'b1;
      if (take_snapshot)
        {config_enable, config_first_node, config_noise_variance, config_credits, config_credits_written} <= snapshot;
    end
  end

  // config_valid is still low at the first config_load after a core reset.
  assign config_credits_load = config_load && (!config_valid || config_credits_written);

endmodule
