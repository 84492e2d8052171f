// Readout of the block sums and their rotation into FFT inputs.
// Each correlator's blocks are read in turn, one a cycle, and padded with
// zeros to 256 positions. A read sum is negated where the predicted
// navigation bit is 1, rotated by the phasor of a second-order phase model
// and scaled to 16 bits, so the FFT sees NUM_GROUPS x 8 x 256 inputs back to back.
// We negate by turning the phasor half a turn instead of touching the sum,
// and multiply by radix-4 digits of the sum against ready multiples of the
// coefficients, so that no stage holds a long carry chain.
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

  // Start, taken into a local register because it loads most of the counters
  logic launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch <= 1'b0;
    end else begin
      launch <= start;
    end
  end

  // Position and correlator counters, with the series end, the last
  // correlator and the block range kept as flags beside them
  logic       running;
  logic [7:0] position;
  logic [7:0] correlator;
  logic       series_end;
  logic       last_correlator;
  logic       in_blocks;
  logic       readout_end;

  assign readout_end = series_end && last_correlator;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
    end else if (readout_end) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || launch) begin
      position <= 8'd0;
      correlator <= 8'd0;
      series_end <= 1'b0;
      last_correlator <= 1'b0;
      in_blocks <= 1'b1;
    end else if (running) begin
      position <= position + 8'd1;
      series_end <= (position == 8'd254);
      in_blocks <= series_end || (position < blocks_minus_one);
      if (series_end) begin
        correlator <= correlator + 8'd1;
        last_correlator <= (correlator == LAST_CORRELATOR - 8'd1);
      end
    end
  end

  // Navigation bits still ahead, the current one in bit 0
  logic [4:0]  bit_phase;
  logic [13:0] nav_ahead;

  always_ff @(posedge clk) begin
    if (launch || series_end) begin
      bit_phase <= first_bit_phase;
      nav_ahead <= nav_bits;
    end else if (running) begin
      if (bit_phase == 5'd19) begin
        bit_phase <= 5'd0;
        nav_ahead <= nav_ahead >> 1;
      end else begin
        bit_phase <= bit_phase + 5'd1;
      end
    end
  end

  // Phase and frequency accumulators in 8-bit slices. Each slice repeats
  // the step of the slice below one cycle later and takes its carry, so the
  // high slice holds T(b)[23:16] two cycles after position b.
  logic       load_middle;
  logic       load_high;
  logic       step_middle;
  logic       step_high;
  logic [7:0] phase_low;
  logic [7:0] phase_middle;
  logic [7:0] phase_high;
  logic [7:0] frequency_low;
  logic [7:0] frequency_middle;
  logic [7:0] frequency_high;
  logic       phase_carry_low;
  logic       phase_carry_middle;
  logic       frequency_carry_low;
  logic       frequency_carry_middle;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_middle <= 1'b0;
      load_high <= 1'b0;
      step_middle <= 1'b0;
      step_high <= 1'b0;
    end else begin
      load_middle <= launch || series_end;
      load_high <= load_middle;
      step_middle <= running;
      step_high <= step_middle;
    end
  end

  always_ff @(posedge clk) begin
    if (launch || series_end) begin
      phase_low <= 8'd0;
      frequency_low <= rot_freq[7:0];
    end else if (running) begin
      {phase_carry_low, phase_low} <= 9'(phase_low) + 9'(frequency_low);
      {frequency_carry_low, frequency_low} <= 9'(frequency_low) + 9'(rot_rate[7:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (load_middle) begin
      phase_middle <= 8'd0;
      frequency_middle <= rot_freq[15:8];
    end else if (step_middle) begin
      {phase_carry_middle, phase_middle} <= 9'(phase_middle) + 9'(frequency_middle) + 9'(phase_carry_low);
      {frequency_carry_middle, frequency_middle} <= 9'(frequency_middle) + 9'(rot_rate[15:8]) + 9'(frequency_carry_low);
    end
  end

  always_ff @(posedge clk) begin
    if (load_high) begin
      phase_high <= 8'd0;
      frequency_high <= rot_freq[23:16];
    end else if (step_high) begin
      phase_high <= phase_high + frequency_high + 8'(phase_carry_middle);
      frequency_high <= frequency_high + rot_rate[23:16] + 8'(frequency_carry_middle);
    end
  end

  // Read request, none for the padding
  logic                  request_valid;
  logic                  request_last;
  logic                  request_negate;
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
      if (running && in_blocks) begin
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
    request_negate <= nav_ahead[0];
  end

  // Wait for the group registers, two cycles
  logic [NUM_GROUPS-1:0] wait_select;
  logic [NUM_GROUPS-1:0] data_select;
  logic [1:0]            wait_valid;
  logic [1:0]            wait_last;
  logic                  wait_negate;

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
    wait_negate <= request_negate;
  end

  // Phasor, turned half a turn where the navigation bit is 1
  logic [7:0] phasor;

  always_ff @(posedge clk) begin
    phasor <= {phase_high[7] ^ wait_negate, phase_high[6:0]};
  end

  // Quarter-wave lookup. The tables are odd over half a turn and swap over
  // a quarter turn (COS[m + 64] = -SIN[m], SIN[m + 64] = COS[m]), so the
  // first quadrant and its negative, read at m + 128, give every entry.
  // The quadrant has a copy for each coefficient word it selects.
  logic signed [11:0]   base_cosine;
  logic signed [11:0]   base_sine;
  logic signed [11:0]   base_cosine_negated;
  logic signed [11:0]   base_sine_negated;
  (* keep *) logic [1:0] quadrant [4];

  always_ff @(posedge clk) begin
    base_cosine <= cos_table({2'b00, phasor[5:0]});
    base_sine <= sin_table({2'b00, phasor[5:0]});
    base_cosine_negated <= cos_table({2'b10, phasor[5:0]});
    base_sine_negated <= sin_table({2'b10, phasor[5:0]});
    for (int word = 0; word < 4; word++) begin
      quadrant[word] <= phasor[7:6];
    end
  end

  // Coefficients and their negatives
  logic signed [11:0] cosine;
  logic signed [11:0] cosine_negated;
  logic signed [11:0] sine;
  logic signed [11:0] sine_negated;

  always_ff @(posedge clk) begin
    case (quadrant[0])
      2'd0:    cosine <= base_cosine;
      2'd1:    cosine <= base_sine_negated;
      2'd2:    cosine <= base_cosine_negated;
      default: cosine <= base_sine;
    endcase
    case (quadrant[1])
      2'd0:    cosine_negated <= base_cosine_negated;
      2'd1:    cosine_negated <= base_sine;
      2'd2:    cosine_negated <= base_cosine;
      default: cosine_negated <= base_sine_negated;
    endcase
    case (quadrant[2])
      2'd0:    sine <= base_sine;
      2'd1:    sine <= base_cosine;
      2'd2:    sine <= base_sine_negated;
      default: sine <= base_cosine_negated;
    endcase
    case (quadrant[3])
      2'd0:    sine_negated <= base_sine_negated;
      2'd1:    sine_negated <= base_cosine_negated;
      2'd2:    sine_negated <= base_sine;
      default: sine_negated <= base_cosine;
    endcase
  end

  // Read mux, four groups to a part and then the parts. Nothing is selected
  // at a padding position, so the mux itself supplies the zeros.
  logic [PARTS*4*16-1:0] padded_data;
  logic [PARTS*4-1:0]    padded_select;
  logic [15:0]           part_next [PARTS];
  logic [15:0]           part [PARTS];
  logic                  part_valid;
  logic                  part_last;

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
  end

  // Radix-4 digits of the read sum, each one-hot as {-2, -1, +2, +1}
  function automatic logic [3:0] booth_digit(input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: booth_digit = 4'b0001;
      3'b011:         booth_digit = 4'b0010;
      3'b100:         booth_digit = 4'b1000;
      3'b101, 3'b110: booth_digit = 4'b0100;
      default:        booth_digit = 4'b0000;
    endcase
  endfunction

  // Digit row, a coefficient multiple with its sign bit inverted
  function automatic logic [12:0] booth_row(
    input logic [3:0]         digit,
    input logic signed [11:0] value,
    input logic signed [11:0] negated
  );
    logic [12:0] row;
    row = ({13{digit[0]}} & 13'(value))
        | ({13{digit[1]}} & {value, 1'b0})
        | ({13{digit[2]}} & 13'(negated))
        | ({13{digit[3]}} & {negated, 1'b0});
    return row ^ 13'h1000;
  endfunction

  // Full adders across a word, carries returned in the upper half
  function automatic logic [39:0] carry_save(
    input logic [19:0] first,
    input logic [19:0] second,
    input logic [19:0] third
  );
    logic [19:0] sum;
    logic [18:0] carry;
    sum = first ^ second ^ third;
    carry = (first[18:0] & second[18:0]) | (first[18:0] & third[18:0]) | (second[18:0] & third[18:0]);
    return {carry, 1'b0, sum};
  endfunction

  // Each inverted sign bit adds 2^12 at the row's weight, eight rows at
  // weights 1, 4, 16 and 64 twice. The offset takes that back and adds the
  // rounding constant, all modulo 2^20.
  localparam logic [19:0] SUM_OFFSET = 20'(8 - 170 * 4096);

  logic [15:0] selected;
  logic        digit_valid;
  logic        digit_last;
  logic        sum_valid;
  logic        sum_last;
  logic        half_valid;
  logic        half_last;
  logic [15:0] rotated [2];

  always_comb begin
    selected = 16'd0;
    for (int index = 0; index < PARTS; index++) begin
      selected = selected | part[index];
    end
  end

  // Axis 0 is re = I COS + Q SIN and axis 1 is im = Q COS - I SIN. Each axis
  // has its own digit registers, which keeps their fan-out to one word.
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [8:0]         cosine_sample;
    logic [8:0]         sine_sample;
    logic [3:0]         cosine_digit [4];
    logic [3:0]         sine_digit [4];
    logic signed [11:0] sine_value;
    logic signed [11:0] sine_value_negated;

    if (axis == 0) begin : g_real
      assign cosine_sample = {selected[7:0], 1'b0};
      assign sine_sample = {selected[15:8], 1'b0};
      assign sine_value = sine;
      assign sine_value_negated = sine_negated;
    end else begin : g_imaginary
      assign cosine_sample = {selected[15:8], 1'b0};
      assign sine_sample = {selected[7:0], 1'b0};
      assign sine_value = sine_negated;
      assign sine_value_negated = sine;
    end

    always_ff @(posedge clk) begin
      for (int digit = 0; digit < 4; digit++) begin
        cosine_digit[digit] <= booth_digit(cosine_sample[2*digit +: 3]);
        sine_digit[digit] <= booth_digit(sine_sample[2*digit +: 3]);
      end
    end

    // Eight rows to two by four levels of full adders
    logic [19:0] rows [8];
    logic [19:0] sum_first;
    logic [19:0] carry_first;
    logic [19:0] sum_second;
    logic [19:0] carry_second;
    logic [19:0] sum_third;
    logic [19:0] carry_third;
    logic [19:0] sum_fourth;
    logic [19:0] carry_fourth;
    logic [19:0] sum_fifth;
    logic [19:0] carry_fifth;
    logic [19:0] sum_sixth;
    logic [19:0] carry_sixth;
    logic [19:0] sum_final;
    logic [19:0] carry_final;

    always_comb begin
      for (int digit = 0; digit < 4; digit++) begin
        rows[2*digit] = 20'(booth_row(cosine_digit[digit], cosine, cosine_negated)) << (2 * digit);
        rows[2*digit+1] = 20'(booth_row(sine_digit[digit], sine_value, sine_value_negated)) << (2 * digit);
      end
    end

    assign {carry_first, sum_first} = carry_save(rows[0], rows[1], rows[2]);
    assign {carry_second, sum_second} = carry_save(rows[3], rows[4], rows[5]);
    assign {carry_third, sum_third} = carry_save(rows[6], rows[7], SUM_OFFSET);
    assign {carry_fourth, sum_fourth} = carry_save(sum_first, carry_first, sum_second);
    assign {carry_fifth, sum_fifth} = carry_save(carry_second, sum_third, carry_third);
    assign {carry_sixth, sum_sixth} = carry_save(sum_fourth, carry_fourth, sum_fifth);
    assign {carry_final, sum_final} = carry_save(sum_sixth, carry_sixth, carry_fifth);

    // Of the four bits below the result only their carry is kept, and
    // a + b carries out of four bits where a > ~b
    logic [15:0] sum_row;
    logic [15:0] carry_row;
    logic        low_carry;

    always_ff @(posedge clk) begin
      sum_row <= sum_final[19:4];
      carry_row <= carry_final[19:4];
      low_carry <= sum_final[3:0] > ~carry_final[3:0];
    end

    // Carry-propagate add in two halves, a cycle each
    logic [8:0] low_half;
    logic [7:0] result_low;
    logic       middle_carry;
    logic [7:0] sum_high;
    logic [7:0] carry_high;

    assign low_half = 9'(sum_row[7:0]) + 9'(carry_row[7:0]) + 9'(low_carry);

    always_ff @(posedge clk) begin
      result_low <= low_half[7:0];
      middle_carry <= low_half[8];
      sum_high <= sum_row[15:8];
      carry_high <= carry_row[15:8];
    end

    always_ff @(posedge clk) begin
      rotated[axis] <= {sum_high + carry_high + 8'(middle_carry), result_low};
    end
  end

  // The result stays below 2^15 in magnitude, so 16 bits are exact
  assign fft_re = rotated[0];
  assign fft_im = rotated[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      digit_valid <= 1'b0;
      digit_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      half_valid <= 1'b0;
      half_last <= 1'b0;
    end else begin
      digit_valid <= part_valid;
      digit_last <= part_last;
      sum_valid <= digit_valid;
      sum_last <= digit_last;
      half_valid <= sum_valid;
      half_last <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_valid <= 1'b0;
      fft_last <= 1'b0;
    end else begin
      fft_valid <= half_valid;
      fft_last <= half_last;
    end
  end

endmodule
