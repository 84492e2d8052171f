===========================================
Conger-ACQ acquisition engine specification
===========================================

The acquisition engine searches a stored GPS snapshot for one satellite over
a window of code phases and fine Doppler bins. Firmware loads a pass over the
register port and starts it. The engine streams the snapshot from the capture
memory, wipes off the carrier and correlates it against half-chip replicas of
the C/A code. Every 1,023 beats (1 ms of signal) each correlator's I and Q
sums are rounded, saturated and written to a block-sum memory. Once the last
block is in, each correlator's series of block sums is read back, stripped of
the predicted navigation bits, rotated by a second-order phase model,
transformed by a 256-point FFT and searched for the strongest cell. Firmware
reads the result over the register port.

Network assistance supplies the predicted navigation bits, so a pass can
integrate coherently over up to 256 blocks (256 ms). The FFT then resolves
3.9 Hz bins (1 kHz block rate over 256 points).

The block is one flat level, ``acq_engine``, on ASAP7 at 1.47 GHz. Ports,
registers and the order of requests are in the interface specification
(doc/interface.rst). This document gives the function, formats, timing and
the physical plan. It holds for release 1.0 and revision 1.1, which differ
only in the register port (see `Revisions`_).

Units and sizes
===============

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
     - Cells (plan)
   * - Sample input
     - ``acq_sample_in``
     - port register, stall registers, 32-bit carrier NCO, carrier wipeoff, broadcast root
     - 2,000
   * - Code generator
     - ``acq_code_gen``
     - G1 and G2 registers, code-rate accumulator, fill control
     - 900
   * - Correlator group (one per eight correlators)
     - ``acq_corr_group``
     - broadcast leaf share, tap chain share, eight correlators, formatters, write-data register, one block-sum SRAM, read select
     - 57,000 for 16 groups
   * - Readout and rotation
     - ``acq_rotate``
     - read mux across the groups, predicted-bit wipeoff, phase and frequency accumulators, phasor table, complex multiplier
     - 4,000
   * - FFT
     - ``acq_fft``
     - 256-point radix-2\ :sup:`2` single-path delay feedback pipeline, two delay-line SRAMs
     - 14,000
   * - Peak search
     - ``acq_peak``
     - power, running maximum, power sum
     - 2,500
   * - Register port and sequencer
     - ``acq_regs``, ``acq_seq``
     - request/acknowledge port, crossings, configuration, results, pass sequencer
     - 4,000

The sizing parameter is ``NUM_CORRELATORS``, from 56 to 144 in steps of
eight. The number of correlator groups and block-sum SRAMs is
``NUM_CORRELATORS / 8``. The FFT, rotation and peak search do not scale with
it. Above 128 correlators the FFT inputs alone exceed the pass overhead
budget (see `Pass sequence and throughput`_), so the parameter is chosen
from 56 to 128, as the value whose synthesized cell count comes nearest
85,000. The chosen value and its cell count are in the run records.

SRAMs, clock gates and synchronizers sit behind wrappers
(``acq_sram_sp256x128``, ``acq_sram_tp128x64``, ``acq_sram_tp64x64``,
``acq_clock_gate``, ``acq_sync``, ``acq_reset_sync``), so the rest of the RTL
names no kit cell.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - Block sums
     - fakeram_256x128 (single port)
     - one per group
     - eight correlators of 16 bits, address = block index
   * - FFT delay of 128
     - fakeregfile_128x64 (one read, one write port)
     - 1
     - 16-bit I in bits 15:0, 16-bit Q in bits 31:16, bits 63:32 masked off
   * - FFT delay of 64
     - fakeregfile_64x64
     - 1
     - as above

The kit has no 32-bit two-port macro at these depths, so half of each
delay-line word is unused. A delay line never reads and writes one address in
the same cycle, because the macro's behaviour there is undefined. We use our
own behavioural models of the three macros (sim/macros/), because the shipped
two-port models have the wrong ports and every shipped model ORs a write into
the old word. Our models write plainly, return the addressed word one clock
after a read, and hold the read port's output while the macro is not enabled
for reading.

The SRAM Liberty views are typical only. Timing and power that rest on them
are estimates, and sign-off derates those instances by 10%.

Formats
=======

All formats are two's complement unless marked unsigned. ``>>>`` is an
arithmetic shift right, and every sum is formed wide enough not to overflow
before it is shifted.

Samples
-------

The capture memory holds a snapshot at 4.092 Msps with 2-bit I and 2-bit Q.
One beat carries four consecutive samples, so 1,023 beats are one millisecond.
Sample *k* of a beat (*k* = 0 is the earliest) sits in ``s_axis_tdata[4k+3:4k]``
with I in the low two bits and Q in the high two bits. Each 2-bit component
is sign and magnitude:

.. list-table::
   :header-rows: 1

   * - Code
     - 00
     - 01
     - 10
     - 11
   * - Value
     - +1
     - +3
     - -1
     - -3

There is no zero code, which is why the pipeline forces zero after the
carrier wipeoff, not at the port, when it advances without a beat.

Carrier NCO and wipeoff
-----------------------

The NCO is a 32-bit phase accumulator. Sample number *n* of the pass
(*n* = 4t + k for sample *k* of beat *t*) takes the phase

  phi(n) = CARRIER_PHASE + n * CARRIER_FREQ   (mod 2\ :sup:`32`)

and its quadrant q = phi(n)[31:30] picks the carrier phasor

.. list-table::
   :header-rows: 1

   * - q
     - 0
     - 1
     - 2
     - 3
   * - (cr, ci)
     - (+1, +1)
     - (-1, +1)
     - (-1, -1)
     - (+1, -1)

which is the carrier at 45 + 90q degrees, scaled by the square root of two.
The wiped sample is the sample times the conjugate phasor:

  I' = I * cr + Q * ci,    Q' = Q * cr - I * ci

Each wiped component lies in {-6, -4, -2, 0, 2, 4, 6} and is held in four
bits. CARRIER_FREQ is signed in effect, since the accumulator wraps: a
carrier of f Hz needs CARRIER_FREQ = round(f / 4.092 MHz * 2\ :sup:`32`).

C/A code and half-chip replica
------------------------------

The code generator is the GPS C/A generator of IS-GPS-200. G1 has feedback
from stages 3 and 10 and G2 from stages 2, 3, 6, 8, 9 and 10. Both shift from
stage 1 towards stage 10. The chip is G1[10] XOR G2[tap1] XOR G2[tap2], with
the taps set in CODE_TAPS; a tap value outside 1 to 10 contributes 0. The
registers start from CODE_INIT at the start of each pass (bit i-1 of a field
is stage i), and chip 0 is the chip that this start state gives before its
first shift. A chip of 0 is the replica value +1 and a chip of 1 is -1. As an
example, PRN 1 (taps 2 and 6) from all-ones states gives the chips
1100100000 first.

Every chip is cut into two half-chips, so the half-chip stream is
r[2i] = r[2i+1] = chip i. The correlators are spaced half a chip apart.

Correlator *c* sees the replica through a tap chain. The newest half-chip in
the chain for beat *t* has the index h(t), and correlator *c* multiplies
samples 0 and 1 of the beat by r[h(t) - c - 1] and samples 2 and 3 by
r[h(t) - c]. A larger *c* therefore sees an earlier part of the code, which
matches a later signal.

The chain moves in steps. At the start of a pass it is filled with 65 steps
of two half-chips, so half-chips 0 to 129 have been made. Then it takes one
step at each advance of the pipeline (see `Sample pipeline and stall`_),
of step(a) half-chips at advance *a* (*a* = 0 for the first advance of the
pass). The code-rate accumulator sets the step. It is a 24-bit unsigned
fraction F, zero at the start of the pass, and CODE_RATE is a signed 24-bit
word. At each advance, with S = F + CODE_RATE:

* S of 2\ :sup:`24` or more: step 3, and F becomes S - 2\ :sup:`24`
* S below zero: step 1, and F becomes S + 2\ :sup:`24`
* otherwise: step 2, and F becomes S

The fill does not touch F. Because the chain feeds the products at edge 4,
three advances ahead of them have already moved it when beat *t* is
multiplied, and

  h(t) = 129 + step(0) + step(1) + ... + step(t + 2)

With CODE_RATE at zero, h(t) = 135 + 2t, so correlator 2j sees chip
67 + t - j across the whole beat and correlator 2j + 1 straddles chips
66 + t - j and 67 + t - j. A code Doppler of d chips per second needs
CODE_RATE = round(2d / 1.023e6 * 2\ :sup:`24`), which keeps each replica
within a quarter chip over 256 ms (R9 of the design review).

Correlation and block sums
--------------------------

Beat *t* gives correlator *c* the contribution

  p(t, c) = (w0 + w1) * r[h(t) - c - 1] + (w2 + w3) * r[h(t) - c]

where w0 to w3 are the four wiped samples of the beat, I and Q alike. Each
component of p lies in -24 to 24.

Block *b* covers beats 1023b to 1023b + 1022 of the pass. Its sum for
correlator *c* is the sum of p(t, c) over the block, at most 24,552 in
magnitude, held in 16 bits. The formatter then shifts each component by
SHIFT (0 to 15), rounds half up and saturates to eight bits:

  v = (S + 2\ :sup:`SHIFT-1`) >>> SHIFT   for SHIFT > 0, v = S for SHIFT = 0

  v = min(127, max(-128, v))

For example, with SHIFT = 3 the sums 12, -12 and 2,000 become 2, -1 and 127.

Block-sum memory
----------------

Correlator *c* belongs to group g = floor(c / 8) and lane j = c mod 8. Block
*b* of group *g* is the word at address *b* of that group's SRAM, with the
lane's I in bits 16j+7:16j and Q in bits 16j+15:16j+8. A pass of B blocks
writes addresses 0 to B-1, and the words above are left as they were.

Readout, bit wipeoff and rotation
---------------------------------

Post-processing reads correlator 0's blocks, then correlator 1's and so on,
one block a cycle, and pads each series with zeros to 256 points. For
correlator *c* and position *b* from 0 to 255 the FFT input is x(b), formed as
follows.

Where b < B, the block sum (I, Q) is first stripped of the predicted
navigation bit. The bit number of block *b* is

  n(b) = floor((b + (20 - BIT_EDGE) mod 20) / 20)

so BIT_EDGE is the first block that starts a new 20-block bit, and blocks
before it belong to bit 0. With BIT_EDGE = 0, blocks 0 to 19 are bit 0. If
NAV_BITS[n(b)] is 1 the predicted bit is -1, and I and Q are negated (held in
nine bits, so -128 becomes +128). n(b) is at most 13.

The rotation follows a second-order phase model. Per correlator, a 24-bit
phase T and a 24-bit frequency W start at T(0) = 0 and W(0) = ROT_FREQ, and
for each position

  T(b+1) = T(b) + W(b),   W(b+1) = W(b) + ROT_RATE   (both mod 2\ :sup:`24`)

The phasor index is m = T(b)[23:16], truncated. The block sum is rotated by
exp(-j 2 pi m / 256), using the 12-bit tables

  COS[m] = round(2047 cos(2 pi m / 256)),   SIN[m] = round(2047 sin(2 pi m / 256))

and scaled to the FFT's 16 bits:

  re = I COS[m] + Q SIN[m],   im = Q COS[m] - I SIN[m]

  x(b) = ((re + 8) >>> 4, (im + 8) >>> 4)

The magnitude of x stays below 32,767, so no saturation is needed. Where
b >= B, x(b) = 0 and the phasor is not used. ROT_FREQ of w corresponds to
w / 2\ :sup:`24` cycles per block, or w * 1000 / 2\ :sup:`24` Hz, and
ROT_RATE to that change per block.

The tables are generated (rtl/acq_trig_pkg.sv, by scripts/gen_trig_table.py)
and serve the rotation and the FFT twiddles alike.

FFT
---

The FFT is a 256-point decimation-in-frequency transform in radix 2\ :sup:`2`
form, with each butterfly output halved, so the output is the DFT divided by
256. The arithmetic is fixed, and the model follows it step by step.
Let z be the 256 inputs x(0) to x(255). For p = 0 to 3, with
M = 256 / 4\ :sup:`p`, L1 = M/2 and L2 = M/4, each block of M points starting
at base s (s = 0, M, 2M, ...) goes through three steps:

1. First butterfly. For n = 0 to L1-1, with a = z[s+n] and c = z[s+n+L1]:
   z[s+n] = H(a + c) and z[s+n+L1] = H(a - c).
2. Second butterfly. For h = 0, 1 and n = 0 to L2-1, with i = s + h L1 + n,
   a = z[i] and c = z[i+L2], where c is first multiplied by -j if h = 1
   ((cr, ci) becomes (ci, -cr)): z[i] = H(a + c) and z[i+L2] = H(a - c).
3. Twiddle, for p = 0 to 2 only. For h, q in {0, 1} and n = 0 to L2-1, with
   i = s + h L1 + q L2 + n and e = n (h + 2q) 4\ :sup:`p`:
   z[i] = Tw(z[i], e).

Here H halves each component with rounding half up, H(v) = (v + 1) >>> 1,
from a 17-bit sum. Tw multiplies by exp(-j 2 pi e / 256):

  Tw(x, e) = ((x.re COS[e] + x.im SIN[e] + 1024) >>> 11, (x.im COS[e] - x.re SIN[e] + 1024) >>> 11)

each component saturated to -32,768 to 32,767. After the last step, bin *k*
of the transform is z[bitrev8(k)]. The pipeline delivers its outputs in that
bit-reversed order: output number *o* of a correlator is bin bitrev8(o).

FFT data is 16 bits throughout. Because each butterfly halves and the
twiddles have magnitude at most one, no stage can overflow while the complex
magnitude of every input stays under 32,767, as the rotation guarantees (its
outputs stay under 23,200). Only inputs outside that range, which the
rotation cannot produce, could reach the twiddle's saturation or a halved
sum of 32,768, which is kept to 16 bits and wraps. A tone that fills all 256 points keeps its amplitude in
its bin, while noise falls by a factor of 16.

Peak search
-----------

Each FFT output gives the unsigned 32-bit power P = re\ :sup:`2` + im\ :sup:`2`.
The search runs over all NUM_CORRELATORS x 256 outputs of the pass, in the
order in which they leave the FFT (correlator 0 first, each correlator's
outputs in bit-reversed order). The first output sets the maximum, and a later
one replaces it only if its power is strictly greater. The results are the
maximum power, its correlator (the code phase, in half-chips from correlator
0), its bin *k* (0 to 255; bins 128 to 255 are the negative frequencies
k - 256), and the 48-bit sum of all powers, from which firmware takes the
noise floor.

Sample pipeline and stall
=========================

The engine carries one stall. Only the port register loads every cycle: it
takes ``s_axis_tdata`` and the handshake (``s_axis_tvalid`` AND the
registered ``s_axis_tready``). Everything behind it moves only on an
*advance*, which is a cycle whose registered handshake is high, or one of the
sequencer's flush cycles after the last beat. In every other cycle the NCO,
the code generator, the code-rate accumulator and tap chain, every pipeline
register from edge 1 to edge 5, the block counters, the write-data registers
and the SRAM write enables hold. Each missing beat therefore costs exactly
one cycle, and there are no per-stage valid bits.

.. list-table::
   :header-rows: 1

   * - Edge after the beat is accepted
     - Register
     - Place
   * - 0
     - sample and handshake (port register)
     - under the sample pins
   * - 1
     - carrier-wiped samples (4 x I and Q, 4 bits each), block-start tag
     - front end
   * - 2
     - broadcast root
     - front end
   * - 3
     - broadcast leaf, one per two groups
     - beside the groups
   * - 4
     - code product and four-sample sum
     - in the group
   * - 5
     - accumulator
     - in the group

A sample therefore reaches every accumulator five advances after the port.
The NCO holds the four carrier phases of the next beat, so edge 1 needs only
the quadrant lookup and small products. An advance without a beat (a flush
cycle) carries zero samples, forced at edge 1.

The stall register is duplicated, one copy per region, and every copy samples
the same handshake in the same cycle. The copies (``stall_copy``) and the
broadcast leaves (``leaf_*``) carry keep attributes through synthesis and
dont_touch through layout, because synthesis would otherwise merge equal
registers into one that serves the whole die (R8). The edge 4 and edge 5
registers and the write-data registers are clock-gated per group, and the
gate's enable is the group's stall copy.

The replica taps are a shift register that runs through the groups in
placement order, so each group takes its taps from its neighbour, and only
the samples and the stall are broadcast. The chain is aligned to edge 4.

Block ends
----------

A block-start tag travels with the first beat of each block. When the tag
reaches the accumulator, the accumulator loads the new contribution instead
of adding it, so stale contents at the start of a pass are discarded. The
finished sum leaves the accumulator at that moment: the formatter works from
the accumulator and loads the group's 128-bit write-data register, and the
SRAM writes that word at the next advance, at the finished block's index. The
first tag of a pass writes nothing.

After the last beat the sequencer issues six flush advances with zero
samples. The first carries a tag that closes the last block. That tag reaches
the accumulator on the fifth flush advance, and the sixth writes the last
block. After the flush no tag is left in edges 1 to 4.

The tag registers of every stage have a synchronous reset, and the group
clock gates are held open while the core is in reset, so that a core reset in
mid-pass cannot leave a stale tag behind for the next pass.

Pass sequence and throughput
============================

1. Firmware writes the configuration and sets START. The core takes a start
   only when idle. It copies the configuration into its own registers, waits
   four cycles and checks the request again before it acknowledges, so later
   register writes affect only the next pass (see doc/interface.rst).
2. The code generator alone runs 65 fill steps to load the tap chain. Then
   ``s_axis_tready`` rises.
3. Integration takes exactly B x 1,023 accepted beats, with B from 8 to 256.
   At each block end every group's SRAM writes one word at the block index.
4. ``s_axis_tready`` falls in the cycle after the last beat is accepted. The
   sequencer flushes the pipeline with six advances, and the last block is
   written.
5. Post-processing reads each correlator's blocks in turn, one a cycle, and
   pads each series with zeros to 256 points. NUM_CORRELATORS x 256 FFT
   inputs follow back to back.
6. The peak search takes the last FFT output, the results are stored and
   ``done`` is raised.

The pass overhead is the number of core cycles of a pass beyond B x 1,023 and
beyond the cycles in which ``s_axis_tready`` was high while ``s_axis_tvalid``
was low. It must stay under 34,000. The plan at 128 correlators:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - start crossing, configuration copy and check, tap fill
     - 80
   * - flush and last write
     - 8
   * - FFT inputs (128 x 256)
     - 32,768
   * - readout, rotation, FFT and peak latency
     - 300
   * - done crossing to the register port
     - 20
   * - total
     - 33,176

That leaves about 820 cycles of margin at 128 correlators, and the bench
measures 33,165 to 33,172 cycles on the 128-correlator part of release 2.0
(run 10). At the 112 of releases 1.0 and 1.1 the FFT inputs are 28,672 and
the bench measures an overhead of 29,070 to 29,076 cycles. The testbench measures the overhead
at the ports of each pass, from the completion of the START write to the
first ``reg_clk`` edge with ``reg_irq`` high, in core cycles, and prints it
as ``FIGURE pass_overhead_cycles N``. That measurement includes both crossing
delays, so it bounds the core's own figure from above.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 680 ps
     - 10 ns
   * - register port
     - ``reg_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``

Either clock may run slower than its rated period, at any ratio. The cycle
counts given (the window of under ten ``reg_clk`` cycles, the pass overhead)
hold at the rated periods.

In ``func``, ``test_mode`` and ``scan_en`` are held at 0. In ``shift`` only
``test_mode`` is held, at 1, which bypasses the reset synchronizers.
``scan_en`` drives the clock gates' test enable and the scan flops, and stays
free and timed in ``shift`` (R6), so that the gated registers and the enable
itself are timed and repaired for hold. Eight scan chains of equal length
(within one flop) are stitched by location after global placement. A chain
that passes between the two clocks gets a lockup latch, and no chain ends on
the first stage of a synchronizer.

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each is
synchronized to its clock by two flops, for assertion as well as release,
and the logic behind uses a synchronous reset (ASAP7 has no scan flop with
an asynchronous reset). Both clocks must run while a reset is asserted, for
at least four cycles of its clock. Datapath registers have no reset.
``s_axis_tready``, ``reg_ack`` and ``reg_rdata`` are each ANDed, after
their register, with their domain's synchronized reset as it leaves the
second synchronizer stage. The logic behind is reset through one more
register, so each handshake output falls one edge before the logic enters
reset, and changes only on clock edges. From that edge on, and until the
reset has been released, neither port completes a transfer. A reset that
arrives less than two edges before a transfer may still let that transfer
complete, and the logic behind then handles it before the reset takes
effect. The reset acts within four edges of its clock.

A core reset alone aborts a running pass. The register port then reports the
core as not ready and flags the pass as aborted, and keeps its configuration
and last results. A port reset alone returns the configuration registers,
flags and result copies to their defaults, drops a start request that the
core has not yet acknowledged, and leaves a running pass alone. Either reset may be used alone or with the
other, in any order and of any length from four cycles. The exact outcomes
are tabled in the interface specification (Where requests meet).

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - start request
     - port to core
     - two-flop synchronizer
   * - configuration
     - port to core
     - held stable by the port from the request until the core's acknowledge, copied by the core after its synchronized request
   * - start acknowledge, busy, done, not-started
     - core to port
     - two-flop synchronizers
   * - core up, core ready
     - core to port
     - two-flop synchronizers, in a handshake with the echo
   * - echo of core up
     - port to core
     - two-flop synchronizer
   * - results
     - core to port
     - held by the core while done is high, copied by the port after its synchronized done
   * - ``rst_n``, ``reg_rst_n``
     - pins to each domain
     - two-flop reset synchronizers
   * - ``reg_rst_n`` and the port's synchronized reset
     - port to core
     - two-flop synchronizers in the sequencer
   * - ``rst_n``
     - pin to the port
     - two-flop synchronizer in the register port

The core copies the configuration on the cycle after its synchronized
request rises, then waits four cycles and samples the request again. If the
request has fallen, or the core has seen a port reset in those cycles, it
drops the request and reports the pass as not started. Every crossing path
between the two clocks is bounded to one core period (680 ps) in the
constraints, so that the check's four cycles cover the routing delay. A
reset pin's path into the other clock's synchronizer is bounded to the pin's
budget plus one core period.

A reset of either side may be shorter than a cycle of the other clock, so
neither side learns of it from a level that the reset alone drives. After a
core reset the core holds core up low until the port's echo of it, which the
port registers from its own synchronizer, has come back low. The port has
then seen the reset, however short it was, and has dropped its request and
set ABORTED or NOT_STARTED. The core then raises core up, and raises core
ready once the echo has come back high. The port accepts a START only while
it sees both high, so a request that the core takes after a reset was always
raised after the port had seen that reset. A second core reset before the
echo has returned merges with the first. The echo has no reset, so a port
reset leaves the handshake alone. For the same reason the echo is unknown
at power-up until the port has clocked a known core up through its
synchronizer, which with ``rst_n`` released first may come after the core
has left its reset. The core therefore raises core up only while it sees
the port out of reset. By then the port has been clocked through its own
reset, and the echo is known.

The core sees the port's reset through its own synchronizers, one on
``reg_rst_n`` and one on the port's synchronized reset. The pin covers the
time before the port's logic has been reset, and the port's reset covers the
time after the pin is released, until the port's logic is out of reset.
After its own reset the core takes no request until it has seen the port out
of reset, because with both resets together, or at power-up, the port's
request and configuration may not yet have been reset. A core that is
already running takes a request during a port reset as before, and its check
then drops it. The core clears its not-started level while it sees a port
reset and raises it only after the port is out of reset, and the port keeps
no reset on the register that finds the level's rise. The port therefore
counts each dropped start once, including one that its own reset caused.

The port in turn synchronizes ``rst_n`` on ``reg_clk``. At power-up with
``reg_rst_n`` released first and a slow core clock, the port can leave its
reset before the core's reset has acted, while the core's status and the
port's synchronizers of it are still unknown. After its own reset the port
therefore treats the core as down, and counts no done or not-started rise,
until it has seen ``rst_n`` high. The core's reset has then acted, and
the synchronizers hold known values.

Floorplan
=========

The outline is an L. Its bounding box is 1.5 wide to 1 high, and the capture
memory's notch takes the upper right 40% of the width and 45% of the height.
The L therefore holds 82% of the box. The plan, at 128 correlators with about
13,500 um\ :sup:`2` of standard cells after repair and 22,990 um\ :sup:`2`
of SRAM at 62% utilization, needed a box of about 330 x 220 um. At the chosen
112 correlators the first placement held 33,135 um\ :sup:`2`, which gives a
box of 315.9 x 210.6 um with a notch of 126.36 x 94.77 um. The derivation and
the figures as built are in doc/floorplan.rst.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - bottom edge, full width
     - ten block-sum SRAMs in five back-to-back pairs, each group in the channel on its SRAM's pin side, groups 0 to 9 from right to left
   * - top edge of the left leg
     - the remaining block-sum SRAMs in pairs with their groups (four at 112 correlators, six at 128), groups 10 up from left to right
   * - under the notch's lower edge
     - sample input, code generator, stall registers, broadcast root, sequencer
   * - band across the left leg
     - readout, rotation, FFT with its two delay-line SRAMs, peak search
   * - left edge, middle
     - register port, crossings, configuration and results

The SRAM pins are all on one side (M4), so the SRAMs are placed in N and MY
orientations only, pins facing their group's channel. The tap chain runs
through the bottom row from right to left and then through the top row from
left to right. The sample-stream pins sit on the notch's lower edge in the
capture memory's pin order (doc/interface.rst), with ``clk`` and ``rst_n``
beside them, so the core reset synchronizer that masks ``s_axis_tready`` sits
at the port. The register port is on the left edge and the scan pins on the
bottom edge.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps
over the cells and across the SRAMs, and an M8 and M9 mesh over the whole L,
joined to M6 through M7 straps (doc/floorplan.rst gives the reason).
The drop is analysed with the chip's bumps on M9 as feed points, taken as
50 um apart on each rail. The drop must stay within 3% per rail with
1.5 mW per block-sum SRAM and 1.0 mW per delay-line SRAM, which sign-off adds
to the power that the SRAM Liberty views give.

Every SRAM clock is gated (R3). A block-sum SRAM's clock runs only for its
block-end writes and its own readout, and the delay-line clocks only during
post-processing. The Liberty views charge 1.345 pJ on every clock edge
whatever the chip enable, so an ungated SRAM at 1.47 GHz would cost about
2 mW on its own.

The clock enters beside the sample pins and is buffered on M5 and M6 to a
trunk that serves the two SRAM rows and the band. SRAM clock pins hang on the
register tree behind their gates, not on a separate macro tree. Registers on
port paths arrive within 30 ps of the mean.

Timing budget
=============

The core period is 680 ps at SS (0.63 V, 100 C) with 5% derates, 20 ps setup
and 8 ps hold uncertainty, and hold is also checked at FF. The register port
has 150 ps of setup uncertainty. The sample inputs have 270 ps of input
delay and ``s_axis_tready`` 300 ps of output delay, because the capture
memory abuts. The register port has 2.5 ns each way, because the control
processor is across the die. Scan and test ports, and every port in
``shift``, take 25% of their clock's period each way. Port delays count from
the mean clock arrival at the registers.

The SRAM clock-to-output is 218 ps in the typical view, 240 ps with its 10%
derate. A block-sum SRAM output passes one 8:1 correlator select before its
16-bit register in the group, which leaves about 270 ps of slack (R10). The
delay-line outputs are registered before any logic. The paths most at risk
are the stall from its registers to the farthest group's clock gates (about
300 um), the broadcast root to the leaves, the tap chain hop between the two
SRAM rows, and the 128-bit write data into each SRAM. SLVT cells stay at or
below 28% of all cells.

Revisions
=========

Release 1.0 is the first release (commit 1c8eb75). Revision 1.1 changes two
things in the register port. ABORTED and NOT_STARTED raise ``reg_irq`` as
DONE does, so firmware that sleeps on the interrupt after START is woken
when a core reset ends the pass or the core drops the start. In 1.0 it is
never woken in those cases. INFO also gives the revision in bits 11:8, so
firmware can tell whether an abort interrupts. The rules of both releases
are in the interface specification, sections Register map and Interrupt.

Revision 1.1 is made as a metal-only ECO of the routed database of release
1.0. The new gates are spare cells of the register port's cluster (floorplan
document, section Spare cells). No cell is added or moved, and only the
routing layers and their vias change, so 1.1 uses the base layers of 1.0 as
they are and needs no new base-layer masks. Everything else in this
specification holds for both.
