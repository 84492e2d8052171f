==================================================
Run 05: routed layout and whole sign-off at 680 ps
==================================================

This run takes the frozen RTL (commit 40f6844, 83,916 synthesized cells at
112 correlators) through ``make final`` with the fixes of run 04 and the
port-net fix below, and through the whole ``signoff run`` (66 minutes with
eight jobs) and our own checks on the routed design (``make checks
CHECK_STAGE=6_final``, ``make check-flow``).

Port nets
=========

The run before this one failed only the port-buffer item of electrical::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: reg_addr[6], reg_addr[7], reg_we

The buffers had been inserted after the tree, but a later repair moved the
loads of each back onto the port net. The port nets are now dont_touch once
buffered, and electrical passes (13 of 13). The same change moved the
global route enough to leave one track of overflow on one M6 gcell edge
beside the FFT delay lines (0 in the run before), which is listed in
signoff/pending. Detailed routing completed with no violation in both.

Sign-off
========

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 84 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  crossings    10 of 10 items passed, 385 s
    PASS  coverage     6 of 6 items passed, 553 s
    PASS  parasitics   3 of 3 items passed, 668 s
    PASS  electrical   13 of 13 items passed, 668 s
    PASS  slack        36 of 36 items passed, 677 s
    PASS  corners      11 of 11 items passed, 678 s
    PASS  equiv        6 of 6 items passed, 681 s
    PASS  lvs          7 of 7 items passed, 741 s
    PASS  bench        14 of 14 items passed, 1241 s
    PASS  exceptions   3 of 3 items passed, 1379 s
    PASS  constrained  19 of 19 items passed, 1380 s
    PASS  clocks       16 of 16 items passed, 1381 s
    PASS  sdc          21 of 21 items passed, 1381 s
    PASS  power        4 of 4 items passed, 1408 s
    PASS  rtl          7 of 7 items passed, 1413 s
    PASS  ir           2 of 2 items passed, 1806 s
    PASS  macros       15 of 15 items passed, 1848 s
    PASS  gatesim      20 of 20 items passed, 2170 s
    PASS  routing      6 of 6 items passed, 2497 s
    FAIL  drc          3 of 5 items passed, 3111 s
            fail rule/M6.W.2: 1012 of 'Max. vertical width of M6 : 640nm' at (120.37, 8.98) in acq_engine, (123.07, 8.98) in acq_engine, (125.77, 8.98) in acq_engine and 1009 more; stock blocks have none
            fail rule/V6.S.1-2-3: 69811 of 'Min. spacing between V6 : 45nm' at (125.55, 14.35) in acq_engine, (128.31, 14.35) in acq_engine, (125.61, 14.35) in acq_engine and 69808 more; stock blocks have
    PASS  mutants      2 of 2 items passed, 3115 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for acq_engine: run once with --record, and commit it
    SIGNOFF FAIL acq_engine (not signed off): 27 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

DRC failed only on the supply grid: every stack from an M8 strap down to
an M5 strap left an M6 pad as tall as the 1.8 um M8 strap, against a
largest M6 width of 0.64 um, and its V6 cuts stood closer than 45 nm. Run
06 joins M8 to the lower grid through M7 straps instead. The record failed
because no whole run had yet been recorded. Mutants kept three survivors,
which tb/README.rst argues cannot be seen at the ports.

.. list-table:: Slack in sign-off, extracted, 5% derates
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func
     - +24.9
     - +152.2
     - +221.3
     - +22.8
     - +13.5
     - +8.9
   * - shift
     - +4,775
     - +4,843
     - +4,879
     - +22.8
     - +13.5
     - +8.9

The worst setup path in func at SS starts at ``scan_in[1]`` (timed through
the scan flop's SI pin at a quarter of the period), and the worst core path
is within 10 ps of it.

Power at the typical corner with the workload's activity is 66.1 mW,
including 1.5 mW for each block-sum SRAM and 1.0 mW for each delay line.
The static drop with bumps 50 um apart on each rail is 2.17% on VDD
(15.2 mV) and 1.79% on VSS, against 3%. Both rest on the typical-only SRAM
views and are estimates.

Own checks on the routed design
===============================

::

    reach: PASS 6_final, 9 of 9 stall copies, 7 of 7 leaves, 112 of 112 correlators at edge 5, worst slack 52.9 ps (extracted), no faults
    slvt: PASS 7016 of 94480 standard cells are SLVT (7.4%, limit 28%); RVT 68204, LVT 19260
    reset x: PASS, outputs known from edge 4 of each reset, 20 reads after release
    scan shift: PASS, all 8 chains (1911 to 1911 flops) deliver the pattern after exactly their length
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

.. list-table:: Flow figures
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells and SRAMs over the L core
     - 64.2% (34,279 of 53,421 um2)
   * - clk insertion at FF, skew
     - 167 to 191 ps, 23.2 ps
   * - reg_clk insertion at FF, skew
     - 186 to 192 ps, 5.9 ps
   * - port registers from the mean arrival
     - within 12.2 ps
   * - SRAM clock pins from the register mean
     - within 8.7 ps
   * - router DRC markers
     - 0
   * - global-route overflow
     - 1 track on one gcell edge (pending)

.. image:: 05-routed.png

Still open after this run: the grid's DRC markers and the overflow, both
taken up in run 06, and the record.
