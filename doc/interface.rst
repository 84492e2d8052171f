===================================
Conger-ACQ acquisition engine ports
===================================

The engine has three interfaces: the sample stream from the capture memory on
the core clock, the register port on its own clock, and the scan and test
pins. Formats and the pass itself are in the specification
(doc/specification.rst). Releases 1.0 and 1.1 have the same ports and
registers. They differ only in the revision field of INFO and in the flags
that raise ``reg_irq`` (see `Interrupt`_). Release 2.0 is the 1.1 function
with 128 correlators instead of 112: its ports, registers and interrupt are
those of 1.1, and a pass covers 128 code phases instead of 112.

Firmware tells the parts apart by INFO. Bits 7:0 give the number of
correlators (112 in 1.0 and 1.1, 128 in 2.0), which is also the number of
code phases that one pass covers, and bits 11:8 give the function's
revision (0 in 1.0, 1 in 1.1 and 2.0).

Release 3.0 is 2.0 at a core clock of up to 1.6 GHz (625 ps), with 2.0's
pins, registers and function. Its RTL is 2.0's, so INFO reads the same (128
correlators, revision 1), and firmware cannot tell 3.0 from 2.0 by any
register. Every count at the ports is in core cycles as in 2.0, with one
exception: the pass overhead that the testbench measures at the ports
includes the crossings to and from the register port, which take a fixed
time in nanoseconds, so at 625 ps it comes out a few cycles higher. The
testbench measured 33,165 to 33,176 cycles on the grade's RTL at 625 ps,
against 33,165 to 33,172 on 2.0's at 680 ps (runs 10 and 14). A pass is still
shorter in time at the faster clock.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.47 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``s_axis_tdata``
     - in
     - 16
     - clk
     - four samples, sample 0 in bits 3:0
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - beat accepted, registered
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 200 MHz
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register-port reset, active low, asynchronous
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, registered
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, registered, zero while ``reg_ack`` is low
   * - ``reg_irq``
     - out
     - 1
     - reg_clk
     - interrupt, registered
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - clk in shift
     - scan enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - clk in shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk in shift
     - scan chain outputs

In functional use ``test_mode`` and ``scan_en`` must be held at 0.

Sample stream
=============

The sample stream is AXI4-Stream without TLAST, TKEEP or TUSER. A beat
transfers on a ``clk`` edge at which ``s_axis_tvalid`` and ``s_axis_tready``
are both high. The source may raise ``s_axis_tvalid`` at any time and hold it
with ``s_axis_tready`` low; nothing is taken then. The engine raises
``s_axis_tready`` after the tap fill of a pass and lowers it on the edge that
takes the pass's last beat, so it takes exactly B x 1,023 beats a pass. It is
low whenever no pass is integrating, during a core reset, and until a pass
starts after one.

The capture memory abuts the engine at the notch's lower edge, and its pins
face ours in this order, from west to east: ``clk``, ``rst_n``, ``s_axis_tvalid``,
``s_axis_tready``, ``s_axis_tdata[0]`` to ``s_axis_tdata[15]``.

Register port
=============

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
write, ``reg_wdata``, and holds all four until the transfer. The transfer
takes place on the ``reg_clk`` edge at which ``reg_req`` and ``reg_ack`` are
both high. ``reg_ack`` is high for one cycle a transfer, and for a read
``reg_rdata`` holds the data in that cycle. Outside a port reset, every
request other than a configuration write in the start window is acknowledged
in the cycle after ``reg_req`` is first seen. A read returns the value that
the register held in the cycle before ``reg_ack`` rises. After the transfer
the requester may drop ``reg_req`` or present the next request at once.
Writes take effect at the transfer. Addresses that the map does not list
read as zero and ignore writes, and they are acknowledged like any other.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - INFO
     - R
     - NUM_CORRELATORS, REVISION
     - 7:0 number of correlators (112, or 128 in release 2.0), 11:8 REVISION (0 in release 1.0, 1 in releases 1.1 and 2.0)
   * - 0x04
     - CONTROL
     - R/W
     - 0
     - 0 START (write 1 to request a pass, reads 0), 1 IRQ_ENABLE
   * - 0x08
     - STATUS
     - R, W1C
     - 0
     - 0 BUSY (R), 1 DONE, 2 START_REFUSED, 3 NOT_STARTED, 4 CORE_READY (R), 5 ABORTED
   * - 0x0C
     - BLOCKS
     - R/W
     - 0x07
     - 7:0 blocks per pass minus one; bits 7:0 below 7 store 7
   * - 0x10
     - SHIFT
     - R/W
     - 0
     - 3:0 block-sum shift
   * - 0x14
     - CARRIER_FREQ
     - R/W
     - 0
     - 31:0 NCO step per sample
   * - 0x18
     - CARRIER_PHASE
     - R/W
     - 0
     - 31:0 NCO phase of the first sample
   * - 0x1C
     - CODE_INIT
     - R/W
     - 0x03FF03FF
     - 9:0 G1 start state, 25:16 G2 start state (bit i-1 is stage i)
   * - 0x20
     - CODE_TAPS
     - R/W
     - 0x0602
     - 3:0 first G2 tap, 11:8 second G2 tap (1 to 10; PRN 1 by default)
   * - 0x24
     - CODE_RATE
     - R/W
     - 0
     - 23:0 signed code-rate word
   * - 0x28
     - NAV_BITS
     - R/W
     - 0
     - 13:0 predicted bits, 1 negates the bit's blocks
   * - 0x2C
     - BIT_EDGE
     - R/W
     - 0
     - 4:0 first block of a new bit; bits 4:0 above 19 store 19
   * - 0x30
     - ROT_FREQ
     - R/W
     - 0
     - 23:0 signed rotation frequency per block
   * - 0x34
     - ROT_RATE
     - R/W
     - 0
     - 23:0 signed rotation frequency step per block
   * - 0x40
     - PEAK_POWER
     - R
     - 0
     - 31:0 largest power of the last pass
   * - 0x44
     - PEAK_INDEX
     - R
     - 0
     - 7:0 correlator, 23:16 bin
   * - 0x48
     - POWER_SUM_LOW
     - R
     - 0
     - 31:0 of the power sum
   * - 0x4C
     - POWER_SUM_HIGH
     - R
     - 0
     - 15:0 holding bits 47:32 of the power sum

Unused bits read as zero. The configuration registers are 0x0C to 0x34.

STATUS bits marked W1C are sticky and are cleared by writing 1 to them.
The flags that raise ``reg_irq`` are given under `Interrupt`_.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - BUSY
     - a start request is pending, or the core is running a pass
   * - DONE
     - a pass has completed and its results have been copied into the result registers
   * - START_REFUSED
     - START was written while BUSY was 1 or CORE_READY was 0
   * - NOT_STARTED
     - an accepted start was dropped, because a core reset arrived before the core's acknowledge reached the port, or a port reset arrived before the core's check
   * - CORE_READY
     - the core is out of reset and has seen the port's echo of it; after a core reset it reads 1 again at most 11 ``reg_clk`` cycles plus 9 ``clk`` cycles after ``rst_n`` is released, which is 13 ``reg_clk`` cycles at the rated clocks; when both resets are used and ``reg_rst_n`` is released later, the bound counts from the release of ``reg_rst_n``
   * - ABORTED
     - a core reset ended a running pass

Starting a pass
---------------

A START write is accepted only when BUSY is 0 and CORE_READY is 1. The port
then raises its start request and BUSY reads 1 from the next cycle. The
configuration registers are held from the request until the core's
acknowledge reaches the port. A configuration write in that window is not
refused: its ``reg_ack`` is withheld until the window closes, which takes
under ten ``reg_clk`` cycles, and the write then lands for the next pass. A
START write that is not accepted sets START_REFUSED, raises no request and
opens no window, so later writes are never blocked by it. IRQ_ENABLE takes
the written value whether or not START is accepted.

The core copies the configuration, checks the request again four core
cycles later, acknowledges it and starts the pass. It keeps its copy until
the next pass, so configuration writes during a pass affect only the next
one. BUSY stays 1 until the pass ends. At the end the core holds its results
and raises done. The port copies the results into PEAK_POWER to
POWER_SUM_HIGH, clears BUSY and sets DONE in the same cycle. Result reads
during a pass return the previous pass's results.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START while a pass runs
     - refused, START_REFUSED set, the running pass unchanged
   * - START while a start is pending
     - refused, START_REFUSED set
   * - START while the core is in reset
     - refused, START_REFUSED set
   * - configuration write in the window from START to the core's acknowledge
     - ``reg_ack`` withheld until the window closes; the value goes to the next pass
   * - configuration write during a pass
     - taken at once, used by the next pass
   * - result read during a pass
     - the previous pass's results
   * - DONE cleared in the cycle in which a pass completes
     - the order is free; the write clears the flag only if it transfers after the flag was set
   * - START in the cycle in which a pass completes
     - the order is free; START is accepted only if it transfers after BUSY has fallen
   * - core reset (``rst_n``) in mid-pass, of any length from four ``clk`` cycles
     - the pass ends and ``s_axis_tready`` falls; CORE_READY reads 0, and in the next cycle BUSY falls and ABORTED is set, together; configuration and results are kept
   * - core reset while a start is pending, of any length from four ``clk`` cycles
     - the request is dropped and no pass runs; the port clears BUSY and sets NOT_STARTED in the same cycle
   * - port reset (``reg_rst_n``) in mid-pass
     - configuration, flags, IRQ_ENABLE and results return to their defaults; the running pass goes on with its copy, and when it completes DONE is set and the results appear as usual
   * - port reset after the core is done
     - after the reset DONE is set again and the last results are copied again, since the core still holds them
   * - port reset between START and the core's acknowledge
     - the request is dropped; if the core had already taken it, its check drops it and, once the port is out of reset, the port clears BUSY and sets NOT_STARTED in the same cycle; until the core's check, BUSY may read 1 and a START may be refused; a START that is accepted runs with its own configuration
   * - port reset after a dropped start
     - the flags return to their defaults, and NOT_STARTED is not set again
   * - both resets together, or power-up, released in either order
     - both sides return to their reset state; no pass runs and no flag is set
   * - request in the cycle after ``reg_rst_n`` is released
     - held by the requester; ``reg_ack`` stays low until the reset has passed the synchronizer (two ``reg_clk`` edges) and the transfer completes after that
   * - beat offered in the cycle after ``rst_n`` is released
     - not taken; ``s_axis_tready`` stays low until a pass has started and filled its tap chain

Interrupt
=========

``reg_irq`` is registered on ``reg_clk`` from the STATUS flags and
IRQ_ENABLE. The flags that count depend on the release:

.. list-table::
   :header-rows: 1

   * - Release
     - ``reg_irq``, registered
   * - 1.0
     - DONE AND IRQ_ENABLE
   * - 1.1
     - (DONE OR ABORTED OR NOT_STARTED) AND IRQ_ENABLE

``reg_irq`` rises in the cycle after one of its release's flags is set while
IRQ_ENABLE is 1, or after IRQ_ENABLE is set while one of those flags is 1.
It falls in the cycle after the last of those flags is cleared, or after
IRQ_ENABLE is cleared. START_REFUSED raises it in neither release.

In release 1.1 a core reset that ends a pass, or a start that the core
drops, therefore interrupts like a completed pass. In release 1.0 these
show only in STATUS, so firmware that sleeps on ``reg_irq`` after START
reads the REVISION field of INFO first to know whether an abort will wake
it.

Scan and test
=============

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) each ``scan_in[i]`` shifts
through chain *i* to ``scan_out[i]`` on rising edges of ``clk``, with
``reg_clk`` in phase. The eight chains differ in length by at most one flop.
Their order is set by placement and written to the flow's reports.
