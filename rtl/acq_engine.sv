// Acquisition engine top level
module acq_engine #(
  parameter int NUM_CORRELATORS = 112
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NUM_GROUPS  = NUM_CORRELATORS / 8;
  localparam int NUM_REGIONS = (NUM_GROUPS + 1) / 2;

  // Scan chains are stitched in layout
  assign scan_out = 8'd0;

  // Resets
  logic core_rst;
  logic core_rst_handshake;
  logic port_rst;
  logic port_rst_handshake;
  logic port_rst_tree;

  acq_reset_sync u_core_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rst_handshake (core_rst_handshake),
    .rst           (core_rst),
    .rst_tree      ()
  );

  acq_reset_sync u_port_reset_sync (
    .clk           (reg_clk),
    .rst_n         (reg_rst_n),
    .test_mode     (test_mode),
    .rst_handshake (port_rst_handshake),
    .rst           (port_rst),
    .rst_tree      (port_rst_tree)
  );

  // Register port
  logic        start_request;
  logic [7:0]  blocks;
  logic [3:0]  shift;
  logic [31:0] carrier_freq;
  logic [31:0] carrier_phase;
  logic [9:0]  g1_init;
  logic [9:0]  g2_init;
  logic [3:0]  tap_first;
  logic [3:0]  tap_second;
  logic [23:0] code_rate;
  logic [13:0] nav_bits;
  logic [4:0]  bit_edge;
  logic [23:0] rot_freq;
  logic [23:0] rot_rate;

  logic        up_echo;
  logic        start_ack;
  logic        core_up;
  logic        core_ready;
  logic        core_busy;
  logic        core_done;
  logic        not_started;

  logic [31:0] peak_power;
  logic [7:0]  peak_correlator;
  logic [7:0]  peak_bin;
  logic [47:0] power_sum;

  acq_regs #(
    .NUM_CORRELATORS (NUM_CORRELATORS)
  ) u_regs (
    .reg_clk          (reg_clk),
    .rst              (port_rst),
    .rst_handshake    (port_rst_handshake),
    .core_rst_n       (rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .up_echo          (up_echo),
    .start_request    (start_request),
    .blocks           (blocks),
    .shift            (shift),
    .carrier_freq     (carrier_freq),
    .carrier_phase    (carrier_phase),
    .g1_init          (g1_init),
    .g2_init          (g2_init),
    .tap_first        (tap_first),
    .tap_second       (tap_second),
    .code_rate        (code_rate),
    .nav_bits         (nav_bits),
    .bit_edge         (bit_edge),
    .rot_freq         (rot_freq),
    .rot_rate         (rot_rate),
    .core_start_ack   (start_ack),
    .core_up          (core_up),
    .core_ready       (core_ready),
    .core_busy        (core_busy),
    .core_done        (core_done),
    .core_not_started (not_started),
    .peak_power       (peak_power),
    .peak_correlator  (peak_correlator),
    .peak_bin         (peak_bin),
    .power_sum        (power_sum)
  );

  // Sequencer
  logic [7:0]  pass_blocks;
  logic [3:0]  pass_shift;
  logic [31:0] pass_carrier_freq;
  logic [31:0] pass_carrier_phase;
  logic [9:0]  pass_g1_init;
  logic [9:0]  pass_g2_init;
  logic [3:0]  pass_tap_first;
  logic [3:0]  pass_tap_second;
  logic [23:0] pass_code_rate;
  logic [13:0] pass_nav_bits;
  logic [4:0]  pass_bit_edge;
  logic [23:0] pass_rot_freq;
  logic [23:0] pass_rot_rate;

  logic tready;
  logic pass_start;
  logic fill;
  logic flush;
  logic post_start;
  logic post_done;

  acq_seq u_seq (
    .clk                       (clk),
    .rst                       (core_rst),
    .rst_handshake             (core_rst_handshake),
    .port_rst_n                (reg_rst_n),
    .port_rst                  (port_rst_tree),
    .up_echo                   (up_echo),
    .start_request             (start_request),
    .blocks                    (blocks),
    .shift                     (shift),
    .carrier_freq              (carrier_freq),
    .carrier_phase             (carrier_phase),
    .g1_init                   (g1_init),
    .g2_init                   (g2_init),
    .tap_first                 (tap_first),
    .tap_second                (tap_second),
    .code_rate                 (code_rate),
    .nav_bits                  (nav_bits),
    .bit_edge                  (bit_edge),
    .rot_freq                  (rot_freq),
    .rot_rate                  (rot_rate),
    .start_ack                 (start_ack),
    .core_up                   (core_up),
    .core_ready                (core_ready),
    .busy                      (core_busy),
    .done                      (core_done),
    .not_started               (not_started),
    .config_copy_blocks        (pass_blocks),
    .config_copy_shift         (pass_shift),
    .config_copy_carrier_freq  (pass_carrier_freq),
    .config_copy_carrier_phase (pass_carrier_phase),
    .config_copy_g1_init       (pass_g1_init),
    .config_copy_g2_init       (pass_g2_init),
    .config_copy_tap_first     (pass_tap_first),
    .config_copy_tap_second    (pass_tap_second),
    .config_copy_code_rate     (pass_code_rate),
    .config_copy_nav_bits      (pass_nav_bits),
    .config_copy_bit_edge      (pass_bit_edge),
    .config_copy_rot_freq      (pass_rot_freq),
    .config_copy_rot_rate      (pass_rot_rate),
    .s_axis_tvalid             (s_axis_tvalid),
    .tready                    (tready),
    .s_axis_tready             (s_axis_tready),
    .pass_start                (pass_start),
    .fill                      (fill),
    .flush                     (flush),
    .post_start                (post_start),
    .post_done                 (post_done)
  );

  // Sample input
  logic [1:0]                  next_step;
  logic [2:0]                  code_stall;
  logic [3*NUM_REGIONS-1:0]    region_stall;
  logic [24*NUM_REGIONS-1:0]   region_sums;
  logic [NUM_REGIONS-1:0]      region_tag;
  logic [NUM_REGIONS-1:0]      region_write;
  logic [8*NUM_REGIONS-1:0]    region_index;

  acq_sample_in #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_sample_in (
    .clk           (clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .tready        (s_axis_tready),
    .pass_start    (pass_start),
    .fill          (fill),
    .flush         (flush),
    .next_step     (next_step),
    .code_stall    (code_stall),
    .carrier_freq  (pass_carrier_freq),
    .carrier_phase (pass_carrier_phase),
    .region_stall  (region_stall),
    .region_sums   (region_sums),
    .region_tag    (region_tag),
    .region_write  (region_write),
    .region_index  (region_index)
  );

  // Code generator
  logic [3*NUM_GROUPS+2:0] chain;

  acq_code_gen u_code_gen (
    .clk        (clk),
    .rst        (core_rst),
    .pass_start (pass_start),
    .stall      (code_stall),
    .g1_init    (pass_g1_init),
    .g2_init    (pass_g2_init),
    .tap_first  (pass_tap_first),
    .tap_second (pass_tap_second),
    .code_rate  (pass_code_rate),
    .next_step  (next_step),
    .chain_feed (chain[2:0])
  );

  // Correlator groups, chained in placement order
  logic [NUM_GROUPS-1:0]    read_enable;
  logic [7:0]               read_addr;
  logic [2:0]               read_lane;
  logic [16*NUM_GROUPS-1:0] read_data;

  for (genvar i = 0; i < NUM_GROUPS; i++) begin : g_group
    acq_corr_group u_group (
      .clk         (clk),
      .rst         (core_rst),
      .test_enable (scan_en),
      .stall       (region_stall[3 * (i / 2) +: 3]),
      .leaf_sums   (region_sums[24 * (i / 2) +: 24]),
      .leaf_tag    (region_tag[i / 2]),
      .leaf_write  (region_write[i / 2]),
      .leaf_index  (region_index[8 * (i / 2) +: 8]),
      .chain_in    (chain[3 * i +: 3]),
      .chain_out   (chain[3 * i + 3 +: 3]),
      .shift       (pass_shift),
      .read_enable (read_enable[i]),
      .read_addr   (read_addr),
      .read_lane   (read_lane),
      .read_data   (read_data[16 * i +: 16])
    );
  end

  // Post-processing
  logic        fft_in_valid;
  logic [15:0] fft_in_re;
  logic [15:0] fft_in_im;
  logic        fft_in_last;
  logic        fft_out_valid;
  logic [15:0] fft_out_re;
  logic [15:0] fft_out_im;
  logic        fft_out_last;

  acq_rotate #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_rotate (
    .clk              (clk),
    .rst              (core_rst),
    .start            (post_start),
    .blocks_minus_one (pass_blocks),
    .nav_bits         (pass_nav_bits),
    .bit_edge         (pass_bit_edge),
    .rot_freq         (pass_rot_freq),
    .rot_rate         (pass_rot_rate),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .read_lane        (read_lane),
    .read_data        (read_data),
    .fft_valid        (fft_in_valid),
    .fft_re           (fft_in_re),
    .fft_im           (fft_in_im),
    .fft_last         (fft_in_last)
  );

  acq_fft u_fft (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .in_valid    (fft_in_valid),
    .in_re       (fft_in_re),
    .in_im       (fft_in_im),
    .in_last     (fft_in_last),
    .out_valid   (fft_out_valid),
    .out_re      (fft_out_re),
    .out_im      (fft_out_im),
    .out_last    (fft_out_last)
  );

  acq_peak u_peak (
    .clk             (clk),
    .rst             (core_rst),
    .start           (post_start),
    .in_valid        (fft_out_valid),
    .in_re           (fft_out_re),
    .in_im           (fft_out_im),
    .in_last         (fft_out_last),
    .done            (post_done),
    .peak_power      (peak_power),
    .peak_correlator (peak_correlator),
    .peak_bin        (peak_bin),
    .power_sum       (power_sum)
  );

endmodule
