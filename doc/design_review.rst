=============
Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and had only the requirements and the plan. Each finding below comes with
the case that failed, and each is fixed in the specification as it now
stands. R1 to R10 are from the first review and R11 to R15 from a second
reading of the plan. The last column names the testbench run (``+test=...``
of tb/acq_engine_tb.sv) or the layout run that covers the finding. The
status of each run is in the README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stall was the registered TVALID alone, so the code generator held
       during the tap fill and the pass hung; the last beats of a pass stayed
       in edges 1 to 4 and the last block never ended; TVALID held high with
       TREADY low was integrated.
     - high
     - The stall is the registered handshake. The code generator has its own
       fill enable, the sequencer flushes with zero samples, and a
       block-start tag carries block ends through the pipeline.
     - ``hold_valid`` run: TVALID high through fill, flush and
       post-processing, results bit-exact.
   * - R2
     - Edge 1 and edge 4 were not held by the stall, so with a one-cycle gap
       one beat was lost and the next counted twice.
     - high
     - Every register from edge 1 to the SRAM write enable, the tap chain
       and the block counters hold on the stall. Only the port register
       loads every cycle.
     - ``workload`` run: random gaps (single cycles, at block ends and
       before the last beat), bit-exact, one cycle per missing beat.
   * - R3
     - Ungated SRAM clocks added about 82 mW and the estimated drop was 4.7%
       against 3%.
     - high
     - Every SRAM clock is gated: block-sum SRAMs for their writes and own
       readout, delay lines during post-processing. Bump pitch and feed
       points are stated.
     - sign-off power and ir on the routed design (run 05).
   * - R4
     - A port completed a transfer in the cycle its reset arrived, because
       the handshake register was cleared only at the next edge.
     - medium
     - Each handshake output is ANDed after its register with its domain's
       synchronized reset (see R11 for the timing of that reset).
     - ``core_reset`` and ``port_reset`` runs.
   * - R5
     - A start while busy copied a new configuration mid-pass; a port reset
       during the copy let the core take a mix of old and default bits.
     - medium
     - The core takes a start only when idle and the port refuses and flags
       a start while busy. The port holds the configuration until the core
       acknowledges its copy, and the core checks the request again before
       it acknowledges.
     - ``start_busy`` and ``port_reset`` runs.
   * - R6
     - With ``scan_en`` constant in shift, about 6,000 gated flops were
       untimed in shift and got no hold repair.
     - medium
     - In shift only ``test_mode`` is held; ``scan_en`` stays free and timed.
     - sign-off timing in ``shift`` at SS, TT and FF, and the scan shift
       simulation through all eight chains (run 05).
   * - R7
     - The shipped SRAM model ORs a write into the old word, so a second
       pass into the same words mismatched.
     - medium
     - Our own models of all three macros write plainly.
     - ``two_pass`` run.
   * - R8
     - Synthesis merged the duplicated stall and leaf registers, leaving one
       leaf with a fan-out of 128 loads a bit and an estimated 740 to 860 ps
       path.
     - medium
     - Keep attributes through synthesis and dont_touch through layout.
     - reach report on the routed design: 9 stall copies and 7 leaves
       survive, all 112 correlators reached at edge 5 (run 05).
   * - R9
     - Without code Doppler the replica slid 0.665 chip over 256 ms at
       4 kHz.
     - low
     - A code-rate accumulator steps the tap chain one or three half-chips
       on its carry.
     - ``long`` run: 256 blocks with a non-zero code rate, bit-exact.
   * - R10
     - Registering all 2,048 block-sum outputs cost about 750 um2 and clock
       load.
     - low
     - Each group selects its correlator first and registers 16 bits.
     - read-path slack of +179 ps after placement (run 02).
   * - R11
     - The handshake outputs were cut by the raw asynchronous reset, so
       they could fall just before a clock edge and reach the far
       requester inside its setup window, and a processor 2.5 ns away
       could still complete the transfer.
     - medium
     - Reset assertion is synchronized as well as release, and the same
       synchronized reset clears the logic and gates the outputs, so they
       change only on clock edges.
     - ``core_reset`` and ``port_reset`` runs; crossings check in sign-off.
   * - R12
     - A block-start tag held in the edge 4 registers by a core reset (the
       gates close with the stall) survived into the next pass, which then
       wrote every block one address too high.
     - high
     - Tag registers have a synchronous reset and the group clock gates are
       held open while the core is in reset.
     - ``core_reset`` run: resets at several offsets around a block start,
       then a bit-exact pass.
   * - R13
     - A start that the core never copies (start while busy, or while the
       core is in reset) left the port withholding ``reg_ack`` from later
       configuration writes for ever.
     - medium
     - The port refuses and flags a start while busy or with the core not
       ready, without opening the hold window, and a core reset cancels a
       pending request and closes the window.
     - ``start_busy`` run.
   * - R14
     - A check of the start request one cycle after the copy could still
       read the request as set after a port reset had cleared it, so the
       core ran with a mixed configuration.
     - medium
     - The core checks the request four cycles after its copy, and every
       crossing path is bounded to one core period.
     - ``port_reset`` run (resets swept across the copy window); crossing
       bounds in the constraints.
   * - R15
     - Five flush advances left the last block unwritten: its tag acts on the
       fifth and the SRAM writes on the next advance.
     - high
     - Six flush advances.
     - every bit-exact run (the last block enters every result).
   * - R16
     - From a reading of the design after sign-off: nothing showed that each
       missing beat costs exactly one cycle. The ``workload`` run compared
       the last beat to ``reg_irq`` of its two passes only within one port
       cycle (about seven core cycles), and the pass overhead moved by up to
       seven cycles between passes with the phase of the two crossings. An
       extra cycle at each gap at a block end, after the last beat or in
       the flush would hide in that window in a short pass.
     - low
     - No design change. A run with ``reg_clk`` at 5 ns and the core locked
       to it at 5/7 ns, so that both crossings take a fixed number of core
       cycles. Passes without gaps pin the drain from the last beat to
       ``reg_irq`` to one core cycle, and each gap pattern is then trimmed so
       that one cycle more, or in one pass one cycle less, moves ``reg_irq``
       a whole port cycle.
     - ``gap_cost`` run: no gaps, single gaps, runs, gaps at every block
       end and before the last beat, all bit-exact, with the drain at 28,997
       cycles in every pass. The fault ``tests/faults/block_end_gap.patch``
       (sign-off faults) fails it.
   * - R17
     - From a reading of the released design: firmware that writes START with
       IRQ_ENABLE and sleeps on ``reg_irq`` never wakes when a core reset
       aborts the pass (ABORTED) or the core drops the start (NOT_STARTED),
       because ``reg_irq`` was DONE AND IRQ_ENABLE only.
     - medium
     - Revision 1.1: ``reg_irq`` is (DONE OR ABORTED OR NOT_STARTED) AND
       IRQ_ENABLE, and INFO[11:8] gives the revision so that firmware can
       tell the rules apart. Made as a metal-only ECO of the release 1.0
       layout with four spare gates of the register port.
     - ``irq_abort``, ``irq_not_started``, ``irq_clear`` and
       ``info_after_reset`` runs of the revision 1.1 bench; the faults
       ``tests/faults/eco_rtl_without_not_started.patch`` (bench) and
       ``tests/faults/eco_irq_without_not_started.patch`` (equiv) of the
       revision's sign-off configuration.

The 128-correlator part
=======================

The plan of the 128-correlator part (document Floorplan of the
128-correlator part) was read by a reviewer who had no part in it, with the
specification, the interface specification and the part's limits. The
reviewer worked the outline, channels, pins, reach, block-end write and drop
through with numbers, on the plan and on the part's routed layout. Row P1 is
from the writing of the plan itself. The plan as it now stands has every
fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The front-end fence was meant to leave the broadcast leaves out, but
       its name pattern expected plain brackets and the database escapes
       them, so every leaf cell of release 1.0 (252 in its routed DEF) is
       in the fence.
     - low
     - The pattern takes the escaped form when ``FENCE_FREE_LEAVES`` is set,
       as the 128-correlator part does. The default keeps the database of
       1.0 and 1.1 as built.
     - 1.0's DEF rebuilt byte for byte (md5 838daf73); the part's floorplan
       log (fence of 3,424 cells without the 288 leaf cells).
   * - P2
     - The plan put the free leaves beside their groups and split the
       broadcast into 267 um and 67 um. The placer puts them against the
       outside of the fence, and the leaf of groups 10 and 11 is 312 um from
       group 10, as long as the stall path (307 um).
     - medium
     - The plan gives the placed distances, and the reach check decides.
       Leaf regions beside the SRAM pairs were not tried.
     - ``make PART=128 reach`` on the routed part (run 10): 128 of 128
       correlators at edge 5, +65.2 ps.
   * - P3
     - The block-end write section said only the tag, index and advance
       cross the die. The SRAM address and enables come through the read
       multiplexer from the rotation's registers in the band, 304 um
       (median flop) to 362 um (farthest) from group 10's address pins, and
       the reach check does not cover them.
     - medium
     - The plan adds the readout control and read data to the paths that
       cross the die, with 1.0's +87.5 ps for the class.
     - ``make PART=128 classes-6_final`` on the routed part (run 10), class
       of SRAM inputs.
   * - P4
     - The repeater estimate priced the longer stall wire on M5, which is
       vertical in the kit, while 258 of its 334 um run east to west.
     - low
     - The plan quotes M4 and M6 and the routed figure.
     - reach check of run 10 (+65.2 ps, 11.4 ps less than 1.0).
   * - P5
     - The plan said the tap chain goes round the notch's inner corner. It
       goes round the L by the left edge, and its two ends lie on either
       side of the corner with no hop between them.
     - low
     - Text corrected. The order is the specification's and no wire
       crosses the notch.
     - ``make PART=128 check-floorplan`` (keep-out of the notch, run 10).

The 1.6 GHz grade
=================

The plan of the grade (document Plan of the 1.6 GHz grade) was read by a
reviewer who had no part in it, with the requirements, the specification,
the grade's limits and constraints, and the figures of run 10 and of trial
A0. The reviewer worked each class's budget at 625 ps, the stall, the reach
with the leaf fences, the pass overhead, the drop and the hold margin
through with numbers and reported only faults that it could show. The plan
as it now stands has every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The SRAM output budget took the 218 ps clock-to-output without the
       10% derate of the typical-only view (240 ps), so 387 ps instead of
       365 ps. The class table left out SRAM read, and named
       ``read_enable`` for the 362 um that is the farthest ``read_addr``
       flop.
     - medium
     - 365 ps, an SRAM read row and the right net in the plan.
     - ``make PART=1600 classes-6_final``, classes SRAM inputs and SRAM
       read (run 14).
   * - G2
     - The stream port budget (335 ps against 306 ps spent in run 10)
       contradicted the table's -41.2 ps. It left out that the sequencer's
       counters are clocked 49.2 ps before the mean arrival that the input
       delay counts from.
     - medium
     - The budget is taken against the capture clock, 285.8 ps, which
       gives run 10's -41.2 ps and trial A0's +9.5 ps.
     - ``make PART=1600 classes-6_final``, class stream ports (run 14).
   * - G3
     - The stall estimate assumed about 50 ps clock-to-output (76.5 to
       118.7 ps at SS in trial A0) and quoted leaf to group slacks as the
       stall's.
     - medium
     - About 475 ps of wire and gates, and the stall copies' own slack from
       the reach report (+83.4 ps in trial A0).
     - ``make PART=1600 reach`` (run 14).
   * - G4
     - The plan put the leaves about 25 um from their groups. The fence
       lies about 25 um across and 45 um along the SRAMs from each group's
       channel centre, about 70 um in all, and the root to leaf wire is at
       most about 265 um, not the stall's 334 um.
     - low
     - Both distances restated. The reach report now gives each leaf's
       distance to its two groups.
     - ``make PART=1600 reach``, leaf distances (run 14).
   * - G5
     - The plan expected the pass overhead to equal 2.0's. The bench counts
       core cycles up to a ``reg_clk`` edge, and the crossings take a fixed
       time in nanoseconds, so the faster clock adds about two cycles.
     - medium
     - About 33,174 cycles expected, about 825 under the goal.
     - Bench runs on the grade (``make PART=1600 sim``) and the sign-off
       goal on the pass overhead.
   * - G6
     - The plan gave hold no budget. Trial A0's hold repair stopped at
       +2.70 ps against its 10 ps margin, the routed report kept +2.78 ps at
       FF on a shift path into a ``reg_clk`` flop's SI pin, which the class
       report leaves out, and 2.0's first layout failed sign-off hold on
       such a path by 2.1 ps.
     - medium
     - A hold budget of +3 ps at FF in the flow's report on every path. The
       first layout with leaf fences missed it by 22 to 30 ps on
       ``scan_in`` into ``reg_clk`` flops at the chain heads (run 12), and
       the chains now start on a core-clock flop (run 14, +8.85 ps at FF in
       the flow, +8.87 ps in sign-off).
     - ``make PART=1600 check-flow`` and sign-off hold at FF in both modes.
   * - G7
     - The grid fallback (M8 and M9 at 20 um) would thin M8, which is at
       10.8 um, and move the M9 straps off 2.0's bumps and the abstract.
     - medium
     - Straps added only at 2.0's bump positions, or M7 and M8 widened, so
       that 2.0's bump list and abstract hold. Not needed: 2.69% and 2.52%
       in sign-off (run 14).
     - Sign-off drop on 2.0's bump list, and the drop-in check of the
       abstract.
   * - G8
     - The leakage estimate followed trial A0's 8.7% SLVT, not the plan's
       ceiling of 15%.
     - low
     - Bound at 15%: 5.5 mW of leakage, 81.6 mW, drop 2.80% and 2.63%.
     - Sign-off power and drop (run 14: 78.7 mW, 2.48 mW of leakage).
   * - G9
     - The rotation to FFT path has six full-adder cells, not eight. The
       +21.4 ps path quoted for the peak class starts in the FFT and counts
       as FFT. The formatter could not be called absent from run 10's worst
       paths, since run 10's worst flow slack (+12.05 ps) lies below every
       class it lists.
     - low
     - Figures corrected, and the peak and formatter rows of run 10 given
       as not listed.
     - ``make PART=1600 classes-6_final`` (run 14).
