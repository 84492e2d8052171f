=========================================
Run 14: the grade laid out and signed off
=========================================

The grade's layout as committed in aec6298 (and unchanged to c419a73):
2.0's RTL at 625 ps on 2.0's outline and pins, the leaf fences twelve rows
high with the leaves' output inverters, a buffer for each output port that
is read inside, and chains that start on a core-clock flop. Where a slice
of the die held flops of both clocks and its ``reg_clk`` flops came first,
the core-clock flop nearest ``scan_in[k]`` now heads the chain, so the
chain changes clock twice, with a lockup latch each time (16 latches in
all). The flow gave the same DEF (md5 b36a961a) with four and eight
threads, in 3 min 22 s with four.

Flow report and class report at SS (setup) and FF (hold)::

    PASS    flow-drc: 0 router DRC markers
    PASS    flow-overflow: 0 tracks of overflow in the final global route
    PASS    flow-setup: worst setup slack 7.37 ps at the slow corner
    PASS    flow-hold-slow: worst hold slack 21.55 ps at the slow corner
    PASS    flow-hold-fast: worst hold slack 8.85 ps at the fast corner

.. list-table:: The plan's budgets against the routed classes (``make PART=1600 classes-6_final``)
   :header-rows: 1

   * - Class
     - Budget
     - Setup at SS
     - Hold at FF
   * - FFT
     - >= +3 ps
     - +7.4 ps
     - +16.6 ps
   * - other (formatter)
     - >= +3 ps
     - +7.5 ps
     - +19.4 ps
   * - rotation
     - >= +3 ps
     - +7.7 ps
     - +24.3 ps
   * - stream ports
     - >= +3 ps
     - +10.1 ps
     - +25.0 ps
   * - peak
     - >= +3 ps
     - +26.1 ps
     - +21.4 ps
   * - stall and leaves
     - >= +3 ps
     - +82.6 ps
     - +23.4 ps
   * - SRAM read
     - >= +3 ps
     - +88.7 ps
     - +173.2 ps
   * - scan (functional timing of the scan paths)
     - >= +3 ps
     - +90.7 ps
     - +8.9 ps
   * - SRAM inputs
     - >= +3 ps
     - +106.0 ps
     - +16.2 ps
   * - tap chain
     - >= +3 ps
     - +118.8 ps
     - +46.3 ps

The leaves now stand 39 to 75 um from the centres of their groups (reach
report), against up to 312 um in 2.0, and every stall copy and leaf keeps
+82.6 ps or more::

    reach: PASS 6_final, 10 of 10 stall copies, 8 of 8 leaves, 128 of 128 correlators at edge 5, worst slack 82.6 ps (extracted), no faults
    u_sample_in.g_region[5].leaf_*       at (35.9, 134.2) um, 73.8 um to group 10, 71.3 um to group 11

Own checks (``make PART=1600 part-checks``): floorplan 7 of 7 (62.2% of the
L placed), flow report 6 of 6, reach as above, SLVT 11,524 of 106,225
cells (10.8%), reset X, scan shift through all 8 chains and equivalence of
the routed netlist with the RTL (EQUIVALENT). Each failed on its bad input
(``make PART=1600 checks-fault check-floorplan-fault check-flow-fault
CHECK_STAGE=6_final``). The bench (``make PART=1600 sim``) passed all 12
runs with pass overheads of 33,165 to 33,176 cycles.

The first whole sign-off run of the grade (``signoff run --record -j 8``,
69.6 min, beside the views and CI) passed and wrote the record rows::

    figures: bench_pass_overhead_cycles=33169 synth_cells=93223 die_area_um2=74969 core_area_um2=73766 cell_area_um2=15249 wire_length_um=4.7928e+05 power_mw=78.694 period_ns=0.625 setup_slack_ns=0.010453 hold_slack_ns=0.008865 timed_endpoints=88076 exceptions=7 excepted_endpoints=626 max_delays_ns=0.625
    SIGNOFF PASS acq_engine_128_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its drop was 2.685% on VDD and 2.524% on VSS at 78.7 mW, with 2.48 mW of
leakage, against the plan's 2.73%, 2.56% and 3.6 mW. The mutants left the
same three survivors as 2.0's (acq_corr_group.sv line 258, acq_sample_in.sv
lines 135 and 191). The DRC deck ran on 157 of the die's 782 windows.

Views (``make PART=1600 views view-checks``) passed, each check with its
fault twin failing: the abstract (8 items), the SDC views (every group
within 1.0 ps once the reference register's own arrival is taken out), the
models (no arc optimistic and none pessimistic by over 2 ps, against six
pessimistic up to 38.1 ps in 2.0), and the drop-in check against 2.0's
abstract::

    drop-in: PASS, 118 pins, SIZE 335.34 BY 223.56 ;, 61 obstruction shapes as in build/acq_engine_128/views/2.0/acq_engine.lef

The SDC view check first failed on the grade by 0.003 to 0.029 ps over its
1.0 ps bound. The view names ``g_group[3].u_group.g_lane[1].shift_copy_q[1]``
as the clock reference, nearest the mean at both corners, and a session of
SS alone chose ``g_group[5].u_group.write_word[81]``, with the same mean
(298.15 ps) but an early to late spread 2 ps wider (272.98 to 323.34 ps
against 274.01 to 322.33 ps). The check now takes that difference out and
requires the view's register within 1.0 ps of the mean at each corner.
2.0's view checks pass with the new check too.

Layout picture: ``runs/14-grade.png``.
