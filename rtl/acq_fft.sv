// 256-point FFT in radix-2^2 single-path delay feedback form, one sample a cycle.
// Eight butterflies with delays of 128 down to 1 are chained, with a twiddle
// multiply after every second one. Each butterfly halves its results, so the
// output is the DFT over 256, and it leaves in bit-reversed order. The datapath
// runs on its own gated clock from the first input until the last output has
// left, and holds otherwise.
module acq_fft (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic        in_last,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        out_last
);

  // Frame position offsets of each butterfly's input
  localparam int TWIDDLE_LATENCY = 4;
  localparam int OFFSET_0 = 0;
  localparam int OFFSET_1 = OFFSET_0 + 128 + 1;
  localparam int TWIDDLE_OFFSET_0 = OFFSET_1 + 64 + 1;
  localparam int OFFSET_2 = TWIDDLE_OFFSET_0 + TWIDDLE_LATENCY;
  localparam int OFFSET_3 = OFFSET_2 + 32 + 1;
  localparam int TWIDDLE_OFFSET_1 = OFFSET_3 + 16 + 1;
  localparam int OFFSET_4 = TWIDDLE_OFFSET_1 + TWIDDLE_LATENCY;
  localparam int OFFSET_5 = OFFSET_4 + 8 + 1;
  localparam int TWIDDLE_OFFSET_2 = OFFSET_5 + 4 + 1;
  localparam int OFFSET_6 = TWIDDLE_OFFSET_2 + TWIDDLE_LATENCY;
  localparam int OFFSET_7 = OFFSET_6 + 2 + 1;
  localparam int LATENCY = OFFSET_7 + 1 + 1;

  // A position counter that starts at -offset reads 0 when the first sample
  // of a frame arrives. Twiddle counters run two places ahead.
  function automatic logic [7:0] start_position(input int offset);
    start_position = 8'((1024 - offset) % 256);
  endfunction

  // Run control
  logic       busy;
  logic       leading;
  logic       trailing;
  logic [8:0] lead_count;
  logic [8:0] trail_count;
  logic       first_input;
  logic       lead_done;
  logic       finish;

  assign first_input = in_valid && !busy;
  assign lead_done = leading && (lead_count == 9'(LATENCY - 1));
  assign finish = trailing && (trail_count == 9'(LATENCY - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      leading <= 1'b0;
      trailing <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (first_input) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end

      if (first_input) begin
        leading <= 1'b1;
      end else if (lead_done) begin
        leading <= 1'b0;
      end

      if (in_valid && in_last) begin
        trailing <= 1'b1;
      end else if (finish) begin
        trailing <= 1'b0;
      end

      out_valid <= lead_done || (out_valid && !out_last);
      out_last <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (first_input) begin
      lead_count <= 9'd1;
    end else if (leading) begin
      lead_count <= lead_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      trail_count <= 9'd1;
    end else if (trailing) begin
      trail_count <= trail_count + 9'd1;
    end
  end

  // Datapath clock, also open in reset so that the counters reload
  logic fft_clk;
  logic active;
  logic clock_enable;
  logic reload;

  assign active = in_valid || busy;
  assign clock_enable = rst || active;
  assign reload = rst || finish;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (fft_clk)
  );

  // Delay-line addresses, read three places ahead of the write so that the
  // two-cycle read and the write-data register add up to the full delay
  logic [6:0] slot;

  always_ff @(posedge fft_clk) begin
    if (reload) begin
      slot <= 7'd0;
    end else begin
      slot <= slot + 7'd1;
    end
  end

  // Zeros follow the last input while the pipeline drains
  logic [15:0] first_re;
  logic [15:0] first_im;

  assign first_re = in_valid ? in_re : 16'd0;
  assign first_im = in_valid ? in_im : 16'd0;

  // Pass 0
  logic [15:0] pass0_first_re;
  logic [15:0] pass0_first_im;
  logic [15:0] pass0_second_re;
  logic [15:0] pass0_second_im;
  logic [15:0] pass0_twiddle_re;
  logic [15:0] pass0_twiddle_im;
  logic [31:0] pass0_first_write;
  logic [31:0] pass0_first_read;
  logic [31:0] pass0_second_write;
  logic [31:0] pass0_second_read;

  acq_fft_stage #(
    .DELAY          (128),
    .ROTATE         (1'b0),
    .START_POSITION (start_position(OFFSET_0))
  ) u_pass0_first (
    .clk         (fft_clk),
    .reload      (reload),
    .in_re       (first_re),
    .in_im       (first_im),
    .delay_write (pass0_first_write),
    .delay_read  (pass0_first_read),
    .out_re      (pass0_first_re),
    .out_im      (pass0_first_im)
  );

  logic [31:0] delay128_write_data;
  logic [6:0]  delay128_write_address;
  logic [6:0]  delay128_read_address;
  logic [31:0] delay128_read_data;

  always_ff @(posedge fft_clk) begin
    delay128_write_data <= pass0_first_write;
    delay128_write_address <= slot;
    delay128_read_address <= slot + 7'd3;
    pass0_first_read <= delay128_read_data;
  end

  acq_sram_tp128x64 u_delay128 (
    .clk           (fft_clk),
    .read_enable   (active),
    .read_address  (delay128_read_address),
    .read_data     (delay128_read_data),
    .write_enable  (active),
    .write_address (delay128_write_address),
    .write_data    (delay128_write_data)
  );

  acq_fft_stage #(
    .DELAY          (64),
    .ROTATE         (1'b1),
    .START_POSITION (start_position(OFFSET_1))
  ) u_pass0_second (
    .clk         (fft_clk),
    .reload      (reload),
    .in_re       (pass0_first_re),
    .in_im       (pass0_first_im),
    .delay_write (pass0_second_write),
    .delay_read  (pass0_second_read),
    .out_re      (pass0_second_re),
    .out_im      (pass0_second_im)
  );

  logic [31:0] delay64_write_data;
  logic [5:0]  delay64_write_address;
  logic [5:0]  delay64_read_address;
  logic [31:0] delay64_read_data;

  always_ff @(posedge fft_clk) begin
    delay64_write_data <= pass0_second_write;
    delay64_write_address <= slot[5:0];
    delay64_read_address <= slot[5:0] + 6'd3;
    pass0_second_read <= delay64_read_data;
  end

  acq_sram_tp64x64 u_delay64 (
    .clk           (fft_clk),
    .read_enable   (active),
    .read_address  (delay64_read_address),
    .read_data     (delay64_read_data),
    .write_enable  (active),
    .write_address (delay64_write_address),
    .write_data    (delay64_write_data)
  );

  acq_fft_twiddle #(
    .PASS           (0),
    .START_POSITION (start_position(TWIDDLE_OFFSET_0 - 2))
  ) u_pass0_twiddle (
    .clk    (fft_clk),
    .reload (reload),
    .in_re  (pass0_second_re),
    .in_im  (pass0_second_im),
    .out_re (pass0_twiddle_re),
    .out_im (pass0_twiddle_im)
  );

  // Pass 1
  logic [15:0] pass1_first_re;
  logic [15:0] pass1_first_im;
  logic [15:0] pass1_second_re;
  logic [15:0] pass1_second_im;
  logic [15:0] pass1_twiddle_re;
  logic [15:0] pass1_twiddle_im;
  logic [31:0] pass1_first_write;
  logic [31:0] pass1_first_read;
  logic [31:0] pass1_second_write;
  logic [31:0] pass1_second_read;

  acq_fft_stage #(
    .DELAY          (32),
    .ROTATE         (1'b0),
    .START_POSITION (start_position(OFFSET_2))
  ) u_pass1_first (
    .clk         (fft_clk),
    .reload      (reload),
    .in_re       (pass0_twiddle_re),
    .in_im       (pass0_twiddle_im),
    .delay_write (pass1_first_write),
    .delay_read  (pass1_first_read),
    .out_re      (pass1_first_re),
    .out_im      (pass1_first_im)
  );

  acq_fft_delay #(.DEPTH(32)) u_pass1_first_delay (
    .clk      (fft_clk),
    .data_in  (pass1_first_write),
    .data_out (pass1_first_read)
  );

  acq_fft_stage #(
    .DELAY          (16),
    .ROTATE         (1'b1),
    .START_POSITION (start_position(OFFSET_3))
  ) u_pass1_second (
    .clk         (fft_clk),
    .reload      (reload),
    .in_re       (pass1_first_re),
    .in_im       (pass1_first_im),
    .delay_write (pass1_second_write),
    .delay_read  (pass1_second_read),
    .out_re      (pass1_second_re),
    .out_im      (pass1_second_im)
  );

  acq_fft_delay #(.DEPTH(16)) u_pass1_second_delay (
    .clk      (fft_clk),
    .data_in  (pass1_second_write),
    .data_out (pass1_second_read)
  );

  acq_fft_twiddle #(
    .PASS           (1),
    .START_POSITION (start_position(TWIDDLE_OFFSET_1 - 2))
  ) u_pass1_twiddle (
    .clk    (fft_clk),
    .reload (reload),
    .in_re  (pass1_second_re),
    .in_im  (pass1_second_im),
    .out_re (pass1_twiddle_re),
    .out_im (pass1_twiddle_im)
  );

  // Pass 2
  logic [15:0] pass2_first_re;
  logic [15:0] pass2_first_im;
  logic [15:0] pass2_second_re;
  logic [15:0] pass2_second_im;
  logic [15:0] pass2_twiddle_re;
  logic [15:0] pass2_twiddle_im;
  logic [31:0] pass2_first_write;
  logic [31:0] pass2_first_read;
  logic [31:0] pass2_second_write;
  logic [31:0] pass2_second_read;

  acq_fft_stage #(
    .DELAY          (8),
    .ROTATE         (1'b0),
    .START_POSITION (start_position(OFFSET_4))
  ) u_pass2_first (
    .clk         (fft_clk),
    .reload      (reload),
    .in_re       (pass1_twiddle_re),
    .in_im       (pass1_twiddle_im),
    .delay_write (pass2_first_write),
    .delay_read  (pass2_first_read),
    .out_re      (pass2_first_re),
    .out_im      (pass2_first_im)
  );

  acq_fft_delay #(.DEPTH(8)) u_pass2_first_delay (
    .clk      (fft_clk),
    .data_in  (pass2_first_write),
    .data_out (pass2_first_read)
  );

  acq_fft_stage #(
    .DELAY          (4),
    .ROTATE         (1'b1),
    .START_POSITION (start_position(OFFSET_5))
  ) u_pass2_second (
    .clk         (fft_clk),
    .reload      (reload),
    .in_re       (pass2_first_re),
    .in_im       (pass2_first_im),
    .delay_write (pass2_second_write),
    .delay_read  (pass2_second_read),
    .out_re      (pass2_second_re),
    .out_im      (pass2_second_im)
  );

  acq_fft_delay #(.DEPTH(4)) u_pass2_second_delay (
    .clk      (fft_clk),
    .data_in  (pass2_second_write),
    .data_out (pass2_second_read)
  );

  acq_fft_twiddle #(
    .PASS           (2),
    .START_POSITION (start_position(TWIDDLE_OFFSET_2 - 2))
  ) u_pass2_twiddle (
    .clk    (fft_clk),
    .reload (reload),
    .in_re  (pass2_second_re),
    .in_im  (pass2_second_im),
    .out_re (pass2_twiddle_re),
    .out_im (pass2_twiddle_im)
  );

  // Pass 3, no twiddle
  logic [15:0] pass3_first_re;
  logic [15:0] pass3_first_im;
  logic [31:0] pass3_first_write;
  logic [31:0] pass3_first_read;
  logic [31:0] pass3_second_write;
  logic [31:0] pass3_second_read;

  acq_fft_stage #(
    .DELAY          (2),
    .ROTATE         (1'b0),
    .START_POSITION (start_position(OFFSET_6))
  ) u_pass3_first (
    .clk         (fft_clk),
    .reload      (reload),
    .in_re       (pass2_twiddle_re),
    .in_im       (pass2_twiddle_im),
    .delay_write (pass3_first_write),
    .delay_read  (pass3_first_read),
    .out_re      (pass3_first_re),
    .out_im      (pass3_first_im)
  );

  acq_fft_delay #(.DEPTH(2)) u_pass3_first_delay (
    .clk      (fft_clk),
    .data_in  (pass3_first_write),
    .data_out (pass3_first_read)
  );

  acq_fft_stage #(
    .DELAY          (1),
    .ROTATE         (1'b1),
    .START_POSITION (start_position(OFFSET_7))
  ) u_pass3_second (
    .clk         (fft_clk),
    .reload      (reload),
    .in_re       (pass3_first_re),
    .in_im       (pass3_first_im),
    .delay_write (pass3_second_write),
    .delay_read  (pass3_second_read),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  acq_fft_delay #(.DEPTH(1)) u_pass3_second_delay (
    .clk      (fft_clk),
    .data_in  (pass3_second_write),
    .data_out (pass3_second_read)
  );

endmodule
