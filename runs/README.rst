====
Runs
====

One row for each run that decided something. Slack is at SS (0.63 V,
100 C) with 5% derates and 20 ps of setup uncertainty; placement rows use
placement parasitics and ideal clocks, routed rows the sign-off command's
extraction, with hold the worst over SS, TT and FF. Area is the standard-cell
and SRAM area. Each run has its own record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Result
   * - `01 <01-sizing.rst>`_
     - 6a9ba53
     - synthesis
     - -21 (estimate)
     -
     -
     -
     -
     - 31,209
     - NUM_CORRELATORS = 112 (84,880 cells)
   * - `02 <02-placement.rst>`_
     - 81e0d92
     - placement, 330 x 220 um box
     - -88.1
     - -346.5
     -
     -
     -
     - 33,135
     - stall copies and tap chain pulled away from the notch; L only 56.8% used
   * - `02 <02-placement.rst>`_
     - 81e0d92
     - placement, 315.9 x 210.6 um box, front-end fence
     - -17.2
     - -83.9
     -
     -
     -
     - 33,171
     - 62.1% of the L; remaining misses are RTL paths
   * - `03 <03-placement-rtl-timing.rst>`_
     - 40f6844
     - placement, after the RTL fixes
     - -21.1
     - -21.3
     - -9.8 (ideal clocks)
     -
     -
     - 33,273
     - 2 failing endpoints, both in the rotation's read mux and phase slice
   * - `04 <04-first-route.rst>`_
     - 26c4639
     - GDS, first whole sign-off runs
     - +32.7 (flow)
     - 0
     - +7.0 (flow, FF)
     - 0
     - 0
     - 34,155
     - netlist reader stopped by latch names; port buffers; shift-mode hold
   * - `05 <05-signoff.rst>`_
     - 5b68aa9
     - GDS, whole sign-off
     - +17.7
     - 0
     - +2.9
     - 1 track
     - 0
     - 33,843
     - 27 checks pass; drc fails on the supply grid's via stacks
   * - `06 <06-signoff.rst>`_
     - aa0f7cb
     - GDS, whole sign-off, recorded
     - +21.2
     - 0
     - +8.8
     - 0
     - 0
     - 33,753
     - SIGNOFF PASS, 28 checks; recorded
   * - `07 <07-spares.rst>`_
     - e126b08
     - GDS with spare cells, whole sign-off and reruns
     - +19.0
     - 0
     - +8.6
     - 0
     - 0
     - 33,741
     - trial: tie nets named like their cells failed nine checks; all pass after the rename
   * - `08 <08-release.rst>`_
     - 1c8eb75
     - GDS from a fresh clone, whole sign-off, release run, views
     - +19.0
     - 0
     - +8.6
     - 0
     - 0
     - 33,741
     - SIGNOFF PASS (30 checks) in make signoff and with --release; recorded; release 1.0
   * - `09 <09-release-1.1.rst>`_
     - 2e4d457
     - metal-only ECO of run 08's database, own checks, whole sign-off of both configurations, release run, views
     - +19.0
     - 0
     - +8.6
     - 0
     - 0
     - 33,741
     - SIGNOFF PASS for 1.0 (make signoff, fresh clone) and for 1.1 (--release, and --record); both in one make signoff of 7faf356 (fresh clone, 109 min); 0 cells added, moved or resized, 20 nets rerouted; release 1.1
   * - `10 <10-release-2.0.rst>`_
     - 1b1a13a
     - the 128-correlator part: plan, review, full layout on its own L, own checks, whole sign-off of all three configurations, release run, views
     - +16.3
     - 0
     - +7.7
     - 0
     - 0
     - 37,935
     - SIGNOFF PASS for 2.0 (--record, and --release on a fresh clone of 1b1a13a); make signoff of that clone: 1.0 PASS, 2.0 faults not run (disk full), 1.1 killed (memory); DEFs of 1.0 and 1.1 unchanged; release 2.0
   * - `10 <10-release-2.0.rst>`_
     - b70085d
     - make signoff of a fresh clone, alone on the machine: all three layouts, own checks and whole sign-off runs
     - +16.3
     - 0
     - +7.7
     - 0
     - 0
     - 37,935
     - SIGNOFF PASS for 1.0, 1.1 and 2.0 in one make signoff (114.8 min, exit 0); all three DEFs byte for byte as before; memory peaked at 46.8 of 47 GB
   * - `10 <10-release-2.0.rst>`_
     - 81bbb5a
     - make signoff of a fresh clone at four sign-off jobs a chain (CHAIN_JOBS), alone on the machine
     - +16.3
     - 0
     - +7.7
     - 0
     - 0
     - 37,935
     - SIGNOFF PASS for 1.0, 1.1 and 2.0 in one make signoff (142.9 min, exit 0); DEFs and figures as the run of b70085d; memory peaked at 35.8 GB
   * - `11 <11-grade-trial.rst>`_
     - 8e2cf76 less three layout settings
     - 2.0's RTL and scripts at 625 ps (1.6 GHz grade, trial A0), routed; sign-off timing group only
     - +8.7
     - 0
     - +5.3
     - 0
     - 0
     -
     - every class met after the flow's repair at 625 ps; no RTL stage needed; flow hold +2.78 ps at FF
   * - `12 <12-grade-leaf-fences.rst>`_
     - aec6298 in part
     - grade with the first leaf fences and output port buffers, routed (flow figures)
     - +2.2
     - 0
     - -22.4 (flow, FF)
     - 1
     - 0
     -
     - failed: leaves' inverters left in the front-end fence, scan_in hold at reg_clk chain heads, one track of overflow
   * - `13 <13-grade-scan-in.rst>`_
     - aec6298 in part
     - grade with scan_in out of functional setup in the flow, routed (flow figures)
     - +7.7
     - 0
     - +9.2 (flow, FF)
     - 0
     - 0
     -
     - rejected: sign-off times scan_in into SI pins in functional mode, -123.4 ps there
   * - `14 <14-grade.rst>`_
     - c419a73
     - grade with leaf fences, port buffers and core-clock chain heads; own checks, views, whole sign-off with --record
     - +10.5
     - 0
     - +8.9
     - 0
     - 0
     - 38,236
     - SIGNOFF PASS for acq_engine_128_1600 (29 checks, 69.6 min); drop 2.69%, 78.7 mW; leaves 39 to 75 um from their groups; no model arc pessimistic over 2 ps
   * - `15 <15-grade-make-signoff.rst>`_
     - c419a73
     - one make signoff of a fresh clone, all four configurations (grade's layout of run 14)
     - +10.5
     - 0
     - +8.9
     - 0
     - 0
     - 38,236
     - SIGNOFF PASS for all four in 117.3 min, DEFs unchanged; memory peak 44.5 GB; grade's views pass
   * - `16 <16-release-3.0.rst>`_
     - a8d2182
     - release 3.0: make signoff of a fresh clone, release run of the grade, its views
     - +10.5
     - 0
     - +8.9
     - 0
     - 0
     - 38,236
     - SIGNOFF PASS for all four in one make signoff (267.2 min, peak 45.3 GB at three chains of four jobs), DEFs unchanged; grade --release PASS (30 checks, 102.4 min); views pass; release 3.0
   * - `17 <17-reset-crossings.rst>`_
     - d2173fd
     - reset crossings mended: all four configurations laid out again on their release's pins, sign-off of each
     - +21.5 (3.0.1)
     - 0
     - +8.1
     - 0
     - 0
     - 38,462 (3.0.1)
     - SIGNOFF PASS for all four, ``--record`` (29 checks, 30 for 1.1.1) and ``--release`` (30, 31 for 1.1.1); views of all four pass, the models' ``reg_rst_n`` arcs to ``clk`` mended; SLVT rise traced to placement; CI 30 of 30
   * - `18 <18-power-up.rst>`_
     - 3b443a1
     - power-up of the link mended in four states: all four configurations laid out again on their release's pins, sign-off of each
     - +13.3 (2.0.2)
     - 0
     - +8.3
     - 0
     - 0
     - 38,272 (3.0.2)
     - SIGNOFF PASS for 1.1.2 (30 checks), 2.0.2 and 3.0.2 (29 checks each), ``--record``; 1.0.2 passed 28 and failed gatesim on 2 items through a race in the locked bench, listed in ``tb/pending`` until run 19; no ``--release`` run finished; views of all four pass, ``rst_n``'s arcs compared; CI 30 of 30
   * - `19 <19-release-signoff.rst>`_
     - d1b610e
     - the bench's power-up watch mended (locked copy); one ``make signoff`` of a clean checkout of the four x.y.2 releases
     - +13.3 (2.0.2)
     - 0
     - +8.3
     - 0
     - 0
     - 38,272 (3.0.2)
     - SIGNOFF PASS for all four (28 checks, 29 for 1.1.2; lock compared apart), ``SIGNOFF_FLAGS=--record``, 175 min, DEFs and record rows byte for byte those of run 18; views of all four written from that build and passed; CI 30 of 30
