=========
Floorplan
=========

The engine is an L: a 315.9 x 210.6 um box (1.5:1) with the capture
memory's notch cut from its upper right corner, 126.36 um wide (40%) and
94.77 um high (45%). The die itself is that polygon, so the floorplan step
puts obstructions on every layer over the notch, and no cell, wire or strap
can enter it. The core is the same L, 1.08 um inside the die and snapped to
whole sites (0.054 um) and rows (0.27 um). The settings are in
``layout/config.mk`` and the hooks that it names. The 128-correlator part
and its 1.6 GHz grade have documents of their own (Floorplan of the
128-correlator part, Plan of the 1.6 GHz grade).

This is the layout of releases 1.0 and 1.1 at 112 correlators. Release 2.0,
at 128 correlators, has a plan of its own derived the same way, in the
document Floorplan of the 128-correlator part.

Sizes
=====

The box follows from the placed area and the 62% utilization target. The
first placement at 112 correlators (run 02) held 33,135 um\ :sup:`2` of
cells, taps and SRAMs. At 62% the L core needs 53,440 um\ :sup:`2`. An L
that leaves out 40% x 45% of its box keeps 82% of it, and the 1.08 um margin
costs about 5.4 um times the box height, so

  1.23 H\ :sup:`2` - 5.4 H = 53,440 um\ :sup:`2`, which gives H = 210.6 um and W = 1.5 H = 315.9 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die box
     - 315.9 x 210.6 um
   * - notch
     - 126.36 x 94.77 um, from (189.54, 115.83) to the corner
   * - core L
     - 53,421 um\ :sup:`2`
   * - block-sum SRAMs (fakeram_256x128)
     - 14 x 16.72 x 84.0 um, 19,663 um\ :sup:`2`
   * - delay-line SRAMs
     - 8.36 x 33.6 and 8.36 x 28.0 um, 515 um\ :sup:`2`
   * - placed utilization of the L (run 02)
     - 62.1%

Regions
=======

Ten block-sum SRAMs stand along the bottom edge in five back-to-back pairs,
groups 0 to 9 from right to left, so group 0 sits under the notch where the
tap chain starts. Four stand on the top edge of the left leg in two pairs,
groups 10 to 13 from left to right. The SRAM pins are all on the left edge
(M4), so an SRAM in N has its pins facing west and one in MY facing east,
and each faces the channel of its own group. The channel width is what the
row leaves after the SRAMs, shared equally. Each SRAM's row position is
aligned so that its M4 pins lie on M4 tracks. Rows stop 2 um short of each
SRAM for pin access.

The two delay-line SRAMs stand back to back in the middle of the band
between the rows, the 128-word line facing west and the 64-word line facing
east, so the FFT runs west to east through the band.

The sample input, code generator, sequencer and core reset synchronizer are
fenced under the notch's lower edge at the stream pins (``front_end``
region, sized for 55% density). The fence keeps the stall copies within
reach of ``s_axis_tvalid`` and starts the tap chain beside group 0. The
broadcast leaves are left out of it, so each sits between its two groups.
Everything else is placed freely. The nets between each group and its SRAM
weigh four times a plain net, which keeps each group on its SRAM's pin
side.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - notch's lower edge, west to east
     - ``clk``, ``rst_n``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[0]`` to ``[15]``, 1.92 um apart
     - M5
   * - left edge, within the band
     - register port, ``reg_clk``, ``reg_rst_n``
     - M4
   * - bottom edge, between the SRAMs
     - ``scan_in[k]`` and ``scan_out[k]`` near the k-th eighth of the width, ``scan_en`` and ``test_mode`` in the middle
     - M5

The stream pins stop 0.096 um short of the notch edge, because the router
treats the notch as a wide obstruction and wants wide-metal spacing to it.
Release 1.0's pin placer set the register pins after the first global
placement. Every later build takes all 116 pins from that layout
(``layout/pins_112.csv``), so that it drops into 1.0's place.

Power grid
==========

M1 and M2 rails follow every row. M5 straps (0.12 um, 2.7 um pitch) and M6
straps (0.288 um, 5.4 um pitch) run over the cells and across the SRAMs,
whose M4 supply bars take vias from every M5 strap that crosses them. An M8
and M9 mesh covers the whole L: M8 1.8 um wide every 10.8 um and M9 1.8 um
wide every 25 um for each net. M8 runs parallel to M6, so M7 straps
(0.544 um, the widest M7 allows, every 10.8 um for each net) cross both and
join them, with the M6 to M7 cuts spread to 78 nm. The plan had M8 drop
straight onto M5, but every such stack left an M6 pad as tall as the M8
strap and V6 cuts too close together, which the deck rejects (run 05). The
M7 straps take about 10% of M7's tracks, which signals use little.

The block's supply pins are the M9 straps. Bumps 50 um apart on each rail
land on every other M9 strap of their net, and those are the feed points
for the drop analysis (``signoff/acq_engine.bumps.toml``, written from the
final DEF by ``scripts/gen_bumps.py``).

The M5 pitch is half the platform's. A rough drop estimate on the first
placement, with guessed M8 and M9 resistance and uniform activity, gave
5.2% with the plan's grid and 2.0% with this one, against 3%. Sign-off
measured 2.17% on VDD and 1.79% on VSS on the routed design of run 05.

Spare cells
===========

Spare gates let a later metal-only change mend a fault in the released
layout. A production block usually carries well under 1% of its cells as
spares, and we place them in clusters where a fix is likely to be needed,
so that a patch never has to run a long wire to reach a gate.

One cluster stands for about every 4,000 cells of a unit: one in each of the
14 correlator groups (3,942 cells each), one in the front end, one at the
register port, one in the rotation, five along the FFT and one in the peak
search, 23 in all. A unit with several clusters is cut into equal slices
along its longer side. Each cluster starts at the median place of its
slice's cells after global placement, and legalization puts it in the
nearest free sites. The front-end cluster joins the front-end fence.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Use in a patch
   * - NAND2x1, NOR2x1
     - 2 each
     - any two-input function, with the inverter
   * - INVx2
     - 1
     - inversion, or a stronger buffer with a second stage
   * - AO22x1
     - 1
     - a 2:1 multiplexer with the inverter on its select
   * - XOR2x1
     - 1
     - compare or parity
   * - BUFx2
     - 1
     - a repeater or a delay on a hold fix
   * - SDFHx1
     - 1
     - a register on ``clk``
   * - TIELOx1
     - 1
     - holds every input of the cluster low

That gives 230 cells, 0.27% of the 83,916 that synthesis makes. The cells
are RVT with the drive strengths that repair uses, so a patch can use them
without a timing surprise. Every gate is dont_touch so that repair leaves
it alone. The spare flop is not, because the tree builder stops on a
dont_touch register, and its clock pin hangs on ``clk`` so that the tree
reaches it and a patch needs no clock wire. Its scan input is tied like the
others, and it stays out of the scan chains. The layout pictures show each
spare cell as a black ring. The stage is ``layout/spares.tcl``, which runs
after the scan chains are stitched.

The register port runs on ``reg_clk``, but in release 1.0 its cluster's
spare flop is clocked by ``clk`` like the others. A register-port change
that needs a register therefore finds none on its own clock in 1.0, and a
metal-only change of 1.0 cannot give it one, because both clock trees were
built and balanced with that flop on ``clk``. The stage now takes
``SPARE_PORT_CLOCK`` for the register port's flop. Its default, ``clk``,
keeps the database of release 1.0 as it was built, and the next full layout
sets it to ``reg_clk``.

Revision 1.1 used four of the ten cells of the register port's cluster (two
NAND2, one NOR2 and the AO22) for the new interrupt and INFO logic. No
cell moved, and the rest of the cluster and the other 22 clusters are still
free.

Scan
====

Every flop is swapped for its scan twin after the floorplan, and the eight
chains are stitched by location after global placement, in bands across the
die, each ending at its own ``scan_out`` pin. Lockup latches are inserted
where a chain passes from one clock to the other. Run 02 stitched eight
chains of 1,820 flops each, and the frozen RTL gives eight of 1,911. Each
chain takes its reg_clk flops first and ends on a core-clock flop with a
synchronous reset, so its ``scan_out`` is timed against ``clk`` and is
known after reset.
