# Conger-ACQ acquisition engine

The long-coherent acquisition engine of a network-assisted GNSS receiver chip.
It streams a stored 4.092 Msps snapshot from the capture memory, correlates it
against 112 half-chip replicas of a GPS C/A code over up to 256 blocks of
1 ms, strips predicted navigation bits, rotates each correlator's block sums
by a second-order phase model, and searches a 256-point fine-Doppler FFT
(3.9 Hz bins) for the strongest cell. It is one flat block, `acq_engine`, on
ASAP7 at 1.47 GHz, with 16 SRAM macros on an L-shaped floorplan around the
capture memory.

![Routed layout, cells coloured by unit](runs/06-routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

The routed design of commit aa0f7cb gave **SIGNOFF PASS** in one whole run
of the sign-off command (28 checks passed; frozen, antenna, rebuilt, levels
and faults not applicable), and our own checks passed on the same layout
(run 06). The figures below are from that run unless a row names another.
Power and drop rest on the typical-only SRAM views and are estimates, and
the command's DRC samples 141 of the die's 704 windows.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 680 ps, slack >= 0 | +21.2 ps (func), +4.79 ns (shift) | sign-off, run 06 |
| hold at SS, TT and FF | >= 0 | +8.8 ps worst (FF) | sign-off, run 06 |
| port clock | 5 ns, asynchronous | met; crossings bounded to 680 ps | sign-off, run 06 |
| port registers from the mean arrival | within 30 ps | within 8.5 ps (clk), 3.6 ps (reg_clk) | `make clock-6_final`, run 06 |
| cells | about 85,000 | 83,900 synthesized at 112 correlators | sign-off size, run 06 |
| utilization of the L | 62% | 62.3% placed, 63.6% routed | run 03, run 06 |
| SLVT share | <= 28% | 10.0% of logic cells | `make slvt`, run 06 |
| static IR drop, 50 um bumps | <= 3% per rail | 2.41% VDD, 2.05% VSS at 66.2 mW | sign-off ir, run 06 |
| stall and broadcast reach | every correlator within 5 advances | 9 of 9 stall copies, 7 of 7 leaves, 112 of 112 correlators, worst slack +76.9 ps | `make reach`, run 06 |
| pass overhead | < 34,000 cycles | 29,070 to 29,077 | bench, all runs |
| bit-exact results with random TVALID gaps | match the model | 10 of 10 bench runs pass, also on both netlists | sign-off bench and gatesim |
| coverage | 90% lines and branches | 99.4% lines, 99.0% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | pass, 3 survivors argued in tb/README.rst | sign-off mutants |
| scan | 8 balanced chains | 8 x 1,911 flops, all shift correctly | `make scan-shift`, run 06 |
| equivalence | netlist = RTL | proved (routed netlist against the RTL) | `make equiv`, sign-off equiv and rtl |
| DRC, LVS, routing | clean | pass | sign-off, run 06 |

Closed: everything above. Open: the hand-off LEF blocks the notch on every
layer (the abstract writer covers all of the box outside the L), so a top
must not place the capture memory against this LEF as it stands; the
timing models leave out the clk-to-reg_clk exceptions, which the abstract
writer does not carry.

The RTL is frozen at commit 40f6844. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

The outline that 62% utilization of the L gives, for the limits: a box of
315.9 x 210.6 um, a notch of 126.36 x 94.77 um at the upper right, and an
L-shaped core of 53,421 um2 (1.08 um inside the die).

## Building

The project needs the sign-off command `signoff` (installed on the machine,
never copied here), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, and the tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

    make synth            # netlist, cells by unit, stages for the equivalence check
    make final            # floorplan to GDS; DEF, GDS and netlist in build/acq_engine/final
    make check-floorplan  # floorplan and scan targets of the placed design
    make check-flow       # router DRC, overflow and slack of the flow's final reports
    make checks CHECK_STAGE=6_final   # reach, SLVT, reset X, scan shift, equivalence
    make early            # sign-off of constraints and taps on the placed DEF
    make sim              # every bench run, side by side
    make views            # hand-off views: GDS, LEF, netlist, SPEF, SDC, SS and FF Liberty
    make signoff          # all of the above from a clean checkout, then the whole sign-off

`build/` holds every result and is not committed. Pending items, with their
figures and causes, are in [signoff/pending](signoff/pending).

## Test command

    bash .ci/run

It runs the function checks (lock, design, bench, coverage) and mutants of
the sign-off command, the flow at full size to GDS, the floorplan check and
its failure on a bad layout, the early sign-off, the flow report check and
its failure on bad reports, the sign-off command's placement, macro, grid
and routing checks, and the equivalence of the routed netlist with the RTL.
It ends with a line `N passed, N failed`.
