// Readout of the block sums and their rotation into FFT inputs.
// Each correlator's blocks are read in turn, one a cycle, and padded with
// zeros to 256 positions. A read sum is negated where the predicted
// navigation bit is 1, rotated by the phasor of a second-order phase model
// and scaled to 16 bits, so the FFT sees NUM_GROUPS x 8 x 256 inputs back to back.
module acq_rotate #(
  parameter int NUM_GROUPS = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  logic [7:0]               blocks_minus_one,
  input  logic [13:0]              nav_bits,
  input  logic [4:0]               bit_edge,
  input  logic [23:0]              rot_freq,
  input  logic [23:0]              rot_rate,
  output logic [NUM_GROUPS-1:0]    read_enable,
  output logic [7:0]               read_addr,
  output logic [2:0]               read_lane,
  input  logic [NUM_GROUPS*16-1:0] read_data,
  output logic                     fft_valid,
  output logic [15:0]              fft_re,
  output logic [15:0]              fft_im,
  output logic                     fft_last
);

  import acq_trig_pkg::*;

  localparam logic [7:0] LAST_CORRELATOR = 8'(NUM_GROUPS * 8 - 1);
  localparam int         PARTS = (NUM_GROUPS + 3) / 4;

  // Position within the 20-block bit at block 0, (20 - BIT_EDGE) mod 20 for
  // the BIT_EDGE values of 0 to 19 that the register port allows
  logic [4:0] first_bit_phase;

  assign first_bit_phase = (bit_edge == 5'd0) ? 5'd0 : 5'd20 - bit_edge;

  // Position and correlator counters
  logic        running;
  logic [7:0]  position;
  logic [7:0]  correlator;
  logic        series_end;
  logic        readout_end;

  assign series_end = position == 8'd255;
  assign readout_end = series_end && (correlator == LAST_CORRELATOR);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (readout_end) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      position <= 8'd0;
      correlator <= 8'd0;
    end else if (running) begin
      position <= position + 8'd1;
      if (series_end) begin
        correlator <= correlator + 8'd1;
      end
    end
  end

  // Phase and frequency accumulators, and the navigation bit count
  logic [23:0] phase;
  logic [23:0] frequency;
  logic [4:0]  bit_phase;
  logic [3:0]  bit_number;

  always_ff @(posedge clk) begin
    if (start || series_end) begin
      phase <= 24'd0;
      frequency <= rot_freq;
      bit_phase <= first_bit_phase;
      bit_number <= 4'd0;
    end else if (running) begin
      phase <= phase + frequency;
      frequency <= frequency + rot_rate;
      if (bit_phase == 5'd19) begin
        bit_phase <= 5'd0;
        bit_number <= bit_number + 4'd1;
      end else begin
        bit_phase <= bit_phase + 5'd1;
      end
    end
  end

  // Bit numbers stop at 13, the upper two bits only pad the index
  logic [15:0] nav_bits_padded;
  logic        negate_now;

  assign nav_bits_padded = {2'b00, nav_bits};
  assign negate_now = nav_bits_padded[bit_number];

  // Read request, none for the padding
  logic         request_valid;
  logic         request_last;
  logic [7:0]   request_phasor;
  logic         request_negate;
  logic [NUM_GROUPS-1:0] group_select;

  always_comb begin
    group_select = '0;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      if (correlator[7:3] == 5'(group)) begin
        group_select[group] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
      request_valid <= 1'b0;
      request_last <= 1'b0;
    end else begin
      if (running && (position <= blocks_minus_one)) begin
        read_enable <= group_select;
      end else begin
        read_enable <= '0;
      end
      request_valid <= running;
      request_last <= running && readout_end;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= position;
    read_lane <= correlator[2:0];
    request_phasor <= phase[23:16];
    request_negate <= negate_now;
  end

  // Wait for the group registers, two cycles
  logic [NUM_GROUPS-1:0] wait_select;
  logic [NUM_GROUPS-1:0] data_select;
  logic [1:0]            wait_valid;
  logic [1:0]            wait_last;
  logic [7:0]            wait_phasor [2];
  logic [1:0]            wait_negate;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_select <= '0;
      data_select <= '0;
      wait_valid <= 2'b00;
      wait_last <= 2'b00;
    end else begin
      wait_select <= read_enable;
      data_select <= wait_select;
      wait_valid <= {wait_valid[0], request_valid};
      wait_last <= {wait_last[0], request_last};
    end
  end

  always_ff @(posedge clk) begin
    wait_phasor[0] <= request_phasor;
    wait_phasor[1] <= wait_phasor[0];
    wait_negate <= {wait_negate[0], request_negate};
  end

  // Read mux, four groups to a part and then the parts. Nothing is selected
  // at a padding position, so the mux itself supplies the zeros.
  logic [PARTS*4*16-1:0] padded_data;
  logic [PARTS*4-1:0]    padded_select;
  logic [15:0]           part_next [PARTS];
  logic [15:0]           part [PARTS];
  logic                  part_valid;
  logic                  part_last;
  logic [7:0]            part_phasor;
  logic                  part_negate;

  assign padded_data = (PARTS*4*16)'(read_data);
  assign padded_select = (PARTS*4)'(data_select);

  always_comb begin
    for (int index = 0; index < PARTS; index++) begin
      part_next[index] = 16'd0;
      for (int member = 0; member < 4; member++) begin
        if (padded_select[4*index+member]) begin
          part_next[index] = part_next[index] | padded_data[16*(4*index+member) +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      part_last <= 1'b0;
    end else begin
      part_valid <= wait_valid[1];
      part_last <= wait_last[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < PARTS; index++) begin
      part[index] <= part_next[index];
    end
    part_phasor <= wait_phasor[1];
    part_negate <= wait_negate[1];
  end

  // Bit wipeoff and phasor lookup
  logic [15:0]        selected;
  logic signed [7:0]  selected_i;
  logic signed [7:0]  selected_q;
  logic signed [8:0]  wiped_i;
  logic signed [8:0]  wiped_q;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic               wiped_valid;
  logic               wiped_last;

  always_comb begin
    selected = 16'd0;
    for (int index = 0; index < PARTS; index++) begin
      selected = selected | part[index];
    end
  end

  assign selected_i = selected[7:0];
  assign selected_q = selected[15:8];

  always_ff @(posedge clk) begin
    if (part_negate) begin
      wiped_i <= -9'(selected_i);
      wiped_q <= -9'(selected_q);
    end else begin
      wiped_i <= 9'(selected_i);
      wiped_q <= 9'(selected_q);
    end
    cosine <= cos_table(part_phasor);
    sine <= sin_table(part_phasor);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wiped_valid <= 1'b0;
      wiped_last <= 1'b0;
    end else begin
      wiped_valid <= part_valid;
      wiped_last <= part_last;
    end
  end

  // Partial products, coefficients split into a signed high and an unsigned low part
  logic signed [5:0]  cosine_high;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  cosine_low;
  logic signed [6:0]  sine_low;
  logic signed [14:0] i_cosine_high;
  logic signed [14:0] i_cosine_low;
  logic signed [14:0] i_sine_high;
  logic signed [14:0] i_sine_low;
  logic signed [14:0] q_cosine_high;
  logic signed [14:0] q_cosine_low;
  logic signed [14:0] q_sine_high;
  logic signed [14:0] q_sine_low;
  logic               product_valid;
  logic               product_last;

  assign cosine_high = cosine[11:6];
  assign sine_high = sine[11:6];
  assign cosine_low = {1'b0, cosine[5:0]};
  assign sine_low = {1'b0, sine[5:0]};

  always_ff @(posedge clk) begin
    i_cosine_high <= wiped_i * cosine_high;
    i_cosine_low <= wiped_i * cosine_low;
    i_sine_high <= wiped_i * sine_high;
    i_sine_low <= wiped_i * sine_low;
    q_cosine_high <= wiped_q * cosine_high;
    q_cosine_low <= wiped_q * cosine_low;
    q_sine_high <= wiped_q * sine_high;
    q_sine_low <= wiped_q * sine_low;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= wiped_valid;
      product_last <= wiped_last;
    end
  end

  // Partial sums, rounding constant in the low part
  logic signed [15:0] rotated_re_high;
  logic signed [15:0] rotated_re_low;
  logic signed [15:0] rotated_im_high;
  logic signed [15:0] rotated_im_low;
  logic               rotated_valid;
  logic               rotated_last;

  always_ff @(posedge clk) begin
    rotated_re_high <= i_cosine_high + q_sine_high;
    rotated_re_low <= i_cosine_low + q_sine_low + 16'sd8;
    rotated_im_high <= q_cosine_high - i_sine_high;
    rotated_im_low <= q_cosine_low - i_sine_low + 16'sd8;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotated_valid <= 1'b0;
      rotated_last <= 1'b0;
    end else begin
      rotated_valid <= product_valid;
      rotated_last <= product_last;
    end
  end

  // Final sum and scaling. The result stays below 2^15 in magnitude, so 20
  // bits of the sum are enough.
  logic signed [19:0] full_re;
  logic signed [19:0] full_im;

  assign full_re = (20'(rotated_re_high) <<< 6) + 20'(rotated_re_low);
  assign full_im = (20'(rotated_im_high) <<< 6) + 20'(rotated_im_low);

  always_ff @(posedge clk) begin
    fft_re <= 16'(full_re >>> 4);
    fft_im <= 16'(full_im >>> 4);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_valid <= 1'b0;
      fft_last <= 1'b0;
    end else begin
      fft_valid <= rotated_valid;
      fft_last <= rotated_last;
    end
  end

endmodule
