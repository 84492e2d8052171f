# Conger-ACQ acquisition engine

The long-coherent acquisition engine of a network-assisted GNSS receiver chip. It
streams a stored 4.092 Msps snapshot from the capture memory, correlates it against
112 half-chip replicas of a GPS C/A code over up to 256 blocks of 1 ms, strips
predicted navigation bits, rotates each correlator's block sums by a second-order
phase model, and searches a 256-point fine-Doppler FFT (3.9 Hz bins) for the strongest
cell. It is one flat block, `acq_engine`, on ASAP7 at 1.47 GHz, with 16 SRAM macros on
an L-shaped floorplan around the capture memory. Release 2.0 is the same function at 128
correlators, with 18 SRAM macros on a larger L, and release 3.0 is 2.0's 1.6 GHz grade
(625 ps) on 2.0's outline and pins. Releases 1.0.1 to 3.0.1 are the four with the
reset crossings between the register port and the core mended, each on its release's
outline and pins.

![Routed layout of the 1.6 GHz grade (release 3.0.1): cells coloured by unit, SRAMs in black, spare cells as black rings; the broadcast leaves stand in small fences at the band edge between each pair of SRAMs](runs/17-grade.png)

The [specification](doc/specification.rst), [interface specification](doc/interface.rst),
[floorplan](doc/floorplan.rst), [floorplan of the 128-correlator part](doc/floorplan_128.rst),
[plan of the 1.6 GHz grade](doc/plan_1600.rst) and [design review](doc/design_review.rst) describe the design,
the [integration notes](doc/integration.rst) its use in a chip, and [runs/](runs/README.rst) the runs.

## Releases

| Release | Commit | Contents | Signed off in |
|---|---|---|---|
| 1.0 | 1c8eb75 | the design as frozen at RTL freeze (commit 40f6844) | run 08 |
| 1.1 | 2e4d457 | a metal-only ECO of the 1.0 routed database: ABORTED and NOT_STARTED raise `reg_irq`, INFO[11:8] reads the revision | run 09 |
| 2.0 | 1b1a13a | the 1.1 function at 128 correlators on its own layout (`PART=128`) | run 10 |
| 3.0 | a8d2182 | 2.0's function at 625 ps (`PART=1600`), dropping into 2.0's outline and pins | run 16 (layout of run 14) |
| 1.0.1, 1.1.1, 2.0.1, 3.0.1 | 13b572a | the four above with the reset crossings mended, laid out again on their release's pins; 1.1.1 is again a metal-only ECO of 1.0.1 | run 17 |

Releases are named by commit, with no tag. The x.y.1 layouts and sign-off runs are those of
d2173fd; up to 13b572a only the writer and the check of the timing models and the run
records changed. Releases x.y.1 read the same INFO as x.y, and
1.0.1 and 2.0.1 take every pin from their release's layout (`layout/pins_112.csv`,
`layout/pins_128.csv`). Revision 1.1 lives in `eco/` (RTL and bench
patches and the ECO stage), and `rtl/`, `tb/` and the constraints are those of 1.0.1
(1.0's at 1c8eb75).
The 128-correlator part adds `part128/` (its correlator count as the RTL's default),
`layout/config_128.mk` and `signoff/acq_engine_128.toml`, and builds in `build/acq_engine_128`.
INFO[7:0] reads 112 or 128. The 1.6 GHz grade adds `part1600/` (an empty RTL patch: its RTL is
2.0's), `constraints/acq_engine_1600.func.sdc`, `layout/config_1600.mk` with 2.0's pin list
`layout/pins_128.csv`, and `signoff/acq_engine_128_1600.toml`, and builds in
`build/acq_engine_128_1600`. Firmware cannot tell 3.0 from 2.0 (interface specification).

## Status

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS
counts as signed off. Releases 1.0 to 3.0 have it (runs 08 to 16), and so have their
mended releases 1.0.1 to 3.0.1, from `--record` and `--release` runs on the working build
(run 17). Figures are its
own unless a command is named (with `PART=128` for 2.0.1 and `PART=1600` for 3.0.1); earlier releases' figures are
in their runs.

| Target | Limit | 1.0.1 (run 17) | 1.1.1 (run 17) | 2.0.1 (run 17) | 3.0.1 (run 17) |
|---|---|---|---|---|---|
| setup at SS, 5% OCV | 680 ps (625 ps for 3.0.1), slack >= 0 | +22.5 ps func, +4.19 ns shift | +22.5 ps func, +4.19 ns shift | +15.5 ps func, +4.15 ns shift | +21.5 ps func at 625 ps, +4.16 ns shift |
| hold at SS, TT and FF | slack >= 0 | +7.9 ps (FF) | +7.9 ps (FF) | +7.9 ps (FF) | +8.1 ps (FF) |
| register port clock | 5 ns, asynchronous | met, crossings bounded to 680 ps | met, as 1.0.1 | met, crossings bounded to 680 ps | met, crossings bounded to 625 ps |
| port registers from the mean clock arrival (`make clock-6_final`) | within 30 ps | within 7.7 ps `clk`, 6.6 ps `reg_clk` | as 1.0.1 | within 10.1 ps `clk`, 5.0 ps `reg_clk` | within 15.3 ps `clk`, 4.1 ps `reg_clk` |
| cells | about 85,000 | 83,796 synthesized, 93,455 placed with spares and taps | none added, removed, resized or moved (ECO log) | 91,589 synthesized, 103,636 placed with spares and taps (ceiling 185,000) | 93,170 synthesized, 106,821 placed with spares and taps |
| outline, use of the L (`make check-floorplan`) | 1.0: 315.9 x 210.6 um less a 126.36 x 94.77 um notch; 2.0: 74,350 to 75,550 um2, derived at 62% | 1.0's outline and pins, 62.3% placed | unchanged, 63.9% routed | 2.0's outline and pins, 61.9% placed | 2.0's outline and pins, 62.2% placed |
| SLVT share (`make slvt`) | <= 28% | 12.7% | 12.7% | 12.9% | 16.4% |
| static IR drop, 50 um bumps | <= 3% per rail | 2.44% VDD, 2.08% VSS at 67.2 mW | 2.44% VDD, 2.08% VSS at 67.2 mW | 2.50% VDD, 2.34% VSS at 72.7 mW | 2.71% VDD, 2.54% VSS at 80.3 mW |
| stall and broadcast reach (`make reach`) | every correlator within 5 advances | 112 of 112 correlators, +81.6 ps | 112 of 112 correlators, +81.6 ps | 128 of 128 correlators, +87.5 ps | 128 of 128 correlators, +99.2 ps |
| pass overhead | < 34,000 cycles | 29,070 to 29,077 | 29,070 to 29,077 | 33,166 to 33,172 | 33,169 to 33,176 |
| one cycle per missing beat | exactly | met, planted fault caught | met in the bench (its planted fault is run on 1.0.1) | met, planted fault caught | met, planted fault caught |
| interrupt on abort and dropped start, INFO revision | revision 1.1 | not in 1.0.1 | met, both planted faults caught | met, fault caught | met, fault caught |
| reset crossings (`reset_crossings` run, four-state reset check) | every reset length and order | met | met | met | met |
| bit-exact results with TVALID gaps | match the model | 12 of 12 bench runs, both netlists | 12 of 12 bench runs, both netlists | 12 of 12 bench runs, both netlists | 12 of 12 bench runs, both netlists |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants | 26 of 30, 14 of 20 | 93.3% and 95.0%, the same 3 survivors argued | 93.3% and 95.0%, the same 3 survivors argued | 93.3% and 95.0%, the same 3 survivors argued | 93.3% and 95.0%, the same 3 survivors argued |
| scan (`make scan-shift`) | 8 balanced chains | 4 x 1,912 and 4 x 1,913 flops | as 1.0.1 | 4 x 2,079 and 4 x 2,080 flops | 4 x 2,079 and 4 x 2,080 flops |
| routed netlist against RTL (`make equiv`) | equivalent | proved | proved against the patched RTL | proved | proved |
| spare cells | well under 1% | 230 in 23 clusters | 7 of them used | 250 in 25 clusters, port flop on `reg_clk` | 250 in 25 clusters, port flop on `reg_clk` |
| DRC, LVS, routing | clean | pass, 0 router DRC, 0 overflow | pass, 0 router DRC after the ECO route | pass, 0 router DRC, 0 overflow | pass, 0 router DRC, 0 overflow |
| hand-off views (`make view-checks`) | read back at the top | pass, 6 model arcs pessimistic over 2 ps, up to 29.1 ps | pass, 4 pessimistic, up to 29.1 ps | pass, 4 pessimistic, up to 30.6 ps | pass, none pessimistic; drop-in on 2.0.1's abstract |

Closed:
- every target in the table for 1.0 to 3.0 (runs 08 to 16), and for 1.0.1 to 3.0.1 (run 17):
  a `--record` and a `--release` run of each passed on the working build
- the reset crossings between the register port and the core: a core reset of any length
  from four cycles is seen by the port, a dropped start never runs, both resets in either
  order start nothing, and a port reset counts no dropped start twice; the `reset_crossings`
  bench run and the four-state check fail on the RTL before the mend and pass after it, in
  every configuration (run 17)
- the hand-off views of 1.0.1 to 3.0.1, written and read back; their timing models keep the
  core clock's tree delay in the setup of `reg_rst_n` to `clk`, which the constraints bound
  ignoring clock latency, and the view check compares those arcs (run 17)
- the revision 1.1 rules, in the bench and on the ECO netlist
- the 128-correlator part: plan and its review, layout, own checks, views
- the 1.6 GHz grade: plan and its review (rows G1 to G9), layout on 2.0's outline and pins
  (drop-in check of the abstract), own checks, views, a whole sign-off with the record rows
  (run 14); CI lays it out and checks it
- release 3.0: one `make signoff` of a fresh clone of a8d2182 passed all four configurations,
  with the DEFs of 1.0, 1.1 and 2.0 byte for byte those of the releases, then
  `signoff run --release` on `acq_engine_128_1600` and the grade's views and view checks
  passed on that build (run 16); an earlier `make signoff` of c419a73 passed too (run 15)

Open:
- No `make signoff` of a fresh clone has run for releases 1.0.1 to 3.0.1; their sign-off
  runs used the working build, whose four DEFs a clean clone in CI built byte for byte.
- Memory: three sign-off runs at four jobs peaked at 43.4 GB of the machine's 47 GB, and
  four runs beside CI were killed by the out-of-memory handler (run 17); three chains of
  `make signoff` peaked at 45.3 GB (run 16). Lower `CHAIN_JOBS` or `CHAINS` for margin, at
  the cost of time.
- Power and IR drop rest on typical-only SRAM views, and the GDS has no SRAM layout.
- DRC samples 141 of the die's 704 windows (157 of 782 for 2.0 and 3.0).
- Model arcs pessimistic by over 2 ps (none optimistic): six in 1.0.1, four in 1.1.1 and
  2.0.1, up to 30.6 ps (`s_axis_tvalid` setup), none in 3.0.1 (run 17).
- The broadcast leaves sit at the front end, not beside their groups as the specification's
  pipeline table places them (in the fence in 1.x, against it in 2.x); reach is met. The
  grade places them beside their groups.
- The functional timing of `scan_in` into the SI pins is pessimistic. It kept hold repair
  from chains that started at a `reg_clk` flop, so every configuration's chains now start on
  a core-clock flop.
- The SLVT share rose in 1.0.1 and 2.0.1 (12.7% and 12.9%, from 7.0% and 6.9%; limit
  28%). Trial layouts tie it to the placement of the mended netlist, which leaves twice as
  many failing paths after CTS (the worst far from the changed logic) for repair to mend by VT
  swaps, not to the fixed pins, scan ends or the new bound (run 17). It was not lowered.
- Three mutant survivors are argued unobservable, not killed.
- In 1.x the register port's spare flop is on `clk`, so there is no spare `reg_clk`
  register (2.x has one).

## Building

The project needs the machine's `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, and the tools in [tools/README.rst](tools/README.rst), which gives
their versions and the step each runs. Results go to `build/`, which is not committed.

    make synth            # synthesis, cells by unit
    make final            # floorplan to GDS in build/acq_engine/final
    make checks CHECK_STAGE=6_final   # reach, SLVT, reset X, scan shift, equivalence
    make sim              # every bench run (eco-sim for revision 1.1)
    make eco              # metal-only ECO on the 1.0 database, checked by eco-checks
    make views            # hand-off views of 1.1 (RELEASE=1.0 for 1.0), read back by view-checks
    make signoff          # all four configurations from a clean checkout, own checks and whole sign-off

`make signoff` runs four chains, at most three at a time (`CHAINS`), each sign-off run at
four jobs (`CHAIN_JOBS`). On a fresh clone of a8d2182 it took 267 min on 15 cores, and memory
peaked at 45.3 GB of 47 GB (run 16); lower `CHAIN_JOBS` or `CHAINS` on a smaller machine.

`PART=128` on any of these (except `eco`) works on the 128-correlator part of release 2.0,
in `build/acq_engine_128`, and `PART=1600` on its 1.6 GHz grade (release 3.0), in
`build/acq_engine_128_1600`. The grade's `view-checks` compare its abstract with 2.0's,
which `make PART=128 views` writes.

## Test command

    bash .ci/run

It runs the sign-off command's function checks and mutants, the layout to GDS with its
checks, the revision 1.1 bench, ECO stage, equivalence and views, and for the 128-correlator
part and its 1.6 GHz grade the bench, synthesis, layout to GDS, flow report, equivalence,
floorplan and scan check and early sign-off. Release 1.0's views, the two parts' other own
checks and views, and the whole sign-off are left to `make views RELEASE=1.0`,
`make PART=128 part-checks views view-checks`, the same with `PART=1600`, and `make signoff`.
On a clean clone of b3f4da4 with an empty HOME it passed 30 of 30 steps in 768 s, beside
two sign-off runs (run 17).
It ends with a line `N passed, N failed`.
