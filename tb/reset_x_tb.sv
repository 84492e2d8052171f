`timescale 1ns/1ps

// Four-state check that every control output is known once reset has acted
module reset_x_tb;

  localparam int RESET_EDGES = 4;
  localparam int HOLD_PORT_CYCLES = 8;
  localparam int CORE_FIRST_EDGES = 6;
  localparam int CORE_FIRST_PORT_CYCLES = 150;
  localparam logic [7:0] LAST_ADDRESS = 8'h4c;

  // Clocks, asynchronous, the port clock starting late
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.34 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // Design, every input at a known value
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic        s_axis_tready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_out;

  acq_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (16'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Checks, each output in its own domain from the edge at which its reset
  // has acted, sampled on the falling edge
  int core_edges = 0;
  int port_edges = 0;
  int unknown = 0;
  int not_at_reset = 0;
  bit core_first = 1'b1;

  always @(posedge clk) core_edges++;
  always @(posedge reg_clk) port_edges++;

  always @(negedge clk) begin
    if (core_edges >= RESET_EDGES && $isunknown(s_axis_tready)) begin
      if (unknown < 10)
        $error("reset x: s_axis_tready is %b after core edge %0d", s_axis_tready, core_edges);
      unknown++;
    end else if (core_first && core_edges >= RESET_EDGES && s_axis_tready !== 1'b0) begin
      if (not_at_reset < 10)
        $error("reset x: s_axis_tready is %b after core edge %0d with no START", s_axis_tready, core_edges);
      not_at_reset++;
    end
  end

  always @(negedge reg_clk) begin
    if (port_edges >= RESET_EDGES && $isunknown({reg_ack, reg_irq, reg_rdata, scan_out})) begin
      if (unknown < 10)
        $error("reset x: after port edge %0d reg_ack %b, reg_irq %b, reg_rdata %h, scan_out %b",
               port_edges, reg_ack, reg_irq, reg_rdata, scan_out);
      unknown++;
    end else if (core_first && port_edges >= RESET_EDGES && {reg_ack, reg_irq, reg_rdata} !== '0) begin
      if (not_at_reset < 10)
        $error("reset x: after port edge %0d with no request reg_ack %b, reg_irq %b, reg_rdata %h",
               port_edges, reg_ack, reg_irq, reg_rdata);
      not_at_reset++;
    end
  end

  // Power-up engines, each on its own clocks and resets
  bit core_released_first_complete;
  bit port_released_first_complete;
  bit port_released_last_complete;
  bit port_alone_complete;
  int core_released_first_failures;
  int port_released_first_failures;
  int port_released_last_failures;
  int port_alone_failures;

  // The port's first edge comes before the core's reset acts and its second
  // after the core has left reset, so the port never sees the core in reset
  reset_x_power_up #(
    .TITLE              ("power-up with rst_n released first, no port edge in the core's reset"),
    .CORE_HALF_PERIOD   (0.34),
    .CORE_RELEASE_EDGES (5),
    .PORT_RELEASE_EDGES (5),
    .FIRST_READ_EDGE    (13),
    .NO_FLAGS           (1'b0)
  ) core_released_first (
    .complete (core_released_first_complete),
    .failures (core_released_first_failures)
  );

  // With the core clock at 10 ns the port leaves its reset while its core
  // status synchronizers still hold values from before the core's reset
  reset_x_power_up #(
    .TITLE              ("power-up with reg_rst_n released first, core clock at 10 ns"),
    .CORE_HALF_PERIOD   (5.0),
    .CORE_RELEASE_EDGES (6),
    .PORT_RELEASE_EDGES (5),
    .FIRST_READ_EDGE    (8),
    .NO_FLAGS           (1'b1)
  ) port_released_first (
    .complete (port_released_first_complete),
    .failures (port_released_first_failures)
  );

  // Both resets together, reg_rst_n released last, at the rated clocks
  reset_x_port_last #(
    .TITLE ("both resets with reg_rst_n released last, at power-up and from idle")
  ) port_released_last (
    .complete (port_released_last_complete),
    .failures (port_released_last_failures)
  );

  // Port resets alone in mid-pass, at the rated clocks
  reset_x_port_alone #(
    .TITLE ("reg_rst_n alone in mid-pass, STATUS read back to back from each release")
  ) port_alone (
    .complete (port_alone_complete),
    .failures (port_alone_failures)
  );

  // Power-up with rst_n released first, before the port's reset has acted,
  // so that the core leaves reset while the port's request and
  // configuration are still unknown. No pass may start, and the outputs
  // stay at their reset values.
  initial begin
    repeat (CORE_FIRST_EDGES) @(posedge clk);
    #0.17 rst_n = 1'b1;
  end

  initial begin
    repeat (5) @(posedge reg_clk);
    #0.1 reg_rst_n = 1'b1;
  end

  // Then both resets held with the clocks running, released apart once the
  // port's reset has acted, and a read of every address so that the read
  // data path is seen too
  int reads = 0;

  initial begin
    repeat (CORE_FIRST_PORT_CYCLES) @(posedge reg_clk);
    core_first = 1'b0;
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (HOLD_PORT_CYCLES) @(posedge reg_clk);
    #0.1 rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    #0.1 reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    for (int address = 0; address <= LAST_ADDRESS; address += 4) begin
      #0.1;
      reg_req  = 1'b1;
      reg_addr = 8'(address);
      do @(posedge reg_clk); while (reg_ack !== 1'b1);
      #0.1 reg_req = 1'b0;
      reads++;
      @(posedge reg_clk);
    end
    repeat (8) @(posedge reg_clk);

    // Power-up results
    wait (core_released_first_complete && port_released_first_complete && port_released_last_complete &&
          port_alone_complete);
    core_released_first.report();
    port_released_first.report();
    port_released_last.report();
    port_alone.report();

    if (unknown == 0 && not_at_reset == 0 && core_released_first_failures == 0 &&
        port_released_first_failures == 0 && port_released_last_failures == 0 &&
        port_alone_failures == 0)
      $display("reset x: PASS, outputs known from edge %0d of each reset, at reset values with rst_n released first, %0d reads after release",
               RESET_EDGES, reads);
    else
      $display("reset x: FAIL, %0d samples with X or Z, %0d not at reset values with rst_n released first, %0d failed power-up checks, %0d failed checks with reg_rst_n released last, %0d failed checks with reg_rst_n alone in mid-pass",
               unknown, not_at_reset, core_released_first_failures + port_released_first_failures,
               port_released_last_failures, port_alone_failures);
    $finish;
  end

  initial begin
    #5000;
    $error("reset x: watchdog, %0d reads done", reads);
    $finish;
  end

endmodule

// Engine brought up from power-up, read until the core is ready, then started
module reset_x_power_up #(
  parameter string TITLE              = "",
  parameter real   CORE_HALF_PERIOD   = 0.34,
  parameter int    CORE_RELEASE_EDGES = 5,
  parameter int    PORT_RELEASE_EDGES = 5,
  parameter int    FIRST_READ_EDGE    = 13,
  parameter bit    NO_FLAGS           = 1'b0
) (
  output bit complete,
  output int failures
);

  localparam int READ_SPACING = 4;
  localparam int READ_LIMIT   = 16;
  localparam int ACK_LIMIT    = 8;
  localparam int FILL_LIMIT   = 400;

  localparam logic [7:0]  ADDR_CONTROL  = 8'h04;
  localparam logic [7:0]  ADDR_STATUS   = 8'h08;
  localparam logic [31:0] START         = 32'h01;
  localparam logic [31:0] IRQ_ENABLE    = 32'h02;
  localparam logic [31:0] FLAGS         = 32'h2f;
  localparam logic [31:0] READY         = 32'h10;

  // Clocks, the port's first rising edge at 1.37 ns
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_HALF_PERIOD) clk = ~clk;

  initial begin
    #1.37 reg_clk = 1'b1;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // Design, the stream always valid
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        s_axis_tready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  acq_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (16'd0),
    .s_axis_tvalid (1'b1),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // Resets
  initial begin
    repeat (CORE_RELEASE_EDGES) @(posedge clk);
    #0.17 rst_n = 1'b1;
  end

  initial begin
    repeat (PORT_RELEASE_EDGES) @(posedge reg_clk);
    #0.1 reg_rst_n = 1'b1;
  end

  // Results
  int          core_edges = 0;
  int          port_edges = 0;
  int          reads = 0;
  int          unknown_reads = 0;
  int          wrong_reads = 0;
  int          missing_acks = 0;
  int          ready_read = 0;
  logic [31:0] ready_status = '0;
  bit          started = 1'b0;
  bit          start_taken = 1'b0;
  int          unknown_samples = 0;
  bit          tready_seen = 1'b0;
  int          fill_edges = 0;

  assign failures = unknown_reads + wrong_reads + missing_acks + unknown_samples +
                    int'(ready_read == 0) + int'(!start_taken) + int'(!tready_seen);

  always @(posedge clk) core_edges++;
  always @(posedge reg_clk) port_edges++;

  // From START on, each output on the falling edge of its clock
  always @(negedge clk) begin
    if (started) begin
      if ($isunknown(s_axis_tready)) begin
        if (unknown_samples < 10)
          $error("reset x: %s: s_axis_tready is %b after core edge %0d", TITLE, s_axis_tready, core_edges);
        unknown_samples++;
      end else if (s_axis_tready) begin
        tready_seen = 1'b1;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (started && $isunknown(reg_irq)) begin
      if (unknown_samples < 10)
        $error("reset x: %s: reg_irq is %b after port edge %0d", TITLE, reg_irq, port_edges);
      unknown_samples++;
    end
  end

  always @(posedge clk) begin
    if (started && !tready_seen)
      fill_edges++;
  end

  // Register transfer. The acknowledge and the read data are taken on the
  // falling edge, away from the netlist's flops switching on the rising one.
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output int cycles);
    cycles = 0;
    #0.1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $error("reset x: %s: no acknowledge to address %h after port edge %0d", TITLE, address, port_edges);
      missing_acks++;
    end
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b0;
    reg_we  = 1'b0;
  endtask

  initial begin
    automatic logic [31:0] status;
    automatic int cycles;

    repeat (FIRST_READ_EDGE) @(posedge reg_clk);

    // STATUS until the core is ready
    do begin
      transfer(1'b0, ADDR_STATUS, 32'd0, status, cycles);
      reads++;
      if ($isunknown(status)) begin
        if (unknown_reads < 10)
          $error("reset x: %s: STATUS read %0d is %h", TITLE, reads, status);
        unknown_reads++;
      end else if ((NO_FLAGS && (status & FLAGS) != 0) || (status[4] && status != READY)) begin
        $error("reset x: %s: STATUS read %0d is %h with no START", TITLE, reads, status);
        wrong_reads++;
      end
      if (status[4] === 1'b1) begin
        ready_read   = reads;
        ready_status = status;
      end
      repeat (READ_SPACING - cycles) @(posedge reg_clk);
    end while (ready_read == 0 && reads < READ_LIMIT);
    if (ready_read == 0)
      $error("reset x: %s: CORE_READY not seen in %0d STATUS reads", TITLE, reads);

    // START with the interrupt enabled
    started = 1'b1;
    transfer(1'b1, ADDR_CONTROL, START | IRQ_ENABLE, status, cycles);
    transfer(1'b0, ADDR_STATUS, 32'd0, status, cycles);
    if ($isunknown(status)) begin
      $error("reset x: %s: STATUS is %h after START", TITLE, status);
      unknown_reads++;
    end
    start_taken = status[0] === 1'b1 && status[2] === 1'b0;
    if (!start_taken)
      $error("reset x: %s: START not taken, STATUS %h", TITLE, status);

    // Tap chain filled
    while (!tready_seen && fill_edges < FILL_LIMIT)
      @(posedge clk);
    if (!tready_seen)
      $error("reset x: %s: s_axis_tready not high in %0d core edges after START", TITLE, fill_edges);

    complete = 1'b1;
  end

  task automatic report();
    if (failures == 0)
      $display("reset x: %s: PASS, STATUS %h at read %0d, START taken, s_axis_tready high %0d core edges after it",
               TITLE, ready_status, ready_read, fill_edges);
    else
      $display("reset x: %s: FAIL, %0d of %0d STATUS reads with X or Z, %0d with a flag set, %0d without acknowledge, CORE_READY %s, START %s, %0d samples of s_axis_tready or reg_irq with X or Z, s_axis_tready %s",
               TITLE, unknown_reads, reads + 1, wrong_reads, missing_acks,
               ready_read == 0 ? "never seen" : "seen", start_taken ? "taken" : "not taken",
               unknown_samples, tready_seen ? "seen high" : "never high");
  endtask

endmodule

// Engine at the rated clocks, brought up and then reset again from idle,
// each time with both resets asserted together and reg_rst_n released last.
// STATUS is read back to back from the release of reg_rst_n.
module reset_x_port_last #(
  parameter string TITLE = ""
) (
  output bit complete,
  output int failures
);

  localparam real PORT_PERIOD = 5.0;
  localparam int  READY_EDGES = 14;
  localparam int  READ_WINDOW = 40;
  localparam int  PORT_HOLD   = 4;
  localparam int  ACK_LIMIT   = 8;
  localparam int  CHECK_EDGE  = 4;

  localparam logic [7:0]  ADDR_STATUS = 8'h08;
  localparam logic [31:0] READY       = 32'h10;

  // Power-up, then each reset from idle as rst_n clk edges and the reg_clk
  // cycles from its release to that of reg_rst_n. A gap of one cycle needs a
  // long core reset, because reg_rst_n must still span four reg_clk edges.
  localparam int POWER_UP_CORE_EDGES = 8;
  localparam int POWER_UP_GAP        = 3;
  localparam int CASES = 11;
  localparam int CORE_EDGES [CASES] = '{23, 24, 8, 5, 6, 7, 8, 5, 6, 7, 8};
  localparam int GAP        [CASES] = '{ 1,  1, 3, 8, 8, 8, 8, 30, 30, 30, 30};

  // Clocks, the port's first rising edge at 1.37 ns
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.34 clk = ~clk;

  initial begin
    #1.37 reg_clk = 1'b1;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // Design, the stream always valid and START never written
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic        s_axis_tready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  acq_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (16'd0),
    .s_axis_tvalid (1'b1),
    .s_axis_tready (s_axis_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // Edge counts
  int      core_edges = 0;
  int      port_edges = 0;
  int      core_reset_edges = 0;
  int      port_reset_edges = 0;
  realtime port_edge_time = 0.0;

  always @(posedge clk) begin
    core_edges++;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge reg_clk) begin
    port_edges++;
    port_reset_edges = reg_rst_n ? 0 : port_reset_edges + 1;
    port_edge_time = $realtime;
  end

  // Results
  int unknown_reads = 0;
  int wrong_reads = 0;
  int missing_acks = 0;
  int late_ready = 0;
  int bench_errors = 0;
  int output_samples = 0;
  int releases = 0;
  int reads = 0;
  int ready_edges [CASES + 1];

  assign failures = unknown_reads + wrong_reads + missing_acks + late_ready + bench_errors +
                    output_samples;

  // No pass may start, so s_axis_tready stays low and so does reg_irq
  always @(negedge clk) begin
    if (core_edges >= CHECK_EDGE && s_axis_tready !== 1'b0) begin
      if (output_samples < 10)
        $error("reset x: %s: s_axis_tready is %b after core edge %0d", TITLE, s_axis_tready, core_edges);
      output_samples++;
    end
  end

  always @(negedge reg_clk) begin
    if (port_edges >= CHECK_EDGE && reg_irq !== 1'b0) begin
      if (output_samples < 10)
        $error("reset x: %s: reg_irq is %b after port edge %0d", TITLE, reg_irq, port_edges);
      output_samples++;
    end
  end

  // STATUS read, raised at a falling edge and held to the rising edge of the
  // transfer. The acknowledge and the data are taken on the falling edge in
  // between, away from the netlist's flops switching on the rising one.
  task automatic read_status(output logic [31:0] status, output realtime transfer_time);
    automatic int cycles = 0;

    @(negedge reg_clk);
    reg_req  = 1'b1;
    reg_addr = ADDR_STATUS;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    status = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $error("reset x: %s: no acknowledge to STATUS after port edge %0d", TITLE, port_edges);
      missing_acks++;
    end
    @(posedge reg_clk);
    transfer_time = $realtime;
    reads++;
  endtask

  // Resets released, rst_n first
  task automatic release_resets(int core_hold, int gap, string label, output realtime release_edge);
    automatic int core_held;

    repeat (core_hold) @(posedge clk);
    #0.17;
    core_held = core_reset_edges;
    rst_n = 1'b1;

    repeat (gap) @(posedge reg_clk);
    #0.1;
    if (core_held != core_hold || port_reset_edges < PORT_HOLD) begin
      $error("reset x: %s: %s: bench error, rst_n low across %0d clk edges and reg_rst_n across %0d reg_clk edges",
             TITLE, label, core_held, port_reset_edges);
      bench_errors++;
    end
    release_edge = port_edge_time;
    reg_rst_n = 1'b1;
    releases++;
  endtask

  // Back to back until CORE_READY, then twice more, every read known and
  // without a flag. Returns the reg_clk edges from the release to the
  // transfer that first showed CORE_READY.
  task automatic read_until_ready(realtime release_edge, string label, output int edges);
    automatic logic [31:0] status;
    automatic realtime     transfer_time;
    automatic int          after_ready = 0;

    edges = 0;
    do begin
      read_status(status, transfer_time);
      if (after_ready == 0)
        edges = int'((transfer_time - release_edge) / PORT_PERIOD);
      if ($isunknown(status)) begin
        if (unknown_reads < 10)
          $error("reset x: %s: %s: STATUS is %h %0d reg_clk edges after the release of reg_rst_n",
                 TITLE, label, status, int'((transfer_time - release_edge) / PORT_PERIOD));
        unknown_reads++;
      end else if (status != READY && (status != 32'd0 || after_ready > 0)) begin
        if (wrong_reads < 10)
          $error("reset x: %s: %s: STATUS is %h %0d reg_clk edges after the release of reg_rst_n, a flag set or CORE_READY lost",
                 TITLE, label, status, int'((transfer_time - release_edge) / PORT_PERIOD));
        wrong_reads++;
      end
      if (status[4] === 1'b1 || after_ready > 0)
        after_ready++;
    end while (after_ready < 3 && edges < READ_WINDOW);
    @(negedge reg_clk) reg_req = 1'b0;

    if (after_ready == 0) begin
      $error("reset x: %s: %s: CORE_READY not seen in %0d reg_clk edges after the release of reg_rst_n",
             TITLE, label, edges);
      late_ready++;
    end else if (edges > READY_EDGES) begin
      $error("reset x: %s: %s: CORE_READY read 1 %0d reg_clk edges after the release of reg_rst_n, limit %0d",
             TITLE, label, edges, READY_EDGES);
      late_ready++;
    end
  endtask

  initial begin
    automatic realtime release_edge;
    automatic string   label;

    // Power-up
    label = $sformatf("power-up, rst_n %0d clk edges, reg_rst_n %0d reg_clk cycles later",
                      POWER_UP_CORE_EDGES, POWER_UP_GAP);
    release_resets(POWER_UP_CORE_EDGES, POWER_UP_GAP, label, release_edge);
    read_until_ready(release_edge, label, ready_edges[0]);

    // From idle
    for (int i = 0; i < CASES; i++) begin
      label = $sformatf("from idle, rst_n %0d clk edges, reg_rst_n %0d reg_clk cycles later",
                        CORE_EDGES[i], GAP[i]);
      repeat (3) @(posedge reg_clk);
      #0.1;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      release_resets(CORE_EDGES[i], GAP[i], label, release_edge);
      read_until_ready(release_edge, label, ready_edges[i + 1]);
    end

    complete = 1'b1;
  end

  // Worst count over the cases with a given gap
  function automatic int worst_for_gap(int gap);
    automatic int worst = 0;
    for (int i = 0; i < CASES; i++)
      if (GAP[i] == gap && ready_edges[i + 1] > worst)
        worst = ready_edges[i + 1];
    return worst;
  endfunction

  task automatic report();
    automatic int    worst = 0;
    automatic string by_gap = "";

    foreach (ready_edges[i])
      if (ready_edges[i] > worst)
        worst = ready_edges[i];
    for (int i = 0; i < CASES; i++)
      if (i == 0 || GAP[i] != GAP[i - 1])
        by_gap = {by_gap, $sformatf(", %0d after gap %0d", worst_for_gap(GAP[i]), GAP[i])};

    if (failures == 0)
      $display("reset x: %s: PASS, %0d releases, CORE_READY read 1 at most %0d reg_clk edges after reg_rst_n, limit %0d (%0d at power-up%s), %0d STATUS reads",
               TITLE, releases, worst, READY_EDGES, ready_edges[0], by_gap, reads);
    else
      $display("reset x: %s: FAIL, %0d of %0d STATUS reads with X or Z, %0d with a flag set, %0d without acknowledge, %0d of %0d releases with CORE_READY late or missing, %0d samples of s_axis_tready or reg_irq not low, %0d bench errors, worst %0d reg_clk edges",
               TITLE, unknown_reads, reads, wrong_reads, missing_acks, late_ready, releases,
               output_samples, bench_errors, worst);
  endtask

endmodule

// Engine at the rated clocks in mid-pass, its port reset alone again and
// again with rst_n high. The request is held high through each port reset,
// so STATUS is read from the first acknowledge that the port can give.
module reset_x_port_alone #(
  parameter string TITLE = ""
) (
  output bit complete,
  output int failures
);

  localparam int CHECK_EDGE   = 4;
  localparam int ACK_LIMIT    = 8;
  localparam int READY_LIMIT  = 16;
  localparam int FILL_LIMIT   = 400;
  localparam int READS        = 10;
  localparam int READ_WINDOW  = 40;

  localparam logic [7:0]  ADDR_CONTROL = 8'h04;
  localparam logic [7:0]  ADDR_STATUS  = 8'h08;
  localparam logic [31:0] START        = 32'h01;
  localparam logic [31:0] READY        = 32'h10;
  localparam logic [31:0] RUNNING      = 32'h11;

  // Power-up, then each port reset as the reg_clk edges that see reg_rst_n
  // low and the delay of both its edges after a clk edge
  localparam int  POWER_UP_CORE_EDGES = 8;
  localparam int  POWER_UP_PORT_EDGES = 5;
  localparam int  LENGTHS = 3;
  localparam int  PHASES  = 3;
  localparam int  LOW_EDGES [LENGTHS] = '{4, 5, 6};
  localparam real PHASE     [PHASES]  = '{0.1, 0.3, 0.5};

  // Clocks, the port's first rising edge at 1.37 ns
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.34 clk = ~clk;

  initial begin
    #1.37 reg_clk = 1'b1;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // Design, the stream always valid
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        s_axis_tready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  acq_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (16'd0),
    .s_axis_tvalid (1'b1),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // Edge counts
  int core_edges = 0;
  int port_edges = 0;
  int port_reset_edges = 0;

  always @(posedge clk) core_edges++;

  always @(posedge reg_clk) begin
    port_edges++;
    port_reset_edges = reg_rst_n ? 0 : port_reset_edges + 1;
  end

  // Results
  int    bring_up_errors = 0;
  bit    started = 1'b0;
  bit    tready_seen = 1'b0;
  int    fill_edges = 0;
  int    unknown_samples = 0;
  int    unknown_reads = 0;
  int    wrong_reads = 0;
  int    short_releases = 0;
  int    bench_errors = 0;
  int    releases = 0;
  int    reads = 0;
  int    first_ack_least = 0;
  int    first_ack_most = 0;
  string label = "";

  assign failures = bring_up_errors + unknown_samples + unknown_reads + wrong_reads +
                    short_releases + bench_errors;

  // Outputs known from the edge at which each reset has acted
  always @(negedge clk) begin
    if (core_edges >= CHECK_EDGE && $isunknown(s_axis_tready)) begin
      if (unknown_samples < 10)
        $error("reset x: %s: s_axis_tready is %b after core edge %0d", TITLE, s_axis_tready, core_edges);
      unknown_samples++;
    end else if (started && s_axis_tready) begin
      tready_seen = 1'b1;
    end
  end

  always @(negedge reg_clk) begin
    if (port_edges >= CHECK_EDGE && $isunknown(reg_irq)) begin
      if (unknown_samples < 10)
        $error("reset x: %s: reg_irq is %b after port edge %0d", TITLE, reg_irq, port_edges);
      unknown_samples++;
    end
  end

  // Register transfer, raised at a falling edge and held to the rising edge
  // of the transfer, the acknowledge and the data taken on the falling edge
  // in between
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    automatic int cycles = 0;

    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $error("reset x: %s: no acknowledge to address %h after port edge %0d", TITLE, address, port_edges);
      bring_up_errors++;
    end
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b0;
    reg_we  = 1'b0;
  endtask

  // STATUS with the request held, every acknowledge checked
  bit reading = 1'b0;
  int release_edge = 0;
  int reads_since_release = 0;

  always @(negedge reg_clk) begin
    if (reading && reg_ack !== 1'b0) begin
      if (reg_ack === 1'b1) begin
        reads++;
        reads_since_release++;
        if (releases > 0 && reads_since_release == 1) begin
          if (releases == 1 || port_edges - release_edge < first_ack_least)
            first_ack_least = port_edges - release_edge;
          if (port_edges - release_edge > first_ack_most)
            first_ack_most = port_edges - release_edge;
        end
      end

      if (reg_ack !== 1'b1 || $isunknown(reg_rdata)) begin
        if (unknown_reads < 10)
          $error("reset x: %s: %s: reg_ack %b, STATUS %h, %0d reg_clk edges after the release",
                 TITLE, label, reg_ack, reg_rdata, port_edges - release_edge);
        unknown_reads++;
      end else if (reg_rdata != RUNNING) begin
        if (wrong_reads < 10)
          $error("reset x: %s: %s: STATUS read %0d after the release is %h, %0d reg_clk edges after it",
                 TITLE, label, reads_since_release, reg_rdata, port_edges - release_edge);
        wrong_reads++;
      end
    end
  end

  initial begin
    automatic logic [31:0] status;
    automatic int          ready_reads = 0;
    automatic int          cycles;

    // Power-up, rst_n released first
    fork
      begin
        repeat (POWER_UP_CORE_EDGES) @(posedge clk);
        #0.17 rst_n = 1'b1;
      end
      begin
        repeat (POWER_UP_PORT_EDGES) @(posedge reg_clk);
        #0.1 reg_rst_n = 1'b1;
      end
    join

    // STATUS until the core is ready
    do begin
      transfer(1'b0, ADDR_STATUS, 32'd0, status);
      ready_reads++;
      if ($isunknown(status) || (status != 32'd0 && status != READY)) begin
        $error("reset x: %s: STATUS read %0d is %h before START", TITLE, ready_reads, status);
        bring_up_errors++;
      end
    end while (status !== READY && ready_reads < READY_LIMIT);
    if (status !== READY) begin
      $error("reset x: %s: CORE_READY not seen in %0d STATUS reads", TITLE, ready_reads);
      bring_up_errors++;
    end

    // START
    started = 1'b1;
    transfer(1'b1, ADDR_CONTROL, START, status);
    transfer(1'b0, ADDR_STATUS, 32'd0, status);
    if (status !== RUNNING) begin
      $error("reset x: %s: STATUS is %h after START", TITLE, status);
      bring_up_errors++;
    end

    // Tap chain filled
    while (!tready_seen && fill_edges < FILL_LIMIT) begin
      @(posedge clk);
      fill_edges++;
    end
    if (!tready_seen) begin
      $error("reset x: %s: s_axis_tready not high in %0d core edges after START", TITLE, fill_edges);
      bring_up_errors++;
    end

    // Request held from here to the end
    label = "before the first port reset";
    @(negedge reg_clk);
    reg_req  = 1'b1;
    reg_addr = ADDR_STATUS;
    reading  = 1'b1;

    // Port resets
    foreach (LOW_EDGES[i]) begin
      foreach (PHASE[j]) begin
        @(posedge reg_clk);
        @(posedge clk);
        #(PHASE[j]) reg_rst_n = 1'b0;
        label = $sformatf("reg_rst_n low %0d reg_clk edges, %.2f ns after clk", LOW_EDGES[i], PHASE[j]);

        repeat (LOW_EDGES[i]) @(posedge reg_clk);
        @(posedge clk);
        #(PHASE[j]);
        if (port_reset_edges != LOW_EDGES[i] || rst_n !== 1'b1) begin
          $error("reset x: %s: %s: bench error, reg_rst_n low across %0d reg_clk edges, rst_n %b",
                 TITLE, label, port_reset_edges, rst_n);
          bench_errors++;
        end
        reg_rst_n = 1'b1;
        release_edge = port_edges;
        reads_since_release = 0;
        releases++;

        cycles = 0;
        while (reads_since_release < READS && cycles < READ_WINDOW) begin
          @(negedge reg_clk);
          cycles++;
        end
        if (reads_since_release < READS) begin
          $error("reset x: %s: %s: %0d STATUS reads in %0d reg_clk cycles after the release",
                 TITLE, label, reads_since_release, cycles);
          short_releases++;
        end
      end
    end

    @(negedge reg_clk);
    reg_req = 1'b0;
    reading = 1'b0;
    complete = 1'b1;
  end

  task automatic report();
    automatic string first_ack = first_ack_least == first_ack_most ?
                                 $sformatf("%0d", first_ack_least) :
                                 $sformatf("%0d to %0d", first_ack_least, first_ack_most);

    if (failures == 0)
      $display("reset x: %s: PASS, %0d port resets of %0d to %0d reg_clk edges, %0d STATUS reads all %h, at least %0d after each release, the first %s reg_clk edges after it",
               TITLE, releases, LOW_EDGES[0], LOW_EDGES[LENGTHS - 1], reads, RUNNING, READS,
               first_ack);
    else
      $display("reset x: %s: FAIL, %0d of %0d STATUS reads with X or Z, %0d not %h, %0d of %0d port resets with fewer than %0d reads after them, %0d samples of s_axis_tready or reg_irq with X or Z, %0d bring-up failures, %0d bench errors",
               TITLE, unknown_reads, reads, wrong_reads, RUNNING, short_releases, releases, READS,
               unknown_samples, bring_up_errors, bench_errors);
  endtask

endmodule
