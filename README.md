# Conger-ACQ acquisition engine

The long-coherent acquisition engine of a network-assisted GNSS receiver chip. It
streams a stored 4.092 Msps snapshot from the capture memory, correlates it against
112 half-chip replicas of a GPS C/A code over up to 256 blocks of 1 ms, strips
predicted navigation bits, rotates each correlator's block sums by a second-order
phase model, and searches a 256-point fine-Doppler FFT (3.9 Hz bins) for the strongest
cell. It is one flat block, `acq_engine`, on ASAP7 at 1.47 GHz, with 16 SRAM macros on
an L-shaped floorplan around the capture memory. Release 2.0 is the same function at 128
correlators, with 18 SRAM macros on a larger L, and release 3.0 is 2.0's 1.6 GHz grade
(625 ps) on 2.0's outline and pins.

![Routed layout of the 1.6 GHz grade (release 3.0): cells coloured by unit, SRAMs in black, spare cells as black rings; the broadcast leaves stand in small fences at the band edge between each pair of SRAMs](runs/14-grade.png)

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

Releases are named by commit, with no tag. Revision 1.1 lives in `eco/` (RTL and bench
patches and the ECO stage), and `rtl/`, `tb/` and the constraints stay those of 1.0.
The 128-correlator part adds `part128/` (its correlator count as the RTL's default),
`layout/config_128.mk` and `signoff/acq_engine_128.toml`, and builds in `build/acq_engine_128`.
INFO[7:0] reads 112 or 128. The 1.6 GHz grade adds `part1600/` (an empty RTL patch: its RTL is
2.0's), `constraints/acq_engine_1600.func.sdc`, `layout/config_1600.mk` with 2.0's pin list
`layout/pins_128.csv`, and `signoff/acq_engine_128_1600.toml`, and builds in
`build/acq_engine_128_1600`. Firmware cannot tell 3.0 from 2.0 (interface specification).

## Status

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS
counts as signed off. All four releases have it, each in one `make signoff` of a fresh clone
of a8d2182, and release 3.0 also in a release run (run 16). Figures are its own unless a
command is named (with `PART=128` for 2.0 and `PART=1600` for 3.0).

| Target | Limit | 1.0 (run 08, 1c8eb75) | 1.1 (run 09, 2e4d457) | 2.0 (run 10, 1b1a13a) | 3.0 (runs 14 and 16, a8d2182) |
|---|---|---|---|---|---|
| setup at SS, 5% OCV | 680 ps (625 ps for 3.0), slack >= 0 | +19.0 ps func, +4.54 ns shift | +19.0 ps func, +4.54 ns shift | +16.3 ps func, +4.58 ns shift | +10.5 ps func at 625 ps, +4.56 ns shift |
| hold at SS, TT and FF | slack >= 0 | +8.6 ps (FF) | +8.6 ps (FF) | +7.7 ps (FF) | +8.9 ps (FF) |
| register port clock | 5 ns, asynchronous | met, crossings bounded to 680 ps | met, new INFO path +986 ps (sta) | met, crossings bounded to 680 ps | met, crossings bounded to 625 ps |
| port registers from the mean clock arrival (`make clock-6_final`) | within 30 ps | within 8.1 ps `clk`, 9.9 ps `reg_clk` | within 8.1 ps `clk`, 9.9 ps `reg_clk` | within 13.4 ps `clk`, 9.3 ps `reg_clk` | within 6.4 ps `clk`, 5.2 ps `reg_clk` |
| cells | about 85,000 | 83,900 synthesized, 83,890 routed with spares | 83,735 synthesized, none added, removed, resized or moved | 91,581 synthesized, 91,571 routed with spares (ceiling 185,000) | 93,223 synthesized, 93,213 routed with spares |
| outline, use of the L (`make check-floorplan`) | 1.0: 315.9 x 210.6 um less a 126.36 x 94.77 um notch; 2.0: 74,350 to 75,550 um2, derived at 62% | 66,529 um2, 63.6% routed | unchanged | 335.34 x 223.56 um less a 134.136 x 100.71 um notch: 74,969 um2, 63.4% routed | 2.0's outline and pins (drop-in check), 63.9% routed |
| SLVT share (`make slvt`) | <= 28% | 7.0% | 7.0% | 6.9% | 10.8% |
| static IR drop, 50 um bumps | <= 3% per rail | 2.41% VDD, 2.05% VSS at 66.0 mW | 2.41% VDD, 2.05% VSS at 66.0 mW | 2.48% VDD, 2.33% VSS at 72.4 mW | 2.69% VDD, 2.52% VSS at 78.7 mW |
| stall and broadcast reach (`make reach`) | every correlator within 5 advances | 112 of 112 correlators, +76.6 ps | 112 of 112 correlators, +76.6 ps | 128 of 128 correlators, +65.2 ps | 128 of 128 correlators, +82.6 ps, leaves 39 to 75 um from their groups |
| pass overhead | < 34,000 cycles | 29,069 to 29,077 | 29,069 to 29,077 | 33,165 to 33,172 (128 code phases) | 33,165 to 33,176 |
| one cycle per missing beat | exactly | met, planted fault caught | met | met, planted fault caught | met, planted fault caught |
| interrupt on abort and dropped start, INFO revision | revision 1.1 | not in 1.0 | met, both faults caught | met, fault caught | met, fault caught |
| bit-exact results with TVALID gaps | match the model | 11 of 11 bench runs, both netlists | 12 of 12 bench runs, both netlists | 12 of 12 bench runs, both netlists | 12 of 12 bench runs, both netlists |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants | 26 of 30, 14 of 20 | 93.3% and 95.0%, 3 survivors argued | 93.3% and 95.0%, 3 survivors argued | 93.3% and 95.0%, the same 3 survivors | 93.3% and 95.0%, the same 3 survivors |
| scan (`make scan-shift`) | 8 balanced chains | 8 x 1,911 flops | 8 x 1,911 flops | 7 x 2,078 and 1 x 2,079 flops | 7 x 2,078 and 1 x 2,079 flops, 16 lockup latches |
| routed netlist against RTL (`make equiv`) | equivalent | proved | proved against the patched RTL | proved | proved |
| spare cells | well under 1% | 230 (0.27%) in 23 clusters | 4 of them used | 250 (0.27%) in 25 clusters, port flop on `reg_clk` | 250 (0.27%) in 25 clusters, port flop on `reg_clk` |
| DRC, LVS, routing | clean | pass, 0 router DRC, 0 overflow | pass, 0 router DRC after the ECO route | pass, 0 router DRC, 0 overflow | pass, 0 router DRC, 0 overflow |
| hand-off views (`make view-checks`) | read back at the top | pass (run 09) | pass | pass | pass, no model arc pessimistic over 2 ps; drop-in on 2.0's abstract |

Closed:
- every target in the table, for all four configurations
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
- Memory in `make signoff`: three chains at four jobs peaked at 45.3 GB of the machine's
  47 GB (run 16, with both 128-correlator parts), not well under it; four chains at three
  jobs were killed by the out-of-memory handler. Lower `CHAIN_JOBS` or `CHAINS` for margin,
  at the cost of time.
- Power and IR drop rest on typical-only SRAM views, and the GDS has no SRAM layout.
- DRC samples 141 of the die's 704 windows (157 of 782 for 2.0 and 3.0).
- Eight model arcs are pessimistic by over 2 ps in 1.0 and 1.1, up to 21.5 ps
  (`s_axis_tvalid` setup), and six in 2.0, up to 38.1 ps. The grade buffers every output
  port that is read inside, and its models have none.
- The broadcast leaves sit at the front end, not beside their groups as the specification's
  pipeline table places them (in the fence in 1.0, against it in 2.0); reach is met. The
  grade places them beside their groups.
- The functional timing of `scan_in` into the SI pins is pessimistic. In the grade it kept
  hold repair from the chains that started at a `reg_clk` flop, so its chains start on a
  core-clock flop.
- Three mutant survivors are argued unobservable, not killed.
- In 1.0 and 1.1 the register port's spare flop is on `clk`, so there is no spare `reg_clk`
  register (2.0 has one).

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
On a clean clone of c3ce273 with an empty HOME it passed 30 of 30 steps in 1,164 s, beside
the end of a sign-off run (run 16).
It ends with a line `N passed, N failed`.
