=====================================
Run 01: first synthesis and sizing
=====================================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) for
680 ps with the functional constraints, at three values of
``NUM_CORRELATORS``. Each run keeps every register (the register policy
that the equivalence checks need) and the stall and leaf copies. Cells are
counted in the written netlist by unit prefix, SRAMs included.

.. list-table:: Cells by unit at 128 correlators
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
     - Release 2.0
   * - u_sample_in
     - 2,699
     - 2,000
     - 2,682
   * - u_code_gen
     - 362
     - 900
     - 379
   * - g_group[i].u_group, each
     - 3,959
     - 3,560
     - 3,930
   * - u_rotate
     - 3,003
     - 4,000
     - 2,499
   * - u_fft
     - 19,140
     - 14,000
     - 19,141
   * - u_peak
     - 1,719
     - 2,500
     - 1,753
   * - u_regs and u_seq
     - 1,676
     - 4,000
     - 1,691
   * - top level (stall copies, leaves, glue)
     - 579
     -
     - 574
   * - total
     - 92,522
     - 85,000
     - 91,599

The last column is the synthesis of the 128-correlator part of release 2.0
(revision 1.1's RTL at 128 correlators, which includes the RTL timing fix of run
03), recorded in run 10. Its total is 923 cells below this run's, mostly in
the rotation.

The FFT is the main departure from the plan. Its three twiddle multipliers
are cut into 4-bit coefficient nibbles over four cycles to meet 680 ps, and
they make up about 60% of it.

.. list-table:: Total cells against the sizing parameter
   :header-rows: 1

   * - NUM_CORRELATORS
     - Groups and block-sum SRAMs
     - Cells
     - Registers
     - Distance from 85,000
   * - 112
     - 14
     - 84,880
     - 14,560
     - -120
   * - 120
     - 15
     - 89,009
     - 15,200
     - +4,009
   * - 128
     - 16
     - 92,522
     - 15,803
     - +7,522

Each group of eight correlators costs about 3,960 cells and the fixed part
about 29,200. The specification sets the parameter to the value nearest
85,000 cells, so ``NUM_CORRELATORS`` is 112: fourteen groups, fourteen
block-sum SRAMs and sixteen SRAMs in all. A pass then searches 112 code
phases (56 chips) and its overhead falls to about 29,100 cycles, because the
FFT inputs are 112 x 256. The floorplan keeps ten block-sum SRAMs along the
bottom edge and puts four, in two pairs, on the top edge of the left leg.

The synthesis estimate of the layout missed 680 ps by 21 ps at 112
correlators, on a rotation multiplier path (``u_rotate/cosine`` to
``i_cosine_high``). The threshold mix at 128 was 78.3% RVT, 14.2% LVT and
7.5% SLVT, against the 28% SLVT limit.

Not checked in this run: timing after placement, which the next record
gives.
