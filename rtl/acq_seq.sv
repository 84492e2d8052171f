// Pass sequencer on the core clock.
// An idle core takes a synchronized start request, copies the configuration
// and checks the request again four cycles later. If it still stands we
// acknowledge, fill the tap chain, take B x 1,023 beats, flush the pipeline
// with six advances and start the post-processing. The results stay with the
// peak search, and done holds until the next pass is taken.
// After its own reset the core takes no request until the port has seen it
// go down and come up again, and it takes none while the port is in reset.
module acq_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_handshake,

  // From the register port and its reset
  input  logic        port_rst_n,
  input  logic        port_rst,
  input  logic        up_echo,

  // From the register port, held stable while the request stands
  input  logic        start_request,
  input  logic [7:0]  blocks,
  input  logic [3:0]  shift,
  input  logic [31:0] carrier_freq,
  input  logic [31:0] carrier_phase,
  input  logic [9:0]  g1_init,
  input  logic [9:0]  g2_init,
  input  logic [3:0]  tap_first,
  input  logic [3:0]  tap_second,
  input  logic [23:0] code_rate,
  input  logic [13:0] nav_bits,
  input  logic [4:0]  bit_edge,
  input  logic [23:0] rot_freq,
  input  logic [23:0] rot_rate,

  // To the register port, each through a synchronizer
  output logic        start_ack,
  output logic        core_up,
  output logic        core_ready,
  output logic        busy,
  output logic        done,
  output logic        not_started,

  // Configuration copy for the pass
  output logic [7:0]  config_copy_blocks,
  output logic [3:0]  config_copy_shift,
  output logic [31:0] config_copy_carrier_freq,
  output logic [31:0] config_copy_carrier_phase,
  output logic [9:0]  config_copy_g1_init,
  output logic [9:0]  config_copy_g2_init,
  output logic [3:0]  config_copy_tap_first,
  output logic [3:0]  config_copy_tap_second,
  output logic [23:0] config_copy_code_rate,
  output logic [13:0] config_copy_nav_bits,
  output logic [4:0]  config_copy_bit_edge,
  output logic [23:0] config_copy_rot_freq,
  output logic [23:0] config_copy_rot_rate,

  // Sample stream
  input  logic        s_axis_tvalid,
  output logic        tready,
  output logic        s_axis_tready,

  // Pipeline and post-processing
  output logic        pass_start,
  output logic        fill,
  output logic        flush,
  output logic        post_start,
  input  logic        post_done
);

  localparam int FILL_STEPS    = 65;
  localparam int FLUSH_STEPS   = 6;
  localparam int CHECK_CYCLES  = 4;
  localparam int BLOCK_BEATS   = 1023;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    FILL,
    INTEGRATE,
    FLUSH,
    POST
  } state_t;

  state_t state;

  // Start request crossing
  logic request;

  acq_sync u_sync_request (
    .clk (clk),
    .d   (start_request),
    .q   (request)
  );

  // Link with the port
  // core_up falls with our reset and rises once the port echoes it low, so
  // the port sees every reset however short. core_ready follows once the
  // port echoes it high, and only then does the port accept a START.
  logic echo;
  logic port_pin_sync;
  logic port_tree_sync;
  logic port_reset;

  acq_sync u_sync_echo (
    .clk (clk),
    .d   (up_echo),
    .q   (echo)
  );

  // The pin covers the port's reset before its tree has acted, and the tree
  // covers it until the port's logic is out of reset
  acq_sync u_sync_port_pin (
    .clk (clk),
    .d   (port_rst_n),
    .q   (port_pin_sync)
  );

  acq_sync u_sync_port_tree (
    .clk (clk),
    .d   (port_rst),
    .q   (port_tree_sync)
  );

  assign port_reset = ~port_pin_sync | port_tree_sync;

  // After our own reset the port's request and configuration may not have
  // been reset yet (both resets together, or power-up), so we take no
  // request until the port has been seen out of reset. A port reset alone
  // does not stop a take, and the check then drops the request.
  logic port_wait;

  always_ff @(posedge clk) begin
    if (rst)
      port_wait <= 1'b1;
    else if (!port_reset)
      port_wait <= 1'b0;
  end

  logic take_request;

  assign take_request = state == IDLE && request && !start_ack && core_ready && !port_wait;

  always_ff @(posedge clk) begin
    if (take_request) begin
      config_copy_blocks        <= blocks;
      config_copy_shift         <= shift;
      config_copy_carrier_freq  <= carrier_freq;
      config_copy_carrier_phase <= carrier_phase;
      config_copy_g1_init       <= g1_init;
      config_copy_g2_init       <= g2_init;
      config_copy_tap_first     <= tap_first;
      config_copy_tap_second    <= tap_second;
      config_copy_code_rate     <= code_rate;
      config_copy_nav_bits      <= nav_bits;
      config_copy_bit_edge      <= bit_edge;
      config_copy_rot_freq      <= rot_freq;
      config_copy_rot_rate      <= rot_rate;
    end
  end

  // Beat counting
  logic       handshake;
  logic [9:0] beat_count;
  logic [7:0] block_count;
  logic       last_beat;

  assign handshake = s_axis_tvalid & s_axis_tready;
  assign last_beat = beat_count == 10'(BLOCK_BEATS - 1) && block_count == config_copy_blocks;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      beat_count  <= 10'd0;
      block_count <= 8'd0;
    end else if (handshake) begin
      if (beat_count == 10'(BLOCK_BEATS - 1)) begin
        beat_count  <= 10'd0;
        block_count <= block_count + 8'd1;
      end else begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  // Pass state
  logic [6:0] step_count;
  logic       request_lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      step_count   <= 7'd0;
      request_lost <= 1'b0;
      start_ack    <= 1'b0;
      core_up      <= 1'b0;
      core_ready   <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      not_started  <= 1'b0;
      tready       <= 1'b0;
      pass_start   <= 1'b0;
      fill         <= 1'b0;
      flush        <= 1'b0;
      post_start   <= 1'b0;
    end else begin
      // While the port is in reset its echo may not yet have been clocked
      // since power-up, so core up rises only with the port out of reset
      if (!core_up && !echo && !port_reset)
        core_up <= 1'b1;
      core_ready <= core_up & echo;
      pass_start <= 1'b0;
      post_start <= 1'b0;
      if (start_ack && !request)
        start_ack <= 1'b0;

      // A port reset drops a dropped start's flag, so the port counts only new ones
      if (port_reset)
        not_started <= 1'b0;

      case (state)
        IDLE: begin
          if (take_request) begin
            state        <= CHECK;
            step_count   <= 7'd0;
            request_lost <= 1'b0;
            busy         <= 1'b1;
            done         <= 1'b0;
            not_started  <= 1'b0;
          end
        end

        // A port reset in the check drops the request. The check waits until
        // the port is out of reset, so that the port sees not_started rise.
        CHECK: begin
          if (port_reset)
            request_lost <= 1'b1;
          if (step_count != 7'(CHECK_CYCLES - 1)) begin
            step_count <= step_count + 7'd1;
          end else if (!port_reset) begin
            step_count <= 7'd0;
            if (request && !request_lost) begin
              state      <= FILL;
              start_ack  <= 1'b1;
              pass_start <= 1'b1;
              fill       <= 1'b1;
            end else begin
              state       <= IDLE;
              busy        <= 1'b0;
              not_started <= 1'b1;
            end
          end
        end

        // The stall copies turn each fill cycle into a chain step of two
        FILL: begin
          step_count <= step_count + 7'd1;
          if (step_count == 7'(FILL_STEPS - 1)) begin
            state  <= INTEGRATE;
            fill   <= 1'b0;
            tready <= 1'b1;
          end
        end

        // Ready falls on the edge that takes the last beat
        INTEGRATE: begin
          if (handshake && last_beat) begin
            state      <= FLUSH;
            step_count <= 7'd0;
            tready     <= 1'b0;
            flush      <= 1'b1;
          end
        end

        // Six flush advances, then two quiet cycles so that the last block
        // write is in before the readout opens the memories
        FLUSH: begin
          step_count <= step_count + 7'd1;
          if (step_count == 7'(FLUSH_STEPS - 1))
            flush <= 1'b0;
          if (step_count == 7'(FLUSH_STEPS + 1)) begin
            state      <= POST;
            post_start <= 1'b1;
          end
        end

        POST: begin
          if (post_done) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign s_axis_tready = tready & ~rst_handshake;

endmodule
