`timescale 1ns/1ps

// Scan shift through the eight chains of a stitched netlist

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  // Unused outputs of the design
  logic        s_axis_tready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  acq_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (16'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks in phase, 10 ns
  always #5 begin
    clk     = ~clk;
    reg_clk = ~reg_clk;
  end

  int length [CHAINS];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  logic [31:0] lfsr [CHAINS];
  logic history [CHAINS][$];

  initial begin
    int longest;
    int failed;
    string name;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain_length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]))
        $fatal(1, "scan shift: no +chain_length%0d given", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      first_known[chain] = -1;
      mismatches[chain] = 0;
      lfsr[chain] = 32'hace1_0001 + 32'h0101_0101 * chain;
    end
    cycles = longest + MARGIN;

    // A new bit goes in after each falling edge and is taken at the next
    // rising edge. A bit taken at rising edge n leaves a chain of length L
    // after edge n + L - 1, and each scan flop inverts it on QN.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        history[chain].push_back(lfsr[chain][0]);
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edge_count;
        if (edge_count >= length[chain]
            && scan_out[chain] !== (history[chain][edge_count - length[chain]] ^ length[chain][0])) begin
          if (mismatches[chain] == 0)
            $display("scan shift: chain %0d first differs after edge %0d: out %b", chain, edge_count, scan_out[chain]);
          mismatches[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0 || first_known[chain] != length[chain]) begin
        $error("scan shift: chain %0d of %0d flops is broken: first known bit %s, %0d of %0d bits wrong",
               chain, length[chain], first_known[chain] < 0 ? "never" : $sformatf("after edge %0d", first_known[chain]),
               mismatches[chain], cycles - length[chain] + 1);
        failed++;
      end
    end
    if (failed == 0)
      $display("scan shift: PASS, all %0d chains (%0d to %0d flops) deliver the pattern after exactly their length",
               CHAINS, length.min()[0], length.max()[0]);
    else
      $display("scan shift: FAIL, %0d of %0d chains broken", failed, CHAINS);
    $finish;
  end

endmodule
