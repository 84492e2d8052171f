# Conger-ACQ acquisition engine

The long-coherent acquisition engine of a network-assisted GNSS receiver chip.
It streams a stored 4.092 Msps snapshot from the capture memory, correlates it
against 112 half-chip replicas of a GPS C/A code over up to 256 blocks of
1 ms, strips predicted navigation bits, rotates each correlator's block sums
by a second-order phase model, and searches a 256-point fine-Doppler FFT
(3.9 Hz bins) for the strongest cell. It is one flat block, `acq_engine`, on
ASAP7 at 1.47 GHz, with 16 SRAM macros on an L-shaped floorplan around the
capture memory.

![Routed layout of revision 1.1: cells coloured by unit, spare cells as black rings, the four spare cells of the ECO as red rings](runs/09-release-1.1.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for placing the
block in a chip in [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/README.rst).

## Releases

| Release | Commit | What it is | Signed off in |
|---|---|---|---|
| 1.0 | 1c8eb75 | the design as frozen at RTL freeze (commit 40f6844) | run 08: `make signoff` and `signoff run --release` on a fresh clone, SIGNOFF PASS both |
| 1.1 | 2e4d457 | a metal-only ECO of the 1.0 routed database: ABORTED and NOT_STARTED raise `reg_irq`, INFO[11:8] reads the revision | run 09: 1.0 half of `make signoff` on a fresh clone, the revision half on the same build after a make fix, `signoff run --release` of the revision, SIGNOFF PASS both; both again in one `make signoff` of 7faf356 |

Both releases are named by commit only. No tag is claimed: a fresh clone of
the project's main branch shows none.

Release 1.1 leaves `rtl/`, `tb/` and the constraints of 1.0 as they are,
and the layout scripts too but for a setting of `layout/spares.tcl`
(`SPARE_PORT_CLOCK`, for a future full layout) whose default keeps 1.0's
layout. `make signoff` still rebuilds release 1.0's routed database from
committed files: in run 09 its DEF came out byte for byte that of run 08.
The change is in `eco/`: a patch of the RTL and one of the bench, which make applies to a copy under `build/eco/`, and
`eco/metal_eco.tcl`, the ECO stage that `make eco` runs on the 1.0 routed
database. It finds the flag, irq and read-data registers, the irq gate and
the read-mux net that decodes word address zero by query, reconnects four
spare gates of the register port's cluster, and routes again only the 11
nets whose pins changed. `signoff/acq_engine_eco.toml` signs the revision
off with the same locked limits, a `[frozen]` table against the 1.0 DEF
(base layers, placement, pins, pin order, outline, clock tree), goals of no
cell added, removed, resized or moved, and two faults of its own.

## Status

Both releases are signed off, each from a fresh clone with an empty
`build/` (run 08 for 1.0, run 09 for 1.1). In run 09, `make signoff` of
commit 4dfcefa rebuilt release 1.0's layout (its DEF byte for byte that of
run 08), passed our own checks and gave **SIGNOFF PASS** for 1.0 (30
checks). Its revision half stopped on a race of the flow's final report and
GDS merge under `make -j 2`; commit c7d5d98 runs them one after the other,
and on the same build the ECO stage, our own checks on it and `signoff run
--release` of the revision gave **SIGNOFF PASS** (31 checks, nothing open), so commit 2e4d457 is release 1.1. A whole run of the
revision's configuration with `--record`, on a build whose ECO DEF, 1.0 DEF
and patched synthesis are byte for byte those of the clone, also gave
SIGNOFF PASS (30 checks) and wrote its record rows. One uninterrupted
`make signoff` of commit 7faf356 in a fresh clone with an empty `build/`
then gave **SIGNOFF PASS** for both configurations in one command (1.0: 30
checks, 1.1: 31 checks, 109 min; both DEFs byte for byte those of run 09;
run 09 record, section One make signoff of one commit). The figures below are
from run 08 (1.0) and run 09 (1.1). Power and drop rest on the
typical-only SRAM views and are estimates, and the command's DRC samples
141 of the die's 704 windows.

| Target | Specification | 1.0 (run 08, 1c8eb75) | 1.1 (run 09, 2e4d457) | Source |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 680 ps, slack >= 0 | +19.0 ps (func), +4.54 ns (shift) | +19.0 ps (func), +4.54 ns (shift) | sign-off slack |
| hold at SS, TT and FF | >= 0 | +8.6 ps worst (FF) | +8.6 ps worst (FF) | sign-off slack |
| port clock | 5 ns, asynchronous | met; crossings bounded to 680 ps | met; the new INFO path keeps 986 ps of setup margin | sign-off slack, crossings; sta on the hand-off netlist |
| port registers from the mean arrival | within 30 ps | within 8.1 ps (clk), 9.9 ps (reg_clk) | clock tree unchanged (frozen clock_tree) | `make clock-6_final`, sign-off frozen |
| cells | about 85,000 | 83,900 synthesized at 112 correlators, 83,890 routed with 230 spares | 83,735 synthesized (patched RTL); the routed cells of 1.0, none added, removed, resized or moved | sign-off size and frozen |
| outline | 315.9 x 210.6 um box, notch 126.36 x 94.77 um | die area 66,529 um2 (goal 66,000 to 66,530) | the same (frozen outline, pins and pin order) | sign-off goals and frozen, `make check-floorplan` |
| utilization of the L | 62% | 62.3% placed, 63.6% routed | 63.6% routed | `make check-floorplan` |
| SLVT share | <= 28% | 7.0% of logic cells | 7.0% | `make slvt` |
| static IR drop, 50 um bumps | <= 3% per rail | 2.41% VDD, 2.05% VSS at 66.0 mW | 2.41% VDD, 2.05% VSS at 66.0 mW | sign-off ir and power |
| stall and broadcast reach | every correlator within 5 advances | 9 of 9 stall copies, 7 of 7 leaves, 112 of 112 correlators, worst slack +76.6 ps | the same | `make reach` |
| pass overhead | < 34,000 cycles | 29,069 to 29,077 | 29,069 to 29,077 | bench, all runs |
| one cycle per missing beat | exactly | shown cycle for cycle; the planted two-cycle fault is caught | the same run | bench `gap_cost`, sign-off faults (1.0) |
| interrupt on abort and dropped start, INFO revision | revision 1.1 rule | not in 1.0 (INFO[11:8] reads 0) | `irq_revision` run passes; its faults (RTL and ECO script without NOT_STARTED) are caught | sign-off bench and faults |
| bit-exact results with random TVALID gaps | match the model | 11 of 11 bench runs pass, also on both netlists | 12 of 12 bench runs pass, also on both netlists | sign-off bench and gatesim |
| coverage | 90% lines and branches | 100% lines (815), 100% branches (298) | 100% lines, 100% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | pass, 3 survivors argued in tb/README.rst | pass (93.3% and 95.0%, as in 1.0) | sign-off mutants |
| scan | 8 balanced chains | 8 x 1,911 flops, all shift correctly | the same | `make scan-shift` |
| equivalence, routed netlist to RTL | netlist = RTL | proved whole by `make equiv`; sign-off equiv proved it equal to synthesis; sign-off rtl proved 15,287 of 15,303 registers against the RTL, the other 16 (`u_peak.im_cross` bits) rest on 64 random runs of 20,000 cycles | the same three results against the patched RTL (`make eco-checks` equivalence) | own equivalence, sign-off equiv and rtl |
| spare cells | well under 1% | 230 cells (0.27%) in 23 clusters | 4 of the register port's 10 used | `layout/spares.tcl`, `eco/metal_eco.tcl` |
| DRC, LVS, routing | clean | pass; flow: 0 router DRC, 0 overflow | pass; ECO route: 0 router DRC | sign-off, `make check-flow`, `make eco-check-flow` |
| hand-off views | usable at the top | abstract, SDC and Liberty read-back checks pass | the same checks pass on the 1.1 views | `make view-checks` |

Closed: everything above. Open:
- The Liberty models are pessimistic by more than 2 ps on 8 arcs, up to
  21.5 ps (setup of `s_axis_tvalid` at SS), in both releases; none is
  optimistic. The model writer slows a gate whose other input is on an
  output port's net (`s_axis_tready`, `reg_ack`), while both timers agree
  within 1 ps ([doc/integration.rst](doc/integration.rst), section
  Hand-off views). The other 32 arcs of run 08 were the router timer's
  joint timing of tied inputs, now turned off for the models.
- The SRAM views are typical only, and the GDS holds no SRAM layout.
- The functional timing of `scan_in` into SI pins stays on through the
  scan flop's unconditioned SI arc, so that figure is pessimistic (run 08
  record).
- Three mutant survivors are argued unobservable, not killed.
- The register port's spare flop is on `clk`, so a further register-port
  ECO of these releases has no spare register on `reg_clk`
  ([doc/floorplan.rst](doc/floorplan.rst), section Spare cells).

The RTL is frozen at commit 40f6844, and release 1.1 changes it only
through `eco/rtl.patch`. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Hand-off views

`make views` builds the views of release 1.1 into
`build/acq_engine/views/1.1/`, and `make views RELEASE=1.0` those of
release 1.0 into `views/1.0/`; `make view-checks` (with the same `RELEASE`)
reads them back. Chip integration starts from
[doc/integration.rst](doc/integration.rst).

| View | File | Read-back check (run 09, both releases) |
|---|---|---|
| layout | `acq_engine.gds` | sign-off drc and lvs on the same GDS |
| abstract | `acq_engine.lef` | `make check-abstract`: L outline, obstructions over the L only, capture-memory stand-in in the notch with no overlap, 8 of 8 items |
| netlist | `acq_engine.v` | equivalent to the RTL of its release (`make equiv`, `make eco-equiv`) |
| parasitics | `acq_engine.spef` | used by the two timing checks below |
| constraints | `acq_engine.func.sdc`, `acq_engine.shift.sdc` | `make check-sdc-views`: every port group within 1 ps of the project's constraints at SS and FF |
| timing models | `acq_engine_ss.lib`, `acq_engine_ff.lib` | `make check-liberty-views`: no arc optimistic by over 2 ps; 8 pessimistic by over 2 ps, up to 21.5 ps (see Status) |
| pin order | `acq_engine.pins.csv` | 116 signal pins, each on exactly one edge of the L (the script fails otherwise) |

Each check has a `-fault` twin that fails on a bad input.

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
    make eco-sim          # every bench run of revision 1.1 on the patched copy
    make eco-synth        # synthesis of the patched RTL
    make eco              # the metal-only ECO on the 1.0 database; build/acq_engine/eco
    make eco-checks       # flow report, floorplan, reach, SLVT, reset X, scan shift, equivalence of the ECO
    make views            # hand-off views of release 1.1 (RELEASE=1.0 for release 1.0)
    make view-checks      # read-back checks of the abstract, SDC and Liberty views, each also on a bad input
    make classes-6_final  # worst setup (SS) and hold (FF) endpoints by class
    make signoff          # both releases from a clean checkout: layout, own checks, ECO, whole sign-off of each

`build/` holds every result and is not committed. No sign-off item is
pending, so there is no `signoff/pending`.

## Test command

    bash .ci/run

It runs the function checks (lock, design, bench, coverage) and mutants of
the sign-off command, the revision 1.1 bench on the patched copy and the
synthesis of the patched RTL, beside synthesis and the flow at full size to
GDS. Once the layout is built it runs side by side: the floorplan check and
its failure on a bad layout, the flow report check and its failure on bad
reports, the equivalence of the routed netlist with the RTL, the early
sign-off, the sign-off command's placement, macro, grid and routing checks,
the ECO stage with its flow report and the ECO netlist's equivalence with
the patched RTL, and release 1.1's hand-off views with their read-back
checks. Release 1.0's views and the whole sign-off of either release are
left to `make views RELEASE=1.0` and `make signoff`. Each step runs at four
threads or fewer. It ends with a line `N passed, N failed`; on a clean clone of 2e4d457, with the release
run of run 09 going on beside it, it printed "16 passed, 0 failed" after
1,387 s (23 min 7 s).
