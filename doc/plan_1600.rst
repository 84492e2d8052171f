===========================
Plan of the 1.6 GHz grade
===========================

The grade is the 128-correlator part of release 2.0 (document Floorplan of
the 128-correlator part) at a core clock of 625 ps instead of 680 ps. It
drops into 2.0's place in the chip: the same L outline, every pin on the
same layer, rectangle and name, the same function bit for bit and the same
port budgets in picoseconds (stream input 270 ps, TREADY output 300 ps,
register port 2.5 ns each way at 5 ns). Every other target of the
specification holds as written: 20 ps setup and 8 ps hold uncertainty, 5%
OCV, setup at SS and hold at SS, TT and FF, scan shift at 100 MHz in eight
balanced chains, SLVT at most 28% of cells, static drop within 3% per rail,
signals on M1 to M7. It builds with ``PART=1600`` in
``build/acq_engine_128_1600`` and is signed off as ``acq_engine_128_1600``.
Releases 1.0, 1.1 and 2.0 are not changed.

This plan gives each timing class of run 10 its budget at 625 ps and its fix,
then the stall, the reach, the pass overhead, the threshold mix, power and
drop, and utilization. Figures named "run 10" are from that run's routed
2.0 at 680 ps. Figures named "trial A0" (run 11) are from one layout of 2.0's RTL,
unchanged, on this grade's settings before its own fixes: synthesis at
625 ps, 2.0's outline and pins, floorplan to GDS (``make PART=1600 final``,
eight threads), read by the flow's report and by the class report
(``make PART=1600 classes-6_final``). The trial was run to measure where
each class starts at 625 ps after the flow's own repair, before any fix
was chosen.

What carries over from 2.0
==========================

* RTL: revision 1.1's patch and the part's patch (``part128/rtl.patch``),
  then the grade's own patch, ``part1600/rtl.patch``. ``rtl/``, ``eco/``
  and ``part128/`` do not change. The grade's patch is empty, because no
  class needed the RTL stages held in reserve below (runs 11 and 14), so the
  grade's RTL is 2.0's.
* Outline: ``DIE_AREA`` and ``CORE_AREA`` of ``layout/config_128.mk``, which
  ``layout/config_1600.mk`` includes.
* Pins: ``layout/pins_128.csv``, written by ``scripts/write_pin_list.py``
  from 2.0's routed DEF (md5 c7c54b45), places every one of the 116 signal
  pins at 2.0's layer, centre and size before the first placement, and the
  pin placer finds none left to place (``PPL-0002 Number of I/O 0``).
* Macros, fence, tap chain, spares, scan and the power grid: 2.0's scripts
  unchanged, so the grid and the bump list are 2.0's
  (``signoff/acq_engine_128.bumps.toml``).
* Constraints: ``constraints/acq_engine_1600.func.sdc`` is 2.0's file with
  the clock, the two crossing bounds at 625 ps and the test ports at a quarter
  of the period (156.25 ps); the stream and register budgets keep their
  picoseconds. Scan shift keeps ``constraints/acq_engine.shift.sdc``.

Budgets by class
================

Run 10 kept these worst setup slacks at 680 ps. With the same delays, each
loses 55 ps at 625 ps. The budget is the routed slack that the grade must keep
in the flow's report (at least +3 ps, since sign-off's own extraction gave
2.0 about 4 ps more than the flow). The SRAM's clock-to-output (218 ps,
240 ps with the 10% derate of its typical-only view) and setup (50 ps) are
fixed, so a path that starts or ends at a macro has 625 - 240 - 20 = 365 ps
or 625 - 50 - 20 = 555 ps for its logic and wire, less the skew between the
macro's clock and the register's. Hold has a budget too: at least +3 ps at
FF in the flow's report, on every path including the scan shift paths into
``reg_clk`` flops, since 2.0's first layout failed sign-off hold by 2.1 ps
on such a path while the flow showed +0.57 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 10 at 680 ps
     - Same delays at 625 ps
     - Trial A0 at 625 ps
     - Budget
     - Fix
   * - rotation
     - +12.7 ps
     - -42.3 ps
     - +10.0 ps
     - >= +3 ps
     - repair at 625 ps (sizing and VT); RTL stage held in reserve
   * - FFT
     - +13.0 ps
     - -42.0 ps
     - +7.6 ps
     - >= +3 ps
     - repair at 625 ps; RTL stage held in reserve
   * - stream ports
     - +13.8 ps
     - -41.2 ps
     - +9.5 ps
     - >= +3 ps
     - repair at 625 ps; the port rule below
   * - SRAM inputs
     - +55.7 ps
     - +0.7 ps
     - +50.1 ps
     - >= +3 ps
     - repair at 625 ps
   * - stall and leaves
     - +65.2 ps
     - +10.2 ps
     - +76.7 ps
     - >= +3 ps
     - leaves beside their groups
   * - tap chain
     - +102.2 ps
     - +47.2 ps
     - +75.3 ps
     - >= +3 ps
     - none
   * - SRAM read
     - +110.3 ps
     - +55.3 ps
     - +105.6 ps
     - >= +3 ps
     - none
   * - peak
     - not among run 10's listed classes
     - not known
     - +14.2 ps
     - >= +3 ps
     - repair at 625 ps
   * - formatter (class "other")
     - not among run 10's listed classes
     - not known
     - +6.1 ps
     - >= +3 ps
     - repair at 625 ps

The report's reasons, class by class:

* Rotation and FFT. Run 10's worst path runs from ``u_rotate.rotated[0][0]``
  through the first butterfly's 17-bit add (six full-adder cells of a
  ripple among its gates) and the feedback multiplexer into ``u_fft.delay128_write_data``,
  16 cells, with the launching clock 57 ps later than the capturing one
  (337.4 against 280.3 ps; the capture is on the FFT's gated clock). At 680 ps
  the flow stopped repairing once the path met. At 625 ps the same repair
  sized and swapped it: in trial A0 the post-clock-tree repair took the
  design from -79.1 ps to +10.3 ps with 46,489 resizes, 34,986 of them VT
  swaps, and the routed classes kept +10.0 and +7.6 ps. No RTL stage is
  needed for the budget.
* RTL stages in reserve. A register between the rotation's output and the
  FFT's first butterfly, or between the FFT's passes, adds one cycle of
  latency to the readout stream. The readout streams correlator after
  correlator, one block a cycle (specification, section Readout, bit wipeoff
  and rotation), so each such stage costs one cycle a pass, not one a
  correlator: against the 827 cycles of margin (33,172 worst in run 10,
  goal at most 33,999) even eight stages leave about 817, after the two
  cycles that the faster clock adds to the crossings (see Pass overhead). The FFT's control
  (frame positions, delay-line addresses, the peak search's strobes) must
  then move with the data by the same cycle, which the bench checks bit for
  bit against the model. These stages stay unused unless a class misses at
  placement or after the clock tree.
* Stream ports. The worst path runs from ``s_axis_tvalid`` (270 ps after the
  mean clock arrival) through the handshake AND to the beat and block
  counters of the sequencer. The counters' clock arrives earlier than the
  mean (280.1 against 329.3 ps in run 10), so at 625 ps the path has
  625 - 270 - 20 - 49.2 = 285.8 ps for the input buffer, the AND, the
  counter's enable and the flop's setup. Run 10 spent 327.0 ps, 53 ps of it
  in one hold buffer on the input. The stall
  rule (one stall, from a registered TVALID) allows no register between the
  port and the handshake, so the fix is repair and placement of the
  sequencer at the stream pins, which the front-end fence already gives.
  Trial A0 kept +9.5 ps.
* SRAM inputs. ``u_rotate.read_enable`` and ``u_rotate.read_addr`` drive
  each group's address multiplexer and enables across the die, the farthest
  ``read_addr`` flop 362 um from group 10's pins in run 10. The
  path has 555 ps for logic and wire; the flow's repairs put repeaters on
  it. Trial A0 kept +50.1 ps.
* Stall and leaves: below.
* Tap chain: plain register to register hops of at most 137 um, +75.3 ps in
  trial A0.
* Formatter. Each group's formatter (shift by SHIFT, round, saturate)
  runs from the accumulators to the write-data register in one cycle. At
  625 ps it is among the worst paths (+6.1 ps in trial A0), starting at the
  accumulator's sign bit or at the shift copies. SHIFT holds for the whole
  pass, but a multicycle path on it would need a proof or a bench assertion,
  and the bench is locked, so it is timed in one cycle and left to repair.

Placement
=========

* Broadcast leaves (review row P2, and finding 1 of the grade's review
  list). ``LEAF_FENCES`` gives each region's leaf flops and clock gate a
  fence of their own, twelve rows high, on the band edge in the middle of the
  region's pair of block-sum SRAMs. The leaf's output inverters go into
  the fence with it. In the first layout with leaf fences they stayed in the
  front-end fence, and the broadcast crossed the die twice. The pair is found from the SRAMs' names
  and places, so the fences follow the macro placement. The broadcast then
  crosses the die between the root and the leaf (edge 3), at most about
  265 um (the leaf of groups 10 and 11), and reaches the groups at edge 4,
  about 70 um from the fence to the centre of each group's channel (about
  25 um across and 45 um along the SRAM), as the specification's pipeline
  table places it. The root to leaf path is a plain register path gated by
  the region's stall copy. The reach check gives each leaf's distance to
  its two groups.
* Stall copies and readout control stay where 2.0 has them: the stall
  copies in the front-end fence at the stream pins, where every copy samples
  the handshake in the cycle of the port register, and the readout control
  in the rotation in the band, placed by the placer from its nets.
* Long wires get repeaters from the flow's repair on M4 to M7; no layer is
  assigned by hand.

Output ports (finding 3 of the review list)
-------------------------------------------

In 2.0, ``s_axis_tready`` and ``reg_ack`` are also read inside the block, so
gates with an input on the output port's net lie on the ``s_axis_tvalid``,
``reg_req`` and ``reg_we`` setup arcs, and the timing model writer slows
them (up to 38.1 ps on ``s_axis_tvalid`` in 2.0's SS model). With
``ISOLATE_OUTPUT_PORTS`` the post-clock-tree step gives each output port
whose net has loads inside the block a buffer that drives the port alone.
Trial A0 found two such ports, ``s_axis_tready`` (four loads inside) and
``reg_ack`` (one). The grade's models must then have no arc pessimistic by
over 2 ps from that cause (``make PART=1600 view-checks``); any that remain
are listed with their cause.

Stall across the die in one cycle
=================================

The stall path runs from a region's stall copy in the fence through the
tap-step multiplexer into the chip decode registers and into the group
clock gates' enables, up to 334 um (group 10). It must fit in one cycle at
625 ps: 625 - 20 (uncertainty) - 80 to 120 (clock to output at SS in trial
A0) - about 20 (setup, or the gate's enable setup), less the earlier clock
at the gate, leaves about 475 ps of wire and gates. On M4 and M6 (20.3 and
11.9 ohm, 0.189 and 0.176 fF per um) with a repeater every 100 um that is
well inside. The class figures of run 10 (+65.2 ps) and trial A0 (+76.7 ps)
are leaf to group paths. The stall copies themselves kept +83.4 ps in trial
A0's reach report, and +87.3 ps for the region that serves group 10. The leaf fences move the leaves, not the stall
copies, so the stall's length is unchanged; the root to leaf path now also
crosses the die and is in the same class.

Reach in five advances
======================

The RTL is unchanged in its pipeline, so a sample still reaches every
accumulator at edge 5: port register (0), wiped samples (1), root (2), leaf
(3), code product (4), accumulator (5). ``make PART=1600 reach`` must report
10 of 10 stall copies, 8 of 8 leaves and 128 of 128 correlators at edge 5
with positive slack, and each leaf's distance to its two groups.

Pass overhead
=============

With no RTL stage the grade's pipeline counts equal 2.0's. The bench counts
a pass in core cycles up to a ``reg_clk`` edge, and the crossings to and
from the register port take a fixed time in nanoseconds, so the faster core
clock adds about two cycles: the done crossing of about 20 cycles at 680 ps
(13.6 ns) is about 22 at 625 ps. The worst pass should then be about 33,174
cycles against 33,172 in run 10, about 825 under the goal of at most
33,999. Each stage held in reserve would add one cycle a pass (above).

Threshold mix
=============

Trial A0 had 9,274 SLVT of 106,812 standard cells (8.7%, against 6.9% in
2.0), and 28,318 LVT (18,641 in 2.0). The plan spends up to 15% SLVT,
where repair puts it, on the failing paths of the classes above; the limit
is 28%. More SLVT raises hold misses at FF, which the flow's hold repair
fixes with buffers (6,665 in trial A0, against a margin of 10 ps).

Power and drop
==============

Run 10 measured 72.36 mW in the sign-off workload: 38.24 mW in the macros,
2.42 mW of leakage and 31.70 mW of logic switching and internal power. At
625 ps the workload's dynamic power scales by 680 / 625 = 1.088: the macros
41.6 mW (the limits scale the macro power the same way) and the logic
34.5 mW. Leakage follows the LVT and SLVT cells, which trial A0 raised by
52% and 31%; taking all of 2.0's leakage up by 50% gives 3.6 mW. The
estimate is 79.7 mW, 10% over 2.0. At the plan's ceiling of 15% SLVT (about
16,000 cells, 2.26 times 2.0's) leakage would be about 5.5 mW and the total
81.6 mW, with a drop of 2.80% on VDD and 2.63% on VSS. Static drop scales with the current on
the same grid and bumps: 2.48% x 79.7 / 72.4 = 2.73% on VDD and 2.33% x
1.10 = 2.56% on VSS, both within 3%. The grid stays 2.0's. If the measured
drop passes 2.9% on either rail, straps would be added on M9 at the x of
2.0's bumps only, or M7 and M8 widened, so that 2.0's bump list and
abstract still hold.

Utilization
===========

2.0's floorplan check gave 61.9% of the L core placed and 63.4% routed.
Trial A0 placed at 62.1% (``make PART=1600 check-floorplan``), within the
check's window of 62 +- 3%; the routed figure rises by the clock tree, the
hold buffers and the port buffers. The die area goal (74,350 to 75,550
um2) is 2.0's box, 74,969 um2.

Attempts
========

If 625 ps is missed, the grade tries in turn: (1) repair with the leaf
fences and the output port buffers (this plan), (2) the RTL stages held in
reserve, on the class that misses, (3) a VT and sizing plan that lets repair
spend more SLVT on that class, within 28%. The grade's runs are recorded in
``runs/11-grade-1600.rst``.
