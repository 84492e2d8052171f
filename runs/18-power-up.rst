=======================================================
Run 18: power-up of the link in four states, all four
=======================================================

The mend of run 17 left one fault, in every configuration. The port's echo
of ``core_up`` has no reset, so at power-up it stays unknown until the port
has clocked a known ``core_up`` through its synchronizer. If no ``reg_clk``
edge falls while the core is in reset, the core leaves its reset with the
echo unknown, and ``if (!core_up && !echo) core_up <= 1'b1`` turns
``core_up`` unknown. The loop of ``core_up``, the port's synchronizer, the
echo and the core's synchronizer then holds it for good in a four-state
simulation of the synthesized logic: STATUS reads BUSY and CORE_READY
unknown, and after a START ``s_axis_tready`` and ``reg_irq`` go unknown. An
RTL simulator that treats an unknown condition as false hides it.

The same pattern stood in the port. With ``reg_rst_n`` released first and a
slow core clock (10 ns), the port leaves its reset before the core's reset
has acted and takes the unknown core status into its flags.

We mended both in ``rtl/`` (d22db1d, 0d25d96). The core raises ``core_up``
only while it sees the port out of reset (its synchronizers of ``reg_rst_n``
and of the port's reset tree), by when the port has been clocked through
its own reset and the echo is known. The port synchronizes ``rst_n`` on
``reg_clk``. A port reset that sees that pin low leaves the port treating
the core as down, and counting no done or not-started rise, until it has
seen the pin high. CORE_READY's bound (11 ``reg_clk`` plus 9 ``clk``
cycles) now counts from the release of ``reg_rst_n`` where that comes after
``rst_n``'s (interface specification, Register map).

.. image:: 18-grade.png
   :alt: Routed layout of the 1.6 GHz grade after the mend, cells coloured by unit, SRAMs in black

Four-state reset check
======================

Four engines were added to ``tb/reset_x_tb.sv`` (66bf981, ec4af96,
8d271d2); the original one and its checks are unchanged (testbench notes,
section Four-state reset check). On the synthesized netlists of the RTL
before the mend (1.0.1, 2.0.1 and 3.0.1 alike) the first three fail and the
last fails its bring-up; on the RTL and on every routed netlist of this run
all five pass:

.. list-table::
   :header-rows: 1

   * - Engine
     - Before the mend (1.0.1's netlist)
     - Routed 1.0.2, 2.0.2, 3.0.2
   * - ``core_released_first``
     - 17 of 17 STATUS reads unknown, CORE_READY never seen, START not taken, 1,990 unknown samples of ``s_axis_tready`` or ``reg_irq``
     - STATUS 0x10 at read 1, START taken, ``s_axis_tready`` high 86 core edges after it
   * - ``port_released_first`` (``clk`` at 10 ns)
     - 8 of 8 STATUS reads unknown, 281 unknown samples
     - STATUS 0x10 at read 7, START taken, ``s_axis_tready`` high 73 core edges after it
   * - ``port_released_last``
     - 1 of 40 reads unknown (CORE_READY within 7 edges)
     - 12 releases, CORE_READY at 11 ``reg_clk`` edges after ``reg_rst_n`` in each, limit 14
   * - ``port_alone``
     - bring-up failed (unknown read)
     - 9 port resets, 99 reads all 0x11, the first 4 edges after each release

The first form of the port's mend set its wait on every port reset, so for
one cycle after a port reset alone the port saw the core as down and the
first STATUS read returned 0, in mid-pass too. A temporary print in the
two-state bench's ``port_reset_again`` part showed it in all 8 port resets;
that bench judges only the last of its 40 back-to-back reads, so it passed.
The wait is now set only by a port reset that sees ``rst_n`` low
(0d25d96), and ``port_alone`` fails 9 times on the first form. With the
core made to wait 40 more ``clk`` cycles, ``port_released_last`` read
CORE_READY after 15 edges and failed. The two-state bench passed 12 of 12
runs on every RTL state of this run, and the ``reset_crossings`` run prints
``core ready after release: 11 reg_clk cycles at most``.

Constraints and layout
======================

The first layouts of the mended RTL left -1.68 ps (2.0.2) and -12.93 ps
(3.0.2) of hold at FF on ``u_regs.u_sync_core_pin.stage_first``. Under the
clock bound of one core period, counted from the pin's budget at the mean
clock arrival, the path from ``rst_n`` had 162 ps inside the block, and the
hold between the clocks that the layout restores for scan shift could not
be repaired inside it. As for ``reg_rst_n``, the bound is now the pin's
budget plus one core period (850 ps, 781.25 ps for the grade; e8cbdca).

1.0.2's global route then kept one gcell edge of M6 beside the 128x64 delay
line with 8 nets on 7 tracks (``GRT-9010: 1 gcell edges exceed the adjusted
capacity by 1 tracks; all have free tracks``), where the register port's
nets cross to its pins. Derates of 10% down to 2% all leave 7 of the edge's
8 tracks, so 1.x now gives M6 its whole capacity in the global route
(2.x keeps 10%). The global route then had no overflow.

The ECO of revision 1.1 needed two changes on the new database. Synthesis
had built ``reg_irq``'s D as an OR of the complements behind three
inverters in one netlist, so the ECO now takes either form (8396009), and
repair had strung enough buffers along the address nets that the word-0
decode lay more than five gates behind the ports, so the search goes eight
deep (the ECO of 1.1.2 then found the AND form). It uses 6 spare cells
(both NOR2, both NAND2, the AO22 and the buffer of the register port's
cluster) and reroutes 13 nets, with no cell added, removed, moved or
resized.

Own checks on the routed layouts, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0.2
     - 1.1.2 (ECO of 1.0.2)
     - 2.0.2
     - 3.0.2
   * - flow report: setup SS, hold FF
     - +9.55 ps, +9.26 ps
     - +9.67 ps, +9.26 ps
     - +8.31 ps, +8.90 ps
     - +11.93 ps, +8.95 ps (625 ps)
   * - router DRC, overflow, electrical
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - floorplan: use of the L, chains
     - 62.3% placed, 8 chains of 1,912 and 1,913
     - 63.9% routed, as 1.0.2
     - 61.9% placed, 8 chains of 2,080
     - 62.2% placed, 8 chains of 2,080
   * - reach, worst slack at edge 5
     - 112 of 112, +84.5 ps
     - 112 of 112, +84.5 ps
     - 128 of 128, +90.7 ps
     - 128 of 128, +88.4 ps
   * - SLVT share
     - 6.1%
     - 6.1%
     - 9.3%
     - 17.9%
   * - port registers from the mean clock arrival, ``clk`` and ``reg_clk``
     - 9.4 ps, 3.7 ps
     - as 1.0.2
     - 13.4 ps, 2.7 ps
     - 9.3 ps, 5.7 ps
   * - reset X (RTL and netlist), scan shift, equivalence
     - pass, pass, proved
     - pass, pass, proved against the patched RTL
     - pass, pass, proved
     - pass, pass, proved

Sign-off
========

Each configuration ran ``signoff run signoff/NAME.toml --record -j 4`` on
the working build, three at most side by side: 2.0.2 and 3.0.2 from 05:28
to 07:42 UTC (2 h 12 min and 2 h 9 min), 1.0.2 from 05:35 to 06:32
(57 min), 1.1.2 from 06:44 (section Revision 1.1.2's sign-off). Report
lines::

    PASS  crossings    11 of 11 items passed, 1262 s
    PASS  bench        16 of 16 items passed, 1526 s
    FAIL  gatesim      22 of 24 items passed, 2360 s
            fail synth/test=reset_crossings,seed=13: fails from seed3: BENCH FAIL (1 errors), after: ERROR at 2000.000 ns (reset_crossings, seed 13): power-up with rst_n released first: s_axis_tready not low at 1 clk edges before the checks, high at 0 after, 0 beats taken
            fail final/test=reset_crossings,seed=13: fails from seed1: (the same)
    PASS  drc          3 of 3 items passed, 3102 s
    PASS  mutants      2 of 2 items passed, 3159 s
    PASS  faults       1 of 1 items passed, 248 s
    figures: bench_pass_overhead_cycles=29076 synth_cells=83570 die_area_um2=66529 core_area_um2=65396 cell_area_um2=13719 wire_length_um=4.4419e+05 power_mw=65.853 period_ns=0.68 setup_slack_ns=0.014981 hold_slack_ns=0.008967 timed_endpoints=80873 exceptions=9 excepted_endpoints=630 max_delays_ns=4.71
    SIGNOFF FAIL acq_engine (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  gatesim      24 of 24 items passed, 5617 s
    PASS  faults       2 of 2 items passed, 1286 s
    figures: bench_pass_overhead_cycles=33172 synth_cells=91786 die_area_um2=74969 core_area_um2=73766 cell_area_um2=15190 wire_length_um=5.021e+05 power_mw=73.622 period_ns=0.68 setup_slack_ns=0.013294 hold_slack_ns=0.008703 timed_endpoints=88139 exceptions=9 excepted_endpoints=626 max_delays_ns=4.71
    SIGNOFF PASS acq_engine_128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  gatesim      24 of 24 items passed, 5562 s
    PASS  faults       2 of 2 items passed, 1268 s
    figures: bench_pass_overhead_cycles=33169 synth_cells=93321 die_area_um2=74969 core_area_um2=73766 cell_area_um2=15285 wire_length_um=4.7435e+05 power_mw=80.633 period_ns=0.625 setup_slack_ns=0.017031 hold_slack_ns=0.008302 timed_endpoints=88139 exceptions=9 excepted_endpoints=626 max_delays_ns=4.5312
    SIGNOFF PASS acq_engine_128_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Coverage was 100% of lines and branches in all three, mutants 93.3% and
95.0% with the same three survivors, and the drop 2.44%/2.06% (1.0.2),
2.55%/2.40% (2.0.2) and 2.68%/2.52% (3.0.2) on VDD and VSS. Each run wrote
its record rows (2204379). The largest process of each held 9 to 10 GB.

The two gate-level failures of 1.0.2 are the locked two-state bench's, not
the design's. The bench sets ``power_up_watch`` after two rising ``clk``
edges, and its counter of ``s_axis_tready`` runs on the same edge. A copy of
the sign-off's own gate-level build of 1.0.2's synthesized netlist, with a
print beside that counter, showed the watch set before the counter ran at
the second edge (1.02 ns), which therefore counted::

    PROBE 340 watch=0 tready=0 ready=0
    PROBE 1020 watch=1 tready=1 ready=0
    PROBE 1700 watch=1 tready=0 ready=1

The bench's own comment counts from the third edge. At the second,
``s_axis_tready`` still holds the value that the random start gave the
reset synchronizer's first stage and ``tready``: the mask acts once the
reset leaves the second stage, and the reset acts within four edges
(specification, Clocks, resets and modes). Starts 3 (synthesized) and 1
(routed) gave the first stage 0 and ``tready`` 1; 1.0.1's netlists, and
2.0.2's and 3.0.2's, drew other values. The bench is locked, so the two
items stand as a pending row in ``tb/pending`` with this reason.

Hand-off views
==============

``make RELEASE=1.0 views view-checks``, the same with ``RELEASE=1.1``, and
``make PART=128`` and ``PART=1600 views view-checks`` wrote and read back
the views of all four. The Liberty check now compares ``rst_n``'s arcs too
(12fbd91), and its fault twin also lowers ``rst_n``'s setup to ``reg_clk``
and must fail on that row (85cca60; it failed on all three rows, by
-5.12, -5.06 and -4.99 ps on 2.0.2's views).

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0.2
     - 1.1.2
     - 2.0.2
     - 3.0.2
   * - abstract (8 items)
     - PASS
     - PASS
     - PASS
     - PASS; drop-in on 2.0.2's abstract PASS (118 pins, same SIZE, 61 obstruction shapes)
   * - SDC views, each group within 1.0 ps
     - PASS
     - PASS
     - PASS
     - PASS
   * - tree delay added to ``reg_rst_n``'s setup to ``clk``, SS and FF
     - 237.37 ps, 150.22 ps
     - 237.37 ps, 150.23 ps
     - 265.61 ps, 174.22 ps
     - 247.50 ps, 154.28 ps
   * - tree delay added to ``rst_n``'s setup to ``reg_clk``, SS and FF
     - 243.48 ps, 155.02 ps
     - 243.49 ps, 155.02 ps
     - 271.64 ps, 177.76 ps
     - 249.56 ps, 161.27 ps
   * - Liberty: arcs optimistic, pessimistic by over 2 ps
     - 0, 4 (up to 26.78 ps)
     - 0, 4 (up to 26.78 ps)
     - 0, 8 (up to 30.99 ps)
     - 0, 0

The ``maxdelay`` rows of both reset pins, model against routed design,
agree within 0.14 ps at SS and FF in all four. Each fault twin failed on
its bad input (abstract M5 over the notch and the
bounding box, SDC view 5 ps off, the three Liberty setups 5 ps low, the
grade's pin moved by one track).

Before and after
================

Sign-off figures of the ``--record`` runs, run 17's against this run's; the
pass overhead is the range over the bench's passes in the sign-off's bench
check:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.0.2
     - 2.0.1
     - 2.0.2
     - 3.0.1
     - 3.0.2
   * - synthesized cells
     - 83,796
     - 83,570
     - 91,589
     - 91,786
     - 93,170
     - 93,321
   * - WNS at SS (func)
     - +22.5 ps
     - +15.0 ps
     - +15.5 ps
     - +13.3 ps
     - +21.5 ps at 625 ps
     - +17.0 ps at 625 ps
   * - hold, worst corner
     - +7.9 ps (FF)
     - +9.0 ps (FF)
     - +7.9 ps (FF)
     - +8.7 ps (FF)
     - +8.1 ps (FF)
     - +8.3 ps (FF)
   * - power in the workload
     - 67.2 mW
     - 65.9 mW
     - 72.7 mW
     - 73.6 mW
     - 80.3 mW
     - 80.6 mW
   * - static drop, VDD and VSS
     - 2.44%, 2.08%
     - 2.44%, 2.06%
     - 2.50%, 2.34%
     - 2.55%, 2.40%
     - 2.71%, 2.54%
     - 2.68%, 2.52%
   * - wire length
     - 440,378 um
     - 444,195 um
     - 497,557 um
     - 502,100 um
     - 485,856 um
     - 474,350 um
   * - SLVT share
     - 12.7%
     - 6.1%
     - 12.9%
     - 9.3%
     - 16.4%
     - 17.9%
   * - pass overhead (bench)
     - 29,070 to 29,077
     - 29,069 to 29,075
     - 33,166 to 33,172
     - 33,165 to 33,171
     - 33,169 to 33,176
     - 33,165 to 33,171

The SLVT share of 1.0.2 and 2.0.2 fell back near 1.0's and 2.0's (7.0% and
6.9%) with the new placements, which supports run 17's reading that the
share follows the placement that a netlist gets. No cause was looked into
further.

Revision 1.1.2's sign-off
=========================

``signoff run signoff/acq_engine_eco.toml --record -j 4`` ran from 06:44 to
08:44 UTC on the working build, beside the other runs. Every check passed
but the planted faults::

    PASS  frozen       6 of 6 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 874 s
    PASS  bench        16 of 16 items passed, 4553 s
    PASS  gatesim      24 of 24 items passed, 5460 s
    PASS  drc          3 of 3 items passed, 6070 s
    PASS  mutants      2 of 2 items passed, 6110 s
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 15, with no bound
    ERROR faults       1 of 2 items passed, 1035 s
            error eco_irq_without_not_started: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file eco/metal_eco.tcl.rej
    figures: bench_pass_overhead_cycles=29076 synth_cells=83563 die_area_um2=66529 core_area_um2=65396 cell_area_um2=13719 wire_length_um=4.4441e+05 power_mw=65.853 period_ns=0.68 setup_slack_ns=0.014981 hold_slack_ns=0.008967 timed_endpoints=80873 exceptions=9 excepted_endpoints=630 max_delays_ns=4.71
    SIGNOFF FAIL acq_engine-eco (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The planted fault of the ECO script was a patch against the script's old
interrupt section, which 8396009 had rewritten for both forms of the gate.
It now breaks the last gate of the OR in either form (9dd74ae). The
sign-off counts 15 rerouted nets where the ECO names 13: a comparison of
the NETS sections of the two DEFs finds the ECO's 13 (6 new, 7 with new
connections) and 2 with the same connections and new wires
(``u_rotate._0172_``, ``u_rotate._1747_``). Frozen found no change to the
base layers, placement, pins, pin order, outline or clock tree against
1.0.2's database.

A second run at six jobs, started at 08:50 beside the two release runs, was
stopped at 09:06 (section Release runs). The third, ``signoff run
signoff/acq_engine_eco.toml --record -j 14``, ran alone from 09:06 to 09:55
UTC (CI joined it from 09:07 to 09:19) and passed::

    PASS  frozen       6 of 6 items passed, 298 s
    PASS  gatesim      24 of 24 items passed, 1505 s
    PASS  drc          3 of 3 items passed, 1627 s
    PASS  mutants      2 of 2 items passed, 1674 s
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 15, with no bound
    PASS  faults       2 of 2 items passed, 1209 s
    figures: bench_pass_overhead_cycles=29076 synth_cells=83563 die_area_um2=66529 core_area_um2=65396 cell_area_um2=13719 wire_length_um=4.4441e+05 power_mw=65.853 period_ns=0.68 setup_slack_ns=0.014981 hold_slack_ns=0.008967 timed_endpoints=80873 exceptions=9 excepted_endpoints=630 max_delays_ns=4.71
    SIGNOFF PASS acq_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO script's fault was caught by equiv (``1 of 15322 registers' next
states differ from the synthesised netlist: u_regs.reg_irq``) and the
patched RTL's by the bench (``irq_revision``). Drop 2.44% VDD and 2.06% VSS
at 65.9 mW, coverage 100% of lines and branches, mutants 93.3% and 95.0%
with the same three survivors. The run wrote the revision's record rows.

Release runs
============

``signoff run signoff/NAME.toml --release -j 4`` of 2.0.2 and 3.0.2 started
at 07:43 UTC, after their record rows were committed (2204379), beside the
revision's sign-off. At 09:06 both were stopped, to give the revision's
second sign-off the machine: 25 checks had passed in each, gatesim among
them (24 of 24), and none had failed; drc, mutants, faults and the record
comparison had not run. No ``--release`` run of an x.y.2 release finished,
and 1.0.2, with its pending rows, cannot pass one.

While both release runs, the revision's second sign-off at six jobs and a
separate run of its faults check went side by side, memory reached 44 GB
used of 47 GB at 08:54; the faults run was stopped at once.

CI
==

A clean clone of 5aa8e82 with an empty HOME ran ``.ci/run`` from 09:07 to
09:19 UTC beside the revision's sign-off: ``30 passed, 0 failed``, 693 s.
It built the four DEFs byte for byte as the working build (md5 eda04722 for
1.0.2, 1d70d47b for 1.1.2, 1f030447 for 2.0.2, 9c254375 for 3.0.2).
Memory, sampled every 10 s, left at least 5 GB available. A clean clone
of 560155f (this record and the README) then passed alone, ``30 passed, 0
failed`` in 628 s, with the same four DEFs.

Not checked
===========

No ``make signoff`` of a fresh clone ran for the x.y.2 releases, and no
``--release`` run finished. 1.0.2 was not signed off again with its pending
rows. The two-state bench's DONE after a port reset in mid-pass is the only
check of that case; the four-state check's pass outlasts its run.
