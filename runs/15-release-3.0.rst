=====================================
Run 15: release 3.0, the 1.6 GHz grade
=====================================

Release 3.0 is the 128-correlator part of release 2.0 at a core clock of
625 ps, dropping into 2.0's place: the same outline, pins, function and
port budgets in nanoseconds (document Plan of the 1.6 GHz grade). Its RTL
is 2.0's, since no class needed an RTL stage (runs 11 and 14). The grade's
own settings place the broadcast leaves beside their groups, buffer each
output port that is read inside, and start every scan chain on a
core-clock flop.

.. image:: 14-grade.png
   :alt: Routed layout of release 3.0, cells coloured by unit; the broadcast leaves stand in small fences at the band edge between each pair of SRAMs

One make signoff of all four configurations
===========================================

A fresh clone of c419a73 beside an empty ``build/`` ran ``make signoff``
from 20:12:06 to 22:09:25 UTC (117 min 19 s, exit 0), alone on the machine
(15 cores, 47 GB) but for short document edits. The four sign-off runs went
side by side at three jobs each. Memory, sampled once a minute, peaked at
44.5 GB used, so four chains at three jobs leave less room than three at
four (35.8 GB, run 10). All four layouts were rebuilt with DEFs byte for
byte as before: md5 838daf73 for 1.0, 8c66bdac for 1.1, c7c54b45 for 2.0,
and b36a961a for the grade (run 14). Our own checks passed on each (flow
report of the grade: setup +7.37 ps at SS, hold +8.85 ps at FF; reach
+82.6 ps; SLVT 10.8%; equivalence proved). Report lines, grouped by
configuration (the four runs wrote to one log)::

    PASS  faults       1 of 1 items passed, 173 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 323 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 711 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine-eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 690 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine_128: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 694 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_overhead_cycles=33169 synth_cells=93223 die_area_um2=74969 core_area_um2=73766 cell_area_um2=15249 wire_length_um=4.7928e+05 power_mw=78.694 period_ns=0.625 setup_slack_ns=0.010453 hold_slack_ns=0.008865 timed_endpoints=88076 exceptions=7 excepted_endpoints=626 max_delays_ns=0.625
    SIGNOFF PASS acq_engine_128_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures of every configuration equal those of their record rows.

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
     - 69.6 min (``-j 8``, beside views and CI, run 14); 95 min at ``-j 3`` inside make signoff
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

Views
=====

On the same build, beside the release run below, ``make PART=128 views``
(2.0's abstract, which the drop-in check reads), ``make PART=1600 views``
and ``make -j 2 PART=1600 view-checks`` passed from 22:16 to 22:30 UTC, each
check's fault twin failing::

    acq_engine.lef: 335.340 x 223.560 um, 116 pins for 116 ports, 0 missing or turned
    abstract check: PASS, 8 items
    drop-in: PASS, 118 pins, SIZE 335.34 BY 223.56 ;, 61 obstruction shapes as in build/acq_engine_128/views/2.0/acq_engine.lef
    PASS: worst setup and hold slack of every group agree within 1.0 ps
    PASS: no model arc optimistic by over 2 ps; 0 arcs pessimistic by over 2 ps
