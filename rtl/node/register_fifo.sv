// First-in first-out queue in flip-flops, for the buffers and parameter stores
module register_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= advance(write_pointer);
      if (pop)
        read_pointer <= advance(read_pointer);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= push_data;
  end

  assign head = storage[read_pointer];

  // Checks start after the first reset, so that a random power-up state
  // is never judged. The register has no load in the netlist.
  logic checks_armed = 1'b0;
  always @(posedge clk)
    if (rst === 1'b1)
      checks_armed <= 1'b1;

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    !(push && !pop && count == COUNT_BITS'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    !(pop && count == '0));

endmodule
