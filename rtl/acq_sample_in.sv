// Front end of the sample pipeline.
// The port register takes every beat, and the stall copies record whether the
// next cycle advances the pipeline (a beat, or a flush from the sequencer) and
// how far the tap chain moves. On each advance the carrier is wiped off the
// four samples (edge 1), their pair sums and differences form the broadcast
// root (edge 2), and one leaf per two groups repeats the root beside them
// (edge 3). A block tag and the index of the block it closes travel along.
module acq_sample_in #(
  parameter  int NUM_GROUPS  = 16,
  localparam int NUM_REGIONS = (NUM_GROUPS + 1) / 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  input  logic [15:0]              s_axis_tdata,
  input  logic                     s_axis_tvalid,
  input  logic                     tready,

  // Sequencer
  input  logic                     pass_start,
  input  logic                     fill,
  input  logic                     flush,

  // Code generator
  input  logic [1:0]               next_step,
  output logic [2:0]               code_stall,

  input  logic [31:0]              carrier_freq,
  input  logic [31:0]              carrier_phase,

  // Regions, one per two groups
  output logic [3*NUM_REGIONS-1:0]  region_stall,
  output logic [24*NUM_REGIONS-1:0] region_sums,
  output logic [NUM_REGIONS-1:0]    region_tag,
  output logic [NUM_REGIONS-1:0]    region_write,
  output logic [8*NUM_REGIONS-1:0]  region_index
);

  // Stall copies
  logic       handshake;
  logic       advance_next;
  logic [1:0] step_next;
  logic [2:0] stall_next;

  assign handshake    = s_axis_tvalid & tready;
  assign advance_next = handshake | flush;

  always_comb begin
    if (advance_next)
      step_next = next_step;
    else if (fill)
      step_next = 2'd2;
    else
      step_next = 2'd0;
  end

  assign stall_next = {advance_next, step_next};

  (* keep *) logic       stall_copy_front;
  (* keep *) logic [2:0] stall_copy_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_copy_front <= 1'b0;
      stall_copy_code  <= 3'd0;
    end else begin
      stall_copy_front <= advance_next;
      stall_copy_code  <= stall_next;
    end
  end

  assign code_stall = stall_copy_code;

  logic advance;

  assign advance = stall_copy_front;

  // Port register
  logic [15:0] sample;
  logic        beat;

  always_ff @(posedge clk) begin
    sample <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat <= 1'b0;
    else
      beat <= handshake;
  end

  // Carrier NCO, holding the phases of the next beat's four samples. The
  // start phases are kept ready from the configuration copy, so that the
  // start pulse only selects them.
  logic [31:0] freq_triple;
  logic [31:0] start_phase_1;
  logic [31:0] start_phase_2;
  logic [31:0] start_phase_3;
  logic [31:0] phase [4];

  always_ff @(posedge clk) begin
    freq_triple   <= carrier_freq + {carrier_freq[30:0], 1'b0};
    start_phase_1 <= carrier_phase + carrier_freq;
    start_phase_2 <= carrier_phase + {carrier_freq[30:0], 1'b0};
    start_phase_3 <= carrier_phase + freq_triple;
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      phase[0] <= carrier_phase;
      phase[1] <= start_phase_1;
      phase[2] <= start_phase_2;
      phase[3] <= start_phase_3;
    end else if (advance) begin
      for (int k = 0; k < 4; k++)
        phase[k] <= phase[k] + {carrier_freq[29:0], 2'b00};
    end
  end

  // Block counters
  logic [9:0] beat_count;
  logic [7:0] block_index;
  logic       first_block;
  logic       block_start;

  assign block_start = beat_count == 10'd0;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      beat_count  <= 10'd0;
      block_index <= 8'hff;
      first_block <= 1'b1;
    end else if (advance) begin
      if (beat_count == 10'd1022)
        beat_count <= 10'd0;
      else
        beat_count <= beat_count + 10'd1;
      if (block_start) begin
        block_index <= block_index + 8'd1;
        first_block <= 1'b0;
      end
    end
  end

  // Edge 1: carrier wipeoff. A sample component is sign and magnitude, so
  // negating it flips the sign bit. A flush advance carries zeros.
  function automatic logic signed [3:0] component(input logic [1:0] code);
    case (code)
      2'b00:   return 4'sd1;
      2'b01:   return 4'sd3;
      2'b10:   return -4'sd1;
      default: return -4'sd3;
    endcase
  endfunction

  logic [7:0] wiped [4];
  logic       wiped_tag;
  logic       wiped_write;
  logic [7:0] wiped_index;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 4; k++) begin
        logic [1:0] code_i;
        logic [1:0] code_q;
        logic       negate_real;
        logic       negate_imag;
        logic signed [3:0] wipe_i;
        logic signed [3:0] wipe_q;
        code_i      = sample[4 * k +: 2];
        code_q      = sample[4 * k + 2 +: 2];
        negate_real = phase[k][31] ^ phase[k][30];
        negate_imag = phase[k][31];
        wipe_i = component(code_i ^ {negate_real, 1'b0}) + component(code_q ^ {negate_imag, 1'b0});
        wipe_q = component(code_q ^ {negate_real, 1'b0}) + component(code_i ^ {~negate_imag, 1'b0});
        wiped[k] <= beat ? {wipe_q, wipe_i} : 8'd0;
      end
      if (block_start)
        wiped_index <= block_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wiped_tag   <= 1'b0;
      wiped_write <= 1'b0;
    end else if (advance) begin
      wiped_tag   <= block_start;
      wiped_write <= block_start & ~first_block;
    end
  end

  // Edge 2: broadcast root
  logic [23:0] root_sums;
  logic        root_tag;
  logic        root_write;
  logic [7:0]  root_index;

  always_ff @(posedge clk) begin
    if (advance) begin
      logic signed [4:0] early_i;
      logic signed [4:0] late_i;
      logic signed [4:0] early_q;
      logic signed [4:0] late_q;
      early_i = 5'(signed'(wiped[0][3:0])) + 5'(signed'(wiped[1][3:0]));
      late_i  = 5'(signed'(wiped[2][3:0])) + 5'(signed'(wiped[3][3:0]));
      early_q = 5'(signed'(wiped[0][7:4])) + 5'(signed'(wiped[1][7:4]));
      late_q  = 5'(signed'(wiped[2][7:4])) + 5'(signed'(wiped[3][7:4]));
      root_sums <= {6'(early_q) - 6'(late_q), 6'(early_q) + 6'(late_q),
                    6'(early_i) - 6'(late_i), 6'(early_i) + 6'(late_i)};
      root_index <= wiped_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_tag   <= 1'b0;
      root_write <= 1'b0;
    end else if (advance) begin
      root_tag   <= wiped_tag;
      root_write <= wiped_write;
    end
  end

  // Edge 3: one stall copy and one leaf per region. The copies and leaves
  // must stay apart through synthesis and layout so that each drives only its
  // own two groups.
  for (genvar r = 0; r < NUM_REGIONS; r++) begin : g_region
    (* keep *) logic [2:0]  stall_copy;
    (* keep *) logic [23:0] leaf_sums;
    (* keep *) logic        leaf_tag;
    (* keep *) logic        leaf_write;
    (* keep *) logic [7:0]  leaf_index;
    logic leaf_clk;

    always_ff @(posedge clk) begin
      if (rst)
        stall_copy <= 3'd0;
      else
        stall_copy <= stall_next;
    end

    // Held open in reset so that the leaf tag clears
    acq_clock_gate u_leaf_gate (
      .clk         (clk),
      .enable      (stall_copy[2] | rst),
      .test_enable (test_enable),
      .gated_clk   (leaf_clk)
    );

    always_ff @(posedge leaf_clk) begin
      leaf_sums  <= root_sums;
      leaf_index <= root_index;
    end

    always_ff @(posedge leaf_clk) begin
      if (rst) begin
        leaf_tag   <= 1'b0;
        leaf_write <= 1'b0;
      end else begin
        leaf_tag   <= root_tag;
        leaf_write <= root_write;
      end
    end

    assign region_stall[3 * r +: 3]  = stall_copy;
    assign region_sums[24 * r +: 24] = leaf_sums;
    assign region_tag[r]             = leaf_tag;
    assign region_write[r]           = leaf_write;
    assign region_index[8 * r +: 8]  = leaf_index;
  end

endmodule
