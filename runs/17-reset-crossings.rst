=======================================================
Run 17: reset crossings mended, all four configurations
=======================================================

Four faults were found in the crossings between the register port and the
sequencer, with the same lines in every release. A core reset of four to
six ``clk`` cycles could fall between two ``reg_clk`` edges, so the port
never saw ``core_ready`` fall and BUSY stayed 1 for good. A short core reset
right after START let the core take the request that the port still held,
and the dropped pass ran. With both resets together, or at power-up, and
``rst_n`` released first, the core acted on the port's request before the
port's reset had acted. A port reset counted the core's held not-started
level as a new event.

We mended all four in ``rtl/`` (5386489), so every configuration was laid
out again. The core now holds ``core_up`` low after its reset until the
port's echo of it has come back low, and raises ``core_ready`` only once
the echo is back high. The port accepts START only while it sees both. The
core sees the port's reset through synchronizers of its own on ``reg_rst_n``
and on the port's reset tree, takes no request after its own reset until
the port is out of reset, drops a request whose check sees a port reset,
and raises not-started only once the port is out of reset (specification,
section Crossings).

.. image:: 17-grade.png
   :alt: Routed layout of the 1.6 GHz grade after the mend, cells coloured by unit, SRAMs in black

Bench
=====

The ``reset_crossings`` run (3269562) has four parts, one for each fault.
On the RTL before the mend (c0a6cdf) each part fails, in 1.0 and in the
patched 1.1 bench; on 5386489 all twelve runs of each configuration pass:

.. list-table::
   :header-rows: 1

   * - Part
     - Before the mend
     - After
   * - ``short_core_resets``: 72 resets of 4, 5 and 6 edges across a ``reg_clk`` period
     - 66 errors (88 in 1.1): ``STATUS reads 00000011 once CORE_READY is back, expected 00000030``
     - pass
   * - ``core_reset_after_start``: resets of 4 to 20 edges after START
     - ``NOT_STARTED newly set with BUSY at 1``, then ``s_axis_tready high while no pass is integrating``
     - pass
   * - ``resets_core_first``: both resets, ``rst_n`` released first
     - ``register 08 reads 00000011, expected 00000010``
     - pass
   * - ``port_reset_again``: second port reset after a dropped start
     - ``register 08 reads 00000018, expected 00000010``; in 1.1 ``reg_irq rose with IRQ_ENABLE alone``
     - pass

CORE_READY came back within 11 ``reg_clk`` cycles of the ``rst_n`` release
at most (the run's print), against the interface's 13. The four-state reset
check now starts with a power-up that releases ``rst_n`` first. On the
netlist of the old RTL it fails with ``s_axis_tready`` unknown after core
edge 18, and it passes on the new RTL and netlists.

Layout
======

The first layouts of the new RTL placed the register pins anew: 76 of 1.0's
116 pins and the register pins of 2.0 moved along the left edge. A fix
release must drop into the chip where its release sat, so 1.0 and 2.0 now
take every pin from their release's routed layout (``layout/pins_112.csv``
from 1.0's DEF, md5 838daf73, rebuilt byte for byte from c0a6cdf;
``layout/pins_128.csv`` as the grade already did). On 1.0's pins the scan
input ``scan_in[2]`` reached a ``reg_clk`` flop at the head of its chain
with -0.43 ps of hold at FF, the fault that the grade had met (run 13), so
1.0 and 2.0 now start their chains on a core-clock flop as the grade does.

The first layouts also showed -315 ps on a path from ``reg_rst_n`` to
``reg_rdata``. Synthesis had merged the port's test-mode reset muxes so that
``reg_rst_n`` stayed in the function of the read data with ``test_mode`` at
0, once the pin also fed the sequencer's synchronizer through the mux. The
synchronizer now takes the reset tree's register itself.

Own checks on the routed layouts (809404c, with the ECO of b3f4da4), all
passing:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0.1
     - 1.1.1 (ECO of 1.0.1)
     - 2.0.1
     - 3.0.1
   * - flow report: setup SS, hold FF
     - +19.09 ps, +8.11 ps
     - +19.09 ps, +8.11 ps
     - +11.55 ps, +8.08 ps
     - +17.12 ps, +8.30 ps (625 ps)
   * - router DRC, overflow, electrical
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - floorplan: use of the L, chains
     - 62.3% placed, 8 chains of 1,912 and 1,913
     - 63.9% routed, as 1.0.1
     - 61.9% placed, 8 chains of 2,079 and 2,080
     - 62.2% placed, as 2.0.1
   * - reach, worst slack at edge 5
     - 112 of 112, +81.6 ps
     - 112 of 112, +81.6 ps
     - 128 of 128, +87.5 ps
     - 128 of 128, +99.2 ps
   * - SLVT share
     - 12.7%
     - 12.7%
     - 12.9%
     - 16.4%
   * - port registers from the mean clock arrival, ``clk`` and ``reg_clk``
     - 7.7 ps, 6.6 ps
     - as 1.0.1
     - 10.1 ps, 5.0 ps
     - 15.3 ps, 4.1 ps
   * - reset X (RTL and netlist), scan shift, equivalence
     - pass, pass, proved
     - pass, pass, proved against the patched RTL
     - pass, pass, proved
     - pass, pass, proved

The 1.1.1 column was checked again at 23:17, after the revision's netlist
had been synthesized from the patched RTL once more (see Sign-off): every
item passed, equivalence proved.

The ECO of revision 1.1 needed two changes on the new database. The read
mux's word-0 decode is now searched from the address ports, since placement
had left an inverter beside the port buffer of ``reg_addr[2]``, and a
repair buffer stood between ``rdata_q[8]`` and the read mux's inverter. The
cluster's AO22 then drove the long wire to that inverter with a slew of
412 ps against 320 ps, so the cluster's spare buffer now drives it. The ECO
uses 7 spare cells and reroutes 14 nets, with no cell added, removed, moved
or resized.

Sign-off
========

Each configuration ran ``signoff run signoff/NAME.toml --record`` on the
working build, four jobs each, side by side: 1.0.1 from 21:15 to 22:07 UTC,
2.0.1 and 3.0.1 from 21:12 to 23:12 (1.1.1 at six jobs from 22:30). 1.0.1,
2.0.1 and 3.0.1 passed, 29 checks each. 1.1.1 failed equiv: ``make
eco-checks`` had found the revision's netlist older than the changed
constraints and rebuilt it from release 1.0's RTL (byte for byte 1.0's),
so the sign-off compared the ECO netlist with 1.0's function. The checks
now synthesize from the patched RTL (d2173fd), and the revision's
sign-off passed on the next try (section Revision 1.1.1's sign-off). A clean
clone of b3f4da4 built the same DEFs byte for byte in CI (md5 b8d9bf3e for
1.0.1, 699d01bc for 1.1.1, f424d416 for 2.0.1, 5318aaa0 for 3.0.1).
Report lines::

    PASS  bench        16 of 16 items passed, 849 s
    PASS  crossings    11 of 11 items passed, 1127 s
    PASS  gatesim      24 of 24 items passed, 2160 s
    PASS  drc          3 of 3 items passed, 2770 s
    PASS  mutants      2 of 2 items passed, 2850 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 238 s
    figures: synth_cells=83796 wire_length_um=4.4038e+05 power_mw=67.237 period_ns=0.68 setup_slack_ns=0.022495 hold_slack_ns=0.007947
    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  crossings    11 of 11 items passed, 1202 s
    PASS  bench        16 of 16 items passed, 3146 s
    PASS  gatesim      24 of 24 items passed, 5151 s
    PASS  drc          3 of 3 items passed, 6020 s
    PASS  mutants      2 of 2 items passed, 6047 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1137 s
    figures: synth_cells=91589 wire_length_um=4.9756e+05 power_mw=72.735 period_ns=0.68 setup_slack_ns=0.015472 hold_slack_ns=0.007904
    SIGNOFF PASS acq_engine_128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  crossings    11 of 11 items passed, 1878 s
    PASS  bench        16 of 16 items passed, 4356 s
    PASS  gatesim      24 of 24 items passed, 5181 s
    PASS  drc          3 of 3 items passed, 6045 s
    PASS  mutants      2 of 2 items passed, 6069 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1112 s
    figures: synth_cells=93170 wire_length_um=4.8586e+05 power_mw=80.25 period_ns=0.625 setup_slack_ns=0.021486 hold_slack_ns=0.008138
    SIGNOFF PASS acq_engine_128_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    acq_engine-eco: equiv FAIL, "2 of 15317 registers' next states differ from the synthesised netlist: u_regs.rdata_q[8], u_regs.reg_irq" (the run was then stopped)

The first try of these runs, at 20:22, lost two runs to the out-of-memory
handler when CI joined four sign-off runs (peak 47.3 GB sampled), and was
stopped when the early sign-off in CI failed its constrained check on the
false path of ``reg_rst_n`` (commit 809404c). Three runs side by side at
four jobs peaked at 43.4 GB.

Revision 1.1.1's sign-off
=========================

``make eco-checks`` had synthesized the revision's netlist from the patched
RTL again at 23:15 UTC. ``signoff run signoff/acq_engine_eco.toml --record
-j 8 --out build/signoff/acq_engine-eco`` then ran on the working build
(ECO DEF md5 699d01bc, as CI built it) from 23:46 to 00:58 UTC, beside the
release run of 1.0.1 and the hand-off views. Report lines::

    PASS  crossings    11 of 11 items passed, 215 s
    PASS  frozen       6 of 6 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 637 s
    PASS  bench        16 of 16 items passed, 1505 s
    PASS  ir           2 of 2 items passed, 2348 s
    PASS  gatesim      24 of 24 items passed, 2748 s
    PASS  drc          3 of 3 items passed, 2994 s
    PASS  mutants      2 of 2 items passed, 3059 s
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 22, with no bound
    PASS  faults       2 of 2 items passed, 1238 s
    figures: bench_pass_overhead_cycles=29076 synth_cells=83791 die_area_um2=66529 core_area_um2=65396 cell_area_um2=13713 wire_length_um=4.4067e+05 power_mw=67.237 period_ns=0.68 setup_slack_ns=0.022495 hold_slack_ns=0.007947 timed_endpoints=80858 exceptions=8 excepted_endpoints=627 max_delays_ns=3.86
    SIGNOFF PASS acq_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Frozen found 0 changes in base layers, placement, pins, pin order, outline
and clock tree against 1.0.1's database, and the goals 0 cells added,
removed, resized or moved. Drop 2.44% VDD and 2.08% VSS at 67.2 mW, coverage
100% lines and branches, mutants 93.3% and 95.0% with the same three
survivors as 1.0.1. The sign-off counts 22 rerouted nets where the ECO
stage names 14. A comparison of the NETS sections of the two DEFs found
22 nets whose entries differ: the ECO's 14 (7 new, 7 with new connections)
and 8 with the same connections and new wires (``net3892``, ``net4351``,
``u_regs._0187_``, three nets of ``u_fft.u_delay64`` and two of
``u_fft.u_pass1_twiddle``), which the router moved while it routed the
ECO's nets. The run wrote the revision's record rows (35032c7).

Release runs
============

``signoff run signoff/NAME.toml --release -j 4``, each with an ``--out`` of
its own, on the same working build:

.. list-table::
   :header-rows: 1

   * - Release
     - Time (UTC)
     - Verdict
   * - 1.0.1
     - 23:56 to 00:55
     - ``SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` (record 16 of 16)
   * - 2.0.1
     - 00:38 to 02:44
     - ``SIGNOFF PASS acq_engine_128: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` (faults 2 of 2, record 16 of 16)
   * - 3.0.1
     - 00:56 to 02:57
     - ``SIGNOFF PASS acq_engine_128_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` (faults 2 of 2, record 16 of 16)
   * - 1.1.1
     - 01:28 to 03:27
     - ``SIGNOFF PASS acq_engine-eco: 31 passed; not applicable: antenna, rebuilt, levels`` (frozen 6 of 6, goals 7 of 7, faults 2 of 2, record 16 of 16)

All four ran side by side with the views, CI and the trial layouts below,
three sign-off runs at most at once; memory peaked at 37.4 GB, sampled each minute (01:10, during CI).

Hand-off views
==============

``make RELEASE=1.0 views view-checks``, the same with ``RELEASE=1.1``, and
``make PART=128`` and ``PART=1600 views view-checks`` wrote and read back
the views of all four releases (23:47 to 00:22 UTC). The first Liberty
check, of 1.0.1's views, compared for the first time the arcs of
``reg_rst_n`` to ``clk`` and failed: the model writer had taken the core
clock's tree delay out of them, but the constraints bound that path with
``set_max_delay -ignore_clock_latency``, so the models left the chip 227 ps
(SS) and 142 ps (FF) more of the bound than the routed design has::

    slow   reg_rst_n      maxdelay clk         1    -25.02    202.12 -227.14  reg_rst_n fall     FAIL (2 arcs optimistic by over 2 ps)
    fast   reg_rst_n      maxdelay clk         1    -24.90    116.79 -141.69  reg_rst_n rise     FAIL (2 arcs optimistic by over 2 ps)

The view session now adds the tree delay to the synchronizer's first flop
back into those two setup tables (44595e6), and the Liberty fault twin
lowers them by 5 ps as well (13b572a). All four releases' views were
written again with it and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0.1
     - 1.1.1
     - 2.0.1
     - 3.0.1
   * - abstract (8 items)
     - PASS, 315.9 x 210.6 um, 116 pins
     - PASS, as 1.0.1
     - PASS, 335.34 x 223.56 um, 116 pins
     - PASS, as 2.0.1; drop-in on 2.0.1's abstract PASS (118 pins, same SIZE, 61 obstruction shapes)
   * - SDC views, each group within 1.0 ps
     - PASS
     - PASS
     - PASS
     - PASS
   * - tree delay added to ``reg_rst_n``'s setup to ``clk``, SS and FF
     - 227.04 ps, 141.75 ps
     - 227.05 ps, 141.76 ps
     - 231.76 ps, 144.54 ps
     - 257.29 ps, 162.48 ps
   * - ``reg_rst_n`` maxdelay, model less routed, SS and FF
     - -0.10 ps, +0.09 ps
     - -0.09 ps, +0.09 ps
     - +0.04 ps, +0.03 ps
     - -0.02 ps, -0.05 ps
   * - Liberty: arcs optimistic, pessimistic by over 2 ps
     - 0, 6 (up to 29.10 ps)
     - 0, 4 (up to 29.10 ps)
     - 0, 4 (up to 30.55 ps)
     - 0, 0

The pessimistic arcs are the setup of ``s_axis_tvalid`` at SS and FF and,
in 1.0.1 only, of ``reg_req`` at SS (3.3 ps). Each fault twin failed on its
bad input (abstract M5 over the notch and the bounding box, SDC view 5 ps
off, Liberty setups of ``reg_rst_n`` 5 ps low on both rows, the grade's
pin moved by one track).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 08)
     - 1.0.1
     - 2.0 (run 10)
     - 2.0.1
     - 3.0 (run 16)
     - 3.0.1
   * - synthesized cells
     - 83,900
     - 83,796
     - 91,581
     - 91,589
     - 93,223
     - 93,170
   * - WNS at SS (func)
     - +19.0 ps
     - +22.5 ps
     - +16.3 ps
     - +15.5 ps
     - +10.5 ps
     - +21.5 ps at 625 ps
   * - hold, worst corner
     - +8.6 ps (FF)
     - +7.9 ps (FF)
     - +7.7 ps (FF)
     - +7.9 ps (FF)
     - +8.9 ps (FF)
     - +8.1 ps (FF)
   * - power in the workload
     - 66.0 mW
     - 67.2 mW
     - 72.4 mW
     - 72.7 mW
     - 78.7 mW
     - 80.3 mW
   * - static drop, VDD and VSS
     - 2.41%, 2.05%
     - 2.44%, 2.08%
     - 2.48%, 2.33%
     - 2.50%, 2.34%
     - 2.69%, 2.52%
     - 2.71%, 2.54%
   * - wire length
     - 424,823 um
     - 440,378 um
     - 492,218 um
     - 497,557 um
     - 479,277 um
     - 485,856 um
   * - SLVT share
     - 7.0%
     - 12.7%
     - 6.9%
     - 12.9%
     - 10.8%
     - 16.4%
   * - pass overhead (bench)
     - 29,069 to 29,077
     - 29,070 to 29,077
     - 33,165 to 33,172
     - 33,166 to 33,172
     - 33,165 to 33,176
     - 33,169 to 33,176

The SLVT share rose in 1.0.1 and 2.0.1. Three extra layouts of 1.0's
configuration, each in a worktree of its own with the release's
synthesis and four threads, looked for the cause (no record rows or
commits came from them):

.. list-table::
   :header-rows: 1

   * - Layout
     - Post-CTS setup before repair
     - VT swaps (floorplan, CTS, global route)
     - SLVT share
   * - 1.0.1 as built
     - 66 endpoints, WNS -93.7 ps
     - 20,197, 27,031, 10,331
     - 12.7%
   * - 1.0.1's RTL, pins placed freely, scan chains as in 1.0
     - 64 endpoints, WNS -93.9 ps
     - 20,197, 12,148, 12,955
     - 14.4%
   * - the same with ``reg_rst_n`` to ``clk`` a false path
     - not read
     - 20,197, 32,948, 12,328
     - 13.7%
   * - 1.0's RTL (c0a6cdf) with the pin list
     - 31 endpoints, WNS -71.7 ps
     - 20,171, 12,023, none
     - 6.5%

Neither the fixed pins, the scan chain ends nor the new bound on
``reg_rst_n`` brings the share back; the RTL does. The worst paths after
CTS (``u_fft.delay128_write_data``, ``u_rotate``) do not pass through the
changed logic, so the share follows the placement that the new netlist
gets, which leaves about twice as many failing endpoints for repair to
mend by VT swaps. A fourth layout with the reset-pin bound deleted outright
left that path under the 680 ps crossing bound (WNS -2,237 ps) and says
nothing about the share. The share stays well under the 28% limit.

CI
==

``bash .ci/run`` on a clean clone of b3f4da4 with an empty HOME, beside two
sign-off runs: 30 passed, 0 failed, 22:12:40 to 22:25:28 UTC (768 s). Its
views step wrote and checked release 1.1.1's hand-off views: abstract PASS
(8 items), SDC groups within 1.0 ps, no model arc optimistic by over 2 ps
and 4 pessimistic by over 2 ps (up to 29.10 ps, ``s_axis_tvalid`` setup at
FF among them); each fault twin failed, the Liberty twin after b3f4da4.

The same on a clean clone of 35032c7 (the new view writer and check, and
1.1.1's record rows), beside two release runs: 30 passed, 0 failed,
01:02 to 01:15 UTC (767 s), the four DEFs again md5 b8d9bf3e, 699d01bc,
f424d416 and 5318aaa0. Its views step compared ``reg_rst_n``'s arcs to
``clk`` (+0.09 ps at FF) and the Liberty twin failed on both rows.
A clean clone of 3c499e0 (this record and the README), alone on the
machine: 30 passed, 0 failed, 03:30 to 03:41 UTC (632 s).

Not checked
===========

- No ``make signoff`` of a fresh clone ran the four; the sign-off and
  release runs used the working build, whose DEFs CI's clean clones built
  byte for byte.
- The SRAM views are typical-only, the sign-off DRC samples windows, the
  kit has no LVS deck, and three mutants survive, argued unobservable, as
  in run 16.
- The main bench cannot show the power-up fault of case 3B: the simulator
  starts every flop at zero. The four-state reset check on the netlist
  shows it.
