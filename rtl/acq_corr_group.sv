// Eight correlators and their block-sum memory.
// Each advance multiplies the broadcast sample sums by two half-chips of the
// tap chain and adds the product into 16-bit I and Q accumulators. A block tag
// reloads the accumulators and puts the finished sums, formatted to eight bits,
// into the write-data register, which the memory takes at the next advance.
// After the pass the memory is read a word a cycle and one lane is registered.
module acq_corr_group (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // Region stall copy: bit 2 advance, bits 1:0 chain step (0 holds)
  input  logic [2:0]   stall,

  // Broadcast leaf
  input  logic [23:0]  leaf_sums,
  input  logic         leaf_tag,
  input  logic         leaf_write,
  input  logic [7:0]   leaf_index,

  // Tap chain: three newer half-chips in, three oldest of ours out
  input  logic [2:0]   chain_in,
  output logic [2:0]   chain_out,

  input  logic [3:0]   shift,

  // Readout
  input  logic         read_enable,
  input  logic [7:0]   read_addr,
  input  logic [2:0]   read_lane,
  output logic [15:0]  read_data
);

  logic advance;
  logic [1:0] chain_step;

  assign advance    = stall[2];
  assign chain_step = stall[1:0];

  // Clock gates
  logic pipe_clk;
  logic chain_clk;
  logic word_clk;
  logic sram_clk;
  logic read_clk;

  (* keep *) logic tag;
  (* keep *) logic write_due;
  (* keep *) logic write_pending;
  logic read_pending;

  // Held open in reset so that the tag flags clear
  acq_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  acq_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_step != 2'd0),
    .test_enable (test_enable),
    .gated_clk   (chain_clk)
  );

  acq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (advance & tag),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  acq_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      ((advance & write_pending) | read_enable),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  acq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // Tap chain, taps[k] is half-chip h - 8g - k. The ninth half-chip is
  // needed only by the chip decode of lane 7, which loads it from taps_next.
  logic [7:0]  taps;
  logic [8:0]  taps_next;
  logic [10:0] chain_window;

  assign chain_window = {taps[7:0], chain_in[0], chain_in[1], chain_in[2]};

  always_comb begin
    case (chain_step)
      2'd1:    taps_next = chain_window[10:2];
      2'd3:    taps_next = chain_window[8:0];
      default: taps_next = chain_window[9:1];
    endcase
  end

  always_ff @(posedge chain_clk) begin
    taps <= taps_next[7:0];
  end

  assign chain_out = {taps[5], taps[6], taps[7]};

  // Leaf sums: pairs of samples added (sum) and subtracted (diff)
  logic signed [5:0] sum_i;
  logic signed [5:0] diff_i;
  logic signed [5:0] sum_q;
  logic signed [5:0] diff_q;

  assign {diff_q, sum_q, diff_i, sum_i} = leaf_sums;

  // Tag and the index of the block it closes, which is written two advances later
  (* keep *) logic [7:0] write_addr;

  always_ff @(posedge pipe_clk) begin
    if (leaf_tag)
      write_addr <= leaf_index;
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      tag       <= 1'b0;
      write_due <= 1'b0;
    end else begin
      tag       <= leaf_tag;
      write_due <= leaf_tag & leaf_write;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst)
      write_pending <= 1'b0;
    else
      write_pending <= write_due;
  end

  // Formatter: shift, round half up, saturate to eight bits.
  // With scaled = 2S >>> SHIFT the result is (scaled + 1) >>> 1, which serves
  // SHIFT = 0 too. Saturation is read from scaled beside the increment rather
  // than after it, which keeps the path from the accumulator short.
  function automatic logic [7:0] format_sum(input logic signed [15:0] sum, input logic [3:0] amount);
    logic signed [16:0] scaled;
    logic [8:0] rounded;
    logic above;
    logic below;
    scaled  = signed'({sum, 1'b0}) >>> amount;
    rounded = scaled[8:0] + 9'd1;
    // scaled >= 255 saturates high and scaled <= -258 low
    above = !scaled[16] && (|scaled[15:8] || &scaled[7:0]);
    below = scaled[16] && !(&scaled[15:9] && (scaled[8] || &scaled[7:0]));
    if (above)
      return 8'h7f;
    else if (below)
      return 8'h80;
    else
      return rounded[8:1];
  endfunction

  // Correlators. Each accumulator and formatter has its own copy of the tag
  // and of the shift, because one register would load all of them.
  logic [127:0] write_word;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic signed [5:0] pick_i;
    logic signed [5:0] pick_q;
    logic signed [5:0] product_i;
    logic signed [5:0] product_q;
    logic product_negate_i;
    logic product_negate_q;
    logic signed [15:0] acc_i;
    logic signed [15:0] acc_q;
    (* keep *) logic tag_copy_i;
    (* keep *) logic tag_copy_q;
    (* keep *) logic [3:0] shift_copy_i;
    (* keep *) logic [3:0] shift_copy_q;

    // Chip decode, loaded with the taps so that it always matches them.
    // Samples 0 and 1 take the older half-chip, 2 and 3 the newer one, so
    // the chips differ where the pair difference is taken, and the older
    // chip gives the sign. The copies for I and Q keep the taps to a few loads.
    (* keep *) logic chips_differ_i;
    (* keep *) logic chips_differ_q;
    (* keep *) logic negate_i;
    (* keep *) logic negate_q;

    always_ff @(posedge chain_clk) begin
      chips_differ_i <= taps_next[lane + 1] ^ taps_next[lane];
      chips_differ_q <= taps_next[lane + 1] ^ taps_next[lane];
      negate_i <= taps_next[lane + 1];
      negate_q <= taps_next[lane + 1];
    end

    assign pick_i = chips_differ_i ? diff_i : sum_i;
    assign pick_q = chips_differ_q ? diff_q : sum_q;

    // Edge 4: code product, held as the pick XOR the sign and the sign
    // itself. The +1 of a negation is the carry into the accumulator.
    always_ff @(posedge pipe_clk) begin
      product_i <= pick_i ^ {6{negate_i}};
      product_q <= pick_q ^ {6{negate_q}};
      product_negate_i <= negate_i;
      product_negate_q <= negate_q;
    end

    always_ff @(posedge pipe_clk) begin
      if (rst) begin
        tag_copy_i <= 1'b0;
        tag_copy_q <= 1'b0;
      end else begin
        tag_copy_i <= leaf_tag;
        tag_copy_q <= leaf_tag;
      end
    end

    // Edge 5: accumulator. A tag loads the product instead of adding it.
    // The sign bit goes in as the carry, through a low bit of 1 on both sides
    // of a 17-bit sum, so that the adder sees two rows and not three.
    logic [15:0] addend_i;
    logic [15:0] addend_q;
    // verilator lint_off UNUSEDSIGNAL
    logic [16:0] total_i;
    logic [16:0] total_q;
    // verilator lint_on UNUSEDSIGNAL

    assign addend_i = tag_copy_i ? 16'd0 : acc_i;
    assign addend_q = tag_copy_q ? 16'd0 : acc_q;
    assign total_i = {addend_i, 1'b1} + {16'(product_i), product_negate_i};
    assign total_q = {addend_q, 1'b1} + {16'(product_q), product_negate_q};

    always_ff @(posedge pipe_clk) begin
      acc_i <= total_i[16:1];
      acc_q <= total_q[16:1];
    end

    always_ff @(posedge clk) begin
      shift_copy_i <= shift;
      shift_copy_q <= shift;
    end

    always_ff @(posedge word_clk) begin
      write_word[16 * lane +: 8]     <= format_sum(acc_i, shift_copy_i);
      write_word[16 * lane + 8 +: 8] <= format_sum(acc_q, shift_copy_q);
    end
  end

  // Block-sum memory
  logic [127:0] sram_data;

  acq_sram_sp256x128 u_sram (
    .clk          (sram_clk),
    .chip_enable  (read_enable | write_pending),
    .write_enable (write_pending & ~read_enable),
    .addr         (read_enable ? read_addr : write_addr),
    .write_data   (write_word),
    .read_data    (sram_data)
  );

  // Read select
  logic [2:0] lane_select;

  always_ff @(posedge sram_clk) begin
    lane_select <= read_lane;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  always_ff @(posedge read_clk) begin
    read_data <= sram_data[16 * lane_select +: 16];
  end

endmodule
