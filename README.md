# Conger-ACQ acquisition engine

The long-coherent acquisition engine of a network-assisted GNSS receiver chip. It
streams a stored 4.092 Msps snapshot from the capture memory, correlates it against
112 half-chip replicas of a GPS C/A code over up to 256 blocks of 1 ms, strips
predicted navigation bits, rotates each correlator's block sums by a second-order
phase model, and searches a 256-point fine-Doppler FFT (3.9 Hz bins) for the strongest
cell. It is one flat block, `acq_engine`, on ASAP7 at 1.47 GHz, with 16 SRAM macros on
an L-shaped floorplan around the capture memory. Release 2.0 is the same function at 128
correlators, with 18 SRAM macros on a larger L, and release 3.0 is 2.0's 1.6 GHz grade
(625 ps) on 2.0's outline and pins. Releases 1.0.2 to 3.0.2 are the four with the
reset crossings between the register port and the core mended, each on its release's
outline and pins; they replace 1.0.1 to 3.0.1.

![Routed layout of the 1.6 GHz grade (release 3.0.2): cells coloured by unit, SRAMs in black, spare cells as black rings; the broadcast leaves stand in small fences at the band edge between each pair of SRAMs](runs/18-grade.png)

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
| 1.0.2, 1.1.2, 2.0.2, 3.0.2 | d1b610e | the four with the power-up of the link mended as well, so that no output is unknown in four states, laid out again on their release's pins; 1.1.2 is again a metal-only ECO of 1.0.2 | run 19 (layouts of run 18) |

Releases are named by commit, with no tag. The x.y.2 layouts are those of 3b443a1, which
`make signoff` of d1b610e rebuilt byte for byte; after 3b443a1 only the Liberty fault twin,
the ECO's planted fault, the bench's power-up watch, `make signoff`'s `SIGNOFF_FLAGS`,
documents and run records changed.
Releases x.y.1 and x.y.2 read the same INFO as x.y, and
1.0.x and 2.0.x take every pin from their release's layout (`layout/pins_112.csv`,
`layout/pins_128.csv`). Revision 1.1 lives in `eco/` (RTL and bench
patches and the ECO stage), and `rtl/`, `tb/` and the constraints are those of 1.0.2
(1.0's at 1c8eb75).
The 128-correlator part adds `part128/` (its correlator count as the RTL's default),
`layout/config_128.mk` and `signoff/acq_engine_128.toml`, and builds in `build/acq_engine_128`.
INFO[7:0] reads 112 or 128. The 1.6 GHz grade adds `part1600/` (an empty RTL patch: its RTL is
2.0's), `constraints/acq_engine_1600.func.sdc`, `layout/config_1600.mk` with 2.0's pin list
`layout/pins_128.csv`, and `signoff/acq_engine_128_1600.toml`, and builds in
`build/acq_engine_128_1600`. Firmware cannot tell 3.0 from 2.0 (interface specification).

## Status

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS
counts as signed off. Releases 1.0 to 3.0 have it (runs 08 to 16), 1.0.1 to 3.0.1
(run 17), and 1.0.2 to 3.0.2 from one `make signoff` of a clean checkout of d1b610e, which
wrote their record rows (run 19). Figures are the sign-off command's unless a command is
named (with `PART=128` for 2.0.2 and `PART=1600` for 3.0.2); those of named commands come
from run 18 on the same layouts, and reach, scan and the reset check passed again in run 19.
Earlier releases' figures are in their runs.

| Target | Limit | 1.0.2 | 1.1.2 | 2.0.2 | 3.0.2 |
|---|---|---|---|---|---|
| setup at SS, 5% OCV | 680 ps (625 ps for 3.0.2), slack >= 0 | +15.0 ps func, +4.18 ns shift | +15.0 ps func, +4.18 ns shift | +13.3 ps func, +4.18 ns shift | +17.0 ps func at 625 ps, +4.08 ns shift |
| hold at SS, TT and FF | slack >= 0 | +9.0 ps (FF) | +9.0 ps (FF) | +8.7 ps (FF) | +8.3 ps (FF) |
| register port clock | 5 ns, asynchronous | met, crossings bounded to 680 ps, reset pins to their budget plus 680 ps | met, as 1.0.2 | met, as 1.0.2 | met, crossings bounded to 625 ps, reset pins to their budget plus 625 ps |
| port registers from the mean clock arrival (`make clock-6_final`) | within 30 ps | within 9.4 ps `clk`, 3.7 ps `reg_clk` | as 1.0.2 | within 13.4 ps `clk`, 2.7 ps `reg_clk` | within 9.3 ps `clk`, 5.7 ps `reg_clk` |
| cells | about 85,000 | 83,570 synthesized, 94,260 in the routed netlist with spares | none added, removed, resized or moved (ECO log) | 91,786 synthesized (ceiling 185,000) | 93,321 synthesized |
| outline, use of the L (`make check-floorplan`) | 1.0: 315.9 x 210.6 um less a 126.36 x 94.77 um notch; 2.0: 74,350 to 75,550 um2, derived at 62% | 1.0's outline and pins, 62.3% placed | unchanged, 63.9% routed | 2.0's outline and pins, 61.9% placed | 2.0's outline and pins, 62.2% placed |
| SLVT share (`make slvt`) | <= 28% | 6.1% | 6.1% | 9.3% | 17.9% |
| static IR drop, 50 um bumps | <= 3% per rail | 2.44% VDD, 2.06% VSS at 65.9 mW | 2.44% VDD, 2.06% VSS at 65.9 mW | 2.55% VDD, 2.40% VSS at 73.6 mW | 2.68% VDD, 2.52% VSS at 80.6 mW |
| stall and broadcast reach (`make reach`) | every correlator within 5 advances | 112 of 112 correlators, +84.5 ps | 112 of 112 correlators, +84.5 ps | 128 of 128 correlators, +90.7 ps | 128 of 128 correlators, +88.4 ps |
| pass overhead | < 34,000 cycles | 29,069 to 29,075 (bench), 29,076 (sign-off) | as 1.0.2 in the bench | 33,165 to 33,171 (bench), 33,172 (sign-off) | 33,165 to 33,171 (bench), 33,169 (sign-off) |
| one cycle per missing beat | exactly | met, planted fault caught | met in the bench (its planted fault is run on 1.0.2) | met, planted fault caught | met, planted fault caught |
| interrupt on abort and dropped start, INFO revision | revision 1.1 | not in 1.0.2 | met, both planted faults caught | met, fault caught | met, fault caught |
| reset crossings and power-up (`reset_crossings` run, four-state reset check) | every reset length and order, outputs known | met | met | met | met |
| bit-exact results with TVALID gaps | match the model | 12 of 12 bench runs, both netlists | 12 of 12 bench runs, both netlists | 12 of 12 bench runs, both netlists | 12 of 12 bench runs, both netlists |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants | 26 of 30, 14 of 20 | 93.3% and 95.0%, the same 3 survivors argued | 93.3% and 95.0%, the same 3 survivors argued | 93.3% and 95.0%, the same 3 survivors argued | 93.3% and 95.0%, the same 3 survivors argued |
| scan (`make scan-shift`) | 8 balanced chains | 4 x 1,912 and 4 x 1,913 flops | as 1.0.2 | 8 x 2,080 flops | 8 x 2,080 flops |
| routed netlist against RTL (`make equiv`) | equivalent | proved | proved against the patched RTL | proved | proved |
| spare cells | well under 1% | 230 in 23 clusters | 6 of them used | 250 in 25 clusters, port flop on `reg_clk` | 250 in 25 clusters, port flop on `reg_clk` |
| DRC, LVS, routing | clean | pass, 0 router DRC, 0 overflow | pass, 0 router DRC after the ECO route | pass, 0 router DRC, 0 overflow | pass, 0 router DRC, 0 overflow |
| hand-off views (`make view-checks`) | read back at the top | pass, 4 model arcs pessimistic over 2 ps, up to 26.8 ps | pass, 4 pessimistic, up to 26.8 ps | pass, 8 pessimistic, up to 31.0 ps | pass, none pessimistic; drop-in on 2.0.2's abstract |

Closed:
- every target in the table for 1.0 to 3.0 (runs 08 to 16) and for 1.0.1 to 3.0.1 (run 17),
  a `--record` and a `--release` run of each; for 1.0.2 to 3.0.2 one `make signoff` of a
  fresh clone of d1b610e with `SIGNOFF_FLAGS=--record`: SIGNOFF PASS for all four, the four
  DEFs byte for byte those of run 18, the record rows rewritten unchanged; its lock check
  had no locked copy beside the clone (N/A) and passed when run apart on it (run 19)
- the reset crossings between the register port and the core: a core reset of any length
  from four cycles is seen by the port, a dropped start never runs, both resets in either
  order start nothing, and a port reset counts no dropped start twice (run 17); at power-up
  in either order, and with either clock slow, every output and STATUS bit is known in four
  states, a START runs with `s_axis_tready` and `reg_irq` known, and a port reset alone
  leaves BUSY and CORE_READY as they were; the four-state check's new engines fail on the
  netlists before the mend and pass on the RTL and every routed netlist (run 18)
- the hand-off views of 1.0.2 to 3.0.2, written from the build of that `make signoff` and
  read back on it (run 19); their timing models keep the capture clock's tree delay in the
  setup of both reset pins into the other domain, which the constraints bound ignoring clock
  latency, and the view check compares those arcs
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
- No `--release` run of an x.y.2 release has finished: those of 2.0.2 and 3.0.2 were stopped
  after 83 minutes, with every check that had ended passing (run 18), and none ran since.
- Memory: three sign-off runs at four jobs peaked at 43.4 GB of the machine's 47 GB, and
  four runs beside CI were killed by the out-of-memory handler (run 17); three chains of
  `make signoff` peaked at 45.3 GB (run 16), and at 44.0 GB with the views' checks beside
  them (run 19). Lower `CHAIN_JOBS` or `CHAINS` for margin, at the cost of time.
- Power and IR drop rest on typical-only SRAM views, and the GDS has no SRAM layout.
- DRC samples 141 of the die's 704 windows (157 of 782 for 2.0 and 3.0).
- Model arcs pessimistic by over 2 ps (none optimistic): four in 1.0.2 and 1.1.2, up to
  26.8 ps, eight in 2.0.2, up to 31.0 ps (`s_axis_tvalid`, `reg_req` and `reg_we` setup),
  none in 3.0.2 (run 18).
- The broadcast leaves sit at the front end, not beside their groups as the specification's
  pipeline table places them (in the fence in 1.x, against it in 2.x); reach is met. The
  grade places them beside their groups.
- The functional timing of `scan_in` into the SI pins is pessimistic. It kept hold repair
  from chains that started at a `reg_clk` flop, so every configuration's chains now start on
  a core-clock flop.
- The two-state bench (locked) judges only the last of its back-to-back STATUS reads after a
  port reset in `port_reset_again`, so it passed a first read of 0 there; the four-state
  check's `port_alone` engine covers the first reads (run 18).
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
four jobs (`CHAIN_JOBS`); `SIGNOFF_FLAGS=--record` writes each configuration's record rows.
On a fresh clone of d1b610e it took 175 min on 15 cores, and memory peaked at 44.0 GB of
47 GB with the views written and checked beside it (run 19); lower `CHAIN_JOBS` or `CHAINS`
on a smaller machine.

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
On a clean clone of d1b610e with an empty HOME it passed 30 of 30 steps in 802 s, beside
1.0.2's sign-off, and built the four DEFs byte for byte as the releases' (run 19).
It ends with a line `N passed, N failed`.
