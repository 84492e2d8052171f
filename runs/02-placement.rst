=========================
Run 02: first placements
=========================

Both runs place the netlist of run 01 (112 correlators, 84,880 cells) with
scan flops swapped in, at 680 ps, with placement parasitics and ideal
clocks, using ``make place`` and ``make timing-3_place``.

First placement
===============

The first run used the plan's 330 x 220 um box. The worst paths were the
stall copies and the start of the tap chain::

    u_sample_in.g_region[5].stall_copy[0]$_DFF_P_/D   593.34  681.48  -88.14 (VIOLATED)
    u_sample_in.g_region[6].stall_copy[0]$_DFF_P_/D   594.32  670.26  -75.94 (VIOLATED)
    g_group[0].u_group.taps[2]$_DFF_P_/D              616.01  688.31  -72.30 (VIOLATED)
    u_rotate.i_cosine_high[13]$_DFF_P_/D              627.07  645.21  -18.14 (VIOLATED)

The FFT is 36% larger than planned and the placer had spread it over the
band and the area under the notch. That pushed the sample input, code
generator and sequencer 150 um to the left, beside the register port. The
stall copies sample ``s_axis_tvalid``, which has only 410 ps left after its
input delay, so a copy far from the pin misses. The tap chain starts at the
code generator and enters group 0 at the bottom right, 150 um away.
The L was also only 56.8% used, because the die was sized for 128
correlators.

Fix
===

A fence (``layout/regions.tcl``) now holds the sample input (without the
broadcast leaves, which belong beside their groups), the code generator, the
sequencer and the core reset synchronizer under the notch's lower edge,
sized for 55% density. The core reset pin moved to the notch edge beside
``clk``, so the synchronizer that masks ``s_axis_tready`` sits at the port.
The box shrank to 315.9 x 210.6 um (notch 126.36 x 94.77 um), which puts the
placed area at 62% of the L.

.. list-table::
   :header-rows: 1

   * - Figure
     - 330 x 220, no fence
     - 315.9 x 210.6, fence
   * - WNS (ps)
     - -88.1
     - -17.2
   * - TNS (ps)
     - -346.5
     - -83.9
   * - failing endpoints
     - 14
     - 10
   * - utilization of the L
     - 56.8%
     - 62.1%

.. image:: 02-placement.png

Cells are coloured by unit: groups green, FFT blue, rotation cyan, peak
search magenta, sample input red with its leaves orange, code generator
yellow, sequencer brown, SRAMs black.

Worst paths by class after the fix
==================================

.. list-table::
   :header-rows: 1

   * - Class
     - Worst endpoint
     - Slack (ps)
   * - stall copy to the farthest group (tap step)
     - ``g_group[10].u_group.taps[8]``
     - +12.5
   * - broadcast leaf to edge 4
     - ``g_group[11].u_group.g_lane[7].product_q[5]``
     - -17.2
   * - tap chain hop between the rows
     - ``g_group[9]`` to ``g_group[10].u_group.taps[1]``
     - +286.9
   * - SRAM write data
     - ``g_group[1].u_group.u_sram.u_macro/wd_in[95]``
     - +370.9
   * - SRAM address (read and write)
     - ``g_group[10].u_group.u_sram.u_macro/addr_in[4]``
     - +84.9
   * - SRAM read to the group's register (R10)
     - ``g_group[3].u_group.read_data[15]``
     - +179.4
   * - rotation multiplier
     - ``u_rotate.fft_im[15]``
     - -17.1

The remaining misses are logic depth in the RTL: the conditional negation
of the edge 4 product ripples a carry through six cells, and the rotation's
9 x 12 multiply and its rounding add are one stage each. Both go back to the
RTL. The leaf-to-edge-4 paths of groups 10 and 11 are the longest because
their leaf serves the top row across the band.

Not checked here: the clock tree, hold, and routing.
