===========================================
Run 12: leaf fences and output port buffers
===========================================

The first layout with the grade's own settings added a fence for each
broadcast leaf at the band edge between its pair of SRAMs (four rows high,
29.5 x 1.1 um) and a buffer for each output port whose net is also read
inside (``s_axis_tready`` and ``reg_ack``, ``post_cts: 2 output ports
isolated``). It failed the flow's checks::

    FAIL    flow-overflow: 1 tracks of overflow in the final global route
    PASS    flow-setup: worst setup slack 2.22 ps at the slow corner
    FAIL    flow-hold-slow: worst hold slack -29.66 ps at the slow corner
    FAIL    flow-hold-fast: worst hold slack -22.44 ps at the fast corner

Two causes showed in the paths.

* The leaves' output inverters stayed in the front-end fence. The worst
  leaf path ran from ``g_region[4].leaf_index[7]`` at (28.7, 88.3) um
  through ``u_sample_in._2783_`` in the fence at the other end of the die
  and back to group 9's ``write_addr[7]`` at (60.3, 89.9) um, ten cells,
  eight of them repeaters, +34.3 ps. The fence now takes every cell of the
  sample input whose inputs come from one leaf alone (70 cells a leaf).
* Four chains started at a ``reg_clk`` flop of the register port, whose
  clock arrived up to 68 ps after the reference of the ``scan_in`` input
  delay (342.6 against 274.2 ps at SS, seven delay buffers ahead of the
  ``reg_clk`` tree)::

      scan_in[7] -> u_regs.nav_bits[13]$_DFFE_PP_/SI   -39.3 ps hold at SS (extracted)

  Hold repair gave up on these paths: RSZ-9487 reports that the delay
  needed would take more setup than the ``scan_in`` functional bound
  (156.25 ps input delay, 625 ps crossing bound) leaves.

The M2 overflow sat at the thin fences. Runs 13 and 14 changed the fence
to twelve rows (11.0 x 3.2 um).
