--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,8 +8,18 @@
 netlists. It reads the number of correlators from INFO and builds the model
 for that number, so it serves every value of ``NUM_CORRELATORS``.
 
+This is the bench of revision 1.1 (``eco/tb.patch`` on the bench of release
+1.0). INFO holds the revision in bits 11:8, 0 in release 1.0 and 1 in
+revision 1.1, and every INFO read must give the number of correlators in bits
+7:0, revision 1 in bits 11:8 and zero above. ``reg_irq`` is (DONE OR
+NOT_STARTED OR ABORTED) AND IRQ_ENABLE, registered, where release 1.0 had
+DONE AND IRQ_ENABLE.
+
 Both were written from the specification and the interface specification
-alone, without reading the RTL.
+alone, without reading the RTL. The checks of revision 1.1 follow its rule
+as the interface specification gives it; the RTL change was read only to
+confirm that ``reg_irq`` and the read data are registered alike, and to
+build faulty copies on which each new run was seen to fail.
 
 How a pass is checked
 =====================
@@ -94,6 +104,14 @@
    * - STATUS reads
      - NOT_STARTED never newly set while BUSY reads 1: a read showing both must follow one that already showed NOT_STARTED, unless a START was written in between
 
+In the four tests of revision 1.1 (``irq_abort`` to ``info_after_reset``),
+and in the reset crossings that ``irq_revision`` runs after them, the bench
+also checks ``reg_irq`` in the cycle of every STATUS read. Both
+``reg_irq`` and ``reg_rdata`` are registered from the same flags, so there
+``reg_irq`` must be high exactly when IRQ_ENABLE is set and the read shows
+DONE, NOT_STARTED or ABORTED. The tests count these reads and fail if none
+was checked with ``reg_irq`` high or none with it low.
+
 The stream source never withdraws a beat that it has offered, so it follows
 AXI4-Stream. It can insert random gaps, runs of gaps, and gaps at block ends
 and before the last beat of a pass, or hold TVALID high with filler beats
@@ -118,7 +136,12 @@
 ====
 
 Each run is a plusargs string. They are listed in ``design.json`` in this
-order:
+order. Revision 1.1 (``eco/design.json``), and the 128-correlator parts with
+it, list ``irq_revision`` in place of ``reset_crossings``. The run list
+holds twelve runs at most, so ``irq_revision`` runs the four tests of
+revision 1.1 one after the other and then the reset crossings, where
+``reg_irq`` must rise with ABORTED and NOT_STARTED as the revision gives it.
+Each can also run alone by its own name.
 
 .. code-block:: text
 
@@ -134,6 +157,7 @@
    +test=test_mode +seed=10
    +test=gap_cost +seed=11
    +test=reset_crossings +seed=13
+   +test=irq_revision +seed=12
 
 .. list-table::
    :header-rows: 1
@@ -177,6 +201,18 @@
    * - ``reset_crossings``
      - Resets as short as the specification allows, and resets that meet a START, in four parts that can also run alone by their names. The run's own power-up releases ``rst_n`` after 5 + (seed mod 8) ``clk`` edges and ``reg_rst_n`` after five ``reg_clk`` cycles, and no pass or flag may follow. ``short_core_resets``: core resets across exactly four, five and six ``clk`` edges in an 8-block pass with IRQ_ENABLE set and TVALID high, at 24 steps across a ``reg_clk`` period. Each must end in ABORTED with BUSY at 0, ``reg_irq`` as the release's flags give, and a START that is accepted. That pass is the next one reset, and the last of each length runs to the end against the model. ``core_reset_after_start``: core resets of 4 to 20 edges asserted 0.1 to 1.1 ns after the START transfer, before the core's check. Each must end in NOT_STARTED with BUSY at 0, and no pass may run in the next 2 us. ``resets_core_first``: both resets 0.04 ns and 0.18 ns after a START transfer, ``rst_n`` released after 5 to 8 edges and ``reg_rst_n`` after five ``reg_clk`` cycles, then the same from idle with ``rst_n`` released after 5 to 12 edges. STATUS must read 0x10 once CORE_READY is back, with the configuration at its defaults and no pass. ``port_reset_again``: with ``clk`` at 6.3, 8.9 and 11.7 ns, a START and a port reset of four to six cycles right after the next core edge (NOT_STARTED), the flag cleared, and a second port reset after which STATUS reads 0x10 and IRQ_ENABLE alone raises nothing. Then twice a START whose transfer comes early in a core cycle, with a port reset 0.2 ns after it, and STATUS read back to back.
      -
+   * - ``irq_abort``
+     - Revision 1.1. Core resets in mid-pass with IRQ_ENABLE set at START: in the fill, in blocks 0, 3 and 7, and 3,000 cycles after the last beat while the back end runs. ``reg_irq`` must stay low from START to the reset and rise with ABORTED, which the bench reads back to back in the reset, and keep high until ABORTED is cleared; it falls in the next cycle. Then an abort with IRQ_ENABLE off (nothing rises until IRQ_ENABLE is set, and ``reg_irq`` follows each write of IRQ_ENABLE one cycle late), and a whole pass that interrupts with DONE as before.
+     - ECO 1.1
+   * - ``irq_not_started``
+     - Revision 1.1. Starts dropped by the core: a core reset 0.1 ns and 0.9 ns after the START transfer, with IRQ_ENABLE written with START, and once with IRQ_ENABLE off and set afterwards. Then the port reset of ``start_window`` at 4.08 ns that clears the request at the core's copy, with IRQ_ENABLE written again in the first cycle after that reset. ``reg_irq`` must rise with NOT_STARTED and fall in the cycle after it is cleared. A START refused in the core reset (START_REFUSED) must raise nothing. A whole pass follows.
+     - ECO 1.1
+   * - ``irq_clear``
+     - Revision 1.1. IRQ_ENABLE alone raises nothing. Each flag alone (DONE from a pass, ABORTED, NOT_STARTED): clearing IRQ_ENABLE drops ``reg_irq`` in the next cycle and setting it raises it again, clearing the other flags and START_REFUSED keeps it high, and clearing the flag drops it in the next cycle. Each pair of the three flags, cleared in either order: the first clear keeps ``reg_irq`` high and the second drops it. Then all three, and two of them cleared in one write, and a port reset, after which ``reg_irq`` is low. Four passes, each checked against the model.
+     - ECO 1.1
+   * - ``info_after_reset``
+     - Revision 1.1. An INFO read with its request up at the first ``reg_clk`` edge after a reset ends, for ``rst_n`` alone (also read in the core reset), ``reg_rst_n`` alone and both together, released at 0.3, 1.8, 2.6 and 4.7 ns after a port edge (both together at two of them). Each read must give the revision (1 in bits 11:8) and the number of correlators in bits 7:0, after the usual number of edges for ``rst_n`` and after the synchronizer for ``reg_rst_n``.
+     - ECO 1.1
 
 The resets of ``short_core_resets`` and ``core_reset_after_start`` are
 placed at least 30 ps from every edge of either clock. In both, STATUS is
@@ -196,10 +232,14 @@
 model, on a machine shared with other jobs. The 256-block and ``core_reset``
 runs take more than half of that. The nine runs before the ``test_mode`` run
 took about 24 seconds at 128 correlators. The ``gap_cost`` run adds about
-4 seconds.
+4 seconds. Of the four tests of revision 1.1, ``irq_clear`` (four passes and
+five aborts) takes about 12 seconds alone, ``irq_abort`` 5, ``irq_not_started``
+2 and ``info_after_reset`` under one.
 
 The ``reset_crossings`` run takes about 2 seconds. The twelve runs of
-release 1.0 take about 18 seconds together, four at a time.
+release 1.0 take about 18 seconds together, four at a time. In revision 1.1
+the reset crossings run inside ``irq_revision``, which then takes about 5
+seconds, and the twelve runs of the revision take about 20 seconds together.
 
 Mutants
 =======
--- a/tb/acq_engine_tb.sv
+++ b/tb/acq_engine_tb.sv
@@ -120,6 +120,21 @@
     $finish;
   endtask
 
+  // INFO holds the number of correlators in bits 7:0 and the revision in
+  // bits 11:8: 0 in release 1.0, 1 in revision 1.1. This bench is the one of
+  // revision 1.1.
+  localparam int REVISION = 1;
+
+  function automatic bit [31:0] info_value();
+    return {20'b0, 4'(REVISION), 8'(num_correlators)};
+  endfunction
+
+  function automatic void check_info(bit [31:0] value, string what);
+    if (value !== info_value())
+      fail($sformatf("%s: INFO reads %h, %0d correlators in bits 7:0 and revision %0d in bits 11:8, expected %0d and %0d (%h)",
+                     what, value, value[7:0], value[11:8], num_correlators, REVISION, info_value()));
+  endfunction
+
   // Watchdog, armed by each test in nanoseconds of simulated time
   real watchdog_ns = 0.0;
 
@@ -410,6 +425,41 @@
     end
   end
 
+  // Interrupt monitor of the irq runs. From revision 1.1 reg_irq is (DONE OR
+  // NOT_STARTED OR ABORTED) AND IRQ_ENABLE, registered, and reg_rdata is
+  // registered too, so both come from the flags of the same cycle: in the
+  // cycle in which a STATUS read is acknowledged, reg_irq must be high
+  // exactly when IRQ_ENABLE is set and the read shows one of the three
+  // flags. Every STATUS read of these runs is checked so, and each run
+  // counts the reads, so that a run in which none was checked fails. With
+  // irq_hold set, reg_irq must keep irq_hold_value at every edge.
+  localparam bit [31:0] STATUS_IRQ_FLAGS = STATUS_DONE | STATUS_NOT_STARTED | STATUS_ABORTED;
+
+  bit irq_watch = 1'b0;
+  int irq_reads_high = 0;
+  int irq_reads_low = 0;
+  bit irq_hold = 1'b0;
+  bit irq_hold_value = 1'b0;
+  string irq_hold_reason = "";
+
+  always @(posedge reg_clk) begin : irq_monitor
+    if (monitors_on && irq_watch && !test_mode) begin
+      if (reg_ack === 1'b1 && reg_req === 1'b1 && reg_we === 1'b0 && reg_addr[7:2] == ADDR_STATUS[7:2]) begin
+        bit expected;
+        expected = irq_enable && (reg_rdata & STATUS_IRQ_FLAGS) != 0;
+        if (expected) irq_reads_high++;
+        else irq_reads_low++;
+        if (reg_irq !== expected)
+          fail($sformatf("reg_irq is %b in the cycle of a STATUS read of %h with IRQ_ENABLE %b, expected %b",
+                         reg_irq, reg_rdata, irq_enable, expected));
+      end
+      if (irq_hold && reg_irq !== irq_hold_value) begin
+        fail($sformatf("reg_irq is %b %s, expected %b", reg_irq, irq_hold_reason, irq_hold_value));
+        irq_hold = 1'b0;
+      end
+    end
+  end
+
   // Returns at the rising edge of the transfer
   task automatic port_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output int latency);
@@ -1203,7 +1253,7 @@
       end
     join_none
     port_access(1'b0, ADDR_INFO, 32'b0, value, latency);
-    if (value != num_correlators) fail($sformatf("INFO read across the port reset gave %h", value));
+    check_info(value, "INFO read across the port reset");
     shadow = default_config();
     irq_enable = 1'b0;
     expect_config(default_config(), "port reset in mid-pass");
@@ -1224,7 +1274,7 @@
     shadow = default_config();
     irq_enable = 1'b0;
     port_access(1'b0, ADDR_INFO, 32'b0, value, latency);
-    if (value != num_correlators) fail($sformatf("INFO read after the port reset gave %h", value));
+    check_info(value, "INFO read after the port reset");
     if (latency < 3) fail($sformatf("read after the port reset taken after %0d reg_clk edges", latency));
     wait_status(STATUS_DONE, STATUS_DONE, 500, "DONE again after the port reset");
     expect_results(last_result, "results copied again after the port reset");
@@ -1354,7 +1404,8 @@
 
     // register port with both resets released
     port_access(1'b0, ADDR_INFO, 32'b0, value, latency);
-    if (value != num_correlators || latency != normal_latency)
+    check_info(value, "test mode");
+    if (latency != normal_latency)
       fail($sformatf("test mode: INFO reads %h after %0d reg_clk edges", value, latency));
     write_register(ADDR_SHIFT, 32'd5);
     write_register(ADDR_CONTROL, CONTROL_IRQ_ENABLE);
@@ -1394,7 +1445,7 @@
         reg_rst_n = 1'b1;
       end
     join
-    if (value != num_correlators) fail($sformatf("test mode: INFO read in the port reset gave %h", value));
+    check_info(value, "test mode: INFO read in the port reset");
     if (latency < 7) fail($sformatf("test mode: read in the port reset taken after %0d reg_clk edges", latency));
 
     // a core reset in mid-pass drops s_axis_tready at once
@@ -1466,7 +1517,7 @@
     expect_register(ADDR_SHIFT | 8'h1, 32'h9, "SHIFT through address bits 1:0");
     write_register(ADDR_INFO, 32'hFF);
     write_register(ADDR_PEAK_POWER, 32'h1234);
-    expect_register(ADDR_INFO, 32'(num_correlators), "INFO after a write");
+    expect_register(ADDR_INFO, info_value(), "INFO after a write");
     expect_results(zero_result(), "results after writes");
     write_register(ADDR_STATUS, 32'hFFFFFFFF);
     expect_status(STATUS_CORE_READY, "STATUS after writing ones");
@@ -1573,13 +1624,429 @@
     if (reg_irq !== value) fail($sformatf("%s: reg_irq is %b one cycle after the write", what, reg_irq));
   endtask
 
+  // Revision 1.1 interrupt and INFO runs. The bench keeps the three flags
+  // that raise reg_irq in flags_set, and STATUS must read them.
+
+  bit [31:0] flags_set = 32'b0;
+
+  // reg_irq must show old_irq at the first edge after a write, new_irq at
+  // the second, and keep new_irq for three more edges
+  task automatic expect_irq_after_write(bit old_irq, bit new_irq, string what);
+    @(posedge reg_clk);
+    if (reg_irq !== old_irq)
+      fail($sformatf("%s: reg_irq is %b in the cycle of the write, expected %b", what, reg_irq, old_irq));
+    @(posedge reg_clk);
+    if (reg_irq !== new_irq)
+      fail($sformatf("%s: reg_irq is %b one cycle after the write, expected %b", what, reg_irq, new_irq));
+    repeat (3) begin
+      @(posedge reg_clk);
+      if (reg_irq !== new_irq) begin
+        fail($sformatf("%s: reg_irq is %b two to four cycles after the write, expected %b", what, reg_irq, new_irq));
+        break;
+      end
+    end
+  endtask
+
+  function automatic bit irq_expected();
+    return irq_enable && flags_set != 0;
+  endfunction
+
+  // CONTROL written with IRQ_ENABLE alone, no START
+  task automatic write_irq_enable(bit value, string what);
+    bit old_irq = irq_expected();
+    write_register(ADDR_CONTROL, value ? CONTROL_IRQ_ENABLE : 32'b0);
+    expect_irq_after_write(old_irq, irq_expected(), what);
+  endtask
+
+  // W1C write of STATUS: reg_irq falls in the next cycle only if none of the
+  // three flags is left
+  task automatic clear_flags(bit [31:0] bits, string what);
+    bit old_irq = irq_expected();
+    clear_status(bits);
+    flags_set &= ~bits;
+    expect_irq_after_write(old_irq, irq_expected(), what);
+    expect_status(STATUS_CORE_READY | flags_set, what);
+  endtask
+
+  // reg_irq is checked from the second edge after the START transfer, when
+  // a new IRQ_ENABLE has reached it
+  task automatic hold_irq_from_next_cycle(bit value, string reason);
+    @(posedge reg_clk);
+    @(negedge reg_clk);
+    irq_hold_value = value;
+    irq_hold_reason = reason;
+    irq_hold = 1'b1;
+  endtask
+
+  // Holds rst_n low, reading STATUS back to back, until `flag` shows, then
+  // releases it. Each read checks reg_irq against the flags it returns.
+  task automatic core_reset_until(bit [31:0] flag, string label);
+    rst_n = 1'b0;
+    irq_hold = 1'b0;
+    flags_set |= flag;
+    wait_status(flag, flag, 500, {label, ", flag in the core reset"});
+    #(20.0);
+    rst_n = 1'b1;
+    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500, {label, ", CORE_READY after the core reset"});
+    expect_status(STATUS_CORE_READY | flags_set, {label, ", after the core reset"});
+    if (reg_irq !== irq_expected())
+      fail($sformatf("%s: reg_irq is %b after the core reset, expected %b", label, reg_irq, irq_expected()));
+  endtask
+
+  // A pass of eight blocks, checked against the model, that leaves DONE set.
+  // With IRQ_ENABLE at START the bench waits on reg_irq, so no flag may be
+  // set before; without it reg_irq must stay low through the pass.
+  task automatic irq_pass(bit with_irq, string label);
+    bit [15:0] beats[$];
+    satellite sat = random_satellite();
+    pass_config_t cfg;
+    if (with_irq && flags_set != 0) begin
+      fail($sformatf("%s: bench error, a pass waited on reg_irq with flags %h set", label, flags_set));
+      return;
+    end
+    sat.amplitude = 0.12;
+    cfg = satellite_config(sat, 8, 3);
+    sat.make_beats(rng, 8, beats);
+    program_config(cfg);
+    flush_source();
+    queue_beats(beats, '{3, 2, 1'b1});
+    start_pass(with_irq);
+    if (!with_irq) hold_irq_from_next_cycle(1'b0, {"with IRQ_ENABLE off in ", label});
+    read_in_start_window(label);
+    wait_pass_done(label);
+    irq_hold = 1'b0;
+    check_results(label);
+    flags_set |= STATUS_DONE;
+    expect_status(STATUS_CORE_READY | flags_set, {label, ", done"});
+    if (reg_irq !== with_irq) fail($sformatf("%s: reg_irq is %b after DONE, expected %b", label, reg_irq, with_irq));
+  endtask
+
+  // Starts a pass of filler beats and resets the core after `after_beats`
+  // beats and `extra_cycles` core cycles more. Until the reset reg_irq must
+  // keep what IRQ_ENABLE and the flags already set give, and after it, rise
+  // with ABORTED if IRQ_ENABLE is set.
+  task automatic irq_abort_pass(bit with_irq, int after_beats, int extra_cycles, string label);
+    flush_source();
+    source_eager = 1'b1;
+    start_pass(with_irq);
+    hold_irq_from_next_cycle(with_irq && flags_set != 0, {"in the pass before the core reset, ", label});
+    if (after_beats > 0) wait_beats(after_beats, 100000);
+    wait_clocks(extra_cycles);
+    #(clock_period_ns * 0.3);
+    if (pass_state == PASS_IDLE || pass_state == PASS_ARMED && after_beats > 0)
+      fail($sformatf("%s: bench error, no pass running at the core reset", label));
+    core_reset_until(STATUS_ABORTED, label);
+    source_eager = 1'b0;
+    flush_source();
+    pass_state = PASS_IDLE;
+  endtask
+
+  // START, with or without IRQ_ENABLE, and a core reset `delay_ns` after the
+  // transfer, before the core acknowledges: NOT_STARTED, and no pass
+  task automatic irq_drop_start(bit with_irq, real delay_ns, string label);
+    bit [31:0] unused;
+    int latency;
+    port_access(1'b1, ADDR_CONTROL, CONTROL_START | (with_irq ? CONTROL_IRQ_ENABLE : 32'b0), unused, latency);
+    #(delay_ns);
+    core_reset_until(STATUS_NOT_STARTED, label);
+  endtask
+
+  // The other way to drop a start (start_window): a port reset whose second
+  // edge is the START transfer's, at a core period of 4.08 ns, clears the
+  // request within one core cycle of the core's copy, and NOT_STARTED is set
+  // once the port is out of reset. The reset clears IRQ_ENABLE, which is
+  // written again in the first cycle after the reset.
+  task automatic irq_drop_start_port_reset(string label);
+    real nominal_ns = clock_period_ns;
+    realtime start_edge;
+    realtime reach_time = 0.0;
+    bit [31:0] unused;
+    int latency;
+    if (flags_set != 0) fail($sformatf("%s: bench error, flags %h set before the port reset", label, flags_set));
+    clock_period_ns = 4.08;
+    wait_port_cycles(2);
+    @(posedge reg_clk);
+    start_edge = $realtime + port_period_ns * (3 + normal_latency);
+    fork
+      begin
+        #(start_edge - $realtime - 6.0);
+        reg_rst_n = 1'b0;
+        @(posedge reg_clk);
+        @(posedge reg_clk);
+        reach_time = $realtime;
+        #(20.0);
+        reg_rst_n = 1'b1;
+      end
+    join_none
+    wait_port_cycles(3);
+    port_access(1'b1, ADDR_CONTROL, CONTROL_START | CONTROL_IRQ_ENABLE, unused, latency);
+    if (transfer_time != reach_time)
+      fail($sformatf("%s: bench error, START went at %0.3f ns, the reset's second edge at %0.3f ns", label,
+                     transfer_time, reach_time));
+    while (reg_rst_n !== 1'b1) @(negedge reg_clk);
+    shadow = default_config();
+    irq_enable = 1'b0;
+    write_register(ADDR_CONTROL, CONTROL_IRQ_ENABLE);
+    flags_set |= STATUS_NOT_STARTED;
+    wait_status(STATUS_NOT_STARTED, STATUS_NOT_STARTED, 400, {label, ", NOT_STARTED"});
+    wait_port_cycles(40);
+    expect_status(STATUS_CORE_READY | flags_set, {label, ", not started"});
+    if (reg_irq !== 1'b1) fail($sformatf("%s: reg_irq is %b with NOT_STARTED and IRQ_ENABLE", label, reg_irq));
+    clock_period_ns = nominal_ns;
+    wait_port_cycles(2);
+  endtask
+
+  // A flag alone: IRQ_ENABLE cleared and set again, the other flags and
+  // START_REFUSED cleared (reg_irq stays high), then the flag cleared
+  task automatic irq_flag_alone(bit [31:0] flag, string name);
+    expect_status(STATUS_CORE_READY | flag, {name, " alone"});
+    if (flags_set != flag) fail($sformatf("%s alone: bench error, flags %h", name, flags_set));
+    write_irq_enable(1'b1, {name, " alone, IRQ_ENABLE written with 1"});
+    write_irq_enable(1'b0, {name, " alone, IRQ_ENABLE cleared"});
+    write_irq_enable(1'b1, {name, " alone, IRQ_ENABLE set again"});
+    clear_flags((STATUS_IRQ_FLAGS & ~flag) | STATUS_START_REFUSED, {name, " alone, the other flags cleared"});
+    clear_flags(flag, {name, " cleared"});
+  endtask
+
+  task automatic check_irq_reads(string what);
+    if (irq_reads_high == 0 || irq_reads_low == 0)
+      fail($sformatf("%s: %0d STATUS reads checked reg_irq high and %0d low, each must be checked", what,
+                     irq_reads_high, irq_reads_low));
+    note($sformatf("%s: reg_irq checked in %0d STATUS reads with an interrupt and %0d without", what,
+                   irq_reads_high, irq_reads_low));
+  endtask
+
+  // A core reset in mid-pass with IRQ_ENABLE set raises reg_irq with ABORTED
+  task automatic test_irq_abort();
+    irq_watch = 1'b1;
+
+    // in the fill, in blocks 0, 3 and 7, and after the last beat while the
+    // back end runs
+    irq_abort_pass(1'b1, 0, 50, "core reset in the fill");
+    clear_flags(STATUS_ABORTED, "core reset in the fill, ABORTED cleared");
+    irq_abort_pass(1'b1, 300, 0, "core reset in block 0");
+    clear_flags(STATUS_ABORTED, "core reset in block 0, ABORTED cleared");
+    irq_abort_pass(1'b1, 3 * BEATS_PER_BLOCK + 517, 0, "core reset in block 3");
+    clear_flags(STATUS_ABORTED, "core reset in block 3, ABORTED cleared");
+    irq_abort_pass(1'b1, 7 * BEATS_PER_BLOCK + 1000, 0, "core reset in block 7");
+    clear_flags(STATUS_ABORTED, "core reset in block 7, ABORTED cleared");
+    irq_abort_pass(1'b1, 8 * BEATS_PER_BLOCK, 3000, "core reset after the last beat");
+    clear_flags(STATUS_ABORTED, "core reset after the last beat, ABORTED cleared");
+
+    // IRQ_ENABLE off at START: ABORTED alone raises nothing, and IRQ_ENABLE
+    // then raises reg_irq in the next cycle
+    irq_abort_pass(1'b0, 2 * BEATS_PER_BLOCK, 0, "core reset with IRQ_ENABLE off");
+    write_irq_enable(1'b1, "ABORTED, IRQ_ENABLE set");
+    write_irq_enable(1'b0, "ABORTED, IRQ_ENABLE cleared");
+    write_irq_enable(1'b1, "ABORTED, IRQ_ENABLE set again");
+    clear_flags(STATUS_ABORTED, "ABORTED cleared");
+
+    // a whole pass then interrupts with DONE as before
+    irq_pass(1'b1, "pass after the aborts");
+    clear_flags(STATUS_DONE, "DONE of the pass after the aborts cleared");
+    check_irq_reads("irq_abort");
+  endtask
+
+  // A start dropped by the core raises reg_irq with NOT_STARTED
+  task automatic test_irq_not_started();
+    irq_watch = 1'b1;
+
+    // core reset with the start pending, IRQ_ENABLE written with START
+    irq_drop_start(1'b1, 0.1, "core reset 0.1 ns after START");
+    clear_flags(STATUS_NOT_STARTED, "core reset 0.1 ns after START, NOT_STARTED cleared");
+    irq_drop_start(1'b1, 0.9, "core reset 0.9 ns after START");
+    clear_flags(STATUS_NOT_STARTED, "core reset 0.9 ns after START, NOT_STARTED cleared");
+
+    // IRQ_ENABLE off at START, then set and cleared
+    irq_drop_start(1'b0, 0.1, "core reset after START with IRQ_ENABLE off");
+    write_irq_enable(1'b1, "NOT_STARTED, IRQ_ENABLE set");
+    write_irq_enable(1'b0, "NOT_STARTED, IRQ_ENABLE cleared");
+    write_irq_enable(1'b1, "NOT_STARTED, IRQ_ENABLE set again");
+    clear_flags(STATUS_NOT_STARTED, "NOT_STARTED cleared");
+
+    // START in the core reset is refused, and START_REFUSED raises nothing
+    rst_n = 1'b0;
+    wait_status(STATUS_CORE_READY, 0, 500, "CORE_READY low in the core reset");
+    irq_hold_value = 1'b0;
+    irq_hold_reason = "with START_REFUSED alone";
+    irq_hold = 1'b1;
+    write_register(ADDR_CONTROL, CONTROL_START | CONTROL_IRQ_ENABLE);
+    expect_status(STATUS_START_REFUSED, "START in the core reset");
+    rst_n = 1'b1;
+    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500, "CORE_READY after the core reset");
+    expect_status(STATUS_CORE_READY | STATUS_START_REFUSED, "after the refused START");
+    irq_hold = 1'b0;
+    clear_status(STATUS_START_REFUSED);
+    expect_status(STATUS_CORE_READY, "START_REFUSED cleared");
+
+    // the port reset that drops a start at the core's copy
+    irq_drop_start_port_reset("port reset at the START transfer, clk 4.08 ns");
+    write_irq_enable(1'b0, "NOT_STARTED after the port reset, IRQ_ENABLE cleared");
+    write_irq_enable(1'b1, "NOT_STARTED after the port reset, IRQ_ENABLE set");
+    clear_flags(STATUS_NOT_STARTED, "NOT_STARTED after the port reset cleared");
+
+    // a whole pass then interrupts with DONE as before
+    irq_pass(1'b1, "pass after the dropped starts");
+    clear_flags(STATUS_DONE, "DONE of the pass after the dropped starts cleared");
+    check_irq_reads("irq_not_started");
+  endtask
+
+  // Clearing the flags and IRQ_ENABLE, each flag alone and in pairs
+  task automatic test_irq_clear();
+    irq_watch = 1'b1;
+
+    // no flag: IRQ_ENABLE alone raises nothing
+    if (reg_irq !== 1'b0) fail("reg_irq high after the reset");
+    write_irq_enable(1'b1, "no flag, IRQ_ENABLE set");
+    write_irq_enable(1'b0, "no flag, IRQ_ENABLE cleared");
+
+    // each flag alone
+    irq_pass(1'b1, "DONE alone");
+    irq_flag_alone(STATUS_DONE, "DONE");
+    irq_abort_pass(1'b1, 2 * BEATS_PER_BLOCK, 0, "ABORTED alone");
+    irq_flag_alone(STATUS_ABORTED, "ABORTED");
+    irq_drop_start(1'b1, 0.1, "NOT_STARTED alone");
+    irq_flag_alone(STATUS_NOT_STARTED, "NOT_STARTED");
+
+    // two flags: clearing either keeps reg_irq high, and the second drops it
+    irq_pass(1'b1, "DONE of the pairs");
+    irq_abort_pass(1'b1, BEATS_PER_BLOCK, 0, "DONE and ABORTED");
+    clear_flags(STATUS_ABORTED, "DONE and ABORTED, ABORTED cleared");
+    irq_abort_pass(1'b1, BEATS_PER_BLOCK, 0, "DONE and ABORTED again");
+    clear_flags(STATUS_DONE, "DONE and ABORTED, DONE cleared");
+    irq_drop_start(1'b1, 0.1, "ABORTED and NOT_STARTED");
+    clear_flags(STATUS_NOT_STARTED, "ABORTED and NOT_STARTED, NOT_STARTED cleared");
+    irq_drop_start(1'b1, 0.1, "ABORTED and NOT_STARTED again");
+    clear_flags(STATUS_ABORTED, "ABORTED and NOT_STARTED, ABORTED cleared");
+    irq_pass(1'b0, "pass with NOT_STARTED set and IRQ_ENABLE off");
+    write_irq_enable(1'b1, "DONE and NOT_STARTED, IRQ_ENABLE set");
+    clear_flags(STATUS_NOT_STARTED, "DONE and NOT_STARTED, NOT_STARTED cleared");
+    irq_drop_start(1'b1, 0.1, "DONE and NOT_STARTED again");
+    clear_flags(STATUS_DONE, "DONE and NOT_STARTED, DONE cleared");
+    clear_flags(STATUS_NOT_STARTED, "NOT_STARTED of the pairs cleared");
+
+    // all three, then two of them in one write
+    irq_abort_pass(1'b1, BEATS_PER_BLOCK, 0, "ABORTED of the three");
+    irq_drop_start(1'b1, 0.1, "NOT_STARTED of the three");
+    irq_pass(1'b0, "pass with ABORTED and NOT_STARTED set and IRQ_ENABLE off");
+    write_irq_enable(1'b1, "three flags, IRQ_ENABLE set");
+    write_irq_enable(1'b0, "three flags, IRQ_ENABLE cleared");
+    write_irq_enable(1'b1, "three flags, IRQ_ENABLE set again");
+    clear_flags(STATUS_DONE, "three flags, DONE cleared");
+    clear_flags(STATUS_ABORTED | STATUS_NOT_STARTED, "ABORTED and NOT_STARTED cleared in one write");
+
+    // a port reset clears the flags and IRQ_ENABLE
+    irq_abort_pass(1'b1, BEATS_PER_BLOCK, 0, "ABORTED before the port reset");
+    @(posedge reg_clk);
+    #(0.8);
+    reg_rst_n = 1'b0;
+    #(31.0);
+    reg_rst_n = 1'b1;
+    shadow = default_config();
+    irq_enable = 1'b0;
+    flags_set = 32'b0;
+    expect_status(STATUS_CORE_READY, "after the port reset");
+    if (reg_irq !== 1'b0) fail("reg_irq high after the port reset");
+    check_irq_reads("irq_clear");
+  endtask
+
+  // INFO read in the first port cycle after each reset ends. The request is
+  // raised at the falling edge of the port cycle in which the release comes,
+  // after the release when it comes early in the cycle and before it (in the
+  // reset) when it comes late, so that it is up at the first reg_clk edge
+  // after the release.
+  int info_checks = 0;
+
+  task automatic info_after_release(bit core, bit port, real phase_ns, string label);
+    bit [31:0] value;
+    int latency;
+    int errors_before = errors;
+    @(posedge reg_clk);
+    fork
+      port_access(1'b0, ADDR_INFO, 32'b0, value, latency);
+      begin
+        #(phase_ns);
+        if (core) rst_n = 1'b1;
+        if (port) reg_rst_n = 1'b1;
+        @(posedge reg_clk);
+        if (reg_req !== 1'b1 || reg_addr != ADDR_INFO)
+          fail($sformatf("%s: bench error, no INFO request at the first reg_clk edge after the release", label));
+      end
+    join
+    if (port) begin
+      shadow = default_config();
+      irq_enable = 1'b0;
+    end
+    check_info(value, {label, ", INFO in the first cycle after the reset"});
+    if (port && latency < 3)
+      fail($sformatf("%s: INFO read taken %0d reg_clk edges after the request", label, latency));
+    if (!port && latency != normal_latency)
+      fail($sformatf("%s: INFO read taken after %0d reg_clk edges, not %0d", label, latency, normal_latency));
+    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500, {label, ", CORE_READY after the reset"});
+    expect_status(STATUS_CORE_READY, {label, ", after the reset"});
+    info_checks++;
+    note($sformatf("%s: INFO %h after %0d reg_clk edges, %0d errors", label, value, latency, errors - errors_before));
+  endtask
+
+  task automatic test_info_after_reset();
+    real phases[4] = '{0.3, 1.8, 2.6, 4.7};
+    bit [31:0] value;
+    int latency;
+
+    // rst_n alone, INFO also read in the core reset
+    foreach (phases[i]) begin
+      string label = $sformatf("rst_n alone, released %0.1f ns after a reg_clk edge", phases[i]);
+      rst_n = 1'b0;
+      wait_status(STATUS_CORE_READY, 0, 500, {label, ", CORE_READY low in the core reset"});
+      port_access(1'b0, ADDR_INFO, 32'b0, value, latency);
+      check_info(value, {label, ", INFO in the core reset"});
+      info_after_release(1'b1, 1'b0, phases[i], label);
+    end
+
+    // reg_rst_n alone
+    foreach (phases[i]) begin
+      string label = $sformatf("reg_rst_n alone, released %0.1f ns after a reg_clk edge", phases[i]);
+      reg_rst_n = 1'b0;
+      wait_port_cycles(5);
+      info_after_release(1'b0, 1'b1, phases[i], label);
+    end
+
+    // both together
+    foreach (phases[i]) if (i % 2 == 1) begin
+      string label = $sformatf("both resets, released %0.1f ns after a reg_clk edge", phases[i]);
+      rst_n = 1'b0;
+      reg_rst_n = 1'b0;
+      wait_port_cycles(8);
+      info_after_release(1'b1, 1'b1, phases[i], label);
+    end
+
+    if (info_checks != 10) fail($sformatf("%0d of 10 INFO reads after a reset checked", info_checks));
+  endtask
+
+  // The four checks of revision 1.1 and the reset crossings in one run,
+  // since the run list holds twelve runs at most. Each leaves the flags
+  // clear, and each of the four counts its own STATUS reads. The interrupt
+  // monitor stays on through the reset crossings, which expect reg_irq with
+  // ABORTED and NOT_STARTED as the revision gives it.
+  task automatic test_irq_revision();
+    test_irq_abort();
+    irq_reads_high = 0;
+    irq_reads_low = 0;
+    test_irq_not_started();
+    irq_reads_high = 0;
+    irq_reads_low = 0;
+    test_irq_clear();
+    test_info_after_reset();
+    test_reset_crossings();
+  endtask
+
   // Reset crossings (reset_crossings run). Each reset here is as short as
   // the specification allows or shorter than a cycle of the other clock, so
   // that only a crossing that keeps the event until the other side has
   // seen it passes.
 
-  // Flags that raise reg_irq while IRQ_ENABLE is set
-  localparam bit [31:0] IRQ_RAISING_FLAGS = STATUS_DONE;
+  // Flags that raise reg_irq while IRQ_ENABLE is set, from revision 1.1
+  localparam bit [31:0] IRQ_RAISING_FLAGS = STATUS_IRQ_FLAGS;
 
   // CORE_READY must read 1 again within this many reg_clk edges of the
   // release of rst_n, at the rated clocks
@@ -2013,10 +2480,12 @@
     port_access(1'b0, ADDR_INFO, 32'b0, info, latency);
     normal_latency = latency;
     num_correlators = int'(info[7:0]);
-    if (info[31:8] != 0 || num_correlators < 56 || num_correlators > 144 || num_correlators % 8 != 0) begin
+    if (info[31:12] != 0 || num_correlators < 56 || num_correlators > 144 || num_correlators % 8 != 0) begin
       fail($sformatf("INFO reads %h", info));
       finish_bench();
     end
+    // a wrong revision fails the run, which goes on so that its own checks report too
+    check_info(info, "INFO after the first reset");
     model = new(num_correlators);
     shadow = default_config();
     wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500, "CORE_READY after reset");
@@ -2035,6 +2504,11 @@
       "start_window": watchdog_cycles = 420000;
       "test_mode":    watchdog_cycles = 120000;
       "gap_cost":     watchdog_cycles = 560000;
+      "irq_abort":    watchdog_cycles = 200000;
+      "irq_not_started": watchdog_cycles = 150000;
+      "irq_clear":    watchdog_cycles = 400000;
+      "info_after_reset": watchdog_cycles = 60000;
+      "irq_revision": watchdog_cycles = 1260000;
       "reset_crossings": watchdog_cycles = 450000;
       "short_core_resets": watchdog_cycles = 250000;
       "core_reset_after_start": watchdog_cycles = 100000;
@@ -2055,6 +2529,11 @@
       "registers":    test_registers();
       "test_mode":    test_test_mode();
       "gap_cost":     test_gap_cost();
+      "irq_abort":    test_irq_abort();
+      "irq_not_started": test_irq_not_started();
+      "irq_clear":    test_irq_clear();
+      "info_after_reset": test_info_after_reset();
+      "irq_revision": test_irq_revision();
       "reset_crossings": test_reset_crossings();
       "short_core_resets": begin
         test_short_core_resets();
