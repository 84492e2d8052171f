// Short FFT delay line in flip-flops
module acq_fft_delay #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  logic [31:0] taps [DEPTH];

  always_ff @(posedge clk) begin
    taps[0] <= data_in;
    for (int index = 1; index < DEPTH; index++) begin
      taps[index] <= taps[index-1];
    end
  end

  assign data_out = taps[DEPTH-1];

endmodule
