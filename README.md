# Pregel-DEMOD

Pregel-DEMOD is a 4x4 MIMO-OFDM soft-output demodulator for 160 MHz Wi-Fi
capture, in ASAP7 at 1.0625 GHz (941 ps). It factors each tone's channel
estimate once per packet (QR engine), rotates every received vector, runs a
K-best tree search and sends max-log soft bits for BPSK to 1024-QAM and one to
four streams, in tone order, at one tone every 4 cycles. It is one top level,
`pregel_demod`, with one hardened QR engine (`qr_engine`, `u_qr`) and four
copies of a hardened detector lane (`detector_lane`, `u_lane0` to `u_lane3`),
38 SRAM macros in all.

**The design is not signed off.** The lane is more than twice its size
ceiling, neither partition closes timing at placement, and the lane's global
route overflows. The table below and
`signoff/pending` say what is open.

![Top level placed on interim partition views](doc/images/pregel_demod_placed.png)

The top level placed at SS on interim views of the partitions (run
`pregel_demod_place`): lanes in the quadrants (blue), the symbol buffer's six
SRAMs in the north of the spine (orange), the QR engine in its centre, top
logic in green. Figures from this picture are estimates.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, cycles per output tone | at most 4.0 | 4.000 | bench `workload` at 95cfd76 |
| lane rate, `N` = 234 | 16 ceil(N/4)/N = 4.03 | 4.034 | bench `n234` at 1dfabb3 |
| testbench, 12 runs | BENCH PASS each | 12 of 12, 3.2 s at K = 4 | `tests/bench/run.sh` at 817aca2 |
| four-state reset simulation | no control output unknown after reset | 8 of 8 groups | `tests/reset4/run.sh` at c42c481 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | signoff `mutants` at c4edc3f |
| survivor count K | 4 to 12, nearest the planned lane size | 4 | lane size script, see the specification |
| lane cells | ceiling 46,000 (planned 23,000) | 106,154 at K = 4 (over; best of three structures 94,891) | `tests/unit/detector_lane/size.sh` at 9a9b606 (3d55079) |
| QR engine cells | ceiling 42,000 (planned 21,000) | 43,482 logic cells in the flow's netlist (over; 39,847 without the prefix adders) | flow synthesis at f028cd8 |
| top cells | ceiling 20,000 (planned 10,000) | 21,322 with buffers (open) | top synthesis, run `pregel_demod_place` |
| placed setup, top | WNS no worse than -47 ps | -44.6 ps (estimate, interim partition views) | run `pregel_demod_place` at 119dca9 |
| placed setup, QR engine | WNS no worse than -47 ps | -177 ps after repair (open), utilization 57.9%, SLVT 7.5% | run `qr_engine_place_3` at 4b5f75e |
| placed setup, lane | WNS no worse than -47 ps | -1,287 ps, repair skipped (open), utilization 53.8% | run `detector_lane_place_2` at 9a9b606 |
| lane global route (review R1) | no overflow | 4,979 overflow in the logic band and over column 3 (open) | run `detector_lane_place_2` |
| die ratio | near 1.3:1 | 1.11 (465.8 x 420.1 um, open) | run `pregel_demod_place` at 119dca9 |
| channels | at most 12 um | 11.91 um at most at the top; lane pin channels 10.06 um | runs `pregel_demod_place` (119dca9), `detector_lane_place_2` |
| static IR drop, top | 1.2% | 1.34% VDD before the clock tree (estimate) | run `pregel_demod_place` |
| top routing | global and detailed route clean | global route: no overflow, -4.9 ps, hold +10 ps (estimate); detailed route killed out of memory (open) | run `pregel_demod_route_1` |
| H-tree tap arrivals | within 20 ps at SS | 3.4 ps at SS, 0.9 at TT, 2.5 at FF (estimate, interim views) | run `pregel_demod_cts_1` |
| pin to tap | at most 200 ps at every corner | 260 ps at SS (open), 190 at TT, 151 at FF (estimate) | run `pregel_demod_cts_1` |
| top's tree below its tap | common target 300 ps at SS, sinks within 25 ps | mean 414 ps, 376 to 561 ps (open, estimate) | run `pregel_demod_cts_1` |
| setup and hold at SS/FF, skew, insertion, hold buffers, idle power, SLVT share, utilization, DRC, LVS | see the specification | not measured: no signed-off routed database yet | |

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
| `scripts/` | design description generator, floorplan check, layout picture |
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
check at the top, the detector lane's flow through global placement, the
early sign-off runs of every level and the floorplan check.

| command | what it does |
|---|---|
| `make cases` | regenerates `tests/cases` with K read from the lane's RTL |
| `tests/bench/run.sh [test ...]` | builds and runs the testbench |
| `make detector_lane-place`, `make qr_engine-place`, `make top-place` | flow of a level through placement |
| `make top-cts`, `make top-taps` | the top's H-tree and own tree, and the tap report at SS, TT and FF |
| `make top-groute`, `make top-route`, `make top-final`, `make top-gds`, `make top-eco` | the top's routing, final database, GDS and ECO stage |
| `make early` | early sign-off runs of every level |

`design.json` and `designs/*.json` are written by `scripts/design_json.py`.
