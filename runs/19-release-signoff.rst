=====================================================================
Run 19: the bench's power-up watch mended, releases x.y.2 signed off
=====================================================================

Release 1.0.2's sign-off of run 18 failed gatesim on 2 of 24 items, the
``reset_crossings`` run from random starts 3 (synthesized netlist) and 1
(routed): "power-up with rst_n released first: s_axis_tready not low at 1
clk edges before the checks". The two-state bench set its power-up watch in
a process that the second rising ``clk`` edge resumes, while its counter of
``s_axis_tready`` runs on that same edge. The standard leaves the order of
the two free, and the gate-level build ran the watch first, so the counter
judged the second edge. There ``s_axis_tready`` may still hold a random
start value: the specification masks it with the core's reset as that
leaves the second synchronizer stage (section Clocks, resets and modes), so
from the third edge on. 2.0.2, 3.0.2 and 1.1.2 had drawn other start values
and passed.

The locked copy of the bench now sets the watch on the falling ``clk`` edge
after the second rising edge, with a comment that says why; nothing else in
it changed, and the ECO's bench patch still applies. That copy was taken
in, and the pending row of the two items removed, as nothing fails under it
(35caff1). So that one clean-checkout run could also write the record rows,
``make signoff`` passes ``SIGNOFF_FLAGS`` to every sign-off run (96d91e5,
d1b610e). No RTL, constraint, layout or check changed.

.. image:: 19-release-1.0.2.png
   :alt: Routed layout of release 1.0.2 as make signoff rebuilt it, cells coloured by unit, SRAMs in black

make signoff of a clean checkout
================================

A fresh clone of d1b610e beside an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--record`` on the 15-core, 47 GB machine from 14:52:20 to
17:47:34 UTC (175 min), exit 0. It rebuilt the four DEFs byte for byte
those of run 18: md5 eda04722 (1.0.2), 1d70d47b (1.1.2), 1f030447 (2.0.2)
and 9c254375 (3.0.2). The own checks of ``part-checks`` and ``eco-checks``
passed on each (flow report setup and hold: 1.0.2 +9.55 ps SS and +9.26 ps
FF, 1.1.2 +9.67 and +9.26 ps, 2.0.2 +8.31 and +8.90 ps, 3.0.2 +11.93 and
+8.95 ps; reach 112 of 112 and 128 of 128 correlators;
scan chains of 1,912 to 1,913 and 2,080 flops; all five engines of the
four-state reset check on each routed netlist;
equivalence proved). The four sign-off runs, at four jobs each, ended::

    SIGNOFF PASS acq_engine-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record         (14:56-16:48)
    SIGNOFF PASS acq_engine_128_1600: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record   (14:58-16:55)
    SIGNOFF PASS acq_engine_128: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record   (14:58-16:55)
    SIGNOFF PASS acq_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record   (16:48-17:47)

Release 1.0.2's run, in excerpt::

    PASS  crossings    11 of 11 items passed, 605 s
    PASS  coverage     6 of 6 items passed, 1101 s
    PASS  gatesim      24 of 24 items passed, 2522 s
    PASS  drc          3 of 3 items passed, 3194 s
    PASS  mutants      2 of 2 items passed, 3243 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 275 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pass_overhead_cycles=29076 synth_cells=83570 die_area_um2=66529 core_area_um2=65396 cell_area_um2=13719 wire_length_um=4.4419e+05 power_mw=65.853 period_ns=0.68 setup_slack_ns=0.014981 hold_slack_ns=0.008967 timed_endpoints=80873 exceptions=9 excepted_endpoints=630 max_delays_ns=4.71

Its gatesim items ``synth/test=reset_crossings,seed=13`` and
``final/test=reset_crossings,seed=13``, the two of run 18, read "passes
from seed1, seed2, seed3, ones". Every figure of the four runs equals run
18's (1.0.2: setup +15.0 ps SS, hold +9.0 ps FF, 65.9 mW, drop 2.44%;
1.1.2: the same, frozen 6 of 6, goals 7 of 7 with nets_rerouted 15;
2.0.2: +13.3 ps, +8.7 ps, 73.6 mW, 2.55%; 3.0.2: +17.0 ps at 625 ps,
+8.3 ps, 80.6 mW, 2.68%), coverage 100% of lines and branches and mutants
93.3% and 95.0% with the same three argued survivors in each. The record
rows the four runs wrote left ``runs/signoff.csv`` byte for byte as
committed.

The clone lay outside the folder that holds the locked copy, so the lock
check had nothing to compare (N/A). On the same clone with the locked copy
beside it, ``signoff run signoff/NAME.toml --only lock`` then passed for
each of the four configurations (3, 2, 3 and 3 of 3 items; SIGNOFF
PARTIAL, as ``--only`` gives), and ``signoff lock`` in the working checkout
read LOCK PASS at 35caff1.

Hand-off views
==============

On the same build, from 15:36 to 16:17 UTC beside the three chain sign-off
runs: ``make RELEASE=1.0 views``, ``make -j2 RELEASE=1.0 view-checks``, the
same for ``RELEASE=1.1``, ``PART=128`` and ``PART=1600``. All passed: abstract
8 items; SDC views within 1.0 ps of every group's worst slack; no model arc
optimistic by over 2 ps, and pessimistic by over 2 ps 4 in 1.0.2 and 1.1.2
(up to 26.78 ps, ``s_axis_tvalid`` setup), 8 in 2.0.2 (up to 30.99 ps) and
none in 3.0.2; the grade's abstract drops into 2.0.2's (118 pins, same
SIZE, 61 obstruction shapes). Each fault twin failed (the writer's whole-box
abstract and ours with M5 over the box, the SDC twin, the Liberty twin with
both reset pins' arcs lowered, and for the grade one pin moved). These are the views handed off with the releases.

Memory
======

Sampled every minute, used memory peaked at 44.0 GB of 47 GB at 16:06,
with three sign-off runs at four jobs and the grade's view checks side by
side; it was 36.4 GB with the three runs alone.

CI
==

A clean clone of d1b610e with an empty HOME ran ``.ci/run`` from 17:18 to
17:32 UTC, beside 1.0.2's sign-off: ``30 passed, 0 failed``, 802 s. It
built the four DEFs byte for byte (eda04722, 1d70d47b, 1f030447,
9c254375).
A clean clone of 681c84d (this record, the README and the integration
notes) then passed alone, ``30 passed, 0 failed`` in 817 s.

Not checked
===========

No ``--release`` run of an x.y.2 release ran. The make signoff's lock check
was N/A as said above and was run apart.
