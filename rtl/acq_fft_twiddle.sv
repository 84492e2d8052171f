// Twiddle multiply after the second butterfly of passes 0 to 2.
// Each sample is multiplied by exp(-j 2 pi e / 256) from the shared tables,
// rounded at bit 11 and saturated to 16 bits. The products are formed per
// coefficient nibble and joined over three more stages, four cycles in all.
module acq_fft_twiddle #(
  parameter int         PASS           = 0,
  parameter logic [7:0] START_POSITION = 8'd0
) (
  input  logic        clk,
  input  logic        reload,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  import acq_trig_pkg::*;

  localparam int WIDTH = 8 - 2 * PASS;

  // The counter runs two places ahead of the input, one for the exponent and
  // one for the table, so the coefficients meet their sample at the input.
  logic [WIDTH-1:0] position;

  always_ff @(posedge clk) begin
    if (reload) begin
      position <= START_POSITION[WIDTH-1:0];
    end else begin
      position <= position + 1'b1;
    end
  end

  // Exponent e = n (h + 2q) 4^pass, where h is the top position bit and q the next
  logic [WIDTH-3:0] index;
  logic [1:0]       factor;
  logic [7:0]       product;
  logic [7:0]       exponent;

  assign index = position[WIDTH-3:0];
  assign factor = {position[WIDTH-2], position[WIDTH-1]};

  always_comb begin
    product = 8'd0;
    if (factor[0]) begin
      product = product + 8'(index);
    end
    if (factor[1]) begin
      product = product + (8'(index) << 1);
    end
  end

  always_ff @(posedge clk) begin
    exponent <= product << (2 * PASS);
  end

  // Coefficients
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  always_ff @(posedge clk) begin
    cosine <= cos_table(exponent);
    sine <= sin_table(exponent);
  end

  // Nibble products, signed top nibble and two unsigned ones. A 16 x 4
  // product is about what fits one cycle at the slow corner.
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [4:0]  cosine_part [3];
  logic signed [4:0]  sine_part [3];

  assign sample_re = in_re;
  assign sample_im = in_im;
  assign cosine_part[2] = 5'(signed'(cosine[11:8]));
  assign cosine_part[1] = {1'b0, cosine[7:4]};
  assign cosine_part[0] = {1'b0, cosine[3:0]};
  assign sine_part[2] = 5'(signed'(sine[11:8]));
  assign sine_part[1] = {1'b0, sine[7:4]};
  assign sine_part[0] = {1'b0, sine[3:0]};

  logic signed [20:0] re_cosine [3];
  logic signed [20:0] re_sine [3];
  logic signed [20:0] im_cosine [3];
  logic signed [20:0] im_sine [3];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      re_cosine[part] <= sample_re * cosine_part[part];
      re_sine[part] <= sample_re * sine_part[part];
      im_cosine[part] <= sample_im * cosine_part[part];
      im_sine[part] <= sample_im * sine_part[part];
    end
  end

  // Sums per nibble, rounding constant in the lowest
  logic signed [21:0] rotated_re [3];
  logic signed [21:0] rotated_im [3];

  always_ff @(posedge clk) begin
    rotated_re[2] <= re_cosine[2] + im_sine[2];
    rotated_re[1] <= re_cosine[1] + im_sine[1];
    rotated_re[0] <= re_cosine[0] + im_sine[0] + 22'sd1024;
    rotated_im[2] <= im_cosine[2] - re_sine[2];
    rotated_im[1] <= im_cosine[1] - re_sine[1];
    rotated_im[0] <= im_cosine[0] - re_sine[0] + 22'sd1024;
  end

  // Upper two nibbles joined
  logic signed [26:0] upper_re;
  logic signed [26:0] upper_im;
  logic signed [21:0] lower_re;
  logic signed [21:0] lower_im;

  always_ff @(posedge clk) begin
    upper_re <= (27'(rotated_re[2]) <<< 4) + 27'(rotated_re[1]);
    upper_im <= (27'(rotated_im[2]) <<< 4) + 27'(rotated_im[1]);
    lower_re <= rotated_re[0];
    lower_im <= rotated_im[0];
  end

  // Final sum, shift and saturation
  logic signed [30:0] full_re;
  logic signed [30:0] full_im;
  logic signed [19:0] scaled_re;
  logic signed [19:0] scaled_im;

  assign full_re = (31'(upper_re) <<< 4) + 31'(lower_re);
  assign full_im = (31'(upper_im) <<< 4) + 31'(lower_im);
  assign scaled_re = 20'(full_re >>> 11);
  assign scaled_im = 20'(full_im >>> 11);

  always_ff @(posedge clk) begin
    out_re <= saturate(scaled_re);
    out_im <= saturate(scaled_im);
  end

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -20'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

endmodule
