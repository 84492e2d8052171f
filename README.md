# Conger-ACQ acquisition engine

The long-coherent acquisition engine of a network-assisted GNSS receiver chip.
It streams a stored 4.092 Msps snapshot from the capture memory, correlates it
against 112 half-chip replicas of a GPS C/A code over up to 256 blocks of
1 ms, strips predicted navigation bits, rotates each correlator's block sums
by a second-order phase model, and searches a 256-point fine-Doppler FFT
(3.9 Hz bins) for the strongest cell. It is one flat block, `acq_engine`, on
ASAP7 at 1.47 GHz, with 16 SRAM macros on an L-shaped floorplan around the
capture memory.

![Placed layout](runs/03-placement.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the floorplan in
[doc/floorplan.rst](doc/floorplan.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/README.rst).

## Status

Figures are from commit 359b8f3 unless a row says otherwise. The design is
placed, not routed, and is **not signed off**.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock at SS, 5% OCV | 680 ps, slack >= 0 | -17.2 ps WNS, -83.9 ps TNS after placement | run 02 |
| hold at SS and FF | >= 0 | not measured yet (no clock tree) | |
| cells | about 85,000 | 84,880 synthesized at 112 correlators | run 01 |
| utilization of the L | 62% | 62.1% placed | run 02 |
| SLVT share | <= 28% | 7.5% synthesized (at 128) | run 01 |
| pass overhead | < 34,000 cycles | 29,070 to 29,076 | bench, all runs |
| bit-exact results with random TVALID gaps | match the model | 9 of 9 bench runs pass | `make sim` |
| mutants | 26 of 30, 14 of 20 | pass, 6 survivors listed in tb/README.rst | `make mutants` |
| static IR drop | <= 3% per rail | not measured yet | |
| sign-off | SIGNOFF PASS | function checks, early sign-off only | |

Closed: specification, model, RTL at full size, bench, constraints by mode,
synthesis, floorplan and placement at 680 ps within 34 ps. Open: clock tree,
routing, GDS, the whole sign-off run, hold, power and drop.

## Building

The project needs the sign-off command `signoff` (installed on the machine,
never copied here), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, and the tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

    make synth            # netlist and cells by unit
    make place            # floorplan and placement, saved per stage
    make check-floorplan  # floorplan and scan targets of the placed design
    make early            # sign-off of constraints and taps on the placed DEF
    make sim              # every bench run, side by side
    make function         # sign-off: lock, design, bench
    make mutants          # sign-off: mutants

`build/` holds every result and is not committed.

## Test command

    bash .ci/run

It runs the function checks and mutants of the sign-off command, the flow at
full size through placement, the floorplan check and its failure on a bad
layout, and the early sign-off, and ends with a line `N passed, N failed`.
