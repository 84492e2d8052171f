=====================================================
Run 10: release 2.0, the part at 128 correlators
=====================================================

Release 2.0 is revision 1.1's function at ``NUM_CORRELATORS`` = 128, on a
layout of its own: sixteen groups, sixteen block-sum SRAMs and eighteen
macros on a larger L. ``PART=128`` selects it in every make target. Its RTL
is revision 1.1's patched copy with ``part128/rtl.patch``, which sets the
correlator count's default to 128, so the bench, the sign-off command and
the equivalence reference all elaborate the part without a parameter
override. Releases 1.0 and 1.1 build as before: their DEFs stayed byte for
byte those of run 09 (md5 838daf73 and 8c66bdac) after every change of this
run.

.. image:: 10-release-2.0.png
   :alt: Routed layout of release 2.0, cells coloured by unit: groups green, FFT blue, rotation cyan, peak search magenta, sample input red with its broadcast leaves orange, SRAMs black

Outline
=======

The plan (document Floorplan of the 128-correlator part, section Sizes)
took the box from the part's first placement on a trial box of 332.1 x
221.4 um, which held 37,348 um\ :sup:`2` of cells, taps and SRAMs at 63.2% of
that L. At 62% the L core must be 60,239 um\ :sup:`2`. The nearest box of
exactly 1.5:1 in whole sites and rows is 335.34 x 223.56 um, with the notch
2,484 sites (40.0%) wide and 373 rows (45.05%) high, and its core of
60,257 um\ :sup:`2` put the first placement at 62.0%. The sign-off goal on die
area brackets 62 +- 0.5% of the core: 74,350 to 75,550 um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - Measured on the chosen outline
     - Utilization of the L core
   * - first placement (trial box, fence with the leaves)
     - 63.2% (332.1 x 221.4 um)
   * - floorplan check of the placed part (``3_place``)
     - 61.9%
   * - floorplan check of the routed part (``6_final``)
     - 63.4%
   * - sign-off, core box (``utilisation_pct``)
     - 51.8% of the 333.18 x 221.4 um box, notch included

The routed figure rises by the clock tree, hold buffers and port buffers,
as 1.0's did (62.1% placed, 63.6% routed).

What changed against the plan of 1.0
====================================

* The broadcast leaves are left out of the front-end fence. The fence's
  name pattern missed the escaped brackets of database names, so 1.0's
  leaves sit in the fence (review row P1). ``FENCE_FREE_LEAVES`` takes the
  escaped form for this part, and its default keeps 1.0's database. The
  placer still puts the free leaves against the fence, not beside their
  groups (review row P2): the leaf of groups 10 and 11 is about 312 um from
  group 10. The reach check decides, and it passes.
* The register port's spare flop is on ``reg_clk`` (``SPARE_PORT_CLOCK``).
* The spare stage counts the groups from the block-sum SRAMs, and the
  floorplan check takes the correlator count from the part's settings.

The first full layout, with the leaves still fenced (not kept), passed the
flow's checks (setup +20.5 ps, hold +0.57 ps at FF), but its sign-off run
failed the slack check on one shift-mode hold path, ``scan_in[6]`` into the
SI pin of ``u_regs.rot_rate[10]`` on ``reg_clk``, by 2.1 ps at FF, and was
stopped there. With the leaves free the layout moved, the same kind of path
(``scan_in`` into the SI pin of a ``u_regs`` flop) kept +10.6 ps in the
flow's report, and sign-off passes. No ECO was needed. A chain that starts
on ``reg_clk`` from a ``clk``-timed ``scan_in`` keeps that hold risk in any
new layout, and only the flow's hold repair covers it.

Results
=======

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 08 (1.0, 112 correlators)
     - Run 10 (2.0, 128 correlators)
   * - synthesized cells (sign-off count)
     - 83,900
     - 91,581
   * - placed cells, spares and taps included
     - 93,415
     - 103,402
   * - die box
     - 315.9 x 210.6 um, 66,529 um\ :sup:`2`
     - 335.34 x 223.56 um, 74,969 um\ :sup:`2`
   * - cell and SRAM area
     - 13,563 and 20,178 um\ :sup:`2`
     - 14,948 and 22,987 um\ :sup:`2`
   * - WNS at SS (func)
     - +19.0 ps
     - +16.3 ps
   * - TNS
     - 0
     - 0
   * - hold, worst over SS, TT and FF
     - +8.6 ps (FF)
     - +7.7 ps (FF)
   * - power in the workload
     - 66.0 mW
     - 72.4 mW
   * - static drop, VDD and VSS
     - 2.41% and 2.05%
     - 2.48% and 2.33%
   * - reach (``make reach``)
     - 112 of 112 correlators, +76.6 ps
     - 128 of 128 correlators, +65.2 ps
   * - pass overhead (bench, every pass)
     - 29,069 to 29,077 cycles
     - 33,165 to 33,172 cycles
   * - wire length
     - 424,823 um
     - 492,218 um
   * - layout, floorplan to GDS, four threads
     - 4 min 17 s (commit 672bfb6)
     - 4 min 14 s (stage times, commit 6b4ca03)
   * - whole sign-off run
     - 52 min (``-j 8``, alone)
     - 109 min (``-j 8``, beside the view and class runs)

The pass overhead grows with the FFT inputs (128 x 256). The bench printed
33,165 to 33,172 cycles over every pass of every run, so the worst pass stays
827 cycles under the goal of at most 33,999. The sign-off command takes each
run's last figure (33,166 to 33,172, and 33,171 for the workload).

.. list-table:: Bench runs at 128 correlators (``make PART=128 sim``)
   :header-rows: 1

   * - Run
     - Verdict
     - Pass overhead (cycles)
   * - ``model, seed 1``
     - PASS
     - none printed (no timed pass)
   * - ``workload, seed 1``
     - PASS
     - 33,168 to 33,171 (2 passes)
   * - ``long, seed 2``
     - PASS
     - 33,167
   * - ``held_valid, seed 3``
     - PASS
     - 33,169
   * - ``two_passes, seed 4``
     - PASS
     - 33,167 to 33,172 (4 passes)
   * - ``core_reset, seed 5``
     - PASS
     - 33,168 to 33,169 (8 passes)
   * - ``port_reset, seed 6``
     - PASS
     - 33,167
   * - ``start_window, seed 9``
     - PASS
     - none printed (no timed pass)
   * - ``registers, seed 8``
     - PASS
     - 33,166
   * - ``test_mode, seed 10``
     - PASS
     - 33,169
   * - ``gap_cost, seed 11``
     - PASS
     - 33,165 to 33,171 (8 passes)
   * - ``irq_revision, seed 12``
     - PASS
     - 33,167 to 33,172 (4 passes)

The bench takes the correlator count from INFO, so the same runs serve both
parts. Together they took 25.2 s in the sign-off command's simulator. The flow's report of the
routed part gives 0 router DRC, 0 overflow, setup +12.05 ps at SS and hold
+7.70 ps at FF. The class report (``make PART=128 classes-6_final``) gives the
worst setup by class at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Worst endpoint
   * - rotation
     - +12.7
     - ``u_rotate.rotated[0][0]`` to the FFT's delay-line write data
   * - FFT
     - +13.0
     - pass 0 twiddle
   * - stream ports
     - +13.8
     - ``s_axis_tvalid`` to ``u_seq.block_count[2]``
   * - SRAM inputs
     - +55.7
     - ``u_rotate.read_enable[4]`` to group 4's ``addr_in[2]`` (review row P3)
   * - stall and leaves
     - +65.2
     - region 4's leaf to group 8
   * - tap chain
     - +102.2
     - code generator to group 0

The sign-off slack (+16.3 ps) is that of the sign-off command's own
extraction. The flow's timer on the flow's extraction gives +12.05 ps.

Own checks, ``make PART=128 part-checks``::

    floorplan: 7 passed, 0 failed, 0 skipped
    flow report: 6 passed, 0 failed
    reach: PASS 6_final, 10 of 10 stall copies, 8 of 8 leaves, 128 of 128 correlators at edge 5, worst slack 65.2 ps (extracted), no faults
    slvt: PASS 7094 of 103402 standard cells are SLVT (6.9%, limit 28%); RVT 77667, LVT 18641, 0 tap, fill and decap cells left out
    reset x: PASS, outputs known from edge 4 of each reset, 20 reads after release
    scan shift: PASS, all 8 chains (2078 to 2079 flops) deliver the pattern after exactly their length
    Verdict: EQUIVALENT (exit 0)

Each of these checks failed on its bad input on the part too
(``make PART=128 checks-fault check-floorplan-fault check-flow-fault
CHECK_STAGE=6_final``): reach with region 3's leaf and stall copy merged
(9 of 10 stall copies, 7 of 8 leaves), SLVT with every RVT cell turned
SLVT (82.0%), reset X with ``reg_irq`` unreset, scan shift with chain 3 cut
at its 900th flop (258 of 258 bits wrong), equivalence with one AND of the
register port turned OR (NOT-EQUIVALENT), the floorplan with a cell in the
notch and an SRAM turned, and the flow report with a DRC marker, a failing
path, a slew violation and an overflow. The scan cut first stopped at an
inverter pair that repair had put behind ``scan_in[3]``, on 1.0's routed
netlist as well; the cut now follows inverters (commit ab5eb5c).

Sign-off
========

The part's first whole sign-off run (``signoff run --record -j 8``, in the
working build, 04:44 to 06:33 UTC, 109 min beside the view and class runs)
wrote its rows of ``runs/signoff.csv``::

    SIGNOFF PASS acq_engine_128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Then a fresh clone of 1b1a13a with an empty ``build/`` ran ``make signoff``
(06:51 to 09:07 UTC, 136 min, exit 2). It rebuilt all three layouts, and
their DEFs are byte for byte those of before: 838daf73 (1.0), 8c66bdac (1.1)
and c7c54b45 (2.0, the record run's). Our own checks passed on all three.
The three sign-off runs went side by side at ``-j 5``::

    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL acq_engine_128 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The revision's run (``acq_engine-eco``) was killed by the kernel's
out-of-memory handler after 10 minutes (one process at 9.7 GB resident),
while the three runs, the release run below and a CI run shared the 47 GB
machine. The part's run failed only its faults check, which could not copy
the project: the disk was full (``No space left on device`` under
``/var/tmp``) with old build folders of earlier runs. Every other check of
the part passed with the record run's figures. Both are faults of the
machine's load, not of the design, and we freed 60 GB and ran the missing
parts again on the same build:

The revision's sign-off run, started again alone on that build at 09:13
UTC (``make signoff-eco``), had passed its first 21 checks, the frozen
check among them, when this record was written, and had not finished.

``signoff run signoff/acq_engine_128.toml --release -j 4`` ran on the same
build beside ``make signoff``, from 07:10 UTC:

    SIGNOFF PASS acq_engine_128: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It ended at 09:59 UTC (168 min beside the other runs), with the faults
check passing (both planted faults caught) and the record check within 2%
of the rows written by the record run. Its figures equal the record run's:
setup +16.3 ps, hold +7.7 ps, 72.36 mW, 33,171 cycles.

So the fresh clone of 1b1a13a gave no uninterrupted ``make signoff`` that
passes all three configurations: 1.0 and 2.0 passed whole runs on its build,
and the revision's rerun was still going at the end of that session.

One make signoff of one commit, all three configurations
========================================================

A fresh clone of b70085d, the landed head, beside an empty ``build/``, ran
``make signoff`` alone on the machine (15 cores, 47 GB, 120 GB of disk
free), 2026-12-21 12:42:20 to 14:37:10 UTC, 114 min 50 s, exit 0. Between
1b1a13a and b70085d only documents, this record and the scan-cut fault twin
of our scan-shift check changed (commit ab5eb5c); the RTL, patches,
constraints, layout scripts and sign-off configurations are those of
release 2.0. The run rebuilt all three layouts with DEFs byte for byte
those of before (md5 838daf73 for 1.0, 8c66bdac for 1.1, c7c54b45 for 2.0),
passed our own checks on each (flow report: setup +14.53 / +14.55 / +12.05 ps
at the slow corner, hold +9.06 / +9.06 / +7.70 ps at the fast corner), and
ran the three sign-off runs side by side at ``-j 5``::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 237 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 317 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1097 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine-eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1001 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine_128: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off runs ended at 13:43 (1.0), 14:27 (1.1) and 14:37 UTC (2.0).
Their figures equal those above and of runs 08 and 09 to the last digit
reported: setup +19.016 / +19.013 / +16.322 ps (func, SS), hold +8.58 /
+8.58 / +7.66 ps (FF), power 66.020 / 66.021 / 72.359 mW, drop 2.41% /
2.41% / 2.48%, pass overhead 29,076 / 29,076 / 33,171 cycles.

Memory, sampled once a minute with ``free``, peaked at 46.8 GB used of
47 GB at 12:54 UTC, when all three sign-off runs were in their first,
widest phase at once (bench and gate-level builds, timing at three corners,
routing tiles, mutants); for most of the run it stayed between 25 and
37 GB. That is too close to the limit: ``make signoff`` now runs each
chain's sign-off at ``CHAIN_JOBS`` jobs, four by default (commit a02c9c6),
so that three chains take 12 of the 15 cores and leave three to the
sign-off processes themselves.

A second fresh clone, of 81bbb5a (that change and its note in the tool
notes), ran ``make signoff`` alone again with four jobs a chain,
2026-12-21 14:54:38 to 17:17:31 UTC, 142 min 53 s, exit 0::

    PASS  faults       1 of 1 items passed, 211 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 340 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 916 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine-eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       2 of 2 items passed, 1045 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine_128: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The DEFs were again 838daf73, 8c66bdac and c7c54b45, our own checks passed
with the same flow-report slacks, and the sign-off figures equal the run
above to the digit (setup +19.016 / +19.013 / +16.322 ps, hold +8.58 /
+8.58 / +7.66 ps, 66.020 / 66.021 / 72.359 mW). The sign-off runs ended at
16:09, 17:05 and 17:17 UTC. Memory peaked at 35.8 GB used (one-minute
samples), 11 GB below the run at five jobs, for 28 min more run time.

Views
=====

``make PART=128 views`` and ``make -j 2 PART=128 view-checks`` on the fresh
clone's build (20 min, beside the sign-off runs) wrote the GDS, the LEF of
the L, the netlist, SPEF, SDC by mode, SS and FF Liberty and the pin order,
and read them back::

    acq_engine_ss.lib: 116 pins for 116 ports, 0 missing or turned
    acq_engine_ff.lib: 116 pins for 116 ports, 0 missing or turned
    acq_engine.lef: 335.340 x 223.560 um, 116 pins for 116 ports, 0 missing or turned
    abstract check: PASS, 8 items
    PASS: worst setup and hold slack of every group agree within 1.0 ps
    PASS: no model arc optimistic by over 2 ps; 6 arcs pessimistic by over 2 ps, up to 38.10 ps

Each fault twin failed: the abstract without its outline polygon and with an
M5 shape in the notch, the SDC view with a stream input delay cut, and a
Liberty model with the ``reg_rst_n`` setup made optimistic. The six
pessimistic arcs are the setup of ``s_axis_tvalid`` (38.1 ps at SS, 14.4 ps
at FF) and of ``reg_req`` (4.3 ps), from the model writer's handling of
gates with an input on an output port's net, as in 1.0 (integration notes,
section Hand-off views).

On the build of the second one-run ``make signoff`` (clone of 81bbb5a),
``make PART=128 views`` and ``make -j 2 PART=128 view-checks`` ran again
alone (12 min, 17:38 to 17:50 UTC) with the same lines: 116 pins in each
view, abstract PASS 8 items, SDC groups within 1.0 ps, no arc optimistic
and 6 pessimistic up to 38.10 ps, and each fault twin failed.

CI
==

``bash .ci/run`` on a clean clone with an empty HOME: 21 passed, 0 failed
in 982 s on f251569 (alone on the machine), and 21 passed, 0 failed in
1,479 s on 1b1a13a (beside the sign-off runs). The part's bench, synthesis,
layout to GDS, flow report and equivalence are CI steps 17 to 21. On a
clean clone of 78d07cc (after the two ``make signoff`` runs, alone on the
machine): 21 passed, 0 failed in 705 s.

Not checked
===========

* The SRAM views are typical only, as in 1.0, so power, drop and every path
  through an SRAM are estimates, and the GDS has no SRAM layout.
* The sign-off DRC ran on 157 of the die's 782 windows.
* The broadcast leaves stand against the fence, not beside their groups as
  the specification's pipeline table places them (review row P2). Leaf
  regions were not tried.
* The three mutant survivors are those of 1.0, at the same lines, and stay
  argued (testbench notes, section Mutants), not killed.
* The functional timing of ``scan_in`` into the SI pins stays pessimistic,
  as in 1.0.
