// Two single-port macros, even and odd word addresses, shared by one write
// stream and one read stream. A read always wins its macro, and the write
// waits in a four-word FIFO. Read data is captured in a register that runs
// whatever the stall and then queued, so a read in flight is never lost.
module buffer_memory #(
  parameter int READ_DEPTH = 4,
  localparam int READ_COUNT_BITS = $clog2(READ_DEPTH + 1)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic [2:0]   write_count,
  output logic         write_done,

  input  logic         read_request,
  input  logic [8:0]   read_address,
  output logic         read_ready,
  output logic         read_valid,
  output logic [127:0] read_data,
  input  logic         read_pop
);

  localparam int WRITE_DEPTH = 4;

  logic [127:0] write_head;
  logic [8:0]   write_address;

  logic                       read_accept;
  logic                       read_pending;
  logic [8:0]                 read_pending_address;
  logic                       read_fire;
  logic                       output_valid;
  logic                       output_odd;
  logic                       capture_valid;
  logic [127:0]               capture_data;
  logic [READ_COUNT_BITS-1:0] reserved;
  logic [READ_COUNT_BITS-1:0] read_count;

  logic         read_even;
  logic         read_odd;
  logic         write_even;
  logic         write_odd;
  logic [127:0] even_read_data;
  logic [127:0] odd_read_data;

  // write FIFO
  register_fifo #(
    .WIDTH(128),
    .DEPTH(WRITE_DEPTH)
  ) u_write_fifo (
    .clk      (clk),
    .rst      (rst),
    .push     (write_valid),
    .push_data(write_data),
    .pop      (write_done),
    .head     (write_head),
    .count    (write_count)
  );

  always_ff @(posedge clk) begin
    if (rst)
      write_address <= '0;
    else if (write_done)
      write_address <= write_address + 1'b1;
  end

  // read request register
  // Each accepted read holds one read FIFO entry from acceptance to pop, so the
  // FIFO can never overflow, whatever the stall does to the pops.
  assign read_ready = reserved < READ_COUNT_BITS'(READ_DEPTH);
  assign read_accept = read_request && read_ready && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (!stall) begin
      read_pending <= read_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept)
      read_pending_address <= read_address;
  end

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= '0;
    else
      reserved <= reserved + READ_COUNT_BITS'(read_accept) - READ_COUNT_BITS'(read_pop);
  end

  // macro access, read first
  assign read_fire = read_pending && !stall;
  assign read_even = read_fire && !read_pending_address[0];
  assign read_odd = read_fire && read_pending_address[0];
  assign write_even = (write_count != '0) && !write_address[0] && !read_even;
  assign write_odd = (write_count != '0) && write_address[0] && !read_odd;
  assign write_done = write_even || write_odd;

  sram_256x128 u_even (
    .clk         (clk),
    .chip_enable (read_even || write_even),
    .write_enable(write_even),
    .address     (read_even ? read_pending_address[8:1] : write_address[8:1]),
    .write_data  (write_head),
    .read_data   (even_read_data)
  );

  sram_256x128 u_odd (
    .clk         (clk),
    .chip_enable (read_odd || write_odd),
    .write_enable(write_odd),
    .address     (read_odd ? read_pending_address[8:1] : write_address[8:1]),
    .write_data  (write_head),
    .read_data   (odd_read_data)
  );

  // capture register, never stalled
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      output_valid <= read_fire;
      capture_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    output_odd <= read_pending_address[0];
    if (output_valid)
      capture_data <= output_odd ? odd_read_data : even_read_data;
  end

  // read FIFO, written whatever the stall
  register_fifo #(
    .WIDTH(128),
    .DEPTH(READ_DEPTH)
  ) u_read_fifo (
    .clk      (clk),
    .rst      (rst),
    .push     (capture_valid),
    .push_data(capture_data),
    .pop      (read_pop),
    .head     (read_data),
    .count    (read_count)
  );

  assign read_valid = read_count != '0;

endmodule
