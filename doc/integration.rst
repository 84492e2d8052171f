===================
Integration notes
===================

The acquisition engine, ``acq_engine``, is one flat ASAP7 block shaped as an
L around the capture memory. It runs its core on ``clk`` at 680 ps
(1.47 GHz) and its register port on ``reg_clk`` at 5 ns, and the two clocks
are asynchronous. The sample stream comes in from the capture memory across
the notch's lower edge, the register port faces the control processor on the
left edge, and the scan pins sit on the bottom edge. These notes are for
placing the block in the chip. The function, ports and registers are in the
specification and the interface specification.

These notes describe release 1.0. What changes in revision 1.1 and in the
128-correlator release 2.0 is listed at the end (`Release 1.1`_,
`Release 2.0`_).

Figures come from run 08, the release run of 1.0 (commit 1c8eb75, built
from a fresh clone), unless the text or a table names another run. Run 08
rebuilt the layout of run 07 (commit e126b08, the first with spare cells)
and got the same layout, to the hundredth of a picosecond in the flow and
clock reports. Run 06 (commit aa0f7cb) is the layout before the spare
cells. The pin and grid scripts and the bump list have not changed between
its record (commit b3e2c75) and the release, so a figure measured on a
rebuild of b3e2c75 is marked with that source.

Outline
=======

The die is the L itself, a 315.9 x 210.6 um box with the capture memory's
notch cut from its upper right corner. Coordinates in these notes are in the
block's own frame, with the origin at the box's lower left corner and the
block in orientation N.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box
     - 315.9 x 210.6 um
   * - notch
     - 126.36 x 94.77 um, from (189.54, 115.83) to the box's upper right corner
   * - die outline, counter-clockwise
     - (0, 0), (315.9, 0), (315.9, 115.83), (189.54, 115.83), (189.54, 210.6), (0, 210.6)
   * - core
     - the same L, 1.08 um inside the die
   * - signal routing
     - M1 to M7
   * - supply mesh
     - M8 and M9, with the M9 straps as supply pins

The derivation of these sizes is in the floorplan document, section Sizes.
In run 08 the sign-off command measured a die area of 66,529 um\ :sup:`2`,
and the abstract of the hand-off views gave the same 315.9 x 210.6 um box
and the same L (``make check-abstract``).

The notch
---------

The notch belongs to the chip. The block has no cell, wire, strap or via in
it on any layer from M1 to M9, which we checked on the final GDS of the
layout rebuilt from commit b3e2c75, before the spare cells. The spare cells
sit inside the core. In run 08 ``make check-floorplan`` found no object in
the notch and an obstruction over it on every routing layer (7 of 7 items
passed), and ``make check-abstract`` found none of the block's 201 abstract
shapes overlapping the stand-in of the capture memory. The capture memory
is meant to go there,
abutting the notch's lower edge with its stream pins facing ours (see
`Pins`_), but any macro, cell or chip route may use the notch.

No halo is needed at the notch edges. The router treats the notch as a wide
obstruction, so it kept every wire of the block at least the kit's
wide-metal spacing (0.072 um on M4 to M7) away from both notch edges. On the
same GDS the nearest shape is an M5 wire 0.074 um below the lower edge. The
supply straps stop 0.3 um short of the edges on M5 to M7 and 1.0 um short on
M9, and the cells and rails 1.08 um short. A shape of the chip may therefore
touch the notch edges. These distances were not measured again in run 08.

The LEF abstract gives the bounding box as its SIZE and the L as a polygon
on the OVERLAP layer. Its obstructions cover only the L, on every layer that
the block uses, so the notch is free to the chip's placer and router. A
floorplan that reads only the SIZE sees the whole box, and the chip must use
the outline to put the capture memory in the notch. The kit's technology LEF
defines no OVERLAP layer, so a LEF reader may warn about it and drop the
polygon. The outline is written last in the obstructions for that reason,
and the obstructions alone still leave the notch free. The read-back check
``make check-abstract`` places a stand-in of the capture memory in the notch
of the abstract.

Pins
====

Signal pins are on M5 along horizontal edges and on M4 along the left edge.
Every signal pin is 0.024 um wide and 0.192 um long on M5, or 0.084 um by
0.024 um on M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Placed by
   * - notch's lower edge, west to east
     - M5
     - ``clk``, ``rst_n``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[0]`` to ``[15]``, 1.92 um apart
     - fixed in the layout script
   * - left edge, within the band between the two SRAM rows
     - M4
     - the register port, with ``reg_clk`` and ``reg_rst_n`` (78 pins)
     - the pin placer, ordered by wire length
   * - bottom edge, in the gaps between the SRAMs
     - M5
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - fixed in the layout script

The pin-order file ``acq_engine.pins.csv`` of the hand-off views gives every
signal pin's position, the register port's included. It names the die edge
of each pin (``notch_lower``, ``left``, ``bottom``) with its layer and its
position along that edge, from the edge's west or south end. In run 08 it
lists 116 signal pins, 20 on the notch's lower edge, 78 on the left edge and
18 on the bottom edge. The floorplan document, section Pins, gives the
reasons for this placement.

Stream pins
-----------

The stream pins follow the capture memory's pin order (interface
specification, section Sample stream). Each pin is centred 0.192 um below
the notch's lower edge (y = 115.638 um), so it stops 0.096 um short of the
edge, and the chip's route closes that gap to the capture memory's pin. The
positions below are read from the routed DEF of the layout rebuilt from
commit b3e2c75. The last column is the position that the pin-order file
gives. The pin script has not changed since run 06, and the pins are fixed
by it, so run 08 has them in the same places. The run 08 record does not
list the positions.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - x (um)
     - Along the notch's lower edge (um)
   * - ``clk``
     - in
     - 234.492
     - 44.952
   * - ``rst_n``
     - in
     - 236.412
     - 46.872
   * - ``s_axis_tvalid``
     - in
     - 238.332
     - 48.792
   * - ``s_axis_tready``
     - out
     - 240.252
     - 50.712
   * - ``s_axis_tdata[0]``
     - in
     - 242.172
     - 52.632
   * - ``s_axis_tdata[1]``
     - in
     - 244.092
     - 54.552
   * - ``s_axis_tdata[2]``
     - in
     - 246.012
     - 56.472
   * - ``s_axis_tdata[3]``
     - in
     - 247.932
     - 58.392
   * - ``s_axis_tdata[4]``
     - in
     - 249.852
     - 60.312
   * - ``s_axis_tdata[5]``
     - in
     - 251.772
     - 62.232
   * - ``s_axis_tdata[6]``
     - in
     - 253.692
     - 64.152
   * - ``s_axis_tdata[7]``
     - in
     - 255.612
     - 66.072
   * - ``s_axis_tdata[8]``
     - in
     - 257.532
     - 67.992
   * - ``s_axis_tdata[9]``
     - in
     - 259.452
     - 69.912
   * - ``s_axis_tdata[10]``
     - in
     - 261.372
     - 71.832
   * - ``s_axis_tdata[11]``
     - in
     - 263.292
     - 73.752
   * - ``s_axis_tdata[12]``
     - in
     - 265.212
     - 75.672
   * - ``s_axis_tdata[13]``
     - in
     - 267.132
     - 77.592
   * - ``s_axis_tdata[14]``
     - in
     - 269.052
     - 79.512
   * - ``s_axis_tdata[15]``
     - in
     - 270.972
     - 81.432

Clocks
======

``clk`` and ``reg_clk`` are asynchronous in functional use. In scan shift
both run at 10 ns and in phase (specification, section Clocks, resets and
modes). Each block-level tree starts at its pin. ``clk`` enters at the
stream pins, and ``reg_clk`` on the left edge with the register port.

The chip's tree should balance each clock pin of the block against its own
sinks by the insertion delays below. They are the rising-edge arrivals at the
register clock pins, from the clock pin, on the extracted routed design,
midway between the early and late arrivals of the functional constraints.
Each release's figures come from ``make clock-6_final`` on its release
database, run 08's for 1.0, run 09's ECO database for 1.1 and run 10's
database (``make PART=128 clock-6_final``) for 2.0. The spare
flops are among the ``clk`` registers, and the SRAM clock pins are left out
of the register figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Figure (ps)
     - 1.0, run 08
     - 1.1, run 09
     - 2.0, run 10
   * - ``clk``
     - SS
     - insertion min / mean / max
     - 252.2 / 262.6 / 277.8
     - 252.2 / 262.6 / 277.8
     - 292.3 / 306.9 / 319.7
   * - ``clk``
     - SS
     - skew
     - 25.6
     - 25.6
     - 27.5
   * - ``clk``
     - SS
     - port registers from the mean
     - within 8.1
     - within 8.1
     - within 11.3
   * - ``clk``
     - SS
     - SRAM clock pins from the mean
     - within 8.0
     - within 8.0
     - within 11.7
   * - ``clk``
     - FF
     - insertion min / mean / max
     - 150.6 / 162.0 / 176.8
     - 150.6 / 162.0 / 176.8
     - 185.8 / 197.3 / 211.8
   * - ``clk``
     - FF
     - skew
     - 26.1
     - 26.1
     - 26.0
   * - ``clk``
     - FF
     - port registers from the mean
     - within 7.6
     - within 7.6
     - within 13.4
   * - ``clk``
     - FF
     - SRAM clock pins from the mean
     - within 9.7
     - within 9.7
     - within 10.5
   * - ``reg_clk``
     - SS
     - insertion min / mean / max
     - 243.5 / 253.4 / 255.9
     - 243.5 / 253.4 / 256.0
     - 299.2 / 303.4 / 312.7
   * - ``reg_clk``
     - SS
     - skew
     - 12.4
     - 12.4
     - 13.6
   * - ``reg_clk``
     - SS
     - port registers from the mean
     - within 9.9
     - within 9.9
     - within 9.3
   * - ``reg_clk``
     - FF
     - insertion min / mean / max
     - 155.5 / 159.5 / 161.8
     - 155.5 / 159.5 / 161.8
     - 188.5 / 194.8 / 200.0
   * - ``reg_clk``
     - FF
     - skew
     - 6.2
     - 6.2
     - 11.5
   * - ``reg_clk``
     - FF
     - port registers from the mean
     - within 4.0
     - within 4.0
     - within 6.3

Releases 1.0 and 1.1 have 14,964 registers on ``clk`` and 347 on
``reg_clk``, and release 2.0 has 16,302 and 348 (its register port's spare
flop is on ``reg_clk``). The SRAM clock pins hang on the ``clk`` tree behind
their clock gates. The trees of 2.0 are about 45 ps longer at SS, because
the die is larger and carries sixteen groups. The ECO
of 1.1 moved no cell and rerouted no clock net, and its database gives the
same figures to within 0.1 ps.

The 1.1 figures are read by pointing the same target at the ECO's
database::

    make clock-6_final FLOW_VARIANT=eco LAYOUT_RESULTS=build/acq_engine/layout/results/asap7/acq_engine/eco

Either way the reports go to ``build/acq_engine/layout/reports/`` under
the same names, so the second run replaces the first one's.

Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
active low and asynchronous at the pins. Each is synchronized to its own
clock by two flops, for assertion and for release, and both clocks must run
while a reset is held, for at least four cycles of that reset's clock.
``reg_rst_n`` also has a synchronizer on ``clk`` in the sequencer, so that
the core sees a port reset at once. The constraints bound that path to the
port's budget plus one core period (3,180 ps, and 3,125 ps for the 1.6 GHz
grade), and the timing models carry it as setup arcs of ``reg_rst_n`` to
``clk`` (section `Hand-off views`_). ``rst_n`` in turn has a synchronizer on
``reg_clk`` in the register port, so that the port knows when the core's
reset has acted. Its path is bound the same way, to the pin's budget plus
one core period (850 ps, and 781.25 ps for the grade), and the timing models
carry it as setup arcs of ``rst_n`` to ``reg_clk``. The details are in the
specification, sections Clocks, resets and modes, and Crossings.

The two resets may be used apart or together, in any order and of any
length from four cycles. ``rst_n`` alone ends a running pass. The
register port then reports the core as not ready and the pass as aborted,
and it keeps its configuration and last results. ``reg_rst_n`` alone returns
the configuration, flags and result copies to their defaults and drops a
start request that the core has not yet acknowledged, while a running pass
goes on. Every combination is listed in the interface specification,
section Where requests meet.

Port budgets
============

The block was closed against the port delays that the specification sets
(section Timing budget). Every delay counts from the mean clock arrival at
the block's registers, not from the clock pin. The stream budgets
therefore assume that the capture memory's clock arrives together with the
mean of the block's ``clk`` registers. The specification also requires
the registers on port paths to arrive within 30 ps of the mean (section
Floorplan), and the clock table gives the measured spread. Minimum delays
are 0 ps throughout, so hold at the ports is checked with the data changing
at the clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input delay, max
     - Output delay, max
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - clk
     - func
     - 270 ps
     -
   * - ``s_axis_tready``
     - clk
     - func
     -
     - 300 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n``
     - reg_clk
     - func
     - 2.5 ns
     -
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - reg_clk
     - func
     -
     - 2.5 ns
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - clk
     - func
     - 25% of the period
     - 25% of the period
   * - every port
     - its clock
     - shift
     - 25% of the period
     - 25% of the period

The functional constraints drive every input from a BUFx2 cell and load
``s_axis_tready`` and ``scan_out`` with 4 fF and the register port's outputs
with 10 fF. Setup is timed at SS with 5% derates and 20 ps of setup
uncertainty on ``clk`` (150 ps on ``reg_clk``), and hold at SS, TT and FF.

Scan
====

Scan shift runs with ``test_mode`` held at 1, which bypasses the reset
synchronizers, and ``scan_en`` at 1. Both resets are held inactive, and
``clk`` and ``reg_clk`` are driven in phase (see `Clocks`_). Each ``scan_in[k]``
shifts through chain *k* to ``scan_out[k]`` on rising edges. In functional
use ``test_mode`` and ``scan_en`` must be held at 0.

Chains 0 to 6 take their ``reg_clk`` flops first and pass to ``clk``
through one lockup latch each, and chain 7 holds only ``clk`` flops. Every
chain ends on a ``clk`` flop with a synchronous reset, so ``scan_out`` is
timed against ``clk`` and is known after a reset. Each scan flop shifts
through its inverted output, so with an odd chain length ``scan_out[k]``
gives the complement of the bit that went in one chain length earlier.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - chains
     - 8 of 1,911 flops each, all shifting correctly
     - ``make scan-shift``, run 08
   * - lockup latches
     - 7, one in each of chains 0 to 6
     - scan stitch report, layout rebuilt from b3e2c75 (not in the run 08 record)

The pins on the bottom edge, from the routed DEF of that layout, are centred
0.096 um above the die's lower edge:

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - 11.676
     - 9.756
   * - 1
     - 58.956
     - 57.996
   * - 2
     - 115.932
     - 117.852
   * - 3
     - 137.052
     - 136.092
   * - 4
     - 178.668
     - 179.628
   * - 5
     - 199.788
     - 197.868
   * - 6
     - 256.764
     - 257.724
   * - 7
     - 304.188
     - 306.108

``test_mode`` is at x = 135.132 um and ``scan_en`` at x = 180.588 um.

Supply
======

The supply pins are the M9 straps of the block's mesh, 1.8 um wide and 25 um
apart for each net, 12 for VDD and 13 for VSS (floorplan document, section
Power grid). The straps of the left leg run the full height of the L and
those under the notch stop short of its lower edge.

The drop figure assumes chip bumps 50 um apart on each rail, landing on
every other M9 strap of their net with the VSS bumps 25 um along the strap
from the VDD ones. These feed points are written from the final DEF into the
sign-off configuration's bump list, and runs 06 to 08 used them:

.. list-table::
   :header-rows: 1

   * - Net
     - Feed points
     - x (um)
     - y (um)
   * - VDD
     - 20
     - 19.23, 69.23, 119.23, 169.23 (up to y = 175) and 219.23, 269.23 (up to y = 75)
     - 25, then every 50
   * - VSS
     - 22
     - 6.73, 56.73, 106.73, 156.73 (up to y = 200) and 206.73, 256.73, 306.73 (up to y = 100)
     - 50, then every 50

A chip with fewer bumps over the block, or bumps off these straps, has to
run the drop analysis again with its own feed points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - power at TT with the workload's activity, the SRAM allowances included
     - 66.0 mW
     - sign-off power, run 08
   * - static IR drop, VDD / VSS, limit 3% per rail
     - 2.41% / 2.05%
     - sign-off ir, run 08

Both are estimates, because they rest on the typical-only SRAM views.
Sign-off adds 1.5 mW for each block-sum SRAM and 1.0 mW for each delay-line
SRAM to the power that those views give (specification, section
Floorplan).

Spare cells
===========

The block carries 23 clusters of spare cells for metal-only changes, 230
cells in all in run 08 (floorplan document, section Spare cells). Each
cluster has two NAND2, two NOR2, an INV, an AO22 (a multiplexer with the
inverter), an XOR2 and a BUF gate, a scan flop on ``clk`` and a tie cell
that holds every input low. There is one cluster in each correlator group,
in the front end and at the register port, and five along the FFT with one
each in the rotation and the peak search. Their instance names start with
``spare_``, and the gates are dont_touch. A patch needs only metal changes
to use them, and the spare flops already hang on the ``clk`` tree. The
register port's flop is on ``clk`` as well, so that cluster offers no
register on ``reg_clk``.

Hand-off views
==============

``make views`` writes the views of revision 1.1 into
``build/acq_engine/views/1.1/``, and ``make views RELEASE=1.0`` those of
release 1.0 into ``views/1.0/``; from the present tree these are releases
1.1.2 and 1.0.2 (``PART=128`` and ``PART=1600`` write 2.0.2's and 3.0.2's
into the part's ``views/2.0/`` and ``views/3.0/``). ``make view-checks`` (with the same
``RELEASE``) loads the abstract, the constraints and the timing models
again. The file names are the same for both releases.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read-back check
   * - ``acq_engine.gds``
     - layout, standard cells merged, SRAMs as empty cells
     -
   * - ``acq_engine.lef``
     - abstract with the L on OVERLAP, pins, and obstructions over the L only
     - ``make check-abstract``
   * - ``acq_engine.v``
     - routed netlist, scan chains and lockup latches included
     -
   * - ``acq_engine.spef``
     - parasitics of the router's extraction
     -
   * - ``acq_engine.func.sdc``, ``acq_engine.shift.sdc``
     - the block's constraints for each mode, every value resolved and the port delays referred to a named register clock pin
     - ``make check-sdc-views``
   * - ``acq_engine_ss.lib``, ``acq_engine_ff.lib``
     - timing models at SS and FF, from the functional constraints less the input drivers
     - ``make check-liberty-views``
   * - ``acq_engine.pins.csv``
     - pin order, every pin's position
     -

The routed netlist was proved equivalent to the RTL (``make equiv`` and
sign-off equiv, run 08).

The SDC views read in any SDC reader without other files. Port delays keep
``-reference_pin`` with the register that ``at_mean_arrival`` picks at both
corners, so each timer measures that pin's arrival itself. A reader that
drops ``-reference_pin`` times the ports from the clock pin, early by the
insertion delay (263 ps at SS, the ``clk`` mean under `Clocks`_).
``make check-sdc-views`` requires the worst setup and hold slack of each
port group under a view to lie within 1 ps of the project's own
constraints, in sta at SS and FF. The remaining difference (up to 0.53 ps
in run 08) comes from the register that a single-corner session picks.

``make check-liberty-views`` times the models and the routed design in sta
at SS and FF. No arc of a model is optimistic by more than 2 ps. The
release 1.0 models of run 08 had 40 arcs pessimistic by more than 2 ps.
Most came from the router's timer, which writes the models and times the
inputs of a gate that share one net (an AO332x1 with two inputs tied) as
switching together, where sta takes them one at a time. The models are now
written with that turned off, and 8 arcs remain pessimistic by more than
2 ps (run 09, for both releases): the setup of ``s_axis_tvalid`` at SS and
FF, up to 21.5 ps, and of ``reg_req`` and ``reg_we`` at SS, about 3.2 ps.
The model writer slows a gate whose other input is on an output port's net
(``s_axis_tready`` at the gate that every ``s_axis_tvalid`` path passes,
``reg_ack`` at the one of ``reg_req`` and ``reg_we``), while both timers
agree within 1 ps on the same paths. The chip therefore sees the stream
input's setup about 21 ps worse than it is. The check's report lists every
such arc.

The reset pins also have setup arcs into the other clock's domain:
``reg_rst_n`` to ``clk``, for the sequencer's synchronizer of the port
reset, and ``rst_n`` to ``reg_clk``, for the register port's synchronizer
of the core reset (section `Resets`_). The constraints bound both paths
with ``set_max_delay -ignore_clock_latency``, and under such a bound the
capture clock's tree delay to the synchronizer is not taken out of the
path. The model writer takes it out of every setup arc, as a check between
registers needs, so the view session adds it back into these tables and
prints what it added. The check compares them in rows of kind
``maxdelay``: the data delay from the pin plus the setup time, with no
clock delay taken out. Models written without that step left the chip
227 ps more of the ``reg_rst_n`` bound than the design has at SS (run 17).

Not checked, or estimated
=========================

* The SRAM Liberty views are typical only. The models time the SRAMs from
  them with 10% derates on their own delays each way, and power and drop
  rest on them.
* The GDS has no layout for the SRAMs. All three macros (fakeram_256x128
  and the delay lines' fakeregfile_128x64 and fakeregfile_64x64) are empty
  cells, and they were black boxes in DRC and LVS. The chip's merge must
  supply their layout.
* DRC in run 08 covered 141 of the die's 704 windows of 10 um, which the
  sign-off command samples on large dies. Markers in 13 rules that the
  kit's stock blocks also break (119,826 of them) were not judged. The
  chip's DRC should cover the whole block.
* The kit has no antenna rules, so antenna was not checked.
* The Liberty models carry no arc between ``clk`` and ``reg_clk``. Every
  crossing is inside the block, synchronized and bounded to one core
  period in the functional constraints, and was signed off there, so the
  chip needs no exception for it.

Release 1.1
===========

Revision 1.1 is a metal-only ECO of the routed database of release 1.0
(specification, section Revisions). For the chip it changes two things,
both in the register port:

* ``reg_irq`` is also raised by ABORTED and NOT_STARTED, so the logic in
  front of its register changes. Its only arc in the timing models is the
  clock-to-output from ``reg_clk``, and the register and its path to the
  pin are those of 1.0.
* INFO reads the revision in bits 11:8. The new read logic puts two spare
  gates in front of bit 8 of the read-data register, fed from the read
  decode of ``reg_req``, ``reg_we`` and ``reg_addr``, so the setup and hold
  arcs of those inputs can move as well.

The rules of both releases are in the interface specification, sections
Register map and Interrupt. Firmware tells the releases apart by INFO.

Everything else in these notes holds for 1.1, apart from the measured
figures. The pins and their positions, the outline and the notch, the
abstract, the clocks, the constraints and the port budgets, the supply grid
and the bump feed points are those of 1.0. No cell is added or moved, the
new gates are four spare cells of the register port's cluster in 1.1 and
six in 1.1.2, whose read path also takes the cluster's spare buffer
(floorplan document, section Spare cells), and the router routes again the nets
whose pins change. In 1.1.2 it also moved the wires of 2 signal nets
beside them, with their connections unchanged (run 18). No clock net is
among them.

In run 09 the ECO left every figure of these notes as it was in run 08,
apart from the register port's own paths. Setup stays at +19.0 ps at SS,
hold at +8.6 ps at FF, power at 66.0 mW and the drop at 2.41% and 2.05%.
The path from ``reg_addr`` through the two new gates into bit 8 of the
read data keeps 986 ps of its setup margin on the 5 ns port clock (1,351 ps
in 1.0), and the clock-to-output of ``reg_irq`` is unchanged (sta on the
hand-off netlist and SPEF). The sign-off frozen check found no change to
the base layers, placement, pins, pin order, outline or clock tree, and 20
nets rerouted, none of them a clock net.

Release 2.0
===========

Release 2.0 is revision 1.1's function at 128 correlators instead of 112, on
a layout of its own (document Floorplan of the 128-correlator part). Its
ports, pin names, pin order and port budgets, the constraints by mode, and
the registers and interrupt rules are those of 1.1. INFO[7:0] reads 128, so
firmware sizes its code-phase window from it, and a pass covers 128 code
phases in 33,165 to 33,172 core cycles of overhead (run 10).

For the chip the outline, pin places, grid and bumps change:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
   * - bounding box
     - 335.34 x 223.56 um
   * - notch
     - 134.136 x 100.71 um, from (201.204, 122.85) to the box's upper right corner
   * - die outline, counter-clockwise
     - (0, 0), (335.34, 0), (335.34, 122.85), (201.204, 122.85), (201.204, 223.56), (0, 223.56)
   * - stream pins
     - on the notch's lower edge, in the same order, from x = 250.044 to 286.524 um
   * - register port
     - on the left edge, between the two SRAM rows
   * - supply bumps assumed for the drop
     - 22 on each rail, 50 um apart on every other M9 strap of their net (``signoff/acq_engine_128.bumps.toml``)

The pin order of every edge is in the view ``acq_engine.pins.csv`` of
``build/acq_engine_128/views/2.0/``, which ``make views PART=128`` writes
with the other hand-off views (GDS, LEF of the L, netlist, SPEF, SDC by mode,
SS and FF Liberty). In run 10 the sign-off command measured 72.4 mW in the
workload and a static drop of 2.48% on VDD and 2.33% on VSS, and the setup
and hold slacks of +16.3 ps at SS and +7.7 ps at FF. The timing models of
2.0 have no arc optimistic by over 2 ps and six pessimistic by over 2 ps
(``make view-checks PART=128``, run 10), of the same cause as in 1.0 (see
Hand-off views). The worst is the setup of ``s_axis_tvalid`` at SS, 38.1 ps
above the routed design's, and ``reg_req`` is 4.3 ps pessimistic.

Releases 1.0.2 to 3.0.2
=======================

Releases 1.0.2, 1.1.2, 2.0.2 and 3.0.2 are 1.0, 1.1, 2.0 and 3.0 with the
reset crossings between the register port and the core mended
(specification, section Crossings). They replace 1.0.1 to 3.0.1, whose link
could stay unknown after a power-up in a four-state simulation. Each was
laid out again from its RTL, and 1.1.2 is again a metal-only ECO of 1.0.2.
For the chip they keep their release's outline, pins, pin order, port
budgets, grid and bumps, and every pin stands where the release's routed
layout has it. INFO reads as in the release, and firmware that follows the
interface specification needs no change.

Two things change at the block's edge. Each reset pin also feeds a
two-flop synchronizer in the other clock's domain, with the bounds and
timing arcs given under `Resets`_. CORE_READY reads 1 again within the
bound of the interface specification (section Register map), counted from
the release of ``rst_n``, or of ``reg_rst_n`` where both resets are used and
it is released later. All four were signed off by one ``make signoff`` of a
clean checkout of d1b610e (run 19), and their hand-off views were written
from that build and read back on it; run 19 gives their figures.
