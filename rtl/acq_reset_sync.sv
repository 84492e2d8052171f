// Reset synchronizer for assertion and release, bypassed in test mode
module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_handshake,
  output logic rst,
  output logic rst_tree
);

  // No asynchronous reset on these flops, because the kit has no scan flop
  // with one, so the clock must run while the pin is held low
  (* async_reg *) logic stage_first;
  (* async_reg *) logic stage_second;
  logic reset_tree;

  always_ff @(posedge clk) begin
    stage_first  <= ~rst_n;
    stage_second <= stage_first;
    reset_tree   <= stage_second;
  end

  // The handshake outputs are masked straight from the second stage, and the
  // logic is reset one edge later through its own register. This keeps the
  // mask off the large reset tree and still blocks every transfer before the
  // logic resets.
  assign rst_handshake = test_mode ? ~rst_n : stage_second;
  assign rst           = test_mode ? ~rst_n : reset_tree;

  // For a synchronizer in the other domain, with no test mux in front of it
  assign rst_tree      = reset_tree;

endmodule
