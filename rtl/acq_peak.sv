// Peak search over the FFT outputs of a pass.
// Each output's power re^2 + im^2 is formed in three pipeline steps, then
// compared with the running maximum and added to the power sum. Outputs are
// counted per correlator, and the bin is the bit-reversed output number.
module acq_peak (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic        in_last,
  output logic        done,
  output logic [31:0] peak_power,
  output logic [7:0]  peak_correlator,
  output logic [7:0]  peak_bin,
  output logic [47:0] power_sum
);

  // Partial squares, each component split into a signed high and an unsigned low byte
  logic signed [7:0]  re_high;
  logic signed [8:0]  re_low;
  logic signed [7:0]  im_high;
  logic signed [8:0]  im_low;
  logic [14:0]        re_high_square;
  logic signed [16:0] re_cross;
  logic [15:0]        re_low_square;
  logic [14:0]        im_high_square;
  logic signed [16:0] im_cross;
  logic [15:0]        im_low_square;

  assign re_high = in_re[15:8];
  assign re_low = {1'b0, in_re[7:0]};
  assign im_high = in_im[15:8];
  assign im_low = {1'b0, in_im[7:0]};

  always_ff @(posedge clk) begin
    re_high_square <= 15'(re_high * re_high);
    re_cross <= re_high * re_low;
    re_low_square <= 16'(in_re[7:0] * in_re[7:0]);
    im_high_square <= 15'(im_high * im_high);
    im_cross <= im_high * im_low;
    im_low_square <= 16'(in_im[7:0] * in_im[7:0]);
  end

  // Squares, (256 h + l)^2 = 65536 h^2 + 512 h l + l^2
  logic [30:0]        re_square_sum;
  logic [30:0]        im_square_sum;
  logic [30:0]        re_square;
  logic [30:0]        im_square;

  assign re_square_sum = (31'(re_high_square) << 16) + (31'(re_cross) << 9) + 31'(re_low_square);
  assign im_square_sum = (31'(im_high_square) << 16) + (31'(im_cross) << 9) + 31'(im_low_square);

  always_ff @(posedge clk) begin
    re_square <= re_square_sum;
    im_square <= im_square_sum;
  end

  // Power
  logic [31:0] power;

  always_ff @(posedge clk) begin
    power <= 32'(re_square) + 32'(im_square);
  end

  // Valid and last alongside the three steps
  logic [2:0] stage_valid;
  logic [2:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage_valid <= 3'b000;
      stage_last <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
      stage_last <= {stage_last[1:0], in_valid && in_last};
    end
  end

  logic power_valid;
  logic power_last;

  assign power_valid = stage_valid[2];
  assign power_last = stage_last[2];

  // Output number and correlator of the power
  logic [7:0] output_number;
  logic [7:0] correlator;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      output_number <= 8'd0;
      correlator <= 8'd0;
    end else if (power_valid) begin
      output_number <= output_number + 8'd1;
      if (output_number == 8'd255) begin
        correlator <= correlator + 8'd1;
      end
    end
  end

  logic [7:0] bin;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      bin[index] = output_number[7-index];
    end
  end

  // Running maximum, the first output always taken
  logic first;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      first <= 1'b1;
    end else if (power_valid) begin
      first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      peak_power <= 32'd0;
      peak_correlator <= 8'd0;
      peak_bin <= 8'd0;
      power_sum <= 48'd0;
    end else if (power_valid) begin
      if (first || (power > peak_power)) begin
        peak_power <= power;
        peak_correlator <= correlator;
        peak_bin <= bin;
      end
      power_sum <= power_sum + 48'(power);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= power_valid && power_last;
    end
  end

endmodule
