// APB4 requester on pclk
`timescale 1ns / 1ps

module apb_master (
    input  logic        pclk,
    input  logic        presetn,
    output logic [11:0] paddr,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [31:0] pwdata,
    output logic [3:0]  pstrb,
    output logic [2:0]  pprot,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr
);

  int      reset_cycles = 0;
  int      released_cycles = 0;
  bit      busy = 0;
  realtime completed_time = 0;
  int      errors = 0;

  initial begin
    paddr   = '0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = '0;
    pstrb   = '0;
    pprot   = '0;
  end

  // One access, setup phase in the next pclk cycle. An access begun in an APB reset waits for pready.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value,
                        input logic [3:0] strobe, output logic [31:0] read_value, output bit error);
    wait (!busy);
    busy = 1'b1;

    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= write ? value : $urandom;
    pstrb   <= write ? strobe : 4'h0;
    pprot   <= 3'($urandom);

    @(posedge pclk);
    penable <= 1'b1;

    @(posedge pclk);
    while (!pready) begin
      // pready may stay low for up to three pclk cycles after presetn rises
      if (released_cycles > 3) begin
        $display("ERROR %0t apb_master: wait state on %s of 0x%03h outside an APB reset", $realtime,
                 write ? "write" : "read", address);
        errors++;
      end
      @(posedge pclk);
    end
    read_value     = prdata;
    error          = pslverr;
    completed_time = $realtime;
    psel    <= 1'b0;
    penable <= 1'b0;
    busy = 1'b0;
  endtask

  always @(posedge pclk) begin
    if (!presetn) begin
      reset_cycles++;
      released_cycles = 0;
      if (reset_cycles > 3 && pready) begin
        $display("ERROR %0t apb_master: apb_pready high during APB reset", $realtime);
        errors++;
      end
    end else begin
      reset_cycles = 0;
      released_cycles++;
    end
  end

endmodule
