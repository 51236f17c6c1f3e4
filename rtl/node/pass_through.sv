module pass_through (
  input  logic         clk,
  input  logic [255:0] fft_in_data,
  input  logic         fft_in_valid,
  output logic [255:0] fft_out_data,
  output logic         fft_out_valid
);

  logic [255:0] first_stage_data;
  logic         first_stage_valid;
  logic [255:0] second_stage_data;
  logic         second_stage_valid;

  always_ff @(posedge clk) begin
    first_stage_data <= fft_in_data;
    first_stage_valid <= fft_in_valid;
    second_stage_data <= first_stage_data;
    second_stage_valid <= first_stage_valid;
  end

  assign fft_out_data = second_stage_data;
  assign fft_out_valid = second_stage_valid;

endmodule
