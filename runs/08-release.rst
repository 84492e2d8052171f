=============================================
Run 08: clean run and release 1.0 sign-off
=============================================

This run signs off the design from a fresh clone of commit 1c8eb75 with an
empty ``build/``. It holds the spare cells (run 07), the outline goal of
the limits, the ``gap_cost`` bench run with its fault, the stand-alone
views and the CI script that runs the steps side by side. We ran
``make signoff``, which rebuilt synthesis, the layout to GDS, our own
checks and then the whole sign-off (``signoff run -j 8``). On the same
build we then ran ``make views`` and ``make view-checks``, and the whole
sign-off twice side by side, once with ``--release`` and once with
``--record``.

.. image:: 08-release.png
   :alt: Routed layout of commit 1c8eb75, cells coloured by unit, spare cells as black rings

The layout came out the same as run 07, byte for byte in the picture and
to the hundredth of a picosecond in the flow report and the clock report,
since the flow runs at a pinned thread count.

``make signoff`` ended in its whole run (``signoff run -j 8``, 60.5 min
for the make target, 52 min of it the sign-off run)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  size         2 of 2 items passed, 99 s
            note: the design has 83890 of the 170000 cells planned
    PASS  design       14 of 14 items passed, 104 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  crossings    10 of 10 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 616 s
    PASS  coverage     6 of 6 items passed, 637 s
    PASS  macros       15 of 15 items passed, 797 s
    PASS  parasitics   3 of 3 items passed, 953 s
    PASS  electrical   13 of 13 items passed, 953 s
    PASS  equiv        6 of 6 items passed, 954 s
    PASS  slack        36 of 36 items passed, 959 s
    PASS  corners      11 of 11 items passed, 959 s
    PASS  bench        15 of 15 items passed, 1174 s
    PASS  rtl          7 of 7 items passed, 1471 s
    PASS  exceptions   3 of 3 items passed, 1789 s
    PASS  constrained  19 of 19 items passed, 1790 s
    PASS  clocks       16 of 16 items passed, 1790 s
    PASS  sdc          21 of 21 items passed, 1791 s
    PASS  routing      6 of 6 items passed, 1924 s
    PASS  power        4 of 4 items passed, 2049 s
    PASS  ir           2 of 2 items passed, 2431 s
    PASS  gatesim      22 of 22 items passed, 2476 s
    PASS  drc          3 of 3 items passed, 3079 s
    PASS  mutants      2 of 2 items passed, 3109 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 152 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_overhead_cycles=29076 synth_cells=83900 die_area_um2=66529 core_area_um2=65396
      cell_area_um2=13563 wire_length_um=4.2482e+05 power_mw=66.02 period_ns=0.68 setup_slack_ns=0.019016
      hold_slack_ns=0.00858 timed_endpoints=80788 exceptions=7 excepted_endpoints=622 max_delays_ns=0.68
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals hold the outline (``die_area_um2`` 66,529 against 66,000 to
66,530) and the pass overhead (29,077 cycles, at most 33,999). The faults
check planted ``tests/faults/block_end_gap.patch`` and the ``gap_cost``
run caught it ("gaps at every block end: reg_irq ..."). The worst setup
path at SS runs inside the FFT's first pass (+19.0 ps), and the worst hold
(+8.6 ps at FF) ends on a scan input. Coverage reached 815 of 815 lines
and 298 of 298 branches with the new run. The deck again ran on 141 of
704 windows, and 119,826 markers in 13 rules that stock blocks also break
were not judged. The three mutant survivors are those that tb/README.rst
argues cannot be seen at the ports. The record check compared the figures
with run 06's row and passed.

Then ``signoff run signoff/acq_engine.toml --release -j 8`` ran on the same
build (60.6 min, beside the recording run below)::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 285 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_overhead_cycles=29076 synth_cells=83900 die_area_um2=66529 core_area_um2=65396
      cell_area_um2=13563 wire_length_um=4.2482e+05 power_mw=66.02 period_ns=0.68 setup_slack_ns=0.019016
      hold_slack_ns=0.00858 timed_endpoints=80788 exceptions=7 excepted_endpoints=622 max_delays_ns=0.68
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed with the release bars and nothing was listed as open,
so this is release 1.0. The command refuses ``--release`` together with
``--record`` ("CI and releases compare figures with the record; write it
in a run of your own"), so the figures were recorded by a third whole run,
``signoff run --record -j 6``, on the same build at the same time.
It gave SIGNOFF PASS too (29 checks; record not applicable, since it
wrote the 14 figures) in 74.2 min, and its ``runs/signoff.csv`` is
committed with this record. Run at the same time, the two runs took 60.6
and 74.2 min, against 52 min for the sign-off alone in ``make signoff``.

Own checks of ``make signoff`` on the routed design::

    floorplan: 7 passed, 0 failed, 0 skipped (62.3% of the L placed, 63.6% routed)
    flow report: 0 router DRC markers, 0 tracks of overflow, setup +14.53 ps, hold +25.12 ps (SS) and +9.06 ps (FF)
    reach: PASS 6_final, 9 of 9 stall copies, 7 of 7 leaves, 112 of 112 correlators at edge 5, worst slack 76.6 ps (extracted), no faults
    slvt: PASS 6536 of 93415 standard cells are SLVT (7.0%, limit 28%); RVT 65870, LVT 21009
    reset x: PASS, outputs known from edge 4 of each reset, 20 reads after release (RTL, and the routed netlist)
    scan shift: PASS, all 8 chains (1911 to 1911 flops) deliver the pattern after exactly their length
    Verdict: EQUIVALENT (exit 0)

What limits the clock
=====================

``make classes-6_final`` times the routed design with its SPEF in two
sessions, SS for setup and FF for hold, and sorts the endpoints into
classes. The worst 5,000 endpoints of each path group were bucketed, and a
class that none of them reached was found by a search of its own (SRAM read
for setup; peak, stall and leaves, tap chain and SRAM read for hold). The
slacks come from the flow's timer on the flow's extraction, so they lie a
few picoseconds from the sign-off figures. Logic depth counts the cells on
the data path, buffers and inverters among them.

.. list-table:: Worst setup endpoints by class, routed design at SS (setup)
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Logic depth
     - Start point
     - End point
   * - FFT
     - +14.5
     - 11 (2 buf/inv)
     - ``u_fft.u_pass3_second.out_im[9]$_DFF_P_/QN``
     - ``u_peak.im_high_square[14]$_DFF_P_/D``
   * - other
     - +19.8
     - 17 (3 buf/inv)
     - ``g_group[6].u_group.g_lane[0].tag_copy_i$_SDFF_PP0_/QN``
     - ``g_group[6].u_group.g_lane[0].acc_i[15]$_DFF_P_/D``
   * - rotation
     - +20.8
     - 8 (1 buf/inv)
     - ``u_rotate.sine[4]$_DFF_P_/QN``
     - ``u_rotate.g_axis[1].sum_row[3]$_DFF_P_/D``
   * - stream ports
     - +29.4
     - 9 (4 buf/inv)
     - ``s_axis_tvalid``
     - ``u_seq.step_count[1]$_DFFE_PP_/D``
   * - scan
     - +31.0
     - 6 (6 buf/inv)
     - ``scan_in[1]``
     - ``u_regs.rdata_q[13]$_SDFF_PP0_/SI``
   * - peak
     - +32.0
     - 17 (4 buf/inv)
     - ``u_peak.power[7]$_DFF_P_/QN``
     - ``u_peak.power_sum[38]$_DFFE_PP_/D``
   * - stall and leaves
     - +76.6
     - 8 (5 buf/inv)
     - ``u_sample_in.g_region[3].stall_copy[1]$_DFF_P_/QN``
     - ``g_group[6].u_group.g_lane[4].chips_differ_q$_DFF_P_/D``
   * - SRAM inputs
     - +87.5
     - 4 (3 buf/inv)
     - ``u_rotate.read_enable[13]$_DFF_P_/QN``
     - ``g_group[13].u_group.u_sram.u_macro/addr_in[0]``
   * - tap chain
     - +89.8
     - 7 (0 buf/inv)
     - ``u_code_gen.g2[6]$_DFFE_PP_/QN``
     - ``g_group[0].u_group.taps[0]$_DFF_P_/D``
   * - crossings
     - +163.0
     - 6 (5 buf/inv)
     - ``u_regs.carrier_freq[28]$_DFFE_PP_/QN``
     - ``u_seq.config_copy_carrier_freq[28]$_DFFE_PP_/D``
   * - SRAM read
     - +163.7
     - 2 (0 buf/inv)
     - ``g_group[3].u_group.u_sram.u_macro/rd_out[65]``
     - ``g_group[3].u_group.read_data[1]$_DFF_P_/D``
   * - register port
     - +1189.7
     - 14 (8 buf/inv)
     - ``reg_addr[7]``
     - ``u_regs.rdata_q[3]$_SDFF_PP0_/D``

.. list-table:: Worst hold endpoints by class, routed design at FF (hold)
   :header-rows: 1

   * - Class
     - Worst slack (ps)
     - Logic depth
     - Start point
     - End point
   * - scan
     - +9.1
     - 0 (0 buf/inv)
     - ``u_fft.u_pass2_twiddle.cosine[3]$_DFF_P_/QN``
     - ``u_fft.u_pass2_twiddle.im_sine[0][3]$_DFF_P_/SI``
   * - SRAM inputs
     - +14.6
     - 2 (2 buf/inv)
     - ``u_fft.delay128_write_data[1]$_DFF_P_/QN``
     - ``u_fft.u_delay128.u_macro/wdata_in[1]``
   * - FFT
     - +15.0
     - 1 (1 buf/inv)
     - ``u_fft.u_pass1_first_delay.taps[28][9]$_DFF_P_/QN``
     - ``u_fft.u_pass1_first_delay.taps[29][9]$_DFF_P_/D``
   * - other
     - +18.5
     - 1 (0 buf/inv)
     - ``g_group[10].u_group.g_lane[5].acc_i[15]$_DFF_P_/QN``
     - ``g_group[10].u_group.write_word[87]$_DFF_P_/D``
   * - register port
     - +19.7
     - 3 (2 buf/inv)
     - ``reg_wdata[26]``
     - ``u_regs.carrier_freq[26]$_DFFE_PP_/D``
   * - stream ports
     - +21.2
     - 3 (3 buf/inv)
     - ``s_axis_tdata[9]``
     - ``u_sample_in.sample[9]$_DFF_P_/D``
   * - peak
     - +25.0
     - 1 (0 buf/inv)
     - ``u_peak.im_square[1]$_DFF_P_/QN``
     - ``u_peak.power[1]$_DFF_P_/D``
   * - rotation
     - +25.8
     - 2 (1 buf/inv)
     - ``u_rotate.wait_valid[0]$_DFF_P_/QN``
     - ``u_rotate.wait_valid[1]$_DFF_P_/D``
   * - stall and leaves
     - +27.7
     - 2 (1 buf/inv)
     - ``u_sample_in.g_region[0].leaf_write$_DFF_P_/QN``
     - ``g_group[1].u_group.write_due$_SDFF_PP0_/D``
   * - tap chain
     - +48.7
     - 2 (0 buf/inv)
     - ``g_group[7].u_group.taps[6]$_DFF_P_/QN``
     - ``g_group[7].u_group.g_lane[6].chips_differ_i$_DFF_P_/D``
   * - SRAM read
     - +168.5
     - 0 (0 buf/inv)
     - ``u_fft.u_delay64.u_macro/rdata_out[11]``
     - ``u_fft.pass0_second_read[11]$_DFF_P_/D``
   * - crossings
     - none
     -
     -
     -

The FFT, the accumulators (``other``: the correlator lanes' ``acc`` and
``write_word`` registers) and the rotation are within 21 ps of each other,
so a faster grade needs work in all three at once. The stall copies and
leaves keep 76.6 ps and the tap chain 89.8 ps. Hold is tightest at the scan
inputs of flops, which repair holds at 9 ps or more.

The worst functional path of run 06 ran from ``scan_in`` into a scan flop's
SI pin, and so does the scan class here (+31.0 ps). It stays timed in
functional mode. ``scan_en`` is held at 0 by case analysis, but the SDFH
cell's model has three CLK to SI setup and hold arcs: two are conditioned
on SE and are disabled by the constant, and the third has no condition and
stays on::

    ==== check arcs at u_regs.rdata_q[13]$_SDFF_PP0_/SI
    CLK -> SI setup
      ^ -> ^ 24.98:25.48
    CLK -> SI setup
      Disabled by constant
      Condition: !D*SE

The model has no SI to output arc, so case analysis has no data arc to
cut either. With SE at 0 the SI value never reaches the flop, so the
functional figure of this path is pessimistic. Its real constraint is the
shift mode, where it passes with nanoseconds to spare. In run 06 the path
also ended on a ``reg_clk`` flop and so fell under the 680 ps
``set_max_delay`` of the crossings, which counts the launch's latency but
no capture latency. We left the constraints as they are, since a false path
to the SI pins would need its own proof, and the figure errs on the safe
side.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks (goals with the outline, faults)
   * - setup slack func SS (ps)
     - +21.2
     - +19.0
   * - hold slack, worst corner (ps)
     - +8.8 (FF)
     - +8.6 (FF)
   * - setup slack shift SS (ns)
     - +4.79
     - +4.54
   * - cells (synthesis / routed)
     - 83,900 / not recorded
     - 83,900 / 83,890
   * - die area (um2)
     - 66,528.5
     - 66,529 (goal 66,000 to 66,530)
   * - utilization of the L, placed / routed
     - 62.3% / 63.6%
     - 62.3% / 63.6%
   * - spare cells
     - none
     - 230 in 23 clusters
   * - wire length (um)
     - 431,595
     - 424,820
   * - power at TT (mW)
     - 66.2
     - 66.0
   * - drop VDD / VSS
     - 2.41% / 2.05%
     - 2.41% / 2.05%
   * - SLVT share of logic cells
     - 10.0%
     - 7.0%
   * - reach, worst slack (ps)
     - +76.9
     - +76.6
   * - bench runs, coverage lines / branches
     - 10, 99.4% / 99.0%
     - 11, 100% / 100%
   * - flow setup / hold FF (ps)
     - +17.9 / +8.8
     - +14.5 / +9.1
   * - CI on a clean clone
     - 33 min 55 s, 11 steps one after another
     - 17 min 34 s, 12 steps side by side (clone of 1c8eb75)

Views
=====

``make views`` and ``make view-checks`` ran on the database of this run
in ``build/`` of the clone, while the release run was being prepared (the
views read only the routed database, netlist and SPEF). Every view and
check passed::

    acq_engine_ss.lib: 116 pins for 116 ports, 0 missing or turned
    acq_engine_ff.lib: 116 pins for 116 ports, 0 missing or turned
    acq_engine.lef: 315.900 x 210.600 um, 116 pins for 116 ports, 0 missing or turned
    acq_engine.pins.csv: 116 signal pins, bottom 18, right 0, notch_lower 20, notch_left 0, top 0, left 78
    PASS    outline: OVERLAP polygon (0.000,0.000) (0.000,210.600) (189.540,210.600) (189.540,115.830) (315.900,115.830) (315.900,0.000)
    PASS    cover: every layer covers the L, 54553.4 um2
    PASS    placement: stand-in 126.360 x 94.770 um at (189.540, 115.830) on the notch's lower and left edges, inside the box
    PASS    overlap: 201 shapes of the block and 30 of the stand-in, none overlapping
    abstract check: PASS, 8 items
    PASS: worst setup and hold slack of every group agree within 1.0 ps
    PASS: no model arc optimistic by over 2 ps; 40 arcs pessimistic by over 2 ps, up to 22.18 ps

The largest difference between a view's slack and the project
constraints' is 0.53 ps. Each fault twin failed as it must: the writer's
own full-box abstract and one with a box-wide M5 obstruction fail on
overlap, an SDC view with the stream input delay moved by 5 ps fails on
the stream rows at SS and FF, and an SS model with the setup of
``reg_rst_n`` made 5 ps smaller fails as optimistic.

The 40 pessimistic arcs are the setup and hold of ``s_axis_tvalid`` (up to
22.2 ps at SS), of eight ``reg_wdata`` bits (up to 22.0 ps), of
``reg_req``, ``reg_we`` and ``reg_addr[2]``, and the late clock-to-output
of ``s_axis_tready`` (up to 3.4 ps at SS). On the layout before the spare cells
the ``reg_wdata`` and ``s_axis_tready`` arcs were traced to the router's
timer, which writes the models and times AO332x1 and AO32x1 gates faster
than sta. We have not found the cause of the others. The models err to
the safe side only, and the integration notes list this.

What was not run or stays open
==============================

* The Liberty models are pessimistic by up to 22.2 ps on 40 arcs (above);
  the cause of the ``s_axis_tvalid``, ``reg_req`` and ``reg_we`` arcs is
  not known.
* The SRAM views are typical only, so paths through the SRAMs, power and
  drop are estimates, and the GDS has no layout for any SRAM (black boxes
  in DRC and LVS).
* DRC ran on a sample of 141 windows of 704.
* The functional timing of ``scan_in`` into SI pins is pessimistic (see
  above) and was left so.
* The three mutant survivors stay argued, not killed.
