=====================================
Run 07: spare cells, trial sign-off
=====================================

Commit 672bfb6 adds the spare cells of the floorplan document (section
Spare cells): 23 clusters of ten cells, 230 in all, placed after global
placement by ``layout/spares.tcl``. We took that layout through the whole
sign-off run once (``signoff run -j 8``, not recorded) and through our own
checks. Nothing else in the layout changed.

.. image:: 07-spares.png
   :alt: Routed layout of commit e126b08, cells coloured by unit, spare cells as black rings

The whole run failed in nine checks, all for one cause::

    ERROR rtl          0 of 1 items passed, 51 s
            error run: yosys exited with 1: .../layout/final.v:359321: ERROR: Cannot add cell `\spare_fft_0_tie'
            because a signal with the same name was already created at .../layout/final.v:69003.7-69003.22!
    FAIL  parasitics   0 of 3 items passed, 568 s
            fail SS: 23 of 98024 loaded nets have no or partial parasitics (unrouted or open?): spare_fft_0_tie, ...

Each spare tie net carried the name of its tie cell. The netlist reader
of the sign-off command refuses an instance named like a net, which
stopped rtl, structure, crossings, equiv, power, ir and the final gatesim
run, and the extraction's SPEF nodes of those nets read as pins of the tie
cell. Commit e126b08 names the nets ``spare_*_low``. The flow report of
that layout gives the same figures as the first to the hundredth of a
picosecond, and we ran the nine checks again on it with ``--only``
(``-j 4`` and ``-j 8``)::

    PASS  electrical   13 of 13 items passed, 705 s
    PASS  parasitics   3 of 3 items passed, 714 s
    PASS  slack        36 of 36 items passed, 716 s
    figures: period_ns=0.68 setup_slack_ns=0.019016 hold_slack_ns=0.00858
    PASS  structure    7 of 7 items passed, 83 s
    PASS  crossings    10 of 10 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  rtl          7 of 7 items passed, 958 s
    PASS  gatesim      20 of 20 items passed, 976 s
    PASS  power        4 of 4 items passed, 1193 s
    PASS  ir           2 of 2 items passed, 1639 s

The other 19 checks passed in the first run on the same cells (record
failed only because power was not measured there). This is a trial made
of three runs, not a sign-off. The clean run from a fresh checkout is
run 08.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - setup slack func SS (ps)
     - +21.2
     - +19.0
   * - hold slack, worst corner (ps)
     - +8.8
     - +8.6
   * - flow setup / hold FF (ps)
     - +17.9 / +8.8
     - +14.5 / +9.1
   * - utilization of the L, placed / routed
     - 62.3% / 63.6%
     - 62.3% / 63.6%
   * - power at TT (mW)
     - 66.2
     - 66.0
   * - drop VDD / VSS
     - 2.41% / 2.05%
     - 2.41% / 2.05%
   * - clk insertion SS / FF (ps)
     - 264 to 290 / 163 to 183
     - 252 to 278 / 151 to 177
   * - reg_clk insertion SS / FF (ps)
     - 285 to 290 / 176 to 181 (rebuild of b3e2c75)
     - 244 to 256 / 156 to 162

The sign-off size check counts 83,890 cells in the routed design of
run 07. The clock tree came out
shorter, since the spare flops joined the leaves and the tree builder
clustered them afresh. Port registers lie within 8.1 ps (clk) and 9.9 ps
(reg_clk) of the mean, against 30 ps.

Own checks on the layout of commit e126b08::

    reach: PASS 6_final, 9 of 9 stall copies, 7 of 7 leaves, 112 of 112 correlators at edge 5, worst slack 76.6 ps (extracted), no faults
    slvt: PASS 6536 of 93415 standard cells are SLVT (7.0%, limit 28%); RVT 65870, LVT 21009
    reset x: PASS, outputs known from edge 4 of each reset, 20 reads after release
    scan shift: PASS, all 8 chains (1911 to 1911 flops) deliver the pattern after exactly their length
    Verdict: EQUIVALENT (exit 0)
    floorplan: 7 passed, 0 failed, 0 skipped (62.3% placed, 63.6% routed)
    flow report: 0 router DRC markers, 0 tracks of overflow, setup +14.53 ps, hold +9.06 ps at FF

The reach, SLVT, reset, scan and equivalence lines came from the layout
of commit 672bfb6, the floorplan and flow lines from that of e126b08. The
spare flops stay out of the chains (the floorplan and scan-shift checks
leave out instances named ``spare_*``), so the chains still hold 1,911
flops each.
