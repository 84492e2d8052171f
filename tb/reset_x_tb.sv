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

    if (unknown == 0 && not_at_reset == 0)
      $display("reset x: PASS, outputs known from edge %0d of each reset, at reset values with rst_n released first, %0d reads after release",
               RESET_EDGES, reads);
    else
      $display("reset x: FAIL, %0d samples with X or Z, %0d not at reset values with rst_n released first",
               unknown, not_at_reset);
    $finish;
  end

  initial begin
    #5000;
    $error("reset x: watchdog, %0d reads done", reads);
    $finish;
  end

endmodule
