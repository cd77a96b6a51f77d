# Pregel-DEMOD

Pregel-DEMOD is a 4x4 MIMO-OFDM soft-output demodulator for 160 MHz Wi-Fi
capture, in ASAP7 at 1.0625 GHz (941 ps). It factors each tone's channel
estimate once per packet (QR engine), rotates every received vector, runs a
K-best tree search and sends max-log soft bits for BPSK to 1024-QAM and one to
four streams, in tone order, at one tone every 4 cycles. It is one top level,
`pregel_demod`, with one hardened QR engine (`qr_engine`, `u_qr`) and four
copies of a hardened detector lane (`detector_lane`, `u_lane0` to `u_lane3`),
38 SRAM macros in all.

**The design is not signed off.** The QR engine is routed to GDS and its
sign-off run passes DRC, LVS, IR drop, power and hold, but misses setup by
8.7 ps and fails its gate-level simulation at power-up. The lane is 27% over its cell ceiling, misses placed
setup by 283 ps and still overflows its global route. The top is taken
through its H-tree, clock tree and global route on stand-in partition views
only. The table below and `signoff/pending` say what is open.

![Top level placed on interim partition views](doc/images/pregel_demod_placed.png)

The top level placed at SS on interim views of the partitions (run
`pregel_demod_place`): lanes in the quadrants (blue), the symbol buffer's six
SRAMs in the north of the spine (orange), the QR engine in its centre, top
logic in green. Figures from this picture are estimates.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, cycles per output tone | at most 4.0 | 4.000 | bench `workload` on the shared-unit lane, 03389e1 |
| lane rate, `N` = 234 | 16 ceil(N/4)/N = 4.03 | 4.034 | bench `n234` at 1dfabb3 |
| testbench, 12 runs | BENCH PASS each | 12 of 12 | `tests/bench/run.sh` at 03389e1 |
| four-state reset simulation | no control output unknown after reset | 8 of 8 groups | `tests/reset4/run.sh` at 03389e1 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (three survivors, see the verification chapter) | signoff `mutants` at ab7e34d |
| coverage, lines and branches | 90% each | lane 100 / 99.6%, QR engine 99.5 / 99.1%, top 99.9 / 99.5% | signoff `coverage`, run `own_checks_placed` |
| survivor count K | 4 to 12, nearest the planned lane size | 4 (rate 16 cycles a tone only at K = 4, open) | lane size script, see the specification |
| lane cells | ceiling 46,000 (planned 23,000) | 54,753 logic cells, 58,864 with buffers (open) | signoff `size` at 95acb03 |
| QR engine cells | ceiling 42,000 (planned 21,000) | 40,019 | signoff `size` at 2df1b31 |
| top cells | ceiling 20,000 (planned 10,000) | 16,964 | run `pregel_demod_synth_1` |
| placed setup, lane | WNS no worse than -47 ps | -282.7 ps (open), utilization 54.2% | run `detector_lane_place_8` |
| lane global route (review R1) | no overflow | 70 on M2 beside column 3 (open) | run `detector_lane_groute_8` |
| placed setup, QR engine | WNS no worse than -47 ps | -26.3 ps, utilization 58.3% | run `qr_engine_place_12` |
| placed setup, top | WNS no worse than -47 ps | -22.4 ps (estimate, interim views) | run `pregel_demod_place_shared` at d262415 |
| routed setup at SS, QR engine | met | -8.7 ps, 6 of 18,001 endpoints (open) | runs `qr_engine_route_2`, `qr_engine_signoff_2` |
| routed hold at SS and FF, QR engine | met | +27.9 ps at SS, +6.0 ps at FF | run `qr_engine_route_2` |
| DRC and LVS, QR engine | clean | 0 router markers; signoff DRC and LVS pass | runs `qr_engine_route_2`, `qr_engine_signoff_2` |
| H-tree tap arrivals | within 20 ps at SS | 3.4 ps at SS, 0.9 at TT, 2.5 at FF (estimate, stand-in views) | run `pregel_demod_cts_1` |
| pin to tap | at most 200 ps | 242 to 262 ps at SS over the H-tree cell choices tried (open, estimate) | runs `pregel_demod_cts_1`, `pregel_demod_cts_2` |
| insertion below a tap | 300 ps target at SS, sinks within 25 ps | QR engine 272.8 ps mean, sinks 260.9 to 283.1, skew 22.3 ps (open); top 455 ps (open, estimate) | runs `qr_engine_route_2`, `pregel_demod_cts_2` |
| top global route | no overflow | 0 overflow, WNS -189.8 ps, hold +10.1 ps (estimate, stand-in views); detailed route's first pass fits in 9.7 GB after thinning the rails' V1 arrays, not finished (open) | runs `pregel_demod_groute_2`, `pregel_demod_route_6` |
| hold buffers | under 10% of cell area | QR engine 1.73% | run `qr_engine_route_2` |
| SLVT share | at most 25% of cells | QR engine 1.7% routed; whole design 0.8% placed (estimate) | runs `qr_engine_route_2`, `own_checks_placed` |
| utilization | lanes 54%, QR engine 58% | lane 54.2% placed; QR engine 58.3% placed, 60.7% routed | runs `detector_lane_place_8`, `qr_engine_place_12`, `qr_engine_route_2` |
| idle power | at most 15% of full load | 0.8% (registers and clock 9.5%), placed estimate from RTL activity | run `own_checks_placed` |
| static IR drop | 0.8% in a partition, 1.2% at the top | QR engine passes its 0.8%; top 1.34% VDD before the clock tree (open, estimate) | runs `qr_engine_signoff_2`, `pregel_demod_place` |
| die ratio | near 1.3:1 | 1.11 (465.8 x 420.1 um, open) | run `pregel_demod_place` at 119dca9 |
| channels | at most 12 um | 11.91 um at most at the top; lane pin channels 10.06 um | runs `pregel_demod_place`, `detector_lane_place_8` |
| scan shift | every chain shifts | 4 chains in each partition pass on placed netlists; the top's own 4 chains are not stitched yet (open) | run `own_checks_placed` |
| flat timing across the levels | setup at SS, hold at SS and FF | placed estimate only (open) | run `own_checks_placed` |

Figures of the top rest on stand-in or interim views of the partitions and
on the typical-only SRAM models, so they are estimates. The own scripts'
figures above were taken on placed databases (`OWN_STAGE=placed`), since no
level other than the QR engine has a routed database yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `qr_engine/`, `detector_lane/`, and the SRAM, clock-gate and synchronizer wrappers in `common/` |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | testbench run script, cases written by the model, unit benches, simulation models of the kit's SRAMs and cells, the four-state reset simulation |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD stage scripts: `common/` for the partitions, `pregel_demod/` for the top |
| `mk/` | make fragments by subject |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | design description generator, floorplan check, layout picture, and the own sign-off scripts (scan shift, flat timing, clock skew and insertion, hold-buffer and SLVT shares, power, utilization and channels, coverage) |
| `doc/` | specification (reStructuredText) |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs the installed tools of the machine image: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. `.ci/run` installs
the Debian packages it needs.

## Commands

The test command is `make ci`. It runs the model's self-checks, checks that
the committed cases are what the model writes, the function checks of every
level (`signoff run signoff/LEVEL.toml --only lock,design,bench`), the mutant
check at the top, the top's smoke test (which counts the gated clocks' edges
while idle), the detector lane's flow through global placement, the early
sign-off runs of every level and the floorplan check.

| command | what it does |
|---|---|
| `make cases` | regenerates `tests/cases` with K read from the lane's RTL |
| `tests/bench/run.sh [test ...]` | builds and runs the testbench |
| `make detector_lane-place`, `make qr_engine-place`, `make top-place` | flow of a level through placement |
| `make top-cts`, `make top-taps` | the top's H-tree and own tree, and the tap report at SS, TT and FF |
| `make top-groute`, `make top-route`, `make top-final`, `make top-gds`, `make top-eco` | the top's routing, final database, GDS and ECO stage |
| `make LEVEL-cts`, `LEVEL-route`, `LEVEL-final`, `LEVEL-gds` (LEVEL is `detector_lane` or `qr_engine`) | a partition's clock tree, routing, fill, ECO, final database and GDS |
| `make signoff` | every level to GDS from its sources, the partition views, then `signoff run` at every level and the own scripts |
| `make signoff-LEVEL` | the whole `signoff run` of one level on its final database and GDS |
| `make handoff` | the partitions' hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS) in `build/views` |
| `make own-checks` | the own sign-off scripts on the final files (`OWN_STAGE=placed` for the placed ones) |
| `make early` | early sign-off runs of every level |

`design.json` and `designs/*.json` are written by `scripts/design_json.py`.
