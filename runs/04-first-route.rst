=====================================================
Run 04: first routed layouts and whole sign-off runs
=====================================================

The clock tree, routing and finishing stages were brought up on the netlist
of run 03 (83,916 cells, commit 40f6844), and the routed result went through
two whole runs of the sign-off command, each on the layout of its day.

First route
===========

With the stock tree settings and the flow's own repair, the first routed
layout (``make finish``, 3 min 34 s on four threads) had no router DRC
marker and +32.7 ps of setup slack in the flow's final report, but the
first whole sign-off run (``signoff run``, 63 min before it was stopped)
failed on three causes:

* Every lockup latch had the name of its own output net, which stopped the
  netlist reader that rtl, structure, crossings, equiv, gatesim, power and
  ir depend on::

      ERROR: Cannot add cell `\scan_lockup_0_0' because a signal with the same name was already created

* 41 ports met logic with no buffer between, because placement keeps the
  port registers at their pins without port buffers::

      fail port_buffers: 41 ports meet logic with no buffer or pad between: reg_ack, reg_addr[6], ...

* Hold in scan shift, where the two clocks run in phase, missed at the
  configuration crossing, which the functional constraints cut for hold::

      fail hold/shift/FF: -0.028797 ns (at least 0), u_regs.g1_init[0]$_DFFE_PP_/QN to u_seq.config_copy_g1_init[0]$_DFFE_PP_/D; 166 of 48034 endpoints miss

Setup passed in both modes at every corner, and lock, design, size,
placement, grid, lvs, corners, exceptions, constrained, clocks, sdc,
routing, bench, macros and coverage passed.

Fixes
=====

* Latch outputs get their own net names (``scan_lockup_K_N_q``).
* After the tree, every port that meets a gate other than a buffer or
  inverter gets a BUFx2 (71 ports).
* The repair after the tree keeps the hold check between the two clocks
  and frees ``scan_en``, so shift paths are repaired too. Eight BUFx12f ahead
  of the reg_clk tree bring it level with clk (313 and 305 ps insertion
  midpoints at SS), so those paths need few hold buffers.
* The second whole run then listed the crossings without an entry (305 in
  each mode), the lockup latches, the two ignored address bits and
  ``scan_out[0]``, which was driven both by its chain and by a tie cell
  whose net synthesis had named after the port. The crossing list and the
  allowances went into the sign-off configuration, the tie's net is renamed
  after stitching, and every chain now ends on a core-clock flop with a
  synchronous reset, so ``scan_out`` is timed against clk and is known
  after reset.

.. list-table:: Flow's final report (extracted, SS setup, SS and FF hold)
   :header-rows: 1

   * - Figure
     - First route
     - After the fixes (run 05)
   * - setup WNS (ps)
     - +32.7
     - +11.8
   * - hold WNS at SS / FF (ps)
     - +20.9 / +7.0
     - +16.6 / +4.3
   * - router DRC markers
     - 0
     - 0
   * - global-route overflow
     - 0
     - 0

Not completed in these runs: mutants, drc, power and ir, which run 05
gives.
