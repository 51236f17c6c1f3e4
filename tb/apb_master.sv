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

  // Outputs change DRIVE_DELAY after a pclk edge and the slave's outputs are taken at the falling
  // edge before the edge that ends the access. Driving and sampling at the edge itself raced with the
  // slave's registers in Verilator, which then saw a back-to-back access's setup phase at the edge
  // that should end the write before it.
  localparam realtime DRIVE_DELAY = 0.2;

  // One access, setup phase in the next pclk cycle. An access begun in an APB reset waits for pready.
  // A protection below 0 is random, with pprot[0] set on writes so that they are privileged. A
  // back-to-back access must be called as the previous one returns, and starts its setup phase at once.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value,
                        input logic [3:0] strobe, output logic [31:0] read_value, output bit error,
                        input int protection = -1, input bit back_to_back = 0);
    bit ready;

    wait (!busy);
    busy = 1'b1;

    if (!back_to_back) begin
      @(posedge pclk);
    end else if (completed_time != $realtime) begin
      $display("ERROR %0t apb_master: %s of 0x%03h cannot follow the last access back to back", $realtime,
               write ? "write" : "read", address);
      errors++;
      @(posedge pclk);
    end
    #(DRIVE_DELAY);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? value : $urandom;
    pstrb   = write ? strobe : 4'h0;
    pprot   = protection < 0 ? 3'($urandom) | {2'b00, write} : 3'(protection);

    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;

    forever begin
      @(negedge pclk);
      ready      = pready;
      read_value = prdata;
      error      = pslverr;
      @(posedge pclk);
      if (ready) break;
      // pready may stay low for up to three pclk cycles after presetn rises
      if (released_cycles > 3) begin
        $display("ERROR %0t apb_master: wait state on %s of 0x%03h outside an APB reset", $realtime,
                 write ? "write" : "read", address);
        errors++;
      end
    end
    completed_time = $realtime;
    busy = 1'b0;

    // idle unless a back-to-back access has begun
    fork
      begin
        #(DRIVE_DELAY);
        if (!busy) begin
          psel    = 1'b0;
          penable = 1'b0;
        end
      end
    join_none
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
