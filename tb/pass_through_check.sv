// Random samples on the FFT bus and its two-cycle check
`timescale 1ns / 1ps

module pass_through_check (
    input  logic         clk,
    output logic [255:0] in_data,
    output logic         in_valid,
    input  logic [255:0] out_data,
    input  logic         out_valid
);

  logic [256:0] sent[3];
  int           cycles = 0;
  int           errors = 0;

  initial begin
    in_data  = '0;
    in_valid = 1'b0;
    sent     = '{default: '0};
  end

  always @(posedge clk) begin
    logic [256:0] sample;

    // the two stages hold no defined value until two cycles after power-up
    if (cycles > 3 && {out_valid, out_data} !== sent[2]) begin
      if (errors < 5)
        $display("ERROR %0t pass_through_check: fft_out %0b/%064h, expected %0b/%064h", $realtime, out_valid,
                 out_data, sent[2][256], sent[2][255:0]);
      errors++;
    end

    sample = {1'($urandom), $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    in_valid <= sample[256];
    in_data  <= sample[255:0];
    sent[2] = sent[1];
    sent[1] = sent[0];
    sent[0] = sample;
    cycles++;
  end

endmodule
