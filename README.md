# Conger-ACQ acquisition engine

The long-coherent acquisition engine of a network-assisted GNSS receiver chip.
It streams a stored 4.092 Msps snapshot from the capture memory, correlates it
against 112 half-chip replicas of a GPS C/A code over up to 256 blocks of
1 ms, strips predicted navigation bits, rotates each correlator's block sums
by a second-order phase model, and searches a 256-point fine-Doppler FFT
(3.9 Hz bins) for the strongest cell. It is one flat block, `acq_engine`, on
ASAP7 at 1.47 GHz, with 16 SRAM macros on an L-shaped floorplan around the
capture memory.

![Routed layout with spare cells (black rings), cells coloured by unit](runs/08-release.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for placing the
block in a chip in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Status

Commit 1c8eb75, built from a fresh clone with an empty `build/`, gave
**SIGNOFF PASS** in `make signoff` (30 checks passed, the outline goal and
the bench fault among them; frozen, antenna, rebuilt and levels not
applicable), and our own checks passed on the same layout (run 08).
The release run on the same build (`signoff run --release`) also gave
SIGNOFF PASS with nothing open, so commit 1c8eb75 is release 1.0. The figures below are from run 08 unless a row names
another. Power and drop rest on the typical-only SRAM views and are
estimates, and the command's DRC samples 141 of the die's 704 windows.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 680 ps, slack >= 0 | +19.0 ps (func), +4.54 ns (shift) | sign-off slack |
| hold at SS, TT and FF | >= 0 | +8.6 ps worst (FF) | sign-off slack |
| port clock | 5 ns, asynchronous | met; crossings bounded to 680 ps | sign-off slack, crossings |
| port registers from the mean arrival | within 30 ps | within 8.1 ps (clk), 9.9 ps (reg_clk) | `make clock-6_final` |
| cells | about 85,000 | 83,900 synthesized at 112 correlators, 83,890 routed with 230 spares | sign-off size |
| outline | 315.9 x 210.6 um box, notch 126.36 x 94.77 um | die area 66,529 um2 (goal 66,000 to 66,530) | sign-off goals, `make check-floorplan` |
| utilization of the L | 62% | 62.3% placed, 63.6% routed | `make check-floorplan` |
| SLVT share | <= 28% | 7.0% of logic cells | `make slvt` |
| static IR drop, 50 um bumps | <= 3% per rail | 2.41% VDD, 2.05% VSS at 66.0 mW | sign-off ir and power |
| stall and broadcast reach | every correlator within 5 advances | 9 of 9 stall copies, 7 of 7 leaves, 112 of 112 correlators, worst slack +76.6 ps | `make reach` |
| pass overhead | < 34,000 cycles | 29,069 to 29,077 | bench, all runs |
| one cycle per missing beat | exactly | shown cycle for cycle; the planted two-cycle fault is caught | bench `gap_cost`, sign-off faults |
| bit-exact results with random TVALID gaps | match the model | 11 of 11 bench runs pass, also on both netlists | sign-off bench and gatesim |
| coverage | 90% lines and branches | 100% lines (815), 100% branches (298) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | pass, 3 survivors argued in tb/README.rst | sign-off mutants |
| scan | 8 balanced chains | 8 x 1,911 flops, all shift correctly | `make scan-shift` |
| equivalence | netlist = RTL | proved (routed netlist against the RTL) | `make equiv`, sign-off equiv and rtl |
| spare cells | well under 1% | 230 cells (0.27%) in 23 clusters | `layout/spares.tcl`, floorplan document |
| DRC, LVS, routing | clean | pass; flow: 0 router DRC, 0 overflow | sign-off, `make check-flow` |
| hand-off views | usable at the top | abstract, SDC and Liberty read-back checks pass | `make view-checks` |
| CI | under 30 minutes | 17 min 34 s, 12 passed (clean clone of 1c8eb75) | `bash .ci/run` |

Closed: everything above, the abstract that leaves the notch free, SDC
views that stand alone, and the outline in the limits. Open:
- The Liberty models are pessimistic by more than 2 ps on 40 arcs, up to
  22.2 ps (setup of `s_axis_tvalid` at SS); none is optimistic. On the
  layout before the spare cells the `reg_wdata` and `s_axis_tready` ones
  were traced to the router's timer, which writes the models; for the rest
  the cause was not found.
- The SRAM views are typical only, and the GDS holds no SRAM layout.
- The functional timing of `scan_in` into SI pins stays on through the
  scan flop's unconditioned SI arc, so that figure is pessimistic (run 08
  record).
- Three mutant survivors are argued unobservable, not killed.

The RTL is frozen at commit 40f6844. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Release 1.0

Release 1.0 is commit 1c8eb75, tagged `v1.0`. From a fresh clone of it
with an empty `build/`, `make signoff` and then `signoff run --release`
on the same build each gave SIGNOFF PASS (30 checks, nothing open), and
`make views` with `make view-checks` built the views from that database
(run 08). Chip integration starts from [doc/integration.rst](doc/integration.rst).

| View | File in `build/acq_engine/views/` | Read-back check (run 08) |
|---|---|---|
| layout | `acq_engine.gds` | sign-off drc and lvs on the same GDS |
| abstract | `acq_engine.lef` | `make check-abstract`: L outline, obstructions over the L only, capture-memory stand-in in the notch with no overlap, 8 of 8 items |
| netlist | `acq_engine.v` | equivalent to the RTL (`make equiv`, sign-off equiv) |
| parasitics | `acq_engine.spef` | used by the two timing checks below |
| constraints | `acq_engine.func.sdc`, `acq_engine.shift.sdc` | `make check-sdc-views`: every port group within 0.53 ps of the project's constraints at SS and FF |
| timing models | `acq_engine_ss.lib`, `acq_engine_ff.lib` | `make check-liberty-views`: no arc optimistic by over 2 ps, 40 pessimistic by over 2 ps (up to 22.2 ps) |
| pin order | `acq_engine.pins.csv` | 116 signal pins, each on exactly one edge of the L (the script fails otherwise) |

Each check has a `-fault` twin that fails on a bad input. What stays open
in the release is listed under Status above.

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
    make views            # hand-off views: GDS, LEF, netlist, SPEF, SDC, SS and FF Liberty, pin order
    make view-checks      # read-back checks of the abstract, SDC and Liberty views, each also on a bad input
    make classes-6_final  # worst setup (SS) and hold (FF) endpoints by class
    make signoff          # the layout from a clean checkout, the floorplan, flow and own checks, then the whole sign-off

`build/` holds every result and is not committed. No sign-off item is
pending, so there is no `signoff/pending`.

## Test command

    bash .ci/run

It runs the function checks (lock, design, bench, coverage) and mutants of
the sign-off command beside synthesis and the flow at full size to GDS.
Once the layout is built it runs side by side: the floorplan check and its
failure on a bad layout, the flow report check and its failure on bad
reports, the equivalence of the routed netlist with the RTL, the early
sign-off, the sign-off command's placement, macro, grid and routing checks,
and the hand-off views with their read-back checks. Each step runs at four
threads or fewer. It ends with a line `N passed, N failed`; on a clean clone
of 1c8eb75 it printed "12 passed, 0 failed" after 1,054 s.
