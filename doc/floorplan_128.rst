====================================
Floorplan of the 128-correlator part
====================================

Release 2.0 is the engine at ``NUM_CORRELATORS`` = 128, made from the RTL of
revision 1.1 on a layout of its own. It has sixteen correlator groups, so
sixteen block-sum SRAMs and, with the two FFT delay lines, eighteen macros.
The plan is that of release 1.0 (floorplan document) grown to fit them. The
L keeps 1.0's proportions and the capture memory's notch, the bottom row
keeps its ten SRAMs, and the two extra groups go to the top row of the left
leg, which now holds six SRAMs in three pairs instead of four in two. The
stall copies, the broadcast leaves and the tap chain keep their structure,
with one more stall copy and one more leaf for the extra pair of groups, and
the longest of their wires grow by about 32 um. Unlike 1.0, the broadcast
leaves are left out of the front-end fence. The settings are in
``layout/config_128.mk``, which reads those of 1.0 and changes only the
outline, ``NUM_CORRELATORS``, the clock of the register port's spare flop
and the fence's leaf rule. The 1.6 GHz grade (release 3.0) takes this
floorplan and 2.0's pins, with the leaf fences, port buffers and chain
heads of its own plan (document Plan of the 1.6 GHz grade).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (112 correlators)
     - Release 2.0 (128 correlators)
   * - correlator groups and block-sum SRAMs
     - 14
     - 16
   * - block-sum SRAMs on the bottom and top rows
     - 10 and 4
     - 10 and 6
   * - die box
     - 315.9 x 210.6 um
     - 335.34 x 223.56 um
   * - notch
     - 126.36 x 94.77 um
     - 134.136 x 100.71 um
   * - L core
     - 53,421 um\ :sup:`2`
     - 60,257 um\ :sup:`2`
   * - channel per group, bottom and top rows
     - 14.65 and 30.13 um
     - 16.60 and 16.45 um
   * - band between the SRAM rows
     - 40.4 um
     - 53.3 um
   * - stall copies and broadcast leaves
     - 9 and 7
     - 10 and 8
   * - farthest group from the stall copies
     - 302 um
     - 334 um
   * - macro power
     - 23 mW
     - 26 mW
   * - spare-cell clusters
     - 23
     - 25

Sizes
=====

The box follows from the placed area and the 62% utilization target, as in
1.0. The part's first placement, on a trial box of 332.1 x 221.4 um, held
37,348 um\ :sup:`2` of cells, taps and SRAMs. Its netlist is the synthesis
of revision 1.1's RTL at 128 correlators: 91,599 cells, 16,625 of them
registers, and 35,085.8 um\ :sup:`2` as synthesis reports it.

A box of height H at 1.5:1, less the notch (40% of the width by 45% of the
height) and the 1.08 um margin, leaves an L core of

  (1.5 H - 2.16)(H - 2.16) - 0.4 x 1.5 H x 0.45 H = 1.23 H\ :sup:`2` - 5.4 H + 4.7 um\ :sup:`2`

At 62% the core must be 37,348 / 0.62 = 60,239 um\ :sup:`2`, which gives H =
223.50 um and W = 335.25 um. A box of exactly 1.5:1 in whole sites
(0.054 um) and rows (0.27 um) needs an even number of rows, because each row
of height adds 1.5 x 0.27 = 0.405 um, or 7.5 sites, to the width. The
nearest is 828 rows (223.56 um) by 6,210 sites (335.34 um). The notch is
2,484 sites wide, exactly 40%. For 45% of the height it would be 372.6 rows
high, so it is 373 rows (100.71 um, 45.05%). The core is the same L 1.08 um
inside the die, and it comes to 60,257 um\ :sup:`2`, which puts the first
placement at 62.0%.

The box of 1.0 lies on a grid of 8.1 um steps in width and 5.4 um in height,
on which both notch shares fall on whole sites and rows. The two boxes of
that grid nearest the target miss it. The trial box of 332.1 x 221.4 um has
a core of 59,101 um\ :sup:`2` (63.2%), and 340.2 x 226.8 um has
62,049 um\ :sup:`2` (60.2%). We therefore took the finer box and the notch
rounded to whole rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die box
     - 335.34 x 223.56 um, 74,968.6 um\ :sup:`2`
   * - notch
     - 134.136 x 100.71 um, from (201.204, 122.85) to the corner
   * - die outline
     - (0, 0), (335.34, 0), (335.34, 122.85), (201.204, 122.85), (201.204, 223.56), (0, 223.56)
   * - core outline
     - (1.08, 1.08), (334.26, 1.08), (334.26, 121.77), (200.124, 121.77), (200.124, 222.48), (1.08, 222.48)
   * - core area
     - 333.18 x 221.4 less 134.136 x 100.71 um, 60,257 um\ :sup:`2`
   * - block-sum SRAMs (fakeram_256x128)
     - 16 x 16.72 x 84.0 um, 22,471.7 um\ :sup:`2`
   * - delay-line SRAMs
     - 8.36 x 33.6 and 8.36 x 28.0 um, 515.0 um\ :sup:`2`
   * - utilization of the L (first placement's area)
     - 62.0%

The sign-off goal on die area takes the box area, as in 1.0, and brackets 62
+- 0.5% of the core. That needs a core of 37,348 / 0.625 =
59,757 um\ :sup:`2` to 37,348 / 0.615 = 60,729 um\ :sup:`2`, which the
formula gives for boxes of 74,334 to 75,531 um\ :sup:`2`. A notch rounded up
to whole rows, as here, takes about 14.5 um\ :sup:`2` more from the core
(0.108 um by 134 um) and moves that range up by about 18 um\ :sup:`2`. The
goal is therefore 74,350 to 75,550 um\ :sup:`2`.

Regions
=======

Ten block-sum SRAMs stand along the bottom edge in five back-to-back pairs,
groups 0 to 9 from right to left, as in 1.0. The top edge of the left leg
holds six in three pairs, groups 10 to 15 from left to right, so group 15
ends beside the notch's left edge. The SRAM's signal pins all lie on its
west edge on M4, with the read data over the lowest 36.6 um, the write data
from 39.2 to 75.8 um and the address, enables and clock above 78.4 um. An
SRAM in R0 has its pins facing west and one in MY facing east. The two SRAMs
of a pair face away from each other, each into its own group's channel. Each
row is shared equally among its groups, so a channel is what the row leaves
after its SRAMs, divided by the number of groups.

.. list-table::
   :header-rows: 1

   * - Row
     - Width
     - SRAMs
     - Channel per group
     - Free for cells
   * - bottom edge
     - 333.18 um
     - 10 x 16.72 = 167.2 um
     - 16.60 um
     - 14.60 x 86 um, 1,256 um\ :sup:`2`
   * - top edge of the left leg
     - 199.04 um
     - 6 x 16.72 = 100.32 um
     - 16.45 um
     - 14.45 x 86 um, 1,243 um\ :sup:`2`

Rows stop 2 um short of every SRAM, so 2 um of each channel takes no cells,
and a channel beside an SRAM is 86 um high with the halo. A group is
528 um\ :sup:`2` of cells in synthesis. The first placement's logic came out
14% larger than synthesis reported (14,361 against 12,566 um\ :sup:`2`, with
scan flops, taps, buffers and spare cells), so we allow 600 um\ :sup:`2` a
group. At the placement density of 0.65 that needs 923 um\ :sup:`2`, three
quarters of either channel, so every group fits beside its own SRAM. Both
rows are now close to the bottom row of 1.0 (12.65 um free), which placed
and routed, while 1.0's top row had 28.1 um. The nets between each group and
its SRAM still weigh four times a plain net.

.. list-table:: SRAM places as the macro script computes them (um)
   :header-rows: 1

   * - Row
     - Groups, west and east
     - x
     - y
   * - bottom
     - 9 (R0) and 8 (MY)
     - 17.678 to 51.118
     - 1.104 to 85.104
   * - bottom
     - 7 and 6
     - 84.314 to 117.754
     - 1.104 to 85.104
   * - bottom
     - 5 and 4
     - 150.950 to 184.390
     - 1.104 to 85.104
   * - bottom
     - 3 and 2
     - 217.586 to 251.026
     - 1.104 to 85.104
   * - bottom
     - 1 and 0
     - 284.222 to 317.662
     - 1.104 to 85.104
   * - top
     - 10 (R0) and 11 (MY)
     - 17.516 to 50.956
     - 138.432 to 222.432
   * - top
     - 12 and 13
     - 83.882 to 117.322
     - 138.432 to 222.432
   * - top
     - 14 and 15
     - 150.194 to 183.634
     - 138.432 to 222.432
   * - band
     - 128-word line (R0) and 64-word line (MY)
     - 92.242 to 108.962
     - 94.992 to 128.592 and 97.824 to 125.824

Each row's height is set so that the SRAM's M4 pins lie on M4 tracks, which
puts the bottom row 0.024 um above the core and the top row 0.048 um below
it. The band between the rows is 53.3 um high, 13 um more than in 1.0,
because the box grew and the SRAMs did not. The two delay lines stand back
to back at the middle of the leg and of the band, the 128-word line facing
west and the 64-word line east, so the FFT still runs west to east. The
middle of the leg now falls on the seam of the top pair of groups 12 and 13
and over the bottom pair of groups 6 and 7. The delay lines therefore have
SRAMs 9.9 um above and below them, with about 5.9 um of rows in each gap,
and wires that cross that column pass over the macros on M5 to M7.

The sample input, code generator, sequencer and core reset synchronizer are
fenced under the notch's lower edge at the stream pins, as in 1.0, without
the broadcast leaves and their clock gates. The fence holds 3,424 cells
(517 um\ :sup:`2`). At 55% density over the 35.6 um between the bottom
SRAMs (plus four rows) and the notch, it is 26.4 um wide and centred on the
stream pins, over the gap where groups 1 and 2 have their channels.

Stall and broadcast
===================

Each advance reaches all 128 correlators through one stall copy and one
broadcast leaf per two groups (the specification, section Sample pipeline
and stall). At 128 correlators there are eight regions, so ten stall copies
(one per region, one for the front end and one for the code generator) and
eight leaves of 34 bits (24 bits of sample sums, the tag, the write flag and
the 8-bit block index). Synthesis keeps all 300 of these flops.

The stall copies stand in the front-end fence and the leaves outside it.
The fence stage has always meant to leave the leaves out, but in
release 1.0 its name pattern expected plain brackets while the database
escapes them (``g_region\[0\]``), so 1.0's leaves were fenced with the
front end: its routed DEF has all 252 leaf cells in the fence. The pattern
now takes the escaped form, and this part sets ``FENCE_FREE_LEAVES`` so that
the fence leaves the 288 leaf cells out. The setting's default keeps the
database of releases 1.0 and 1.1 as it was built. In this part's first
placement, which had the old pattern, the fence held 3,712 cells
(619 um\ :sup:`2`) with the leaves.

Nothing places the free leaves beside their groups, though. The placer puts
each against the outside of the fence, where its 34 flops meet the root,
so in the routed layout of run 10 the leaves' centres lie 22 to 46 um from
the root's, and the leaf of groups 10 and 11 (at 254.6, 115.3 um) is about
312 um from group 10's cells. The broadcast therefore crosses the die at
edge 4, from the leaf to its groups, over about the same distance as the
stall (307 um to group 10, measured the same way). A region for each leaf at
the band edge next to its pair of SRAMs would split that path, and we have
not tried it, because the reach check passes without it.

On the sample's way to the accumulators only these two transfers cross the
die. Everything else stays in the fence or in one group's channel. The
SRAMs' readout control crosses it too (see Block-end writes). The
distances below are Manhattan distances on this outline from the fence's
centre (267.2, 104.0) to the centre of a group's channel, and the 1.0
figures are computed the same way.

.. list-table:: A beat from the port to the accumulators, 680 ps a cycle
   :header-rows: 1

   * - Edge
     - Register
     - Place
     - Path into it
     - Longest distance (1.0)
   * - 0
     - port register and the ten stall copies
     - fence, under the stream pins
     - from the pins, 410 ps after the input delay
     - 66 um, pin to the far corner of the fence
   * - every cycle
     - group clock gates and tap step
     - channels
     - stall copy to group 10
     - 334 um (302 um)
   * - 1
     - carrier-wiped samples, tag
     - fence
     - from the port register
     - within the fence
   * - 2
     - broadcast root
     - fence
     - from edge 1
     - within the fence
   * - 3
     - broadcast leaves, and their clock gates
     - against the outside of the fence
     - from the root, gated by the region's stall copy
     - 22 to 46 um (within the fence)
   * - 4
     - code product, tag copies, write address
     - channel
     - leaf to group 10
     - about 312 um routed (302 um)
   * - 5
     - accumulator
     - channel
     - from edge 4 in the same group
     - within the channel

Both long paths run to group 10 at the top of the left edge, with group 9
below it a close second (319 um). The stall path is the harder of the two.
It runs from the region's stall copy through the tap-step multiplexer into
the chip decode registers, and into the enables of the group's clock gates,
in one cycle. In release 1.0 the class of stall and leaf paths kept +76.6 ps
of setup slack after routing (run 08). Both paths grow by about 32 um here,
and 258 um of the 334 um run east to west, on M4 or M6 (20.3 and 11.9 ohm,
0.189 and 0.176 fF per um in the kit's wire model). We estimated the cost at
15 to 20 ps for a repeater every 100 um. The routed layout of run 10 kept
+65.2 ps, 11.4 ps less than 1.0. The reach check of the placed design
(``make PART=128 reach``) must report 10 of 10 stall copies, 8 of 8 leaves
and 128 of 128 correlators at edge 5 with positive slack.

Tap chain
---------

The replica taps shift through the groups in index order, aligned to edge 4.
At each advance every group loads its taps from its neighbour's, so each hop
is one cycle. The chain starts at the code generator in the fence, enters
group 0 under the notch, runs right to left along the bottom row, climbs the
left edge from group 9 to group 10 and runs left to right along the top row
to group 15 beside the notch's left edge. It therefore goes round the L by
its left edge, away from the notch, and needs no wire across it. Its two ends
lie on either side of the notch's inner corner with no hop between them, and
the last group's outgoing taps are unused.

.. list-table:: Tap chain hops, one cycle each
   :header-rows: 1

   * - Hop
     - Distance
     - 1.0
   * - code generator to group 0
     - 120 um
     - 113 um
   * - across a pair (0 to 1, 2 to 3, and so on)
     - 50.0 um
     - 48.1 um bottom, 63.6 um top
   * - across a shared gap (1 to 2, 3 to 4, and so on)
     - 16.6 um bottom, 16.4 to 16.5 um top
     - 14.7 um bottom, 30.1 um top
   * - group 9 to group 10, up the left edge
     - 137 um
     - 132 um

Each hop is a plain register to register path through the step multiplexer,
and the longest grows by 5 um over 1.0. In run 08 the chain's worst path
(code generator to group 0) kept +89.8 ps, and the hop between the rows kept
+286.9 ps in the placement of run 02. The multiplexer's select is the stall
copy's step, which the stall path above covers.

Block-end writes
----------------

At a block end all sixteen SRAMs write one 128-bit word in the same cycle,
2,048 bits in all, but none of the data crosses the die. The tag reaches
each group at edge 4 with the block index, which loads the group's write
address. At the next advance the accumulators load the new block, and the
formatters load the finished sums into the group's own 128-bit write-data
register. The SRAM writes that register at the advance after, when the stall
copy opens the SRAM's clock gate. The write data pins lie at y = 40.3 to
76.9 um in the bottom row and 177.6 to 214.2 um in the top row, one every
0.288 um. A write-data register in the channel is at most 14.6 um across and
76 um along the SRAM from its pin, about 90 um in all. In 1.0 the write data
kept +370.9 ps in the placement of run 02. What does cross the die is the
tag, write flag and index on their way through the leaves and the advance
from the stall copies, over the distances of the table above.

The SRAM's address and enables cross the die as well. Each SRAM takes
``read_addr`` while its group's ``read_enable`` is set and its own write
address otherwise, and its chip and write enables depend on ``read_enable``
too. Both come from registers of the rotation in the band (eight address
bits shared by all sixteen SRAMs, one enable a group), so the block-end
write passes through that multiplexer in the same cycle. In the routed
layout of run 10 the ``read_addr`` flops lie at x = 183.1 to 249.8 um, and
group 10's address pins are 304 um from the median flop and 362 um from the
farthest, against 272 and 295 um in 1.0. The read data travel back to the
rotation's read multiplexer, 251 um from group 0. In run 08 this class of
SRAM inputs kept +87.5 ps (``u_rotate.read_enable[13]`` to group 13's
``addr_in[0]``). The reach check does not cover it, so the routed part's
timing report by path class must show it.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - notch's lower edge, west to east
     - ``clk``, ``rst_n``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[0]`` to ``[15]``, 1.92 um apart from x = 250.044 to 286.524 um, centred at y = 122.658 um
     - M5
   * - left edge, y = 85.104 to 138.432 um
     - register port, ``reg_clk``, ``reg_rst_n`` (78 pins)
     - M4
   * - bottom edge, in the six gaps between the SRAMs
     - ``scan_in[k]`` and ``scan_out[k]`` near the k-th eighth of the width, ``scan_en`` and ``test_mode`` near the middle
     - M5

The stream pins keep the capture memory's pin order (interface
specification, section Sample stream) and sit in the middle of the notch's
134.1 um edge, over the fence, 0.096 um short of the edge as in 1.0. The
register pins take the band's 53.3 um of the left edge, where 78 pins at the
placer's least spacing of 0.192 um need 15 um. Release 2.0's pin placer
set them, and every later build takes all 116 pins from that layout
(``layout/pins_128.csv``). The middle of the bottom edge
(x = 167.67 um) falls on the SRAM pair of groups 4 and 5, so ``scan_en`` and
``test_mode`` stand in the gaps on either side, about 25 um from it. Signals
route on M1 to M7, with M2 to M7 open to the router and clocks from M4 up.
M8 and M9 carry only the supply mesh.

Power grid
==========

The grid is that of 1.0 (``layout/pdn.tcl``) without change: M1 and M2 rails
on every row, M5 straps 0.12 um wide every 2.7 um, M6 straps 0.288 um every
5.4 um, M7 straps 0.544 um every 10.8 um, M8 1.8 um every 10.8 um and M9
1.8 um every 25 um for each net. Six or seven M5 straps of each net cross
every block-sum SRAM and drop onto its M4 supply bars, and each SRAM draws
the same 1.5 mW as in 1.0, so its local feed is unchanged.

The macros take 16 x 1.5 + 2 x 1.0 = 26 mW. For the logic we scale the
66.0 mW that sign-off measured on revision 1.1 (run 09), of which 23 mW was
macro power, by the synthesized cells of revision 1.1's RTL at 128 and at
112 correlators (91,599 against 83,735). That estimate gives 47 mW of logic
and about 73 mW in all, or 104 mA at 0.7 V.

The M9 straps of each net fall at 25 um steps from x = 6.73 um (VSS) and
19.23 um (VDD), and bumps 50 um apart land on every other strap of its net.
On this outline that gives 22 bumps on each rail, against 20 on VDD and 22
on VSS in 1.0, so each bump feeds 3.3 mW, as each VDD bump did in 1.0 and
10% more than each VSS bump did. Scaled by the power per bump, the 2.41%
(VDD) and 2.05% (VSS) of run 09 become about 2.4% and 2.3%, within the 3%
allowed on each rail. These are estimates that rest on the same typical-only
SRAM views. The part's bump list, written from its final DEF like 1.0's,
holds these 22 points on each rail, and the sign-off drop analysis of the
routed part decides.

Spare cells
===========

The clusters follow 1.0's rule of one per about 4,000 cells of a unit, each
of ten cells (floorplan document, section Spare cells).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (synthesis)
     - Clusters
   * - each correlator group
     - 3,930
     - 1, 16 in all
   * - front end (sample input, code generator, sequencer)
     - 3,707
     - 1
   * - register port
     - 1,045
     - 1
   * - rotation
     - 2,499
     - 1
   * - FFT
     - 19,141
     - 5
   * - peak search
     - 1,753
     - 1
   * - total
     -
     - 25

That makes 250 spare cells, 0.27% of the 91,599, and the first placement has
250 cells in 25 clusters. Unlike release 1.0, this layout sets
``SPARE_PORT_CLOCK`` to ``reg_clk``, so the register port's cluster has a
spare flop on the port's own clock and the clock tree of ``reg_clk`` is
built with it. The other 24 spare flops hang on ``clk``.

Scan
====

The 16,625 flops are swapped for scan flops after the floorplan and stitched
into eight chains by location after global placement, as in 1.0. In the
first placement the chains held 2,078 flops each and one held 2,079, with 7
lockup latches where a chain passes from ``reg_clk`` to ``clk``. The spare
flops stay out of the chains.

Figures and their sources
=========================

.. list-table::
   :header-rows: 1

   * - Kind
     - Figures
     - Source
   * - measured
     - 37,348 um\ :sup:`2` placed, fence of 3,712 cells and 619 um\ :sup:`2` with the leaves, 250 spare cells in 25 clusters, chains of 2,078 and 2,079 flops with 7 lockup latches
     - the part's first placement, on the trial box of 332.1 x 221.4 um
   * - measured
     - fence of 3,424 cells, 517 um\ :sup:`2` and 26.4 x 35.6 um without the leaves
     - the floorplan stage on the chosen outline
   * - measured
     - 91,599 cells, 16,625 registers, 35,085.8 um\ :sup:`2`, cells by unit, 300 stall and leaf flops, 528 um\ :sup:`2` a group
     - synthesis of revision 1.1's RTL at 128 correlators (the group's area from its netlist and cell areas)
   * - measured
     - 66.0 mW, drop of 2.41% and 2.05%, 83,735 cells
     - run 09 (revision 1.1)
   * - measured
     - 252 leaf cells, all in the front-end fence
     - release 1.0's routed DEF
   * - measured
     - +76.6 ps stall and leaves, +89.8 ps tap chain
     - run 08 (release 1.0)
   * - measured
     - +286.9 ps on the hop between the rows, +370.9 ps on the SRAM write data
     - run 02 (release 1.0's placement)
   * - computed
     - outline, core area, SRAM places, channels, band, fence, pin places, distances, bump count
     - from ``layout/config_128.mk``, the layout scripts and the SRAM LEFs
   * - estimated
     - 600 um\ :sup:`2` a placed group, 15 to 20 ps for the longer stall and leaf paths, 47 mW of logic, 73 mW in all, drop of 2.4% and 2.3%
     - scaled from the figures above

No figure in this plan comes from a placement, timing or route of the
chosen outline.
