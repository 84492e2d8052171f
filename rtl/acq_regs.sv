// Register port on the port clock.
// A request is acknowledged for one cycle, and a write lands at the transfer.
// START raises a request to the core, and configuration writes then wait until
// the core's acknowledge arrives, so the core copies a stable configuration.
// The port follows the pass through synchronized core status and copies the
// results that the core holds while done is high. It echoes the core's up
// level back, so that the core knows the port has seen each of its resets.
module acq_regs #(
  parameter int NUM_CORRELATORS = 128
) (
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        rst_handshake,

  // The core's reset pin, unsynchronized
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // To the core, held stable while the request stands
  output logic        up_echo,
  output logic        start_request,
  output logic [7:0]  blocks,
  output logic [3:0]  shift,
  output logic [31:0] carrier_freq,
  output logic [31:0] carrier_phase,
  output logic [9:0]  g1_init,
  output logic [9:0]  g2_init,
  output logic [3:0]  tap_first,
  output logic [3:0]  tap_second,
  output logic [23:0] code_rate,
  output logic [13:0] nav_bits,
  output logic [4:0]  bit_edge,
  output logic [23:0] rot_freq,
  output logic [23:0] rot_rate,

  // From the core, unsynchronized
  input  logic        core_start_ack,
  input  logic        core_up,
  input  logic        core_ready,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_not_started,

  // Results, held by the core while done is high
  input  logic [31:0] peak_power,
  input  logic [7:0]  peak_correlator,
  input  logic [7:0]  peak_bin,
  input  logic [47:0] power_sum
);

  // Word addresses
  localparam logic [5:0] ADDR_INFO           = 6'h00;
  localparam logic [5:0] ADDR_CONTROL        = 6'h01;
  localparam logic [5:0] ADDR_STATUS         = 6'h02;
  localparam logic [5:0] ADDR_BLOCKS         = 6'h03;
  localparam logic [5:0] ADDR_SHIFT          = 6'h04;
  localparam logic [5:0] ADDR_CARRIER_FREQ   = 6'h05;
  localparam logic [5:0] ADDR_CARRIER_PHASE  = 6'h06;
  localparam logic [5:0] ADDR_CODE_INIT      = 6'h07;
  localparam logic [5:0] ADDR_CODE_TAPS      = 6'h08;
  localparam logic [5:0] ADDR_CODE_RATE      = 6'h09;
  localparam logic [5:0] ADDR_NAV_BITS       = 6'h0a;
  localparam logic [5:0] ADDR_BIT_EDGE       = 6'h0b;
  localparam logic [5:0] ADDR_ROT_FREQ       = 6'h0c;
  localparam logic [5:0] ADDR_ROT_RATE       = 6'h0d;
  localparam logic [5:0] ADDR_PEAK_POWER     = 6'h10;
  localparam logic [5:0] ADDR_PEAK_INDEX     = 6'h11;
  localparam logic [5:0] ADDR_POWER_SUM_LOW  = 6'h12;
  localparam logic [5:0] ADDR_POWER_SUM_HIGH = 6'h13;

  // Core status crossings
  logic ack_sync;
  logic up_sync;
  logic ready_sync;
  logic busy_sync;
  logic done_sync;
  logic not_started_sync;

  acq_sync u_sync_ack (
    .clk (reg_clk),
    .d   (core_start_ack),
    .q   (ack_sync)
  );

  acq_sync u_sync_up (
    .clk (reg_clk),
    .d   (core_up),
    .q   (up_sync)
  );

  acq_sync u_sync_ready (
    .clk (reg_clk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  acq_sync u_sync_busy (
    .clk (reg_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  acq_sync u_sync_done (
    .clk (reg_clk),
    .d   (core_done),
    .q   (done_sync)
  );

  acq_sync u_sync_not_started (
    .clk (reg_clk),
    .d   (core_not_started),
    .q   (not_started_sync)
  );

  // A port reset that sees the core's reset pin low leaves the port taking
  // no core status until it has seen the pin high. At power-up the core's
  // status, and the synchronizers here that follow it, are unknown until the
  // core's reset has acted, which may be after the port has left its own
  // reset; with the pin seen high the core's reset has acted and the
  // synchronizers hold known values. While it waits, the port sees the core
  // as down. A port reset with the pin high leaves the core's status in use.
  logic core_pin_sync;
  logic core_wait;
  logic core_seen_up;

  acq_sync u_sync_core_pin (
    .clk (reg_clk),
    .d   (core_rst_n),
    .q   (core_pin_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (rst)
      core_wait <= ~core_pin_sync;
    else if (core_pin_sync)
      core_wait <= 1'b0;
  end

  assign core_seen_up = up_sync & ~core_wait;

  // The echo and the not-started edge keep no reset, so a port reset
  // neither disturbs the link nor counts a held not_started again. Both
  // settle within a cycle, well inside the port's own reset.
  logic core_ok;
  logic done_seen;
  logic not_started_seen;
  logic done_rise;
  logic not_started_rise;

  always_ff @(posedge reg_clk) begin
    up_echo          <= up_sync;
    not_started_seen <= not_started_sync;
  end

  always_ff @(posedge reg_clk) begin
    if (rst || core_wait)
      done_seen <= 1'b0;
    else
      done_seen <= done_sync;
  end

  assign core_ok = core_seen_up & ready_sync;

  assign done_rise        = done_sync & ~done_seen & ~core_wait;
  assign not_started_rise = not_started_sync & ~not_started_seen & ~core_wait;

  // Request and acknowledge
  logic [5:0] word;
  logic       config_word;
  logic       running;
  logic       core_running;
  logic       busy_flag;
  logic       ack_q;
  logic       accept;
  logic       transfer;
  logic       write;

  assign word        = reg_addr[7:2];
  assign config_word = word >= ADDR_BLOCKS && word <= ADDR_ROT_RATE;

  // The core's own busy covers the cycle after a port reset, before running
  // is set again. up_sync can fall a cycle before busy_sync after a core
  // reset, and BUSY must fall in the cycle in which the flag is set.
  assign core_running = core_seen_up & busy_sync & ~done_sync & ~not_started_sync;
  assign busy_flag    = start_request | running | core_running;
  assign accept      = reg_req & ~ack_q & ~(reg_we & config_word & start_request);
  assign transfer    = reg_req & reg_ack;
  assign write       = transfer & reg_we;

  always_ff @(posedge reg_clk) begin
    if (rst)
      ack_q <= 1'b0;
    else
      ack_q <= accept;
  end

  assign reg_ack = ack_q & ~rst_handshake;

  // Status flags
  logic irq_enable;
  logic done_flag;
  logic refused_flag;
  logic not_started_flag;
  logic aborted_flag;
  logic start_write;
  logic status_write;

  assign start_write  = write && word == ADDR_CONTROL && reg_wdata[0];
  assign status_write = write && word == ADDR_STATUS;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      start_request    <= 1'b0;
      running          <= 1'b0;
      irq_enable       <= 1'b0;
      done_flag        <= 1'b0;
      refused_flag     <= 1'b0;
      not_started_flag <= 1'b0;
      aborted_flag     <= 1'b0;
    end else begin
      if (write && word == ADDR_CONTROL)
        irq_enable <= reg_wdata[1];

      // A flag set in the cycle of its clearing write stays set
      if (status_write) begin
        done_flag        <= done_flag & ~reg_wdata[1];
        refused_flag     <= refused_flag & ~reg_wdata[2];
        not_started_flag <= not_started_flag & ~reg_wdata[3];
        aborted_flag     <= aborted_flag & ~reg_wdata[5];
      end

      if (start_write) begin
        if (busy_flag || !core_ok)
          refused_flag <= 1'b1;
        else
          start_request <= 1'b1;
      end

      if (start_request && ack_sync) begin
        start_request <= 1'b0;
        running       <= 1'b1;
      end else if (!start_request && core_running) begin
        running <= 1'b1;
      end

      if (done_rise) begin
        running   <= 1'b0;
        done_flag <= 1'b1;
      end

      if (not_started_rise) begin
        running          <= 1'b0;
        not_started_flag <= 1'b1;
      end

      // Core reset: a pending request is dropped, a running pass is aborted
      if (!core_seen_up) begin
        start_request <= 1'b0;
        running       <= 1'b0;
        if (running)
          aborted_flag <= 1'b1;
        else if (start_request)
          not_started_flag <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (rst)
      reg_irq <= 1'b0;
    else
      reg_irq <= done_flag & irq_enable;
  end

  // Configuration
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      blocks        <= 8'h07;
      shift         <= 4'd0;
      carrier_freq  <= 32'd0;
      carrier_phase <= 32'd0;
      g1_init       <= 10'h3ff;
      g2_init       <= 10'h3ff;
      tap_first     <= 4'd2;
      tap_second    <= 4'd6;
      code_rate     <= 24'd0;
      nav_bits      <= 14'd0;
      bit_edge      <= 5'd0;
      rot_freq      <= 24'd0;
      rot_rate      <= 24'd0;
    end else if (write) begin
      case (word)
        ADDR_BLOCKS:        blocks <= reg_wdata[7:0] < 8'd7 ? 8'd7 : reg_wdata[7:0];
        ADDR_SHIFT:         shift <= reg_wdata[3:0];
        ADDR_CARRIER_FREQ:  carrier_freq <= reg_wdata;
        ADDR_CARRIER_PHASE: carrier_phase <= reg_wdata;
        ADDR_CODE_INIT: begin
          g1_init <= reg_wdata[9:0];
          g2_init <= reg_wdata[25:16];
        end
        ADDR_CODE_TAPS: begin
          tap_first  <= reg_wdata[3:0];
          tap_second <= reg_wdata[11:8];
        end
        ADDR_CODE_RATE:     code_rate <= reg_wdata[23:0];
        ADDR_NAV_BITS:      nav_bits <= reg_wdata[13:0];
        ADDR_BIT_EDGE:      bit_edge <= reg_wdata[4:0] > 5'd19 ? 5'd19 : reg_wdata[4:0];
        ADDR_ROT_FREQ:      rot_freq <= reg_wdata[23:0];
        ADDR_ROT_RATE:      rot_rate <= reg_wdata[23:0];
        default: ;
      endcase
    end
  end

  // Result copies, taken while the core holds done
  logic [31:0] result_copy_peak_power;
  logic [7:0]  result_copy_peak_correlator;
  logic [7:0]  result_copy_peak_bin;
  logic [47:0] result_copy_power_sum;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      result_copy_peak_power      <= 32'd0;
      result_copy_peak_correlator <= 8'd0;
      result_copy_peak_bin        <= 8'd0;
      result_copy_power_sum       <= 48'd0;
    end else if (done_rise) begin
      result_copy_peak_power      <= peak_power;
      result_copy_peak_correlator <= peak_correlator;
      result_copy_peak_bin        <= peak_bin;
      result_copy_power_sum       <= power_sum;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (word)
      ADDR_INFO:           read_value = 32'(NUM_CORRELATORS);
      ADDR_CONTROL:        read_value = {30'd0, irq_enable, 1'b0};
      ADDR_STATUS:         read_value = {26'd0, aborted_flag, core_ok, not_started_flag,
                                         refused_flag, done_flag, busy_flag};
      ADDR_BLOCKS:         read_value = {24'd0, blocks};
      ADDR_SHIFT:          read_value = {28'd0, shift};
      ADDR_CARRIER_FREQ:   read_value = carrier_freq;
      ADDR_CARRIER_PHASE:  read_value = carrier_phase;
      ADDR_CODE_INIT:      read_value = {6'd0, g2_init, 6'd0, g1_init};
      ADDR_CODE_TAPS:      read_value = {20'd0, tap_second, 4'd0, tap_first};
      ADDR_CODE_RATE:      read_value = {8'd0, code_rate};
      ADDR_NAV_BITS:       read_value = {18'd0, nav_bits};
      ADDR_BIT_EDGE:       read_value = {27'd0, bit_edge};
      ADDR_ROT_FREQ:       read_value = {8'd0, rot_freq};
      ADDR_ROT_RATE:       read_value = {8'd0, rot_rate};
      ADDR_PEAK_POWER:     read_value = result_copy_peak_power;
      ADDR_PEAK_INDEX:     read_value = {8'd0, result_copy_peak_bin, 8'd0, result_copy_peak_correlator};
      ADDR_POWER_SUM_LOW:  read_value = result_copy_power_sum[31:0];
      ADDR_POWER_SUM_HIGH: read_value = {16'd0, result_copy_power_sum[47:32]};
      default:             read_value = 32'd0;
    endcase
  end

  logic [31:0] rdata_q;

  always_ff @(posedge reg_clk) begin
    if (rst)
      rdata_q <= 32'd0;
    else if (accept && !reg_we)
      rdata_q <= read_value;
    else
      rdata_q <= 32'd0;
  end

  assign reg_rdata = rdata_q & {32{~rst_handshake}};

endmodule
