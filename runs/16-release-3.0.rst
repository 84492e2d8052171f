======================================
Run 16: release 3.0, the 1.6 GHz grade
======================================

Release 3.0 is the 128-correlator part of release 2.0 at a core clock of
625 ps, dropping into 2.0's place: the same outline, pins, function and
port budgets in nanoseconds (document Plan of the 1.6 GHz grade). Its RTL
is 2.0's, since no class needed an RTL stage (runs 11 and 14). The grade's
own settings place the broadcast leaves beside their groups, buffer each
output port that is read inside, and start every scan chain on a
core-clock flop. Its layout is run 14's (the same DEF), so the picture and
the plan's budgets against the routed classes are run 14's.

.. image:: 14-grade.png
   :alt: Routed layout of release 3.0, cells coloured by unit; the broadcast leaves stand in small fences at the band edge between each pair of SRAMs

First try: killed for memory
============================

A fresh clone of 483d0fc ran ``make signoff`` from 23:19:44 UTC with four
chains side by side at three sign-off jobs each, as in run 15. At about
23:36 the kernel's out-of-memory handler killed a 9.05 GB process of the
revision's sign-off run (``make[2]: *** [tools/eco.mk:105: signoff-eco]
Killed``); each of the other three sign-off runs then held about 7 GB of its
own. Memory, sampled once a minute, read 41.5 GB at 23:35, so the peak
between samples passed 47 GB where run 15 had read 44.5 GB. The run was
stopped at 00:15. a8d2182 runs at most three chains at once at four jobs
each, the setting that peaked at 35.8 GB in run 10, with release 1.0's
chain (no layout step) last.

One make signoff of a8d2182
===========================

A fresh clone of a8d2182 beside an empty ``build/`` ran ``make signoff``
from 00:15:39 UTC (to 04:42:51, 267 min 12 s, exit 0), alone on the machine (15 cores, 47 GB) but
for the release run and the views below, which started once the grade's
chain had ended. Release 1.0's layout and our own checks on it came first;
then the chains of revision 1.1, 2.0 and the grade ran side by side, their
sign-off runs at four jobs each, ending at 03:10, 03:22 and 03:22, and
release 1.0's sign-off ran last (from 03:10). Memory, sampled once a
minute, peaked at 45.3 GB used at 00:45, while the three chains' own checks
(bench builds, equivalence) overlapped the revision's sign-off; from 03:23,
with release 1.0's sign-off, the release run and the views together, it
peaked at 36.1 GB. All four layouts were rebuilt with DEFs byte for
byte as before: md5 838daf73 for 1.0, 8c66bdac for 1.1, c7c54b45 for 2.0
and b36a961a for the grade (runs 14 and 15). Our own checks passed on each:
flow report setup +14.53, +14.55, +12.05 and +7.37 ps at SS and hold
+9.06, +9.06, +7.70 and +8.85 ps at FF; reach 112 of 112 (+76.6 ps), 112,
128 of 128 (+65.2 ps) and 128 of 128 (+82.6 ps); equivalence proved.
Report lines, in the order the runs ended (they wrote to one log)::

    PASS  frozen       6 of 6 items passed, 503 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1338 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_overhead_cycles=29076 synth_cells=83735 die_area_um2=66529 ... power_mw=66.021 period_ns=0.68 setup_slack_ns=0.019013 hold_slack_ns=0.00858
    SIGNOFF PASS acq_engine-eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1334 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_overhead_cycles=33171 synth_cells=91581 die_area_um2=74969 ... power_mw=72.359 period_ns=0.68 setup_slack_ns=0.016322 hold_slack_ns=0.007663
    SIGNOFF PASS acq_engine_128: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1287 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_overhead_cycles=33169 synth_cells=93223 die_area_um2=74969 ... power_mw=78.694 period_ns=0.625 setup_slack_ns=0.010453 hold_slack_ns=0.008865
    SIGNOFF PASS acq_engine_128_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 250 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_overhead_cycles=29076 synth_cells=83900 die_area_um2=66529 ... power_mw=66.02 period_ns=0.68 setup_slack_ns=0.019016 hold_slack_ns=0.00858
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures of every configuration equal those of their record rows (the
record check, 16 of 16 each). The chains' sign-off runs took about 2 h 50
min each at four jobs, where run 15's took about 95 min at three jobs in
four chains; the faults check alone took 1,290 to 1,340 s here against
690 to 711 s there. The cause of the slower runs was not looked into.

Release run
===========

On the same build, once the grade's chain of ``make signoff`` had ended,
``signoff run signoff/acq_engine_128_1600.toml --release -j 8 --out
build/signoff/release-3.0`` ran from 03:23:00 to 05:05:26 UTC (102 min 26 s,
exit 0), beside release 1.0's sign-off (the last chain of ``make signoff``)
and the views. Its report lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 89 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  electrical   13 of 13 items passed, 424 s
    PASS  parasitics   3 of 3 items passed, 429 s
    PASS  slack        36 of 36 items passed, 446 s
    PASS  corners      11 of 11 items passed, 449 s
    PASS  equiv        6 of 6 items passed, 502 s
    PASS  crossings    10 of 10 items passed, 610 s
    PASS  lvs          7 of 7 items passed, 683 s
    PASS  exceptions   3 of 3 items passed, 2119 s
    PASS  constrained  19 of 19 items passed, 2120 s
    PASS  clocks       16 of 16 items passed, 2121 s
    PASS  sdc          21 of 21 items passed, 2121 s
    PASS  coverage     6 of 6 items passed, 2465 s
    PASS  bench        16 of 16 items passed, 2586 s
    PASS  power        4 of 4 items passed, 3016 s
    PASS  macros       15 of 15 items passed, 3067 s
    PASS  routing      6 of 6 items passed, 3104 s
    PASS  ir           2 of 2 items passed, 3470 s
    PASS  rtl          7 of 7 items passed, 3480 s
    PASS  gatesim      24 of 24 items passed, 3619 s
    PASS  mutants      2 of 2 items passed, 4491 s
    PASS  drc          3 of 3 items passed, 4510 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1618 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_overhead_cycles=33169 synth_cells=93223 die_area_um2=74969 core_area_um2=73766 cell_area_um2=15249 wire_length_um=4.7928e+05 power_mw=78.694 period_ns=0.625 setup_slack_ns=0.010453 hold_slack_ns=0.008865 timed_endpoints=88076 exceptions=7 excepted_endpoints=626 max_delays_ns=0.625
    SIGNOFF PASS acq_engine_128_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Views
=====

On the same build, beside the release run, ``make PART=128 views`` (2.0's
abstract, which the drop-in check reads), ``make PART=1600 views`` and
``make -j 2 PART=1600 view-checks`` passed from 03:23:21 to 03:48:32 UTC,
each check's fault twin failing::

    acq_engine.lef: 335.340 x 223.560 um, 116 pins for 116 ports, 0 missing or turned
    abstract check: PASS, 8 items
    abstract check: FAIL, 2 of 8 items failed                    (fault twin: M5 over the notch)
    drop-in: PASS, 118 pins, SIZE 335.34 BY 223.56 ;, 61 obstruction shapes as in build/acq_engine_128/views/2.0/acq_engine.lef
    drop-in: FAIL, 1 differences between .../moved_pin.lef and build/acq_engine_128/views/2.0/acq_engine.lef
    PASS: worst setup and hold slack of every group agree within 1.0 ps
    FAIL: 3 rows differ by more than 1.0 ps or miss a path, 0 other faults     (fault twin)
    PASS: no model arc optimistic by over 2 ps; 0 arcs pessimistic by over 2 ps
    FAIL: 1 arcs optimistic by over 2 ps, 1 rows failed, 0 other faults        (fault twin)

The views were thus written before the release run ended, from the same
build, whose inputs the release run does not change.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (2.0, 680 ps)
     - Release 3.0 (625 ps)
   * - synthesized cells (sign-off count)
     - 91,581
     - 93,223
   * - placed cells, spares and taps included
     - 103,402
     - 106,225
   * - SLVT share (``make slvt``)
     - 6.9%
     - 10.8%
   * - cell and SRAM area
     - 14,948 and 22,987 um\ :sup:`2`
     - 15,249 and 22,987 um\ :sup:`2`
   * - use of the L core, routed (floorplan check)
     - 63.4%
     - 63.9%
   * - WNS at SS (func)
     - +16.3 ps
     - +10.5 ps
   * - TNS
     - 0
     - 0
   * - hold, worst over SS, TT and FF
     - +7.7 ps (FF)
     - +8.9 ps (FF)
   * - power in the workload, of it leakage
     - 72.4 mW, 2.42 mW
     - 78.7 mW, 2.48 mW
   * - static drop, VDD and VSS
     - 2.48% and 2.33%
     - 2.69% and 2.52%
   * - reach (``make reach``)
     - 128 of 128, +65.2 ps, leaves up to 312 um from their groups
     - 128 of 128, +82.6 ps, leaves 39 to 75 um from their groups
   * - pass overhead (bench, every pass)
     - 33,165 to 33,172 cycles
     - 33,165 to 33,176 cycles
   * - wire length
     - 492,218 um
     - 479,277 um
   * - layout, floorplan to GDS, four threads
     - 4 min 14 s (stage time)
     - 3 min 22 s (wall, beside a bench run)
   * - whole sign-off run
     - 109 min (``-j 8``, beside other runs)
     - 69.6 min (``-j 8``, beside views and CI, run 14); release run 102.4 min (``-j 8``, beside release 1.0's sign-off and the views)
   * - pessimistic model arcs over 2 ps
     - 6, up to 38.1 ps
     - none

The pass overhead of every bench run on the grade's RTL (``make PART=1600
sim``), in core cycles at 625 ps; ``model`` and ``start_window`` print none:

.. list-table::
   :header-rows: 1

   * - Run
     - Pass overhead (cycles)
   * - ``workload, seed 1``
     - 33,169, 33,170
   * - ``long, seed 2``
     - 33,176
   * - ``held_valid, seed 3``
     - 33,174
   * - ``two_passes, seed 4``
     - 33,168 to 33,176 (4 passes)
   * - ``core_reset, seed 5``
     - 33,173 to 33,176 (8 passes)
   * - ``port_reset, seed 6``
     - 33,169
   * - ``registers, seed 8``
     - 33,175
   * - ``test_mode, seed 10``
     - 33,173
   * - ``gap_cost, seed 11``
     - 33,165 to 33,171 (8 passes)
   * - ``irq_revision, seed 12``
     - 33,169 to 33,176 (4 passes)

The plan's budgets against the routed classes are in run 14's record; the
layout is the same (same DEF).


CI
==

``bash .ci/run`` on a clean clone of c3ce273 (the code of a8d2182 and run
15's record) with an empty HOME, from 04:59 UTC beside the end of the
release run: 30 passed, 0 failed, 1,164 s.

Not checked
===========

- The SRAM views are typical-only: power and IR drop use the typical
  SRAM power at every corner, and the GDS holds no SRAM layout (the SRAMs
  are black boxes taken as their LEF pins in the sign-off LVS).
- The sign-off DRC samples 157 of the part's 782 windows.
- The kit has no LVS deck: the sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no device.
- Three mutants survive and are argued unobservable (document Testbench, section Mutants), not
  killed.
- The functional timing of ``scan_in`` into the SI pins is pessimistic; the
  chains start on a core-clock flop so that hold repair is not spent on it.
- The views were written and checked beside the release run, on the same
  build.
