=====================================================
Run 09: revision 1.1, a metal-only ECO of release 1.0
=====================================================

Revision 1.1 makes an abort and a dropped start raise ``reg_irq``, and puts
the revision in INFO[11:8] (interface specification, section Interrupt).
It is built as an ECO on release 1.0's routed database. ``rtl/``, ``tb/``,
the constraints and the layout scripts stay as released, the change lives
in ``eco/``, and ``signoff/acq_engine_eco.toml`` signs the result off with
the same locked limits and a ``[frozen]`` table against the 1.0 DEF. The
spare-cell stage gained only a ``SPARE_PORT_CLOCK`` setting for a later
full layout, and its default keeps the 1.0 database as built.

.. image:: 09-release-1.1.png
   :alt: Routed layout of revision 1.1, cells coloured by unit, spare cells as black rings and the four used by the ECO as red rings

The change
==========

``eco/metal_eco.tcl`` finds the registers by name (``reg_irq``, the three
flags, ``irq_enable``, ``rdata_q[4]`` and ``rdata_q[8]``) and walks back
from ``reg_irq``'s D pin through the buffers and inverter pairs to the AND
of done, irq_enable and the reset. For INFO it evaluates every net up to
four gates behind the six word-address buffers from the cells' Liberty
functions over all 64 addresses, and finds the read mux's own decode of
word 0 (``net4719``, and its complement ``u_regs._0205_``). It stops with
an error if any of these is missing.

.. list-table::
   :header-rows: 1

   * - Spare cell (register port cluster)
     - Inputs
     - Output, and where it goes
   * - ``nor2_0``
     - done, aborted (the existing inverters of their QN)
     - ``eco_irq_done_aborted_n``
   * - ``nand2_0``
     - ``eco_irq_done_aborted_n``, not_started's QN
     - ``eco_irq_flags`` (done OR aborted OR not_started), which takes done's place on the irq AND (``u_regs._1495_``/A)
   * - ``nand2_1``
     - ``rdata_q[4]``'s D, word-0 decode ``net4719``
     - ``eco_info_read_n``
   * - ``mux_0`` (AO22, B inputs left tied low)
     - the read mux's inverted bit 8 (``u_regs._0156_``), ``eco_info_read_n``
     - ``eco_info_read_8_n``, which replaces ``u_regs._0156_`` at the inverter in front of ``rdata_q[8]``

Bit 4 of INFO is 1 (112 correlators), so ``rdata_q[4]``'s D is the read
enable whenever INFO is read, and bit 8 now takes it then. The stage
destroyed the wires of the 11 nets whose pins changed and routed them again
(incremental global route, then detailed route: 10 violations in the first
iteration, 0 after the sixth). The sign-off frozen check counts 20 rerouted
nets: the four new ones, seven that gained or lost pins, and nine
neighbours that the detailed router moved (``_1524_``, ``_1525_``,
``net1265``, ``net1267``, ``net1316``, ``net1324``, ``net5267``,
``u_fft._0623_``, ``u_fft._0731_``). None is a clock net. The stage took
10 s and the flow's final report and GDS merge another 50 s.

Sign-off
========

We cloned commit 4dfcefa into a sibling of the lock folder, with an empty
``build/``, and ran ``make signoff``. It rebuilt synthesis and the layout
of release 1.0, whose DEF came out byte for byte that of run 08, ran our
own checks on it and then the two sign-off runs side by side. Release
1.0's half passed::

    PASS  frozen ... N/A   the configuration freezes nothing
    PASS  faults       1 of 1 items passed, 319 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal run 08's (setup +19.016 ps, hold +8.58 ps, 66.020 mW,
2.41%, 424,823 um). The revision half stopped in the ECO stage: under
``make -j 2`` the flow's final report and GDS merge ran side by side, and
the merge read the DEF before the report had written it::

    ERROR: RuntimeError: Unable to open file: .../results/asap7/acq_engine/eco//6_final.def (errno=2) in Layout.read
    make[2]: *** [tools/eco.mk:61: build/acq_engine/layout/results/asap7/acq_engine/eco/6_final.odb] Error 1

Commit c7d5d98 runs the two flow calls one after the other with ``-j1``
and changes nothing else. We moved the clone to it and ran the revision
half's own checks (``make eco-synth eco eco-checks``) on the same build, and
then ``signoff run signoff/acq_engine_eco.toml --release -j 8`` there. The
ECO's DEF, the 1.0 DEF and the patched synthesis in the clone are byte for
byte those of our working build, on which a whole run of the ECO
configuration with ``--record`` had already passed and written the record
rows (commit 2e4d457)::

    PASS  frozen       6 of 6 items passed, 552 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1397 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The clone was moved to 2e4d457, which adds only those rows, before its
release run reached the record check. The release run gave:

::

    PASS  frozen       6 of 6 items passed, 582 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1542 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine-eco: 31 passed; not applicable: antenna, rebuilt, levels

with nothing open and the same figures as the record run (setup +19.013 ps,
hold +8.58 ps, 66.021 mW, 2.41%, 425,016 um). It took 117 min beside the
other runs of this record.

The frozen items (base layers, placement, pins, pin order, outline, clock
tree) each found 0 changes, with cells added, removed, resized and moved
all 0 and 20 nets rerouted. Both faults of the configuration were caught::

    eco_irq_without_not_started: caught by equiv:registers: 1 of 15303 registers' next states differ from the synthesised netlist: u_regs.reg_irq
    eco_rtl_without_not_started: caught by bench:run/test=irq_revision,seed=12: BENCH FAIL (49 errors), after: ERROR at 44268.870 ns (irq_revision, seed 12): reg_irq is 0 in the cycle of a STATUS read of 00000008 with IRQ_ENABLE 1, expected 1

The equiv check proved the ECO netlist equal to the synthesis of the
patched RTL (15,303 of 15,303 registers, 35 outputs, 2,236 SRAM inputs).
The rtl check proved 15,287 registers against the patched RTL, and 16 bits
of ``u_peak.im_cross`` rest on 64 random runs of 20,000 cycles, as in 1.0.
Our own equivalence check proved the whole ECO netlist against the patched
RTL.

Before and after
================

Release 1.0 from run 08, revision 1.1 from the whole sign-off of the ECO
database (figures of the sign-off command unless named).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup, func, SS
     - +19.016 ps
     - +19.013 ps
   * - setup, shift, SS
     - +4.540 ns
     - +4.540 ns
   * - hold, worst (FF)
     - +8.58 ps
     - +8.58 ps
   * - ``rdata_q[8]`` D, setup at SS / hold at FF (sta on the hand-off netlist and SPEF)
     - +1,350.8 / +123.9 ps
     - +985.8 / +129.6 ps
   * - ``reg_irq`` register D, setup at SS / hold at FF (same)
     - +3,837.0 / +136.1 ps
     - +3,837.0 / +139.4 ps
   * - power (workload)
     - 66.020 mW
     - 66.021 mW
   * - static drop, VDD / VSS
     - 2.41% / 2.05%
     - 2.41% / 2.05%
   * - placed instances (fill and taps included)
     - 93,415
     - 93,415
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - wire length
     - 424,823 um
     - 425,016 um (+193 um)
   * - vias
     - 803,870
     - 803,970
   * - synthesized cells (``synth_cells``, of 1.0's and of the patched RTL)
     - 83,900
     - 83,735

The new read path from ``reg_addr`` through two spare gates into
``rdata_q[8]`` lost 365 ps of its 1.35 ns margin on the 5 ns port clock.
Nothing else moved by more than 0.1 ps.

Own checks
==========

On the ECO database (``make eco-checks`` in the fresh clone)::

    PASS    flow-drc: 0 router DRC markers
    PASS    flow-overflow: 0 tracks of overflow in the final global route
    PASS    flow-setup: worst setup slack 14.55 ps at the slow corner
    PASS    flow-hold-slow: worst hold slack 25.12 ps at the slow corner
    PASS    flow-hold-fast: worst hold slack 9.06 ps at the fast corner
    floorplan: 7 passed, 0 failed, 0 skipped (63.6 % of the L routed)
    reach: PASS 6_final, 9 of 9 stall copies, 7 of 7 leaves, 112 of 112 correlators at edge 5, worst slack 76.6 ps (extracted), no faults
    slvt: PASS 6536 of 93415 standard cells are SLVT (7.0%, limit 28%); RVT 65870, LVT 21009
    reset x: PASS, outputs known from edge 4 of each reset, 20 reads after release (patched RTL and ECO netlist)
    scan shift: PASS, all 8 chains (1911 to 1911 flops) deliver the pattern after exactly their length
    Verdict: EQUIVALENT (exit 0) ...

The overflow item reads release 1.0's global route, since the incremental
route of the ECO writes no congestion report. The patched bench also ran
in the simulator (``make eco-sim``): 12 of 12 runs passed.

Views
=====

``make views`` and ``make view-checks`` in the clone built and read back the
views of release 1.1 from the ECO database::

    acq_engine.pins.csv: 116 signal pins, bottom 18, right 0, notch_lower 20, notch_left 0, top 0, left 78
    acq_engine.lef: 315.900 x 210.600 um, 116 pins for 116 ports, 0 missing or turned
    abstract check: PASS, 8 items
    PASS: worst setup and hold slack of every group agree within 1.0 ps
    PASS: no model arc optimistic by over 2 ps; 8 arcs pessimistic by over 2 ps, up to 21.53 ps
    slow   reg_irq        late   reg_clk     1    426.44    426.36   +0.08  reg_irq rise       PASS
    fast   reg_irq        early  reg_clk     1    209.79    209.88   -0.09  reg_irq rise       PASS

Each fault twin failed as it must. The models are now written with the
router timer's joint timing of inputs on one net turned off, which took
the pessimistic arcs from 40 (run 08) to 8. The 8 left come from the model
writer alone (integration notes, section Hand-off views). The same two commands with ``RELEASE=1.0`` built and
checked release 1.0's views from the 1.0 database in the clone: abstract
check PASS (8 items), SDC views within 1.0 ps, and the same 8 pessimistic
arcs (up to 21.54 ps), none optimistic.

One make signoff of one commit, both halves
===========================================

``make signoff`` ran once more, uninterrupted, in a fresh clone of commit
7faf356 beside an empty ``build/`` (2026-12-21, 00:58 to 02:47 UTC, 108 min
54 s, exit 0). It rebuilt release 1.0's layout, whose DEF came out byte for
byte that of run 08 (md5 838daf73...), passed our own checks on it, ran the
1.0 sign-off beside the revision chain (ECO stage, whose DEF came out byte
for byte the one above (md5 8c66bdac...), our own checks on it, the
revision's whole sign-off) and ended with::

    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 20, with no bound
    PASS  faults       2 of 2 items passed, 1499 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine-eco: 31 passed; not applicable: antenna, rebuilt, levels

Our own checks on the ECO database in the same command: flow report 0
router DRC, 0 overflow, setup +14.55 ps at SS, hold +25.12 ps SS and
+9.06 ps FF, 0 slew, capacitance or fanout violations; floorplan 63.6% of
the L routed, 0 pins misplaced, chains 8 x 1,911; the equivalence of the
ECO netlist with the patched RTL EQUIVALENT. The figures of both
configurations equal those above (setup +0.019016 / +0.019013 ns, hold
+0.00858 ns, 66.020 / 66.021 mW). Between 2e4d457 and 7faf356 only the
run record, README, integration notes, our flow-report check and its fault
twin changed (``git diff --stat 2e4d457 7faf356``: no file of the design,
bench, constraints, layout or ECO), so this run stands for release 1.1 too.

On the same build, ``make views``, ``make view-checks`` and the two with
``RELEASE=1.0`` then passed (02:47 to 03:45 UTC, exit 0): for each
release the abstract check PASS (8 items), every SDC group within 1.0 ps,
no model arc optimistic by over 2 ps and the same 8 pessimistic arcs (up to
21.53 ps in 1.1, 21.54 ps in 1.0), 116 pins for 116 ports in both models
and the abstract; each fault twin failed as it must.

Continuous integration
======================

``bash .ci/run`` on a clean clone of 2e4d457, with the release run above
going on beside it, ended with ``16 passed, 0 failed`` after 1,387 s
(23 min 7 s).

What was not run or stays open
==============================

* The ECO stage reroutes with the router's incremental global route, which
  writes no congestion report, so the ECO's overflow figure is release
  1.0's. The detailed route of the ECO ended with 0 violations.
* The timing of the changed endpoints above comes from sta on the hand-off
  netlist and SPEF (a one-off report, ``report_checks -to`` those pins);
  the sign-off slack check covers them among all others.
* Open from release 1.0 and unchanged: typical-only SRAM views and no SRAM
  layout in the GDS, DRC on 141 of 704 sampled windows, the pessimistic
  functional timing of ``scan_in`` into SI pins, and the three argued
  mutant survivors. The 8 pessimistic model arcs are listed above.
