// One radix-2 butterfly of the single-path delay feedback FFT
module acq_fft_stage #(
  parameter int         DELAY          = 128,
  parameter bit         ROTATE         = 1'b0,
  parameter logic [7:0] START_POSITION = 8'd0
) (
  input  logic        clk,
  input  logic        reload,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic [31:0] delay_write,
  input  logic [31:0] delay_read,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int SHIFT = $clog2(DELAY);
  localparam int WIDTH = ROTATE ? SHIFT + 2 : SHIFT + 1;

  // Position of the input within its frame
  logic [WIDTH-1:0] position;

  always_ff @(posedge clk) begin
    if (reload) begin
      position <= START_POSITION[WIDTH-1:0];
    end else begin
      position <= position + 1'b1;
    end
  end

  logic second_half;
  logic rotate;

  assign second_half = position[SHIFT];

  if (ROTATE) begin : g_rotate
    assign rotate = position[SHIFT+1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // Butterfly
  logic signed [15:0] early_re;
  logic signed [15:0] early_im;
  logic signed [15:0] late_re;
  logic signed [15:0] late_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic [15:0]        half_sum_re;
  logic [15:0]        half_sum_im;
  logic [15:0]        half_difference_re;
  logic [15:0]        half_difference_im;

  assign early_re = delay_read[15:0];
  assign early_im = delay_read[31:16];
  assign late_re = in_re;
  assign late_im = in_im;

  // The later input is taken times -j in the second half of the outer block
  always_comb begin
    if (rotate) begin
      sum_re = early_re + late_im + 17'sd1;
      sum_im = early_im - late_re + 17'sd1;
      difference_re = early_re - late_im + 17'sd1;
      difference_im = early_im + late_re + 17'sd1;
    end else begin
      sum_re = early_re + late_re + 17'sd1;
      sum_im = early_im + late_im + 17'sd1;
      difference_re = early_re - late_re + 17'sd1;
      difference_im = early_im - late_im + 17'sd1;
    end
  end

  // Halving keeps 16 bits. Only a -32,768 operand, which the rotation never
  // produces, can give +32,768 here, and it wraps.
  assign half_sum_re = 16'(sum_re >>> 1);
  assign half_sum_im = 16'(sum_im >>> 1);
  assign half_difference_re = 16'(difference_re >>> 1);
  assign half_difference_im = 16'(difference_im >>> 1);

  // Feedback and output
  always_comb begin
    if (second_half) begin
      delay_write = {half_difference_im, half_difference_re};
    end else begin
      delay_write = {in_im, in_re};
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= half_sum_re;
      out_im <= half_sum_im;
    end else begin
      out_re <= delay_read[15:0];
      out_im <= delay_read[31:16];
    end
  end

endmodule
