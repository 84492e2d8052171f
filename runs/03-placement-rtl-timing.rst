==========================================
Run 03: placement after the RTL timing fix
==========================================

Run 02 left ten endpoints failing by up to 17 ps, all on logic depth in the
RTL: the conditional negation of the edge 4 product and the rotation's
multiply. Commit 40f6844 moved the negation into the accumulator's
carry-in, gave each lane its own chip-decode registers, sliced the
rotation's phase accumulators and rebuilt its multiply as a radix-4
selection with a two-cycle final add. The netlist shrank from 84,880 to
83,916 cells. The synthesis estimate still missed by 18 ps, now on the
FFT's position counter fan-out, which the layout repairs.

The same floorplan and fence placed it (``make place`` and
``make timing-3_place``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02 (fence)
     - Run 03
   * - WNS (ps)
     - -17.2
     - -21.1
   * - TNS (ps)
     - -83.9
     - -21.3
   * - failing endpoints
     - 10
     - 2
   * - utilization of the L
     - 62.1%
     - 62.3%

The two misses::

    u_rotate.part[2][14]$_DFF_P_/D       627.31  648.38  -21.08 (VIOLATED)
    u_rotate.phase_high[7]$_DFFE_PP_/D   617.60  617.87   -0.26 (VIOLATED)

The first runs from group 11's read register at the top of the left leg,
through a weak inverter that synthesis left on the group's output, over
about 120 um to the rotation's first mux stage in the band. It is a wire
that placement does not repair (the flow repairs timing only after the
clock tree), so it goes to the post-tree repair rather than back to the
RTL. All edge 4 and stall paths now meet at placement.

.. image:: 03-placement.png

Not checked here: the clock tree, hold with a real tree, and routing.
