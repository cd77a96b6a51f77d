# Pregel-DEMOD

Pregel-DEMOD is a 4x4 MIMO-OFDM soft-output demodulator for 160 MHz Wi-Fi
capture, in ASAP7 at 1.0625 GHz (941 ps). It factors each tone's channel once
per packet, runs a K-best search on every received vector and sends max-log
soft bits in tone order at one tone every 4 cycles. The top level
`pregel_demod` holds one hardened QR engine (`u_qr`), four hardened detector
lanes (`u_lane0` to `u_lane3`) and 38 SRAM macros in all.

![Top level routed, lanes in the quadrants and the QR engine in the spine, drawn as their abstracts](doc/images/pregel_demod_routed.png)

## Targets and results

Figures that rest on the typical-only SRAM models are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles per output tone | at most 4.0 | 4.000 | bench `workload` | 078524a |
| testbench, 12 runs | BENCH PASS each | 12 of 12 | `tests/bench/run.sh` | 078524a |
| four-state reset simulation | no control output unknown after reset | 8 of 8 groups | `tests/reset4/run.sh` | 0ae4306 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (survivors in the Verification chapter) | `pregel_demod_mutants_polarity` | 0ae4306 |
| gate-level runs from random power-up state | pass | 24 of 24 on each level's final netlist, and on the QR engine's synthesized one | `qr_engine_final_2`, `detector_lane_eco_6`, `pregel_demod_final_6` | 1938864, c80bfa7, b16c015 |
| coverage, lines and branches | 90% each | lane 100 / 100%, QR engine 99.6 / 99.2%, top 99.9 / 99.7% | `own_checks_final_2`, again in `signoff_clean_build_1` | 11cb4fe |
| survivor count K | 4 to 12, nearest the planned lane size | 4, the only value at 16 cycles a tone (open) | lane size script (specification, Survivor count) | |
| lane cells | ceiling 46,000 (planned 23,000) | 45,222 logic cells, with leaf clock gates (open) | `detector_lane_polarity_synth_6` | 0ae4306 |
| QR engine cells | ceiling 42,000 (planned 21,000) | 41,964 | `qr_engine_final_2` | 1938864 |
| top cells | ceiling 20,000 (planned 10,000) | 17,017 with whole bus ports | `pregel_demod_final_6` | b16c015 |
| placed setup, lane | WNS no worse than -47 ps | -7.8 ps, TNS -68.5 ps | `detector_lane_groute_27` | fa8b20f |
| lane global route (review R1) | no overflow | 0 | `detector_lane_groute_27` | fa8b20f |
| placed setup, QR engine | WNS no worse than -47 ps | -16.1 ps | `qr_engine_nomem_place_2` | 49af755 |
| placed setup, top | WNS no worse than -47 ps | -16.5 ps on the lane's placement abstract and the routed QR engine (estimate) | `pregel_demod_close_place` | 2b93e26 |
| routed setup and hold, QR engine | met | setup +5.6 ps at SS, hold +19.8 ps at SS and +2.9 ps at FF, both modes | `qr_engine_final_2` | 1938864 |
| routed setup and hold, lane | met | setup -121.8 ps at SS, 58 of 67 misses at input ports; hold -9.1 ps at FF (open) | `detector_lane_eco_6` | c80bfa7 |
| routed setup and hold, top | met | setup -4.8 ps at SS on one endpoint, merger to `llr_data[36]` (open); hold +35.8 ps at SS, +6.5 ps at FF | `pregel_demod_final_6` | b16c015 |
| lane route after the tree and ECO | no overflow, no router marker | overflow 0, 0 markers after 15 passes (692 hold buffers) | `detector_lane_eco_6` | c80bfa7 |
| top detailed route | no violations | 0 markers, 0 after the ECO | `pregel_demod_final_6` | b16c015 |
| DRC and LVS | clean | QR engine and lane clean; top LVS clean, top DRC 96 M4.S.2 markers, all inside the kit's `fakeram7_2048x39` abstracts, between their own pins and supply straps (open) | `qr_engine_final_2`, `detector_lane_eco_6`, `pregel_demod_final_6` | 1938864, c80bfa7, b16c015 |
| H-tree tap arrivals | within 20 ps at SS | 12.6 ps at SS, 15.2 at TT, 18.4 at FF, extracted | `pregel_demod_final_6` | b16c015 |
| pin to tap | at most 200 ps | 162.3 to 174.9 ps at SS, 127.9 to 143.1 at TT, extracted | `pregel_demod_final_6` | b16c015 |
| insertion below a tap | 300 ps at SS, sinks within 25 ps | QR engine 296.9 ps mean (286.2 to 312.2); top 298.3 ps (264.7 to 335.5), 236 of 4,337 sinks outside (open); lane 286.6 ps (241.7 to 343.1, open) | `qr_engine_final_2`, `pregel_demod_final_6`, `detector_lane_eco_6` | 1938864, b16c015, c80bfa7 |
| insertion and skew from the `clk` pin | 595 ps, 100 ps | 516.2 ps, skew 107.6 ps at SS (open) | `own_checks_final_2` | 11cb4fe |
| hold buffers | under 10% of cell area | 3.15%, 0.13% on SRAM inputs; QR engine 1.78%, lane 3.46%, top 2.90% | `own_checks_final_2` | 11cb4fe |
| SLVT share | at most 25% of cells | 1.1% | `own_checks_final_2` | 11cb4fe |
| utilization | lanes 54%, QR engine 58% | placed 54.9% and 58.3%; final 56.7% and 60.8% with the trees and hold buffers (open) | `detector_lane_polarity_place_1`, `qr_engine_nomem_place_2`, `own_checks_final_2` | 0ae4306, 49af755, 11cb4fe |
| idle power | at most 15% of full load | 1.8%, 5.12 mW against 284.84 mW (estimate) | `signoff_clean_build_1` | 11cb4fe |
| static IR drop | 0.8% in a partition, 1.2% at the top | QR engine 0.35%, lane passes; top 2.28% on VDD and 2.40% on VSS, the worst inside `u_lane3` (open, estimate) | `qr_engine_final_1`, `detector_lane_eco_6`, `pregel_demod_final_6` | 73edcd1, c80bfa7, b16c015 |
| die ratio | near 1.3:1 | 1.32, 562.14 x 426.06 um, on the lane's placement abstract (183.2 x 203.0 um) | `pregel_demod_real_place`, `pregel_demod_close_route` | ae0a68b, e815b36 |
| channels | at most 12 um | 11.91 um between the top's objects, but 30.9 um beside the QR engine (open); lane pin channels 10.06 um | `pregel_demod_real_place`, `detector_lane_place_8` | ae0a68b, 95acb03 |
| scan shift | every chain shifts | 24 of 24 chains, 55,166 flops, on the final netlists | `own_checks_final_2` | 11cb4fe |
| flat timing across the levels | setup at SS, hold at SS and FF | setup -15.1 ps from the top into lane 2, -5.1 ps inside the lanes, -4.8 ps at the top; hold met at SS, -9.1 ps at FF inside each lane (open) | `own_checks_final_2` | 11cb4fe |

The figures of runs `pregel_demod_final_6` and `own_checks_final_2` were
reproduced by `make signoff` from an empty build folder at commit 11cb4fe (run
`signoff_clean_build_1`).

**The design is not signed off.** Every level is built by `make` through its
ECO to GDS and views, and `signoff run` completes at every level in both
modes. The QR engine passes its whole sign-off (SIGNOFF PASS). The lane is
open on setup at its input ports, hold at FF and 17 slew pins. The top is
open on one setup path, IR drop, the DRC markers inside the SRAM abstracts,
two slew pins and the lane's level. Whole-design skew, flat timing and the
partitions' final utilization are open in our own scripts. The RTL is frozen
at commit 0ae4306. `signoff/pending`
lists each item with its figure, and `runs/history.rst` keeps the earlier
status.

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
| `doc/` | specification, interface, floorplan and integration chapters (reStructuredText) |
| `runs/` | table of runs, a record of each run that decided something, and the status history |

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
| `make handoff` | the hand-off views of every level, the top included (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, GDS), in `build/views/LEVEL`, read back by `make handoff-check` |
| `make own-checks` | the own sign-off scripts on the final files (`OWN_STAGE=placed` for the placed ones) |
| `make early` | early sign-off runs of every level |

`design.json` and `designs/*.json` are written by `scripts/design_json.py`.
