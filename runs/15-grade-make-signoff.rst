===============================================================
Run 15: the 1.6 GHz grade in one make signoff of all four parts
===============================================================

The first ``make signoff`` with the 1.6 GHz grade as its fourth chain, on a
fresh clone of c419a73, the commit of the grade's record rows (run 14). The
grade's RTL is 2.0's, since no class needed an RTL stage (runs 11 and 14).
Its own settings place the broadcast leaves beside their groups, buffer each
output port that is read inside, and start every scan chain on a
core-clock flop. Release 3.0's own run, with the release bars, is run 16.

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
and b36a961a for the grade (run 14). The run's before-and-after table
against run 10 is in run 16's record. Our own checks passed on each (flow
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

Views
=====

On the same build, beside a release run of the grade that the machine's
restart cut off (no report; run 16 repeats it), ``make PART=128 views``
(2.0's abstract, which the drop-in check reads), ``make PART=1600 views``
and ``make -j 2 PART=1600 view-checks`` passed from 22:16 to 22:30 UTC, each
check's fault twin failing::

    acq_engine.lef: 335.340 x 223.560 um, 116 pins for 116 ports, 0 missing or turned
    abstract check: PASS, 8 items
    drop-in: PASS, 118 pins, SIZE 335.34 BY 223.56 ;, 61 obstruction shapes as in build/acq_engine_128/views/2.0/acq_engine.lef
    PASS: worst setup and hold slack of every group agree within 1.0 ps
    PASS: no model arc optimistic by over 2 ps; 0 arcs pessimistic by over 2 ps
