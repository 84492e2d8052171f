# Conger-ACQ acquisition engine

The long-coherent acquisition engine of a network-assisted GNSS receiver chip. It
streams a stored 4.092 Msps snapshot from the capture memory, correlates it against
112 half-chip replicas of a GPS C/A code over up to 256 blocks of 1 ms, strips
predicted navigation bits, rotates each correlator's block sums by a second-order
phase model, and searches a 256-point fine-Doppler FFT (3.9 Hz bins) for the strongest
cell. It is one flat block, `acq_engine`, on ASAP7 at 1.47 GHz, with 16 SRAM macros on
an L-shaped floorplan around the capture memory. Release 2.0 is the same function at 128
correlators, with 18 SRAM macros on a larger L.

![Routed layout of revision 1.1: cells coloured by unit, spare cells as black rings, the four spare cells of the ECO as red rings](runs/09-release-1.1.png)

The [specification](doc/specification.rst), [interface specification](doc/interface.rst),
[floorplan](doc/floorplan.rst), [floorplan of the 128-correlator part](doc/floorplan_128.rst)
and [design review](doc/design_review.rst) describe the design,
the [integration notes](doc/integration.rst) its use in a chip, and [runs/](runs/README.rst) the runs.

## Releases

| Release | Commit | Contents | Signed off in |
|---|---|---|---|
| 1.0 | 1c8eb75 | the design as frozen at RTL freeze (commit 40f6844) | run 08 |
| 1.1 | 2e4d457 | a metal-only ECO of the 1.0 routed database: ABORTED and NOT_STARTED raise `reg_irq`, INFO[11:8] reads the revision | run 09 |
| 2.0 | 1b1a13a | the 1.1 function at 128 correlators on its own layout (`PART=128`) | run 10 |

Releases are named by commit, with no tag. Revision 1.1 lives in `eco/` (RTL and bench
patches and the ECO stage), and `rtl/`, `tb/` and the constraints stay those of 1.0.
The 128-correlator part adds `part128/` (its correlator count as the RTL's default),
`layout/config_128.mk` and `signoff/acq_engine_128.toml`, and builds in `build/acq_engine_128`.
INFO[7:0] reads 112 or 128.

## Status

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS
counts as signed off. All three releases have it. Figures are its own unless a command is
named (with `PART=128` for 2.0).

| Target | Limit | 1.0 (run 08, 1c8eb75) | 1.1 (run 09, 2e4d457) | 2.0 (run 10, 1b1a13a) |
|---|---|---|---|---|
| setup at SS, 5% OCV | 680 ps, slack >= 0 | +19.0 ps func, +4.54 ns shift | +19.0 ps func, +4.54 ns shift | +16.3 ps func, +4.58 ns shift |
| hold at SS, TT and FF | slack >= 0 | +8.6 ps (FF) | +8.6 ps (FF) | +7.7 ps (FF) |
| register port clock | 5 ns, asynchronous | met, crossings bounded to 680 ps | met, new INFO path +986 ps (sta) | met, crossings bounded to 680 ps |
| port registers from the mean clock arrival (`make clock-6_final`) | within 30 ps | within 8.1 ps `clk`, 9.9 ps `reg_clk` | within 8.1 ps `clk`, 9.9 ps `reg_clk` | within 13.4 ps `clk`, 9.3 ps `reg_clk` |
| cells | about 85,000 | 83,900 synthesized, 83,890 routed with spares | 83,735 synthesized, none added, removed, resized or moved | 91,581 synthesized, 91,571 routed with spares (ceiling 185,000) |
| outline, use of the L (`make check-floorplan`) | 1.0: 315.9 x 210.6 um less a 126.36 x 94.77 um notch; 2.0: 74,350 to 75,550 um2, derived at 62% | 66,529 um2, 63.6% routed | unchanged | 335.34 x 223.56 um less a 134.136 x 100.71 um notch: 74,969 um2, 63.4% routed |
| SLVT share (`make slvt`) | <= 28% | 7.0% | 7.0% | 6.9% |
| static IR drop, 50 um bumps | <= 3% per rail | 2.41% VDD, 2.05% VSS at 66.0 mW | 2.41% VDD, 2.05% VSS at 66.0 mW | 2.48% VDD, 2.33% VSS at 72.4 mW |
| stall and broadcast reach (`make reach`) | every correlator within 5 advances | 112 of 112 correlators, +76.6 ps | 112 of 112 correlators, +76.6 ps | 128 of 128 correlators, +65.2 ps |
| pass overhead | < 34,000 cycles | 29,069 to 29,077 | 29,069 to 29,077 | 33,165 to 33,172 (128 code phases) |
| one cycle per missing beat | exactly | met, planted fault caught | met | met, planted fault caught |
| interrupt on abort and dropped start, INFO revision | revision 1.1 | not in 1.0 | met, both faults caught | met, fault caught |
| bit-exact results with TVALID gaps | match the model | 11 of 11 bench runs, both netlists | 12 of 12 bench runs, both netlists | 12 of 12 bench runs, both netlists |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants | 26 of 30, 14 of 20 | 93.3% and 95.0%, 3 survivors argued | 93.3% and 95.0%, 3 survivors argued | 93.3% and 95.0%, the same 3 survivors |
| scan (`make scan-shift`) | 8 balanced chains | 8 x 1,911 flops | 8 x 1,911 flops | 7 x 2,078 and 1 x 2,079 flops |
| routed netlist against RTL (`make equiv`) | equivalent | proved | proved against the patched RTL | proved |
| spare cells | well under 1% | 230 (0.27%) in 23 clusters | 4 of them used | 250 (0.27%) in 25 clusters, port flop on `reg_clk` |
| DRC, LVS, routing | clean | pass, 0 router DRC, 0 overflow | pass, 0 router DRC after the ECO route | pass, 0 router DRC, 0 overflow |
| hand-off views (`make view-checks`) | read back at the top | pass (run 09) | pass | pass |

Closed:
- every target in the table, for all three releases
- the revision 1.1 rules, in the bench and on the ECO netlist
- the 128-correlator part: plan and its review, layout, own checks, views
- one `make signoff` of a fresh clone passed all three configurations, with the three
  DEFs byte for byte those of the releases: b70085d in 115 min, and 81bbb5a (four jobs
  a chain, peak memory 35.8 GB) in 143 min (run 10)

Open:
- Power and IR drop rest on typical-only SRAM views, and the GDS has no SRAM layout.
- DRC samples 141 of the die's 704 windows (157 of 782 for 2.0).
- Eight model arcs are pessimistic by over 2 ps, up to 21.5 ps (`s_axis_tvalid` setup),
  and six in 2.0, up to 38.1 ps.
- The broadcast leaves sit at the front end, not beside their groups as the specification's
  pipeline table places them (in the fence in 1.0, against it in 2.0); reach is met.
- The functional timing of `scan_in` into the SI pins is pessimistic.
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
    make signoff          # all three releases from a clean checkout, own checks and whole sign-off

`make signoff` took 143 min and up to 35.8 GB on 15 cores (run 10); `CHAIN_JOBS` (default 4)
sets the jobs of each of its three sign-off runs.

`PART=128` on any of these (except `eco`) works on the 128-correlator part of release 2.0,
in `build/acq_engine_128`.

## Test command

    bash .ci/run

It runs the sign-off command's function checks and mutants, the layout to GDS with its
checks, the revision 1.1 bench, ECO stage, equivalence and views, and the 128-correlator
part's bench, synthesis, layout to GDS, flow report and equivalence. Release 1.0's
views, the part's other own checks and views, and the whole sign-off are left to
`make views RELEASE=1.0`, `make PART=128 part-checks views view-checks` and `make signoff`.
It ends with a line `N passed, N failed`.
