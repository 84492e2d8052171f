===========================================
Run 11: 2.0's layout at 625 ps, unchanged
===========================================

Before the grade's plan chose any fix, we laid out release 2.0's RTL with
2.0's scripts at 625 ps, to see where each class of paths starts once the
flow repairs at the faster clock. The build was the grade's
(``make PART=1600 synth final``, eight threads) with the settings of commit
8e2cf76 but none of the three layout settings that later runs added, so the
only differences from 2.0 were the constraints at 625 ps and 2.0's pins
from the pin list. Synthesis took 30 s and estimated the clock missed by
31 ps, and the flow from floorplan to GDS about 2.5 minutes.

The clock tree step's repair took setup from -79.1 ps to +10.3 ps, with
46,489 cells resized (34,986 of them VT swaps) and 577 buffers, and then
inserted 6,665 hold buffers, stopping at +2.70 ps against its 10 ps hold
margin::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6665 hold buffers.

The routed layout had no router DRC and no overflow. The flow's report
gave setup +6.05 ps at SS and hold +2.78 ps at FF, and the class report
(``make PART=1600 classes-6_final``) gave these worst setup slacks at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Worst endpoint
   * - other (formatter)
     - +6.1
     - ``g_group[12].u_group.g_lane[2].acc_q[15]`` to ``write_word[42]``
   * - FFT
     - +7.6
     - ``u_fft.u_pass1_first.out_im[0]`` to a pass 1 delay tap
   * - stream ports
     - +9.5
     - ``s_axis_tvalid`` to ``u_seq.block_count[4]``
   * - rotation
     - +10.0
     - ``u_rotate.cosine[2]`` to ``g_axis[1].sum_row[1]``
   * - peak
     - +14.2
     - ``u_peak.power[20]`` to ``power_sum[47]``
   * - SRAM inputs
     - +50.1
     - ``u_rotate.read_enable[6]`` to group 6's ``we_in``
   * - tap chain
     - +75.3
     - code generator to group 0
   * - stall and leaves
     - +76.7
     - region 2's leaf to group 5
   * - SRAM read
     - +105.6
     - group 4's ``rd_out[65]`` to its ``read_data[1]``

Own checks: floorplan 7 of 7 (62.1% of the L placed), reach 128 of 128
correlators at edge 5 with +76.7 ps, SLVT 9,274 of 106,812 cells (8.7%).
The sign-off command's timing group alone (``signoff run --only timing``,
four jobs, 14 min) passed all eight checks, with setup +8.7 ps and hold
+5.3 ps::

    figures: period_ns=0.625 setup_slack_ns=0.008744 hold_slack_ns=0.005277 timed_endpoints=88056

So no class needed an RTL stage, and the plan keeps them in reserve. Its
setup report also showed that sign-off times ``scan_in`` into the SI pins
of ``reg_clk`` flops in functional mode, under the 625 ps crossing bound
(``scan_in[5]`` to ``u_regs.result_copy_power_sum[0]``, arrival 585.8 ps
against 609.4 ps required), which decided run 13.

Not checked in this run: bench, equivalence, scan shift, power and drop.
