`timescale 1ns/1ps

// Self-checking top-level testbench of the acquisition engine
module acq_engine_tb;

  import acq_model_pkg::*;
  import acq_stimulus_pkg::*;

  // Clocks

  real clock_period_ns = 0.680;
  real port_period_ns = 5.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  // In the gap_cost run the core clock is locked to the port clock instead:
  // seven core cycles to each port cycle of 5 ns, at a fixed phase, so that
  // both crossings take a fixed number of core cycles. The port clock stays
  // at the 5 ns of the specification and the core runs at 5/7 ns (1.4 GHz),
  // below its 1.47 GHz limit. 5/7 ns is no whole number of picoseconds, so
  // each port cycle sets the core edges anew from its own rising edge: the
  // first core edge comes a quarter core cycle after it, and the pattern of
  // rounding repeats in every port cycle. Before the first port edge clk
  // stays low.
  localparam int LOCK_RATIO = 7;
  bit clocks_locked = 1'b0;

  initial begin : core_clock
    string test;
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    if ($value$plusargs("test=%s", test) && test == "gap_cost") begin
      clocks_locked = 1'b1;
      clock_period_ns = port_period_ns / LOCK_RATIO;
      forever begin
        realtime port_edge;
        @(posedge reg_clk);
        port_edge = $realtime;
        for (int k = 0; k < 2 * LOCK_RATIO; k++) begin
          #(port_edge + (real'(k) + 0.5) * clock_period_ns / 2.0 - $realtime);
          clk = ~clk;
        end
      end
    end
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  // The port clock starts 1.37 ns late, so that at 680 ps its edges never
  // meet an edge of clk and the phase between them walks through the cycle.
  initial begin : port_clock
    #1.37;
    forever #(port_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // Design

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  acq_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings and reporting

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int num_correlators = 0;
  bit monitors_on = 1'b0;
  acq_model model;
  random_source rng;
  random_source filler;
  random_source port_filler;

  // Messages stop after the first 40 errors, the count goes on
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns (%s, seed %0d): %s", $realtime, test_name, seed, message);
    if (errors == 40) $display("further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Watchdog, armed by each test in nanoseconds of simulated time
  real watchdog_ns = 0.0;

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_bench();
  end

  // Core-side monitor

  typedef enum {PASS_IDLE, PASS_ARMED, PASS_INTEGRATING, PASS_DRAINING} pass_state_t;

  pass_state_t pass_state = PASS_IDLE;
  longint clock_count = 0;
  int pass_beats = 0;
  int beats_taken = 0;
  bit [15:0] taken_beats[$];
  longint start_cycle = 0;
  longint ready_cycle = 0;
  longint last_beat_cycle = 0;
  longint bubble_cycles = 0;
  int core_reset_edges = 0;
  bit handshake = 1'b0;
  realtime clk_edge_time = 0.0;

  always @(posedge clk) begin : core_monitor
    clock_count++;
    clk_edge_time = $realtime;
    handshake = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (monitors_on) check_stream();
  end

  // Every check here looks at the values before the edge. From the third edge
  // of a core reset on, the synchronized reset has reached the logic. With
  // test_mode set the synchronizers are bypassed and rst_n masks the port at
  // once, so the first edge counts.
  function automatic void check_stream();
    if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
      fail("s_axis_tready is unknown");

    if (core_reset_edges >= (test_mode ? 1 : 3)) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high at clk edge %0d of a core reset", core_reset_edges));
      if (pass_state != PASS_IDLE) note("pass ended by the core reset");
      pass_state = PASS_IDLE;
      return;
    end

    case (pass_state)
      PASS_IDLE:
        if (s_axis_tready === 1'b1) fail("s_axis_tready high while no pass is integrating");
      PASS_ARMED:
        if (s_axis_tready === 1'b1) begin
          pass_state = PASS_INTEGRATING;
          ready_cycle = clock_count;
          note($sformatf("s_axis_tready rose %0d cycles after START", ready_cycle - start_cycle));
          if (ready_cycle - start_cycle < 65)
            fail($sformatf("s_axis_tready rose %0d cycles after START, before a 65-step fill could end",
                           ready_cycle - start_cycle));
        end
      PASS_INTEGRATING:
        if (s_axis_tready !== 1'b1 && rst_n)
          fail($sformatf("s_axis_tready fell after %0d of %0d beats", beats_taken, pass_beats));
      PASS_DRAINING:
        if (s_axis_tready !== 1'b0) fail("s_axis_tready high after the last beat of the pass");
    endcase

    if (handshake) begin
      beats_taken++;
      taken_beats.push_back(s_axis_tdata);
      if (pass_state == PASS_INTEGRATING && beats_taken == pass_beats) begin
        pass_state = PASS_DRAINING;
        last_beat_cycle = clock_count;
      end
    end else if (pass_state == PASS_INTEGRATING && s_axis_tready === 1'b1) begin
      bubble_cycles++;
    end
  endfunction

  always @(s_axis_tready)
    if (monitors_on && !test_mode && $realtime != clk_edge_time)
      fail("s_axis_tready changed between clk edges");

  // Cycles with s_axis_tready high, for the runs in which no pass may start.
  // Before the first checks are on, power_up_watch counts every edge from
  // the third of the first core reset at which s_axis_tready is not low.
  int ready_cycles = 0;
  bit power_up_watch = 1'b0;
  bit powered_up_core_first = 1'b0;
  int power_up_ready = 0;

  always @(posedge clk) begin : ready_counter
    if (monitors_on && s_axis_tready === 1'b1) ready_cycles++;
    if (power_up_watch && s_axis_tready !== 1'b0) power_up_ready++;
  end

  // Stream source

  typedef struct {
    bit [15:0] data;
    int gap;
  } beat_t;

  beat_t offer_queue[$];
  bit offering = 1'b0;
  bit source_eager = 1'b0;

  // A beat once offered stays until it is taken. With source_eager set the
  // source keeps TVALID high with filler beats whenever nothing is queued.
  // The beat is driven with <=, so that every simulator orders it after the
  // logic that reacts to the same falling edge.
  always @(negedge clk) begin : stream_source
    if (offering && handshake) begin
      void'(offer_queue.pop_front());
      offering = 1'b0;
    end
    if (!offering) begin
      if (offer_queue.size() == 0 && source_eager) begin
        beat_t beat;
        beat.data = filler.word();
        beat.gap = 0;
        offer_queue.push_back(beat);
      end
      if (offer_queue.size() > 0) begin
        if (offer_queue[0].gap > 0) offer_queue[0].gap--;
        else offering = 1'b1;
      end
    end
    s_axis_tvalid <= offering;
    s_axis_tdata <= offering ? offer_queue[0].data : filler.word();
  end

  // Drops the queued beats but the one on offer, which must stay until taken
  function automatic void flush_source();
    while (offer_queue.size() > (offering ? 1 : 0)) void'(offer_queue.pop_back());
  endfunction

  // Gap pattern of a pass: random single gaps and short runs, and forced gaps
  // at block ends and just before the last beat
  typedef struct {
    int percent;
    int longest;
    bit at_block_ends;
  } gap_policy_t;

  localparam gap_policy_t NO_GAPS = '{0, 0, 1'b0};

  function automatic int gap_before(gap_policy_t policy, int index, int total);
    int position = index % BEATS_PER_BLOCK;
    if (policy.at_block_ends && index > 0 &&
        (position == 0 || position == BEATS_PER_BLOCK - 1 || index == total - 1))
      return 1 + rng.below(3);
    if (policy.percent > 0 && rng.below(100) < policy.percent)
      return (rng.below(4) == 0) ? 1 + rng.below(policy.longest) : 1;
    return 0;
  endfunction

  function automatic void queue_beats(bit [15:0] beats[$], gap_policy_t policy);
    foreach (beats[i]) begin
      beat_t beat;
      beat.data = beats[i];
      beat.gap = gap_before(policy, i, beats.size());
      offer_queue.push_back(beat);
    end
  endfunction

  // Register-port monitor

  int port_reset_edges = 0;
  int port_release_edges = 0;
  bit ack_before = 1'b0;
  realtime reg_clk_edge_time = 0.0;

  always @(posedge reg_clk) begin : port_monitor
    reg_clk_edge_time = $realtime;
    port_reset_edges = reg_rst_n ? 0 : port_reset_edges + 1;
    port_release_edges = reg_rst_n ? port_release_edges + 1 : 0;
    if (monitors_on) check_port();
    ack_before = (reg_ack === 1'b1);
  end

  function automatic void check_port();
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack is unknown");
    if (reg_irq !== 1'b0 && reg_irq !== 1'b1) fail("reg_irq is unknown");
    if (reg_ack !== 1'b1 && reg_rdata !== 32'b0)
      fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
    if (reg_ack === 1'b1) begin
      if (port_reset_edges >= (test_mode ? 1 : 3))
        fail($sformatf("reg_ack high at reg_clk edge %0d of a port reset", port_reset_edges));
      if (reg_rst_n && !test_mode && port_release_edges <= 2)
        fail($sformatf("reg_ack high %0d reg_clk edges after the port reset ended", port_release_edges));
      if (!reg_req) fail("reg_ack high without a request");
      if (ack_before) fail("reg_ack high in two cycles in a row");
    end
  endfunction

  always @(reg_ack or reg_rdata or reg_irq)
    if (monitors_on && !test_mode && $realtime != reg_clk_edge_time)
      fail("a register-port output changed between reg_clk edges");

  // NOT_STARTED against BUSY. The port clears BUSY in the cycle in which it
  // sets NOT_STARTED, so no STATUS read may show NOT_STARTED newly set with
  // BUSY at 1. status_before holds the flags of the last STATUS read, as a
  // W1C write or a port reset has left them since. A START written after a
  // dropped start that no read saw would pair the two legally, so START
  // leaves nothing to compare with.
  bit [31:0] status_before = '0;
  bit status_before_known = 1'b0;

  always @(posedge reg_clk) begin : status_monitor
    if (!monitors_on) begin
      status_before_known = 1'b0;
    end else if (reg_rst_n !== 1'b1) begin
      status_before = '0;
      status_before_known = 1'b1;
    end else if (reg_ack === 1'b1 && reg_req === 1'b1) begin
      if (reg_we === 1'b0 && reg_addr[7:2] == ADDR_STATUS[7:2]) begin
        if (status_before_known && !status_before[3] && reg_rdata[3] && reg_rdata[0])
          fail($sformatf("STATUS reads %h, NOT_STARTED newly set with BUSY at 1 (the read before gave %h)",
                         reg_rdata, status_before));
        status_before = reg_rdata;
        status_before_known = 1'b1;
      end else if (reg_we === 1'b1 && reg_addr[7:2] == ADDR_STATUS[7:2]) begin
        status_before &= ~reg_wdata;
      end else if (reg_we === 1'b1 && reg_addr[7:2] == ADDR_CONTROL[7:2] && reg_wdata[0]) begin
        status_before_known = 1'b0;
      end
    end
  end

  // Register-port driver

  typedef struct {
    bit write;
    bit [7:0] address;
    bit [31:0] data;
  } port_request_t;

  port_request_t port_requests[$];
  int port_issued = 0;
  int port_completed = 0;
  event port_done;
  bit [31:0] port_read_data = '0;
  int port_latency = 0;
  realtime transfer_time = 0.0;
  longint transfer_cycle = 0;
  int normal_latency = 2;
  pass_config_t shadow;
  bit irq_enable = 1'b0;

  // One process owns the port, so that the access code is not repeated at
  // every call. A request is raised at a falling edge and held until the
  // rising edge at which reg_ack is high. The next request follows at the
  // next falling edge, or reg_req drops there.
  initial begin : port_server
    port_request_t request;
    forever begin
      @(negedge reg_clk);
      if (port_requests.size() == 0) begin
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_wdata = port_filler.word();
      end else begin
        request = port_requests.pop_front();
        reg_req = 1'b1;
        reg_we = request.write;
        reg_addr = request.address;
        reg_wdata = request.write ? request.data : port_filler.word();
        port_latency = 0;
        do begin
          @(posedge reg_clk);
          port_latency++;
        end while (reg_ack !== 1'b1 && port_latency < 1000);
        if (port_latency >= 1000) fail($sformatf("no reg_ack for address %h", request.address));
        port_read_data = reg_rdata;
        transfer_time = $realtime;
        transfer_cycle = clock_count;
        if (request.write && is_config_address(request.address))
          write_config(shadow, request.address, request.data);
        if (request.write && {request.address[7:2], 2'b00} == ADDR_CONTROL)
          irq_enable = request.data[1];
        port_completed++;
        ->port_done;
      end
    end
  end

  // Returns at the rising edge of the transfer
  task automatic port_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, output int latency);
    int ticket = ++port_issued;
    port_requests.push_back('{write, address, data});
    while (port_completed < ticket) @(port_done);
    read_data = port_read_data;
    latency = port_latency;
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    int latency;
    port_access(1'b1, address, data, unused, latency);
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    int latency;
    port_access(1'b0, address, 32'b0, data, latency);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_status(bit [31:0] expected, string what);
    expect_register(ADDR_STATUS, expected, $sformatf("%s, STATUS", what));
  endtask

  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit_ns, string what);
    bit [31:0] status;
    realtime deadline = $realtime + limit_ns;
    do begin
      read_register(ADDR_STATUS, status);
    end while ((status & mask) != value && $realtime < deadline);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS stayed %h (wanted %h under mask %h)", what, status, value, mask));
  endtask

  task automatic clear_status(bit [31:0] bits);
    write_register(ADDR_STATUS, bits);
  endtask

  task automatic wait_port_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic wait_clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // Returns at the falling edge after the monitor has counted the beats
  task automatic wait_beats(int count, int limit);
    int guard = 0;
    while (beats_taken < count && guard < limit) begin
      @(negedge clk);
      guard++;
    end
    if (beats_taken < count) fail($sformatf("only %0d of %0d beats taken", beats_taken, count));
  endtask

  // Configuration

  task automatic program_config(pass_config_t cfg, bit [7:0] left_out = 8'hFF);
    for (int address = ADDR_BLOCKS; address <= ADDR_ROT_RATE; address += 4)
      if (8'(address) != left_out) write_register(8'(address), config_value(cfg, 8'(address)));
  endtask

  task automatic expect_config(pass_config_t expected, string what);
    for (int address = ADDR_BLOCKS; address <= ADDR_ROT_RATE; address += 4)
      expect_register(8'(address), config_value(expected, 8'(address)), what);
  endtask

  // G2 taps of PRN 1 to 10 (IS-GPS-200, Table 3-Ia)
  localparam int PRN_TAPS[10][2] = '{'{2, 6}, '{3, 7}, '{4, 8}, '{5, 9}, '{1, 9},
                                     '{2, 10}, '{1, 8}, '{2, 9}, '{3, 10}, '{2, 3}};

  // Satellite at a random code phase and Doppler. The NCO is set a whole
  // number of 3.9 Hz bins away from the Doppler.
  real nco_offset_hz = 0.0;

  function automatic satellite random_satellite();
    satellite sat = new();
    int prn = rng.below(10);
    sat.tap1 = PRN_TAPS[prn][0];
    sat.tap2 = PRN_TAPS[prn][1];
    sat.correlator = 2 + rng.below(num_correlators - 4);
    sat.doppler_hz = real'(rng.below(8001)) - 4000.0;
    sat.carrier_phase = rng.uniform() * 2.0 * PI;
    sat.nav_bits = rng.word();
    sat.bit_edge = rng.below(20);
    nco_offset_hz = 3.90625 * real'(rng.below(41) - 20);
    return sat;
  endfunction

  function automatic pass_config_t satellite_config(satellite sat, int blocks, int shift);
    pass_config_t cfg = default_config();
    cfg.blocks = stored_value(ADDR_BLOCKS, blocks - 1);
    cfg.shift = stored_value(ADDR_SHIFT, shift);
    cfg.carrier_freq = sat.carrier_freq_word(sat.doppler_hz - nco_offset_hz);
    cfg.carrier_phase = rng.word();
    cfg.code_init = sat.code_init_word();
    cfg.code_taps = sat.code_taps_word();
    cfg.code_rate = stored_value(ADDR_CODE_RATE, sat.code_rate_word());
    cfg.nav_bits = stored_value(ADDR_NAV_BITS, sat.nav_bits);
    cfg.bit_edge = stored_value(ADDR_BIT_EDGE, sat.bit_edge);
    return cfg;
  endfunction

  function automatic int expected_bin(pass_config_t cfg);
    real rotation_hz = real'(signed'(cfg.rot_freq[23:0])) * 1000.0 / 16777216.0;
    int bin_count = round_real((nco_offset_hz - rotation_hz) / 3.90625);
    return (bin_count % POINTS + POINTS) % POINTS;
  endfunction

  // Pass control

  pass_config_t pass_config;
  pass_result_t last_result;
  longint irq_cycle = 0;
  longint pass_overhead = 0;
  longint drain_cycles = 0;

  // START is written with IRQ_ENABLE as given. The pass is armed at the
  // transfer, with the configuration that the registers hold then.
  task automatic start_pass(bit with_irq);
    bit [31:0] unused;
    int latency;
    port_access(1'b1, ADDR_CONTROL, CONTROL_START | (with_irq ? CONTROL_IRQ_ENABLE : 32'b0), unused, latency);
    pass_config = shadow;
    pass_beats = blocks_per_pass(pass_config) * BEATS_PER_BLOCK;
    beats_taken = 0;
    taken_beats.delete();
    bubble_cycles = 0;
    start_cycle = transfer_cycle;
    pass_state = PASS_ARMED;
  endtask

  function automatic int pass_limit_ns(pass_config_t cfg);
    return int'(real'(blocks_per_pass(cfg) * BEATS_PER_BLOCK * 4 + 60000) * clock_period_ns) + 20000;
  endfunction

  // Waits for the end of the armed pass, on reg_irq if it is enabled and
  // otherwise on DONE, and prints the pass overhead when it can be measured
  task automatic wait_pass_done(string label);
    realtime deadline = $realtime + pass_limit_ns(pass_config);
    if (irq_enable) begin
      do @(posedge reg_clk);
      while (reg_irq !== 1'b1 && $realtime < deadline);
      if (reg_irq !== 1'b1) begin
        fail($sformatf("%s: no reg_irq after %0d beats of %0d", label, beats_taken, pass_beats));
        return;
      end
      irq_cycle = clock_count;
      pass_overhead = irq_cycle - start_cycle - pass_beats - bubble_cycles;
      drain_cycles = irq_cycle - last_beat_cycle;
      $display("FIGURE pass_overhead_cycles %0d", pass_overhead);
      note($sformatf("%s: %0d blocks, %0d bubbles, fill %0d cycles, last beat to reg_irq %0d cycles",
                     label, blocks_per_pass(pass_config), bubble_cycles, ready_cycle - start_cycle, drain_cycles));
    end else begin
      wait_status(STATUS_DONE, STATUS_DONE, pass_limit_ns(pass_config), label);
    end
    if (pass_state != PASS_DRAINING)
      fail($sformatf("%s: done after %0d of %0d beats", label, beats_taken, pass_beats));
    pass_state = PASS_IDLE;
  endtask

  // Reads the four results and compares them with the model run on the beats
  // that the engine took
  task automatic check_results(string label);
    pass_result_t expected;
    bit [31:0] power;
    bit [31:0] index;
    bit [31:0] sum_low;
    bit [31:0] sum_high;
    if (taken_beats.size() != pass_beats) begin
      fail($sformatf("%s: %0d beats recorded for a pass of %0d", label, taken_beats.size(), pass_beats));
      return;
    end
    expected = model.run_pass(pass_config, taken_beats);
    last_result = expected;
    read_register(ADDR_PEAK_POWER, power);
    read_register(ADDR_PEAK_INDEX, index);
    read_register(ADDR_POWER_SUM_LOW, sum_low);
    read_register(ADDR_POWER_SUM_HIGH, sum_high);
    compare(label, "PEAK_POWER", expected.peak_power, power);
    compare(label, "PEAK_INDEX", peak_index_value(expected), index);
    compare(label, "POWER_SUM_LOW", expected.power_sum[31:0], sum_low);
    compare(label, "POWER_SUM_HIGH", {16'b0, expected.power_sum[47:32]}, sum_high);
    note($sformatf("%s: model peak %0d at correlator %0d bin %0d, power sum %0d",
                   label, expected.peak_power, expected.correlator, expected.bin, expected.power_sum));
  endtask

  function automatic void compare(string label, string field, bit [31:0] expected, bit [31:0] actual);
    if (actual !== expected)
      fail($sformatf("%s: %s is %h (%0d), model %h (%0d)", label, field, actual, actual, expected, expected));
  endfunction

  task automatic expect_results(pass_result_t expected, string what);
    expect_register(ADDR_PEAK_POWER, expected.peak_power, what);
    expect_register(ADDR_PEAK_INDEX, peak_index_value(expected), what);
    expect_register(ADDR_POWER_SUM_LOW, expected.power_sum[31:0], what);
    expect_register(ADDR_POWER_SUM_HIGH, {16'b0, expected.power_sum[47:32]}, what);
  endtask

  function automatic pass_result_t zero_result();
    pass_result_t result;
    result.peak_power = 0;
    result.correlator = 0;
    result.bin = 0;
    result.power_sum = 0;
    return result;
  endfunction

  // Checks that the model sees the satellite where it was put
  function automatic void check_detection(satellite sat, pass_config_t cfg, string label, bit with_bin = 1'b1);
    int bin_error = (last_result.bin - expected_bin(cfg) + POINTS) % POINTS;
    if (last_result.correlator < sat.correlator - 1 || last_result.correlator > sat.correlator + 1 ||
        (with_bin && bin_error > 2 && bin_error < POINTS - 2))
      fail($sformatf("%s: satellite at correlator %0d bin %0d, model peak at %0d bin %0d",
                     label, sat.correlator, expected_bin(cfg), last_result.correlator, last_result.bin));
  endfunction

  // Only configuration writes wait for the START window to close, so a read
  // of a configuration register right after START is answered as usual
  int window_reads = 0;

  task automatic read_in_start_window(string label);
    bit [7:0] address;
    bit [31:0] value;
    int latency;
    address = 8'(ADDR_BLOCKS + 4 * (window_reads % 11));
    window_reads++;
    port_access(1'b0, address, 32'b0, value, latency);
    if (latency != normal_latency)
      fail($sformatf("%s: read of %h in the START window acknowledged after %0d reg_clk edges, not %0d",
                     label, address, latency, normal_latency));
    if (value !== config_value(shadow, address))
      fail($sformatf("%s: register %h reads %h in the START window, expected %h",
                     label, address, value, config_value(shadow, address)));
  endtask

  // Programs, starts and checks one pass of the given beats
  task automatic run_pass(pass_config_t cfg, bit [15:0] beats[$], gap_policy_t policy, string label);
    program_config(cfg);
    flush_source();
    queue_beats(beats, policy);
    start_pass(1'b1);
    read_in_start_window(label);
    wait_pass_done(label);
    check_results(label);
    clear_status(STATUS_DONE);
  endtask

  // Resets

  task automatic reset_both(real hold_ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(hold_ns);
    rst_n = 1'b1;
    #(0.17);
    reg_rst_n = 1'b1;
  endtask

  // Asserts rst_n now, checks the status seen from the port while the core
  // is in reset and after it, and leaves the core ready
  task automatic core_reset_pulse(bit pass_running, string label);
    bit [31:0] status;
    rst_n = 1'b0;
    source_eager = 1'b1;
    #(30.0);
    read_register(ADDR_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_CORE_READY)) != 0)
      fail($sformatf("%s: STATUS %h during the core reset, BUSY and CORE_READY should be 0", label, status));
    if (pass_running && !(status & STATUS_ABORTED))
      fail($sformatf("%s: ABORTED not set during the core reset (STATUS %h)", label, status));
    #(10.0);
    rst_n = 1'b1;
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500, {label, ", CORE_READY after the core reset"});
    expect_status(STATUS_CORE_READY | (pass_running ? STATUS_ABORTED : 32'b0), {label, ", after the core reset"});
    source_eager = 1'b0;
    flush_source();
    pass_state = PASS_IDLE;
  endtask

  // Tests

  // Stimulus, model and bench checks without traffic
  task automatic test_model();
    bit chips[CODE_LENGTH];
    string text = "";
    int re[POINTS];
    int im[POINTS];
    pass_config_t cfg;

    ca_chips(10'h3FF, 10'h3FF, 2, 6, chips);
    for (int i = 0; i < 10; i++) text = {text, chips[i] ? "1" : "0"};
    if (text != "1100100000") fail($sformatf("PRN 1 starts %s", text));

    if (format_sum(12, 3) != 2 || format_sum(-12, 3) != -1 || format_sum(2000, 3) != 127 ||
        format_sum(-2000, 3) != -128 || format_sum(-5, 0) != -5 || format_sum(-4, 3) != 0)
      fail("formatter examples");

    if (nav_bit_number(19, 0) != 0 || nav_bit_number(20, 0) != 1 || nav_bit_number(18, 19) != 0 ||
        nav_bit_number(19, 19) != 1 || nav_bit_number(255, 1) != 13)
      fail("bit numbers");

    cfg = default_config();
    model.make_tap_index(cfg, 100);
    foreach (model.tap_index[t])
      if (model.tap_index[t] != 135 + 2 * t) fail($sformatf("h(%0d) is %0d", t, model.tap_index[t]));

    // tones land in their bins, in bit-reversed order
    for (int bin = 0; bin < POINTS; bin += 23) begin
      int best = 0;
      for (int b = 0; b < POINTS; b++) begin
        real angle = 2.0 * PI * real'(bin * b) / real'(POINTS);
        re[b] = round_real(9000.0 * $cos(angle));
        im[b] = round_real(9000.0 * $sin(angle));
      end
      model.fft(re, im);
      for (int o = 1; o < POINTS; o++)
        if (re[o] * re[o] + im[o] * im[o] > re[best] * re[best] + im[best] * im[best]) best = o;
      if (bitrev8(best) != bin || re[best] < 8900)
        fail($sformatf("tone in bin %0d comes out at output %0d as %0d", bin, best, re[best]));
    end

    // zero input gives zero power. Samples (+1, +1) and (-1, -1) in turn
    // cancel in every pair at carrier phase 0.
    begin
      bit [15:0] beats[$];
      pass_result_t result;
      cfg = default_config();
      for (int t = 0; t < 8 * BEATS_PER_BLOCK; t++) beats.push_back(16'hA0A0);
      result = model.run_pass(cfg, beats);
      if (result.peak_power != 0 || result.power_sum != 0)
        fail($sformatf("zero input gives power %0d, sum %0d", result.peak_power, result.power_sum));
    end

    // satellites at even and odd code phases, with code Doppler and bit edges
    for (int trial = 0; trial < 4; trial++) begin
      bit [15:0] beats[$];
      satellite sat = random_satellite();
      sat.amplitude = 0.15;
      sat.correlator += trial % 2;
      cfg = satellite_config(sat, 8 + 12 * trial, 3);
      if (trial == 3) cfg.rot_freq = stored_value(ADDR_ROT_FREQ, 24'(-2 * 65536));
      sat.make_beats(rng, blocks_per_pass(cfg), beats);
      last_result = model.run_pass(cfg, beats);
      note($sformatf("satellite %0d: correlator %0d bin %0d, model %0d bin %0d power %0d",
                     trial, sat.correlator, expected_bin(cfg), last_result.correlator, last_result.bin,
                     last_result.peak_power));
      check_detection(sat, cfg, $sformatf("satellite %0d", trial));
    end
  endtask

  // Sustained workload with random TVALID gaps
  task automatic test_workload();
    int blocks = 16;
    longint drain[2];
    for (int pass = 0; pass < 2; pass++) begin
      bit [15:0] beats[$];
      satellite sat = random_satellite();
      gap_policy_t policy = (pass == 0) ? '{5, 3, 1'b1} : '{25, 6, 1'b1};
      pass_config_t cfg = satellite_config(sat, blocks, 3);
      sat.make_beats(rng, blocks, beats);
      run_pass(cfg, beats, policy, $sformatf("workload pass %0d", pass));
      check_detection(sat, cfg, $sformatf("workload pass %0d", pass));
      drain[pass] = drain_cycles;
    end

    // The back end must not depend on the gaps. The two passes may differ by
    // the crossing of done to the port clock.
    if (drain[0] - drain[1] > port_period_ns / clock_period_ns + 1 ||
        drain[1] - drain[0] > port_period_ns / clock_period_ns + 1)
      fail($sformatf("last beat to reg_irq took %0d and %0d cycles", drain[0], drain[1]));
  endtask

  // Cost of each missing beat, cycle for cycle (gap_cost run). The clocks are
  // locked (see core_clock), so START and done cross in a fixed number of
  // core cycles. Each missing beat holds the port for exactly one cycle, and
  // from the last beat on nothing may depend on the gaps: done must follow
  // the last beat after the same number of core cycles in every pass.
  // reg_irq then rises at a port edge, and port edges come every seven core
  // cycles, so one pass shows that number only to within seven cycles. Call
  // drain the number of core cycles from the last beat to reg_irq that a
  // port edge at the best place would give. A pass shows the drain rounded
  // up to the next port edge, by an amount that the phase of its last beat
  // against the port edges sets, and that phase moves by one with each
  // bubble and with each block (1,023 beats are one more than a multiple of
  // seven).
  //
  // First, passes without gaps pin the drain to one value. The first has
  // eight blocks, and each further one has as many more blocks as puts its
  // port edge in the middle of the drains still possible, so that it halves
  // them. After the last beat the engine does the same work for any number
  // of blocks: the flush, then 256 inputs a correlator into the FFT. Then
  // each gap pattern runs on eight blocks with a trim, a run of gaps in
  // mid-block, that puts a port edge exactly one drain after its last beat.
  // reg_irq must come at that edge: one core cycle more, anywhere in the
  // pass, in the flush or in the back end, would move it a whole port cycle
  // later. Last, a pass with every kind of gap puts its port edge six cycles
  // after that, where one cycle less would move reg_irq a port cycle
  // earlier.

  typedef enum {GAPS_NONE, GAPS_SINGLE, GAPS_RUNS, GAPS_BLOCK_ENDS, GAPS_BEFORE_LAST, GAPS_ALL} gap_pattern_t;

  localparam int GAP_COST_BLOCKS = 8;
  localparam int TRIM_BEAT = 4 * BEATS_PER_BLOCK + 511;

  longint gap_cost_fill = -1;
  longint drain_low = 0;
  longint drain_high = 0;
  int gap_cost_passes = 0;

  function automatic int modulo(longint value, int base);
    return int'(((value % base) + base) % base);
  endfunction

  // Positions 3 to 1019 of a block, away from its ends
  function automatic bit mid_block(int index);
    int position = index % BEATS_PER_BLOCK;
    return position >= 3 && position <= BEATS_PER_BLOCK - 4;
  endfunction

  // Gaps before each beat of a pass. The first beat has none, so that every
  // gap is a cycle with s_axis_tready high.
  function automatic void make_gaps(gap_pattern_t pattern, int blocks, ref int gaps[$]);
    int total = blocks * BEATS_PER_BLOCK;
    gaps.delete();
    for (int i = 0; i < total; i++) gaps.push_back(0);
    if (pattern inside {GAPS_SINGLE, GAPS_ALL})
      for (int i = 1; i < total; i++)
        if (mid_block(i) && rng.below(100) < 4) gaps[i] += 1;
    if (pattern inside {GAPS_RUNS, GAPS_ALL})
      for (int run = 0; run < 3 * blocks; run++) begin
        int i;
        do i = rng.below(total); while (!mid_block(i));
        gaps[i] += 2 + rng.below(30);
      end
    // before the last beat of each block, between two blocks, and after the
    // first beat of each block
    if (pattern inside {GAPS_BLOCK_ENDS, GAPS_ALL})
      for (int i = 0; i < total; i += BEATS_PER_BLOCK) begin
        if (i > 0) begin
          gaps[i - 1] += 1 + rng.below(3);
          gaps[i] += 1 + rng.below(3);
        end
        gaps[i + 1] += 1 + rng.below(3);
      end
    if (pattern inside {GAPS_BEFORE_LAST, GAPS_ALL}) begin
      gaps[total - 1] += 1 + rng.below(12);
      gaps[total - 2] += 1 + rng.below(3);
      gaps[total - 3] += 1;
    end
  endfunction

  function automatic longint gap_sum(int gaps[$]);
    longint sum = 0;
    foreach (gaps[i]) sum += gaps[i];
    return sum;
  endfunction

  // How far a pass must be moved (in bubbles or blocks) to put a port edge
  // exactly `after` core cycles after its last beat. The last beat comes
  // fill + beats + bubbles - 1 cycles after START, and port edges come at
  // multiples of seven cycles after START.
  function automatic int shift_for(int blocks, longint bubbles, longint after);
    return modulo(-(gap_cost_fill + blocks * BEATS_PER_BLOCK + bubbles - 1 + after), LOCK_RATIO);
  endfunction

  // One pass with the given gaps and a run of trim gaps before TRIM_BEAT,
  // checked against the model. With expected at zero or more, reg_irq must
  // come exactly that many core cycles after the last beat.
  task automatic gap_cost_pass(string label, int blocks, int gaps[$], int trim, longint expected = -1);
    bit [15:0] beats[$];
    satellite sat = random_satellite();
    pass_config_t cfg;
    longint drain;
    longint phase;
    sat.amplitude = 0.12;
    cfg = satellite_config(sat, blocks, 3);
    sat.make_beats(rng, blocks, beats);
    gaps[TRIM_BEAT] += trim;
    program_config(cfg);
    flush_source();
    foreach (beats[i]) begin
      beat_t beat;
      beat.data = beats[i];
      beat.gap = gaps[i];
      offer_queue.push_back(beat);
    end
    start_pass(1'b1);
    read_in_start_window(label);
    wait_pass_done(label);
    check_results(label);
    // a few blocks fill only a few of the 256 points, so the bin is left out
    check_detection(sat, cfg, label, 1'b0);
    clear_status(STATUS_DONE);
    gap_cost_passes++;

    // the bench's own bookkeeping and the locked clocks
    if (bubble_cycles != gap_sum(gaps))
      fail($sformatf("%s: %0d bubbles counted, %0d gaps queued", label, bubble_cycles, gap_sum(gaps)));
    if ((irq_cycle - start_cycle) % LOCK_RATIO != 0)
      fail($sformatf("%s: reg_irq %0d core cycles after START, not a whole number of port cycles", label,
                     irq_cycle - start_cycle));

    // START crosses in the same number of cycles every time
    if (gap_cost_fill < 0) gap_cost_fill = ready_cycle - start_cycle;
    else if (ready_cycle - start_cycle != gap_cost_fill)
      fail($sformatf("%s: s_axis_tready rose %0d cycles after START, in the first pass after %0d", label,
                     ready_cycle - start_cycle, gap_cost_fill));

    drain = irq_cycle - last_beat_cycle;
    phase = modulo(last_beat_cycle - start_cycle, LOCK_RATIO);
    note($sformatf("gap_cost %s: %0d blocks, %0d bubbles (trim %0d), last beat at phase %0d, drain %0d, overhead %0d",
                   label, blocks, bubble_cycles, trim, phase, drain, pass_overhead));

    // A pattern pass must meet its port edge exactly. A reference pass
    // narrows the drains that every reference pass so far allows.
    if (expected >= 0) begin
      if (drain != expected) begin
        string how = drain > expected ? "later" : "earlier";
        string cost = drain > expected ? "more" : "less";
        fail($sformatf("%s: reg_irq %0d core cycles after the last beat, expected exactly %0d: done came at least one core cycle %s than without gaps, so these gaps cost %s than one cycle each",
                       label, drain, expected, how, cost));
      end
    end else begin
      if (gap_cost_passes == 1 || drain - (LOCK_RATIO - 1) > drain_low) drain_low = drain - (LOCK_RATIO - 1);
      if (gap_cost_passes == 1 || drain < drain_high) drain_high = drain;
      if (drain_low > drain_high)
        fail($sformatf("%s: no single drain fits every pass without gaps (last beat to reg_irq %0d, now between %0d and %0d)",
                       label, drain, drain_low, drain_high));
    end
  endtask

  task automatic test_gap_cost();
    int gaps[$];
    gap_pattern_t patterns[4] = '{GAPS_SINGLE, GAPS_RUNS, GAPS_BLOCK_ENDS, GAPS_BEFORE_LAST};
    string names[4] = '{"single gaps", "runs of gaps", "gaps at every block end", "gaps before the last beat"};
    longint drain;

    if (!clocks_locked) begin
      fail("gap_cost runs only with the locked clocks");
      return;
    end

    // Reference passes without gaps, the later ones with their port edge in
    // the middle of the drains still possible
    make_gaps(GAPS_NONE, GAP_COST_BLOCKS, gaps);
    gap_cost_pass("no gaps", GAP_COST_BLOCKS, gaps, 0);
    for (int reference = 0; reference < 3 && drain_low < drain_high; reference++) begin
      int blocks = GAP_COST_BLOCKS + shift_for(GAP_COST_BLOCKS, 0, drain_low + (drain_high - drain_low) / 2);
      make_gaps(GAPS_NONE, blocks, gaps);
      gap_cost_pass("no gaps", blocks, gaps, 0);
    end
    if (drain_low != drain_high) begin
      fail($sformatf("the passes without gaps leave the drain between %0d and %0d", drain_low, drain_high));
      return;
    end
    drain = drain_low;
    note($sformatf("gap_cost: drain %0d core cycles, START to s_axis_tready %0d", drain, gap_cost_fill));

    // each pattern with a port edge exactly one drain after its last beat
    foreach (patterns[i]) begin
      make_gaps(patterns[i], GAP_COST_BLOCKS, gaps);
      gap_cost_pass(names[i], GAP_COST_BLOCKS, gaps, shift_for(GAP_COST_BLOCKS, gap_sum(gaps), drain), drain);
    end

    // every kind of gap, with the port edge six cycles late
    make_gaps(GAPS_ALL, GAP_COST_BLOCKS, gaps);
    gap_cost_pass("every kind of gap, edge 6 late", GAP_COST_BLOCKS, gaps,
                  shift_for(GAP_COST_BLOCKS, gap_sum(gaps), drain + LOCK_RATIO - 1), drain + LOCK_RATIO - 1);

    note($sformatf("gap_cost: %0d passes, each with a drain of %0d core cycles and an overhead of %0d at the nearest port edge",
                   gap_cost_passes, drain, gap_cost_fill - 1 + drain));
  endtask

  // 256 blocks, a bit edge at 19 and a code rate
  task automatic test_long();
    bit [15:0] beats[$];
    satellite sat = random_satellite();
    pass_config_t cfg;
    sat.amplitude = 0.05;
    sat.doppler_hz = 3700.0;
    sat.bit_edge = 19;
    sat.nav_bits = 14'h2D6B;
    cfg = satellite_config(sat, 256, 5);
    cfg.rot_freq = stored_value(ADDR_ROT_FREQ, 24'(3 * 65536));
    cfg.rot_rate = stored_value(ADDR_ROT_RATE, 24'(-1));
    if (cfg.code_rate == 0) fail("code rate is zero");
    sat.make_beats(rng, 256, beats);
    run_pass(cfg, beats, '{1, 2, 1'b1}, "256 blocks");
    check_detection(sat, cfg, "256 blocks");
  endtask

  // TVALID held high while TREADY is low, and a saturating shift
  task automatic test_held_valid();
    bit [15:0] beats[$];
    satellite sat = random_satellite();
    pass_config_t cfg;
    pass_result_t without_last;
    sat.amplitude = 0.5;
    sat.bit_edge = 0;
    sat.first_block = 7;
    sat.last_block = 7;
    cfg = satellite_config(sat, 8, 5);
    sat.make_beats(rng, 8, beats);

    // The first beat is offered from here on, and filler beats after the
    // last, so TVALID stays high through every wait
    queue_beats(beats, NO_GAPS);
    source_eager = 1'b1;
    program_config(cfg);
    write_register(ADDR_BLOCKS, 32'd4);
    expect_register(ADDR_BLOCKS, 32'd7, "BLOCKS written with 4");
    wait_clocks(200);
    start_pass(1'b1);
    wait_pass_done("held TVALID");
    check_results("held TVALID");
    clear_status(STATUS_DONE);

    // Only the last block carries the satellite, and its sums saturate. The
    // peak shows that the block was integrated, but not its Doppler bin.
    check_detection(sat, cfg, "held TVALID", 1'b0);
    for (int t = 7 * BEATS_PER_BLOCK; t < 8 * BEATS_PER_BLOCK; t++) taken_beats[t] = taken_beats[t - 7 * BEATS_PER_BLOCK];
    without_last = model.run_pass(cfg, taken_beats);
    if (4 * longint'(without_last.peak_power) > longint'(last_result.peak_power))
      fail($sformatf("held TVALID: the peak does not rest on the last block (%0d without it, %0d with it)",
                     without_last.peak_power, last_result.peak_power));
    wait_clocks(300);
    source_eager = 1'b0;
  endtask

  // Two passes into the same words, the second shorter, then the extremes of
  // CODE_RATE
  task automatic test_two_passes();
    bit [15:0] beats[$];
    satellite sat = random_satellite();
    pass_config_t cfg;
    bit [23:0] extreme_rates[2] = '{24'h7FFFFF, 24'h800000};
    sat.amplitude = 0.1;
    cfg = satellite_config(sat, 16, 2);
    sat.make_beats(rng, 16, beats);
    run_pass(cfg, beats, '{3, 2, 1'b1}, "first pass, 16 blocks");
    check_detection(sat, cfg, "first pass, 16 blocks");

    // negative Doppler and code rate, other start states and one tap outside 1 to 10
    beats.delete();
    sat = random_satellite();
    sat.amplitude = 0.1;
    sat.doppler_hz = -3300.0;
    sat.g1_start = 10'h2A5;
    sat.g2_start = 10'h1C3;
    sat.tap2 = 13;
    cfg = satellite_config(sat, 8, 4);
    if (!cfg.code_rate[23] || !cfg.carrier_freq[31]) fail("code rate or carrier not negative");
    sat.make_beats(rng, 8, beats);
    run_pass(cfg, beats, '{3, 2, 1'b1}, "second pass, 8 blocks");
    check_detection(sat, cfg, "second pass, 8 blocks");

    // Every other step is a step of three at the largest rate and a step of
    // one at the most negative. Noise alone, so only the model is compared.
    foreach (extreme_rates[i]) begin
      beats.delete();
      sat = random_satellite();
      sat.amplitude = 0.0;
      cfg = satellite_config(sat, 8, 3);
      cfg.code_rate = stored_value(ADDR_CODE_RATE, extreme_rates[i]);
      sat.make_beats(rng, 8, beats);
      run_pass(cfg, beats, '{3, 2, 1'b1}, $sformatf("CODE_RATE %h", extreme_rates[i]));
    end
  endtask

  // Core reset alone, in mid-traffic around block starts and in the flush.
  // A point names a beat of the pass and the clk edge, counted from the one
  // that takes that beat, at which the synchronized reset reaches the logic.
  typedef struct {
    int beat;
    int edge_after;
    bit verify;
  } abort_point_t;

  task automatic test_core_reset();
    abort_point_t points[$];
    bit [15:0] beats[$];
    satellite sat = random_satellite();
    pass_config_t cfg;
    pass_result_t kept;
    int latency;
    bit [31:0] unused;

    sat.amplitude = 0.12;
    cfg = satellite_config(sat, 8, 3);
    sat.make_beats(rng, 8, beats);
    kept = zero_result();

    // Each stage of the block-start tag of block 1, the first tag of the
    // pass, and the tag that closes the last block during the flush. A full
    // pass follows where a stale tag would do most harm, in the gated group
    // registers and at the ends of the front end.
    for (int edge_after = -1; edge_after <= 6; edge_after++)
      points.push_back('{BEATS_PER_BLOCK + 1, edge_after, edge_after inside {1, 2, 3, 4, 5}});
    points.push_back('{1, 2, 1'b0});
    points.push_back('{1, 4, 1'b0});
    for (int edge_after = 1; edge_after <= 7; edge_after += 2)
      points.push_back('{8 * BEATS_PER_BLOCK, edge_after, edge_after inside {3, 5}});

    foreach (points[i]) begin
      string label = $sformatf("core reset at edge %0d after beat %0d", points[i].edge_after, points[i].beat - 1);
      int target = points[i].beat + points[i].edge_after - 2;
      program_config(cfg);
      flush_source();
      queue_beats(beats, NO_GAPS);
      start_pass(1'b1);

      // With no gaps one beat is taken at every edge, and after the last one
      // the edges are counted by hand
      wait_beats(target < pass_beats ? target : pass_beats, 100000);
      if (target > pass_beats) repeat (target - pass_beats) @(negedge clk);
      #(clock_period_ns * (0.05 + 0.05 * (i % 8)));
      core_reset_pulse(1'b1, label);
      expect_config(shadow, {label, ", configuration kept"});
      expect_results(kept, {label, ", results kept"});
      clear_status(STATUS_ABORTED);
      expect_status(STATUS_CORE_READY, {label, ", ABORTED cleared"});
      if (points[i].verify) begin
        run_pass(cfg, beats, NO_GAPS, {label, ", next pass"});
        kept = last_result;
      end
    end

    // a core reset while the start is pending drops it
    program_config(cfg);
    port_access(1'b1, ADDR_CONTROL, CONTROL_START, unused, latency);
    #(0.1);
    rst_n = 1'b0;
    #(60.0);
    rst_n = 1'b1;
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500, "CORE_READY after a reset of a pending start");
    expect_status(STATUS_CORE_READY | STATUS_NOT_STARTED, "core reset with a start pending");
    clear_status(STATUS_NOT_STARTED);

    // START while the core is in reset is refused and blocks no later write
    rst_n = 1'b0;
    wait_status(STATUS_CORE_READY, 0, 500, "CORE_READY low in the core reset");
    write_register(ADDR_CONTROL, CONTROL_START);
    expect_status(STATUS_START_REFUSED, "START in the core reset");
    port_access(1'b1, ADDR_SHIFT, 32'd6, unused, latency);
    if (latency > normal_latency) fail($sformatf("write after a refused START took %0d cycles", latency));
    expect_register(ADDR_SHIFT, 32'd6, "SHIFT written in the core reset");
    rst_n = 1'b1;
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500, "CORE_READY after the core reset");
    clear_status(STATUS_START_REFUSED);
    expect_status(STATUS_CORE_READY, "no pass after the refused START");

    // then a full pass
    run_pass(cfg, beats, '{5, 3, 1'b1}, "after the core resets");
  endtask

  // Port reset alone: in mid-pass, after done with a request in the first
  // cycle after it, and together with the core reset
  task automatic test_port_reset();
    bit [15:0] beats[$];
    satellite sat = random_satellite();
    pass_config_t cfg;
    bit [31:0] value;
    int latency;

    sat.amplitude = 0.12;
    cfg = satellite_config(sat, 8, 3);
    sat.make_beats(rng, 8, beats);

    // in mid-pass, with a read held across the reset
    program_config(cfg);
    flush_source();
    queue_beats(beats, '{5, 3, 1'b1});
    start_pass(1'b1);
    wait_beats(3 * BEATS_PER_BLOCK, 100000);
    #(1.9);
    reg_rst_n = 1'b0;
    fork
      begin
        #(42.0);
        reg_rst_n = 1'b1;
      end
    join_none
    port_access(1'b0, ADDR_INFO, 32'b0, value, latency);
    if (value != num_correlators) fail($sformatf("INFO read across the port reset gave %h", value));
    shadow = default_config();
    irq_enable = 1'b0;
    expect_config(default_config(), "port reset in mid-pass");
    expect_register(ADDR_CONTROL, 32'b0, "port reset in mid-pass, CONTROL");
    expect_results(zero_result(), "port reset in mid-pass, results");
    expect_status(STATUS_BUSY | STATUS_CORE_READY, "port reset in mid-pass");
    write_register(ADDR_CONTROL, CONTROL_IRQ_ENABLE);
    wait_pass_done("port reset in mid-pass");
    check_results("port reset in mid-pass");
    expect_status(STATUS_DONE | STATUS_CORE_READY, "pass after the port reset");

    // after done, with a request in the first cycle after the reset
    @(posedge reg_clk);
    #(0.8);
    reg_rst_n = 1'b0;
    #(31.0);
    reg_rst_n = 1'b1;
    shadow = default_config();
    irq_enable = 1'b0;
    port_access(1'b0, ADDR_INFO, 32'b0, value, latency);
    if (value != num_correlators) fail($sformatf("INFO read after the port reset gave %h", value));
    if (latency < 3) fail($sformatf("read after the port reset taken after %0d reg_clk edges", latency));
    wait_status(STATUS_DONE, STATUS_DONE, 500, "DONE again after the port reset");
    expect_results(last_result, "results copied again after the port reset");
    if (reg_irq !== 1'b0) fail("reg_irq high with IRQ_ENABLE reset");
    clear_status(STATUS_DONE);

    // both resets together leave no pass and no results
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(40.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    shadow = default_config();
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500, "CORE_READY after both resets");
    expect_status(STATUS_CORE_READY, "both resets");
    expect_results(zero_result(), "both resets, results");
  endtask

  // Port resets around the START transfer. Those that reach the logic
  // before the transfer hold the request across the reset, and the START
  // then takes the reset configuration. The others leave the request up for
  // one or two port cycles.
  task automatic start_window_case(real delay, int index, bit must_drop);
    string label = $sformatf("port reset %0.1f ns from START, clk %0.2f ns", delay, clock_period_ns);
    bit [15:0] beats[$];
    satellite sat;
    pass_config_t cfg;
    pass_config_t intended;
    bit [31:0] value;
    realtime start_edge;
    realtime reach_time = 0.0;
    realtime deadline;

    sat = random_satellite();
    sat.amplitude = 0.12;
    cfg = satellite_config(sat, 8, 1 + index);
    sat.make_beats(rng, 8, beats);
    program_config(cfg);
    flush_source();
    queue_beats(beats, NO_GAPS);
    intended = shadow;

    @(posedge reg_clk);
    start_edge = $realtime + port_period_ns * (3 + normal_latency);
    fork
      begin
        #(start_edge - $realtime + delay);
        reg_rst_n = 1'b0;
        @(posedge reg_clk);
        @(posedge reg_clk);
        reach_time = $realtime;
        #(20.0);
        reg_rst_n = 1'b1;
      end
    join_none
    wait_port_cycles(3);
    start_pass(1'b0);
    if (reach_time > 0.0 && transfer_time > reach_time) begin
      note($sformatf("%s: START held across the reset", label));
      pass_config = default_config();
    end else begin
      pass_config = intended;
    end
    pass_beats = blocks_per_pass(pass_config) * BEATS_PER_BLOCK;
    while (reg_rst_n !== 1'b1 || reach_time == 0.0) @(posedge reg_clk);
    shadow = default_config();
    irq_enable = 1'b0;

    if (must_drop && transfer_time != reach_time)
      fail($sformatf("%s: START went at %0.3f ns, the reset's second edge at %0.3f ns", label,
                     transfer_time, reach_time));

    // either the pass runs with the configuration at START, or it is not started
    deadline = $realtime + 400.0;
    do read_register(ADDR_STATUS, value);
    while (pass_state == PASS_ARMED && !(value & STATUS_NOT_STARTED) && $realtime < deadline);
    if (value & STATUS_NOT_STARTED) begin
      note($sformatf("%s: not started", label));
      wait_port_cycles(40);
      if (pass_state != PASS_ARMED) fail($sformatf("%s: NOT_STARTED, and the pass ran", label));
      expect_status(STATUS_CORE_READY | STATUS_NOT_STARTED, {label, ", not started"});
      clear_status(STATUS_NOT_STARTED);
      pass_state = PASS_IDLE;
    end else if (pass_state != PASS_ARMED) begin
      note($sformatf("%s: pass runs", label));
      if (must_drop) fail($sformatf("%s: the request fell within a core cycle of the copy, and the pass ran", label));
      wait_pass_done(label);
      expect_status(STATUS_DONE | STATUS_CORE_READY, {label, ", at the end of the pass"});
      check_results(label);
      clear_status(STATUS_DONE);
    end else begin
      fail($sformatf("%s: neither a pass nor NOT_STARTED (STATUS %h)", label, value));
      pass_state = PASS_IDLE;
    end
  endtask

  // At a core period of 4.08 ns, whose edges never meet those of reg_clk,
  // the core copies the configuration 8 to 12 ns after START. A port reset
  // whose second edge is the transfer's own has acted by the fourth, 10 ns
  // after START, which is within one core cycle of the copy, so the core's
  // check must see the request gone.
  task automatic test_start_window();
    real delays[$] = '{-11.3, -8.1, -6.0, -2.2};
    real nominal_ns = clock_period_ns;

    foreach (delays[i]) start_window_case(delays[i], i, 1'b0);

    clock_period_ns = 4.08;
    wait_port_cycles(2);
    start_window_case(-6.0, delays.size(), port_period_ns == 5.0);
    clock_period_ns = nominal_ns;
    wait_port_cycles(2);
  endtask

  // With test_mode set the reset synchronizers are bypassed: the reset pins
  // mask the ports at once, and with both pins high the engine works as usual
  task automatic test_test_mode();
    bit [15:0] beats[$];
    satellite sat = random_satellite();
    pass_config_t cfg;
    bit [31:0] value;
    int latency;

    @(negedge reg_clk);
    test_mode = 1'b1;
    wait_port_cycles(2);

    // register port with both resets released
    port_access(1'b0, ADDR_INFO, 32'b0, value, latency);
    if (value != num_correlators || latency != normal_latency)
      fail($sformatf("test mode: INFO reads %h after %0d reg_clk edges", value, latency));
    write_register(ADDR_SHIFT, 32'd5);
    write_register(ADDR_CONTROL, CONTROL_IRQ_ENABLE);
    expect_register(ADDR_SHIFT, 32'd5, "test mode");
    expect_status(STATUS_CORE_READY, "test mode");

    // A port reset in the cycle in which reg_ack is high takes reg_ack and
    // reg_rdata down before the next edge. The read is then held across the
    // reset and returns the reset value.
    fork
      port_access(1'b0, ADDR_SHIFT, 32'b0, value, latency);
      begin
        wait (reg_ack === 1'b1);
        #(1.1);
        reg_rst_n = 1'b0;
        #(0.1);
        if (reg_ack !== 1'b0 || reg_rdata !== 32'b0)
          fail($sformatf("test mode: reg_ack %b and reg_rdata %h 0.1 ns after reg_rst_n fell", reg_ack, reg_rdata));
        wait_port_cycles(4);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    shadow = default_config();
    irq_enable = 1'b0;
    if (value !== 32'b0) fail($sformatf("test mode: SHIFT read across the port reset gave %h", value));
    expect_register(ADDR_CONTROL, 32'b0, "test mode, after the port reset");

    // a request raised in the port reset waits for the release
    #(1.3);
    reg_rst_n = 1'b0;
    fork
      port_access(1'b0, ADDR_INFO, 32'b0, value, latency);
      begin
        wait_port_cycles(6);
        #(0.7);
        reg_rst_n = 1'b1;
      end
    join
    if (value != num_correlators) fail($sformatf("test mode: INFO read in the port reset gave %h", value));
    if (latency < 7) fail($sformatf("test mode: read in the port reset taken after %0d reg_clk edges", latency));

    // a core reset in mid-pass drops s_axis_tready at once
    sat.amplitude = 0.12;
    cfg = satellite_config(sat, 8, 3);
    sat.make_beats(rng, 8, beats);
    program_config(cfg);
    flush_source();
    queue_beats(beats, NO_GAPS);
    start_pass(1'b0);
    wait_beats(300, 100000);
    #(clock_period_ns * 0.2);
    rst_n = 1'b0;
    #(0.05);
    if (s_axis_tready !== 1'b0) fail("test mode: s_axis_tready high 50 ps after rst_n fell");
    core_reset_pulse(1'b1, "test mode, core reset in mid-pass");
    clear_status(STATUS_ABORTED);

    // then a whole pass, which starts with the beat left on offer
    run_pass(cfg, beats, '{5, 3, 1'b1}, "test mode");

    // back to functional settings through both resets
    @(negedge clk);
    test_mode = 1'b0;
    reset_both(45.0);
    shadow = default_config();
    irq_enable = 1'b0;
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500, "CORE_READY after test mode");
    expect_status(STATUS_CORE_READY, "after test mode");
  endtask

  // Register map, START and configuration rules, interrupt
  task automatic test_registers();
    bit [15:0] beats[$];
    satellite sat;
    pass_config_t first;
    pass_config_t second;
    pass_result_t first_result;
    bit [31:0] value;
    int latency;
    bit [7:0] unused_addresses[6] = '{8'h38, 8'h3C, 8'h50, 8'h54, 8'h80, 8'hFC};

    // reset values
    expect_register(ADDR_CONTROL, 32'b0, "reset value");
    expect_status(STATUS_CORE_READY, "reset value");
    expect_config(default_config(), "reset value");
    expect_results(zero_result(), "reset value");

    // masks and limits of every configuration register
    for (int address = ADDR_BLOCKS; address <= ADDR_ROT_RATE; address += 4) begin
      write_register(8'(address), 32'hFFFFFFFF);
      expect_register(8'(address), stored_value(8'(address), 32'hFFFFFFFF), "all ones");
      write_register(8'(address), 32'h0);
      expect_register(8'(address), stored_value(8'(address), 32'h0), "all zeros");
    end
    foreach (unused_addresses[i]) begin
      write_register(unused_addresses[i], 32'hFFFFFFFF);
      expect_register(unused_addresses[i], 32'h0, "unlisted address");
    end
    write_register(ADDR_BLOCKS, 32'd6);
    expect_register(ADDR_BLOCKS, 32'd7, "BLOCKS written with 6");
    write_register(ADDR_BLOCKS, 32'd8);
    expect_register(ADDR_BLOCKS, 32'd8, "BLOCKS written with 8");
    write_register(ADDR_BIT_EDGE, 32'd20);
    expect_register(ADDR_BIT_EDGE, 32'd19, "BIT_EDGE written with 20");
    write_register(ADDR_BIT_EDGE, 32'd18);
    expect_register(ADDR_BIT_EDGE, 32'd18, "BIT_EDGE written with 18");
    write_register(ADDR_SHIFT | 8'h3, 32'h1234_5679);
    expect_register(ADDR_SHIFT | 8'h1, 32'h9, "SHIFT through address bits 1:0");
    write_register(ADDR_INFO, 32'hFF);
    write_register(ADDR_PEAK_POWER, 32'h1234);
    expect_register(ADDR_INFO, 32'(num_correlators), "INFO after a write");
    expect_results(zero_result(), "results after writes");
    write_register(ADDR_STATUS, 32'hFFFFFFFF);
    expect_status(STATUS_CORE_READY, "STATUS after writing ones");
    write_register(ADDR_CONTROL, CONTROL_IRQ_ENABLE);
    expect_register(ADDR_CONTROL, CONTROL_IRQ_ENABLE, "CONTROL");
    write_register(ADDR_CONTROL, 32'h0);

    // first pass, IRQ_ENABLE off; a configuration write right after START
    // waits for the copy and lands for the next pass
    sat = random_satellite();
    sat.amplitude = 0.12;
    first = satellite_config(sat, 8, 2);
    sat.make_beats(rng, 8, beats);
    program_config(first);
    flush_source();
    queue_beats(beats, '{5, 3, 1'b1});
    start_pass(1'b0);
    port_access(1'b1, ADDR_SHIFT, 32'd7, value, latency);
    if (latency <= normal_latency || latency > 12)
      fail($sformatf("write in the START window acknowledged after %0d reg_clk edges", latency));
    expect_register(ADDR_SHIFT, 32'd7, "SHIFT written in the START window");
    expect_status(STATUS_BUSY | STATUS_CORE_READY, "pass running");

    // START while a pass runs, and configuration and result reads during it
    write_register(ADDR_CONTROL, CONTROL_START);
    expect_status(STATUS_BUSY | STATUS_CORE_READY | STATUS_START_REFUSED, "START while busy");
    clear_status(STATUS_START_REFUSED);
    sat = random_satellite();
    sat.amplitude = 0.12;
    second = satellite_config(sat, 9, 7);
    second.rot_freq = stored_value(ADDR_ROT_FREQ, 24'(-5 * 65536));
    second.rot_rate = stored_value(ADDR_ROT_RATE, 24'(4000));
    program_config(second, ADDR_SHIFT);
    expect_config(second, "written during a pass");
    expect_results(zero_result(), "read during the first pass");
    wait_beats(4 * BEATS_PER_BLOCK, 100000);
    write_register(ADDR_CONTROL, CONTROL_START);
    expect_status(STATUS_BUSY | STATUS_CORE_READY | STATUS_START_REFUSED, "START while integrating");
    clear_status(STATUS_START_REFUSED);
    wait_pass_done("first pass");
    if (reg_irq !== 1'b0) fail("reg_irq high with IRQ_ENABLE off");
    check_results("first pass");
    first_result = last_result;

    // interrupt follows DONE and IRQ_ENABLE one cycle late
    write_register(ADDR_CONTROL, CONTROL_IRQ_ENABLE);
    expect_irq_change(1'b1, "IRQ_ENABLE set");
    write_register(ADDR_CONTROL, 32'h0);
    expect_irq_change(1'b0, "IRQ_ENABLE cleared");
    write_register(ADDR_CONTROL, CONTROL_IRQ_ENABLE);
    expect_irq_change(1'b1, "IRQ_ENABLE set again");
    clear_status(STATUS_DONE);
    expect_irq_change(1'b0, "DONE cleared");
    expect_status(STATUS_CORE_READY, "DONE cleared");

    // second pass takes what was written during the first
    beats.delete();
    sat.make_beats(rng, 9, beats);
    flush_source();
    queue_beats(beats, '{5, 3, 1'b1});
    start_pass(1'b1);
    port_access(1'b1, ADDR_CONTROL, CONTROL_START | CONTROL_IRQ_ENABLE, value, latency);
    if (latency > normal_latency) fail($sformatf("START while pending acknowledged after %0d reg_clk edges", latency));
    expect_status(STATUS_BUSY | STATUS_CORE_READY | STATUS_START_REFUSED, "START while a start is pending");
    clear_status(STATUS_START_REFUSED);
    wait_beats(BEATS_PER_BLOCK, 100000);
    expect_results(first_result, "read during the second pass");
    wait_pass_done("second pass");
    check_results("second pass");
    check_detection(sat, second, "second pass");
    clear_status(STATUS_DONE);
    expect_irq_change(1'b0, "DONE of the second pass cleared");

    // Scan shift with random chain inputs, then both resets. Nothing is
    // judged in shift, because the chains exist only in the netlist.
    monitors_on = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (64) begin
      @(negedge clk);
      scan_in = filler.word();
    end
    scan_en = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    reset_both(45.0);
    shadow = default_config();
    irq_enable = 1'b0;
    wait_port_cycles(4);
    monitors_on = 1'b1;
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500, "CORE_READY after scan shift");
    expect_status(STATUS_CORE_READY, "after scan shift and reset");
    expect_config(default_config(), "after scan shift and reset");
    expect_results(zero_result(), "after scan shift and reset");
  endtask

  // reg_irq must keep its value at the first edge after the write and take
  // the new one at the second
  task automatic expect_irq_change(bit value, string what);
    @(posedge reg_clk);
    if (reg_irq !== !value) fail($sformatf("%s: reg_irq changed in the cycle of the write", what));
    @(posedge reg_clk);
    if (reg_irq !== value) fail($sformatf("%s: reg_irq is %b one cycle after the write", what, reg_irq));
  endtask

  // Reset crossings (reset_crossings run). Each reset here is as short as
  // the specification allows or shorter than a cycle of the other clock, so
  // that only a crossing that keeps the event until the other side has
  // seen it passes.

  // Flags that raise reg_irq while IRQ_ENABLE is set
  localparam bit [31:0] IRQ_RAISING_FLAGS = STATUS_DONE;

  // CORE_READY must read 1 again within this many reg_clk edges of the
  // release of rst_n, at the rated clocks
  localparam int CORE_READY_EDGES = 14;

  // Long enough for a wrongly started pass to raise s_axis_tready
  localparam real NO_PASS_WATCH_NS = 2000.0;

  int core_ready_most = 0;

  function automatic bit irq_due(bit [31:0] status);
    return irq_enable && (status & IRQ_RAISING_FLAGS) != 0;
  endfunction

  function automatic real phase_after(realtime moment, realtime edge_time, real period);
    real offset = moment - edge_time;
    return offset - period * $floor(offset / period);
  endfunction

  // True when a moment lies within 30 ps of a rising edge of either clock
  function automatic bit near_edge(realtime moment);
    real core_phase = phase_after(moment, clk_edge_time, clock_period_ns);
    real port_phase = phase_after(moment, reg_clk_edge_time, port_period_ns);
    return core_phase < 0.03 || core_phase > clock_period_ns - 0.03 ||
           port_phase < 0.03 || port_phase > port_period_ns - 0.03;
  endfunction

  // Holds rst_n low across exactly `edges` rising clk edges, starting at the
  // first moment from now at which neither end of the pulse is near an edge.
  // Returns the last reg_clk edge before the release.
  task automatic core_reset_for_edges(int edges, string label, output realtime port_edge_before);
    realtime length = edges * clock_period_ns;
    while (near_edge($realtime) || near_edge($realtime + length)) #(0.02);
    rst_n = 1'b0;
    #(length);
    port_edge_before = reg_clk_edge_time;
    if (core_reset_edges != edges)
      fail($sformatf("%s: bench error, rst_n low across %0d clk edges, not %0d", label, core_reset_edges, edges));
    rst_n = 1'b1;
  endtask

  // Reads STATUS back to back until it shows CORE_READY and every flag in
  // `flags`, or `limit` reg_clk edges have passed since port_edge_before.
  // Returns the last value and the reg_clk edges from the release to the
  // edge that acknowledged that read.
  task automatic poll_until_ready(realtime port_edge_before, bit [31:0] flags, int limit,
                                  output bit [31:0] status, output int edges);
    bit [31:0] wanted = STATUS_CORE_READY | flags;
    do begin
      read_register(ADDR_STATUS, status);
      edges = int'((transfer_time - port_edge_before) / port_period_ns);
    end while ((status & wanted) != wanted && edges < limit);
  endtask

  task automatic check_core_ready_edges(int edges, bit [31:0] status, bit [31:0] flags, string label);
    bit [31:0] wanted = STATUS_CORE_READY | flags;
    if ((status & wanted) != wanted) begin
      fail($sformatf("%s: STATUS reads %h %0d reg_clk edges after rst_n was released, still without CORE_READY and %h",
                     label, status, edges, flags));
      return;
    end
    if (edges > core_ready_most) core_ready_most = edges;
    if (edges > CORE_READY_EDGES)
      fail($sformatf("%s: CORE_READY read 1 again %0d reg_clk edges after rst_n was released, limit %0d",
                     label, edges, CORE_READY_EDGES));
  endtask

  // reg_irq follows the flags of a STATUS read by the next reg_clk edge
  task automatic expect_irq_for(bit [31:0] status, string label);
    @(posedge reg_clk);
    @(negedge reg_clk);
    if (reg_irq !== irq_due(status))
      fail($sformatf("%s: reg_irq is %b with STATUS %h and IRQ_ENABLE %b", label, reg_irq, status, irq_enable));
  endtask

  // Waits until `watch_from` plus NO_PASS_WATCH_NS and checks that no beat
  // was taken and s_axis_tready never rose
  task automatic expect_no_pass(realtime watch_from, int ready_before, string label);
    #(watch_from + NO_PASS_WATCH_NS - $realtime);
    if (ready_cycles != ready_before || beats_taken != 0)
      fail($sformatf("%s: a pass ran, s_axis_tready high for %0d clk cycles and %0d beats taken",
                     label, ready_cycles - ready_before, beats_taken));
  endtask

  // After a failed case both sides are brought back to idle, the port out
  // of reset first so that the core finds no request, and the flags cleared
  task automatic recover_after_failure(string label);
    note($sformatf("%s: failed, both resets to go on", label));
    source_eager = 1'b0;
    flush_source();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_port_cycles(8);
    #(1.0);
    reg_rst_n = 1'b1;
    wait_port_cycles(8);
    #(1.0);
    rst_n = 1'b1;
    shadow = default_config();
    irq_enable = 1'b0;
    pass_state = PASS_IDLE;
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 1000, {label, ", CORE_READY after both resets"});
  endtask

  // A core reset of four to six clk edges in mid-pass, placed at 24 steps
  // across a reg_clk period. Each must abort the pass, and the START that
  // follows must be accepted. That pass is the next one to be reset, and the
  // last pass of each length runs to the end against the model.
  localparam int SWEEP_STEPS = 24;

  task automatic test_short_core_resets();
    int lengths[3] = '{4, 5, 6};
    pass_config_t cfg = default_config();
    bit [31:0] status;
    int edges;
    realtime port_edge_before;

    cfg.blocks = stored_value(ADDR_BLOCKS, 7);
    cfg.shift = stored_value(ADDR_SHIFT, 3);
    program_config(cfg);
    foreach (lengths[i]) begin
      for (int step = 0; step <= SWEEP_STEPS; step++) begin
        string label = $sformatf("core reset of %0d clk edges, %0.3f ns after a reg_clk edge", lengths[i],
                                 step * port_period_ns / SWEEP_STEPS);
        int errors_before = errors;

        // the START after the last reset, or the first of this length
        if (step == SWEEP_STEPS) label = $sformatf("pass after the core resets of %0d clk edges", lengths[i]);
        flush_source();
        source_eager = 1'b1;
        start_pass(1'b1);
        expect_status(STATUS_BUSY | STATUS_CORE_READY, {label, ", after START"});
        if (step == SWEEP_STEPS) begin
          wait_pass_done(label);
          check_results(label);
          clear_status(STATUS_DONE);
          source_eager = 1'b0;
          if (errors != errors_before) recover_after_failure(label);
          break;
        end

        // in mid-pass, TVALID high
        wait_beats(20, 2000);
        @(posedge reg_clk);
        #(0.01 + step * port_period_ns / SWEEP_STEPS);
        if (pass_state != PASS_INTEGRATING) fail($sformatf("%s: bench error, no pass integrating", label));
        core_reset_for_edges(lengths[i], label, port_edge_before);

        poll_until_ready(port_edge_before, STATUS_ABORTED, 60, status, edges);
        check_core_ready_edges(edges, status, STATUS_ABORTED, label);
        if (status != (STATUS_ABORTED | STATUS_CORE_READY))
          fail($sformatf("%s: STATUS reads %h once CORE_READY is back, expected %h (ABORTED, BUSY 0)", label,
                         status, STATUS_ABORTED | STATUS_CORE_READY));
        expect_irq_for(STATUS_ABORTED, label);
        clear_status(STATUS_ABORTED);
        expect_status(STATUS_CORE_READY, {label, ", ABORTED cleared"});
        if (errors != errors_before) recover_after_failure(label);
      end
    end
    source_eager = 1'b0;
    note($sformatf("core resets in mid-pass: %0d lengths, %0d steps each", $size(lengths), SWEEP_STEPS));
  endtask

  // A core reset of 4 to 20 clk edges in the reg_clk cycle after the START
  // transfer, with TVALID high: the start is dropped and no pass runs. The
  // reset is asserted at most 1.1 ns after the transfer. It then reaches the
  // logic before the core's check, which comes at least six core cycles
  // after the transfer. A later reset meets an acknowledged start and ends
  // in ABORTED instead.
  task automatic test_core_reset_after_start();
    bit [31:0] status;
    int edges;
    realtime port_edge_before;

    for (int length = 4; length <= 20; length++) begin
      string label = $sformatf("core reset of %0d clk edges after START", length);
      int errors_before = errors;
      int ready_before;
      flush_source();
      source_eager = 1'b1;
      start_pass(1'b1);
      ready_before = ready_cycles;
      #(0.1 + (length - 4) * 1.0 / 16);
      core_reset_for_edges(length, label, port_edge_before);

      poll_until_ready(port_edge_before, STATUS_NOT_STARTED, 60, status, edges);
      check_core_ready_edges(edges, status, STATUS_NOT_STARTED, label);
      if (status != (STATUS_NOT_STARTED | STATUS_CORE_READY))
        fail($sformatf("%s: STATUS reads %h once CORE_READY is back, expected %h (NOT_STARTED, BUSY 0)", label,
                       status, STATUS_NOT_STARTED | STATUS_CORE_READY));
      expect_no_pass(port_edge_before, ready_before, label);
      expect_status(STATUS_NOT_STARTED | STATUS_CORE_READY, {label, ", after the watch"});
      expect_irq_for(STATUS_NOT_STARTED, label);
      clear_status(STATUS_NOT_STARTED);
      expect_status(STATUS_CORE_READY, {label, ", NOT_STARTED cleared"});
      if (errors != errors_before) recover_after_failure(label);
    end
    source_eager = 1'b0;
  endtask

  // Both resets at once with rst_n released first, after `core_edges` clk
  // edges, and reg_rst_n after five reg_clk cycles. The port's request and
  // configuration are not yet reset when the core leaves its reset.
  task automatic both_resets_core_first(int core_edges, string label);
    realtime core_length = core_edges * clock_period_ns;
    realtime port_length = 5 * port_period_ns;
    int errors_before = errors;
    int ready_before = ready_cycles;
    realtime core_release;
    bit [31:0] status;

    while (near_edge($realtime) || near_edge($realtime + core_length)) #(0.02);
    if (pass_state == PASS_ARMED && $realtime - transfer_time >= clock_period_ns / 2.0)
      fail($sformatf("%s: bench error, resets %0.3f ns after START", label, $realtime - transfer_time));
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #(core_length);
        rst_n = 1'b1;
      end
      begin
        #(port_length);
        reg_rst_n = 1'b1;
      end
    join
    core_release = $realtime - port_length + core_length;
    shadow = default_config();
    irq_enable = 1'b0;
    pass_state = PASS_IDLE;
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 1000, {label, ", CORE_READY after both resets"});
    expect_status(STATUS_CORE_READY, {label, ", once CORE_READY is back"});
    expect_no_pass(core_release, ready_before, label);
    expect_status(STATUS_CORE_READY, {label, ", after the watch"});
    if (errors != errors_before) recover_after_failure(label);
  endtask

  // The run's own power-up, when it released rst_n first, must leave no
  // pass and no flag
  task automatic check_power_up();
    if (!powered_up_core_first) return;
    source_eager = 1'b1;
    #(NO_PASS_WATCH_NS - $realtime);
    if (power_up_ready != 0 || ready_cycles != 0 || beats_taken != 0)
      fail($sformatf("power-up with rst_n released first: s_axis_tready not low at %0d clk edges before the checks, high at %0d after, %0d beats taken",
                     power_up_ready, ready_cycles, beats_taken));
    expect_status(STATUS_CORE_READY, "power-up with rst_n released first");
    source_eager = 1'b0;
    flush_source();
  endtask

  // Both resets with rst_n released first: within half a clk cycle of a
  // START transfer, then from idle as at power-up
  task automatic test_resets_core_first();
    source_eager = 1'b1;
    for (int core_edges = 5; core_edges <= 8; core_edges++) begin
      for (int delay = 0; delay < 2; delay++) begin
        flush_source();
        start_pass(1'b1);
        #(0.04 + 0.14 * delay);
        both_resets_core_first(core_edges, $sformatf("both resets %0.2f ns after START, rst_n %0d clk edges",
                                                     0.04 + 0.14 * delay, core_edges));
      end
      expect_config(default_config(), "both resets after START, configuration");
    end
    for (int core_edges = 5; core_edges <= 12; core_edges++) begin
      flush_source();
      @(posedge reg_clk);
      #(0.7 * core_edges);
      both_resets_core_first(core_edges, $sformatf("both resets from idle, rst_n %0d clk edges", core_edges));
    end
    source_eager = 1'b0;
    flush_source();
  endtask

  // Port resets with the core clock between 6 and 12 ns, so that a start is
  // dropped at the core's check. After a dropped start the core keeps its
  // not-started level, and a port reset must not count it again.
  task automatic port_reset_after_dropped_start(real period_ns, int port_cycles);
    string label = $sformatf("clk %0.1f ns, port reset of %0d reg_clk cycles", period_ns, port_cycles);
    real nominal_ns = clock_period_ns;
    int errors_before = errors;
    int ready_before;
    realtime start_edge;
    bit [31:0] status;

    clock_period_ns = period_ns;
    wait_port_cycles(6);
    flush_source();
    source_eager = 1'b1;
    ready_before = ready_cycles;

    // START, then the port reset just after the next core edge. The core
    // has then sampled the request before it sees the reset, so it always
    // copies, and its check finds the request gone.
    start_pass(1'b1);
    @(posedge clk);
    while (near_edge($realtime) || near_edge($realtime + port_cycles * port_period_ns)) #(0.02);
    reg_rst_n = 1'b0;
    #(port_cycles * port_period_ns);
    reg_rst_n = 1'b1;
    shadow = default_config();
    irq_enable = 1'b0;
    pass_state = PASS_IDLE;
    wait_status(STATUS_NOT_STARTED, STATUS_NOT_STARTED, 1500, {label, ", dropped start"});
    expect_status(STATUS_NOT_STARTED | STATUS_CORE_READY, {label, ", dropped start"});
    clear_status(STATUS_NOT_STARTED);
    expect_status(STATUS_CORE_READY, {label, ", NOT_STARTED cleared"});

    // a second port reset with no START since
    @(posedge reg_clk);
    #(1.3);
    reg_rst_n = 1'b0;
    #(port_cycles * port_period_ns);
    reg_rst_n = 1'b1;
    shadow = default_config();
    irq_enable = 1'b0;
    wait_port_cycles(40);
    expect_status(STATUS_CORE_READY, {label, ", second port reset"});
    write_register(ADDR_CONTROL, CONTROL_IRQ_ENABLE);
    repeat (4) begin
      @(posedge reg_clk);
      if (reg_irq !== 1'b0) fail($sformatf("%s: reg_irq rose with IRQ_ENABLE alone after the second port reset", label));
    end
    expect_status(STATUS_CORE_READY, {label, ", IRQ_ENABLE alone"});
    write_register(ADDR_CONTROL, 32'b0);

    // Twice a START whose transfer comes early in a core cycle, with a port
    // reset 0.2 ns after it, so that the port leaves its reset before the
    // core has checked the request. STATUS is read back to back from the
    // release, and the status monitor judges each read.
    for (int drop = 0; drop < 2; drop++) begin
      start_edge = 0.0;
      while (start_edge == 0.0) begin
        real phase;
        @(posedge reg_clk);
        phase = phase_after($realtime + port_period_ns * normal_latency, clk_edge_time, clock_period_ns);
        if (phase > 0.05 && phase < 0.4 * clock_period_ns) start_edge = $realtime + port_period_ns * normal_latency;
      end
      start_pass(1'b1);
      if (transfer_time != start_edge)
        fail($sformatf("%s: bench error, START went at %0.3f ns, not %0.3f ns", label, transfer_time, start_edge));
      #(0.2);
      reg_rst_n = 1'b0;
      #(4 * port_period_ns);
      reg_rst_n = 1'b1;
      shadow = default_config();
      irq_enable = 1'b0;
      pass_state = PASS_IDLE;
      repeat (40) read_register(ADDR_STATUS, status);
      if ((status & ~STATUS_NOT_STARTED) != STATUS_CORE_READY)
        fail($sformatf("%s: STATUS reads %h after the START met a port reset, expected %h or %h", label, status,
                       STATUS_CORE_READY, STATUS_CORE_READY | STATUS_NOT_STARTED));
      note($sformatf("%s: START met a port reset, STATUS %h", label, status));
      clear_status(STATUS_NOT_STARTED);
    end

    if (ready_cycles != ready_before || beats_taken != 0)
      fail($sformatf("%s: a dropped start ran, s_axis_tready high for %0d clk cycles", label,
                     ready_cycles - ready_before));
    source_eager = 1'b0;
    flush_source();
    clock_period_ns = nominal_ns;
    wait_port_cycles(4);
    if (errors != errors_before) recover_after_failure(label);
  endtask

  task automatic test_port_reset_again();
    port_reset_after_dropped_start(6.3, 4);
    port_reset_after_dropped_start(8.9, 5);
    port_reset_after_dropped_start(11.7, 6);
    port_reset_after_dropped_start(11.7, 4);
  endtask

  task automatic report_core_ready();
    $display("core ready after release: %0d reg_clk cycles at most", core_ready_most);
  endtask

  task automatic test_reset_crossings();
    check_power_up();
    test_short_core_resets();
    test_core_reset_after_start();
    report_core_ready();
    test_resets_core_first();
    test_port_reset_again();
  endtask

  // Power-up with rst_n released first, after `core_edges` clk edges, and
  // reg_rst_n after five reg_clk cycles. s_axis_tready is judged from the
  // third clk edge on, once the core's reset has acted from any start. The
  // watch is set on the falling edge after the second, because set on the
  // second rising edge it races the counter at that edge.
  task automatic power_up_core_first(int core_edges);
    powered_up_core_first = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk);
        @(negedge clk);
        power_up_watch = 1'b1;
      end
      begin
        repeat (core_edges) @(posedge clk);
        #(clock_period_ns / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(posedge reg_clk);
        #(1.0);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // Main

  initial begin : main
    bit [31:0] info;
    int latency;
    int watchdog_cycles;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed));
    filler = new(64'(seed) ^ 64'h5DEECE66D);
    port_filler = new(64'(seed) ^ 64'hB5297A4D);

    // both resets for eight port cycles, with both clocks running
    if (test_name == "reset_crossings" || test_name == "resets_core_first") power_up_core_first(5 + seed % 8);
    else reset_both(45.0);
    wait_port_cycles(4);
    monitors_on = 1'b1;
    power_up_watch = 1'b0;

    port_access(1'b0, ADDR_INFO, 32'b0, info, latency);
    normal_latency = latency;
    num_correlators = int'(info[7:0]);
    if (info[31:8] != 0 || num_correlators < 56 || num_correlators > 144 || num_correlators % 8 != 0) begin
      fail($sformatf("INFO reads %h", info));
      finish_bench();
    end
    model = new(num_correlators);
    shadow = default_config();
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500, "CORE_READY after reset");
    note($sformatf("test %s, seed %0d, %0d correlators, clk %0.3f ns", test_name, seed, num_correlators,
                   clock_period_ns));

    // about one and a half times the run, in core cycles
    case (test_name)
      "model":        watchdog_cycles = 20000;
      "workload":     watchdog_cycles = 220000;
      "long":         watchdog_cycles = 520000;
      "held_valid":   watchdog_cycles = 90000;
      "two_passes":   watchdog_cycles = 260000;
      "core_reset":   watchdog_cycles = 600000;
      "port_reset":   watchdog_cycles = 90000;
      "start_window": watchdog_cycles = 420000;
      "test_mode":    watchdog_cycles = 120000;
      "gap_cost":     watchdog_cycles = 560000;
      "reset_crossings": watchdog_cycles = 450000;
      "short_core_resets": watchdog_cycles = 250000;
      "core_reset_after_start": watchdog_cycles = 100000;
      "resets_core_first": watchdog_cycles = 80000;
      "port_reset_again": watchdog_cycles = 40000;
      default:        watchdog_cycles = 180000;
    endcase
    watchdog_ns = watchdog_cycles * clock_period_ns;
    case (test_name)
      "model":        test_model();
      "workload":     test_workload();
      "long":         test_long();
      "held_valid":   test_held_valid();
      "two_passes":   test_two_passes();
      "core_reset":   test_core_reset();
      "port_reset":   test_port_reset();
      "start_window": test_start_window();
      "registers":    test_registers();
      "test_mode":    test_test_mode();
      "gap_cost":     test_gap_cost();
      "reset_crossings": test_reset_crossings();
      "short_core_resets": begin
        test_short_core_resets();
        report_core_ready();
      end
      "core_reset_after_start": begin
        test_core_reset_after_start();
        report_core_ready();
      end
      "resets_core_first": begin
        check_power_up();
        test_resets_core_first();
      end
      "port_reset_again": test_port_reset_again();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
