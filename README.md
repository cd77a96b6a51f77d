# Pregel-DEMOD

Pregel-DEMOD is a 4x4 MIMO-OFDM soft-output demodulator for 160 MHz Wi-Fi
capture, in ASAP7 at 1.0625 GHz (941 ps). It factors each tone's channel
estimate once per packet (QR engine), rotates every received vector, runs a
K-best tree search and sends max-log soft bits for BPSK to 1024-QAM and one to
four streams, in tone order, at one tone every 4 cycles. It is one top level,
`pregel_demod`, with one hardened QR engine (`qr_engine`, `u_qr`) and four
copies of a hardened detector lane (`detector_lane`, `u_lane0` to `u_lane3`),
38 SRAM macros in all.

**The design is not signed off.** Every level is built by `make` from a clean
folder through its ECO stage to a routed database, GDS and views, and
`signoff run` has completed at every level in both modes. The QR engine
passes its whole sign-off run (SIGNOFF PASS, run `qr_engine_final_2`). The
lane's ECO route now converges (run `detector_lane_eco_6`): its sign-off
passes 24 checks, DRC, LVS and clocks among them, and is open on setup
(-121.8 ps at SS, 58 of 67 misses at input ports whose registers hang on
late leaves and carry hold buffers), hold (-9.1 ps at FF), 17 slew pins and
the record. The top, built on the lane's final views (run
`pregel_demod_final_6`), passes 24 checks, LVS and clocks among them, with
pin to tap 162.3 to 174.9 ps and a tap spread of 12.6 ps at SS. Open at the
top are one setup path (-4.8 ps at SS), IR (2.28% on VDD and 2.40% on VSS
against 1.2% once the partitions draw their own power; the 0.54% of earlier
runs counted them at 0 W), 96 DRC markers inside the kit's SRAM abstracts,
two slew pins, levels and the record. RTL freeze is declared at commit
0ae4306, with the outlines in the specification's RTL freeze section. On a
new machine, `make signoff` ran in full from an empty build folder (run
`signoff_clean_build_1`, 4 h 27 min): every level to GDS and views, the top,
the sign-off command at each level and the own scripts. It gave the same
figures as the runs above, to the last digit. The table below and
`signoff/pending` say what is open.

![Top level routed with the partitions drawn as their abstracts](doc/images/pregel_demod_routed.png)

The top level routed on the lane's final views (run `pregel_demod_final_6`):
the lanes in the quadrants and the QR engine in the centre are drawn as their
abstracts, the symbol buffer's SRAMs in the north of the spine, and the top's
own logic in the spine. M7 (violet) carries the buses along the spine and M6
(orange) across it to the lanes.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, cycles per output tone | at most 4.0 | 4.000 | bench `workload`, 078524a |
| testbench, 12 runs | BENCH PASS each | 12 of 12 | `tests/bench/run.sh` at 078524a |
| four-state reset simulation | no control output unknown after reset | 8 of 8 groups | `tests/reset4/run.sh` at 0ae4306 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (four survivors, see the verification chapter) | run `pregel_demod_mutants_polarity` at 0ae4306 |
| gate-level runs from random power-up state | pass | QR engine 24 of 24 (synthesized and final netlists); lane 24 of 24; top 24 of 24 on its final netlist | runs `qr_engine_final_2`, `detector_lane_eco_6`, `pregel_demod_final_6` |
| coverage, lines and branches | 90% each | lane 100 / 100%, top 99.9 / 99.7%; QR engine 99.6 / 99.2% | signoff `coverage`, runs `own_checks_final_2`, `qr_engine_final_2` |
| survivor count K | 4 to 12, nearest the planned lane size | 4 (16 cycles a tone only at K = 4, open) | lane size script, see the specification |
| lane cells | ceiling 46,000 (planned 23,000) | 45,222 logic cells, with leaf clock gates that the architecture rules out (open) | run `detector_lane_polarity_synth_6` at 0ae4306 |
| QR engine cells | ceiling 42,000 (planned 21,000) | 41,964 | signoff `size`, run `qr_engine_final_2` |
| top cells | ceiling 20,000 (planned 10,000) | 17,017 with whole bus ports | signoff `size`, run `pregel_demod_final_3` |
| placed setup, lane | WNS no worse than -47 ps | -7.8 ps, TNS -68.5 ps, utilization 54.9% | run `detector_lane_groute_27` at fa8b20f |
| lane global route (review R1) | no overflow | 0 (bank pin cells at their channel mouths) | run `detector_lane_groute_27` at fa8b20f |
| placed setup, QR engine | WNS no worse than -47 ps | -16.1 ps, utilization 58.3% | run `qr_engine_nomem_place_2` |
| placed setup, top | WNS no worse than -47 ps | -16.5 ps on the lane's placement abstract and the routed QR engine (estimate) | run `pregel_demod_close_place` at 2b93e26 |
| routed setup and hold, QR engine | met | setup +5.6 ps at SS, hold +19.8 ps at SS and +2.9 ps at FF, functional and shift modes (-12.7 ps before the ECO) | run `qr_engine_final_2` |
| routed setup and hold, top | met | sign-off on the lane's final views: setup -4.8 ps at SS on one endpoint (merger to `llr_data[36]`, open; `llr_ready` -30.3 ps in run `pregel_demod_final_5`), hold +35.8 ps at SS and +6.5 ps at FF, both modes | run `pregel_demod_final_6` |
| lane after its clock tree | met | setup -3.3 ps, hold +27.0 ps at SS and +4.6 ps at FF, 3.69% hold buffers (estimate, placement parasitics) | run `detector_lane_cts_6` at 36a7c5f |
| lane global and detailed route after the tree | no overflow, no router marker | overflow 0; detailed route 0 markers in 51 min on 12 threads; the ECO's clean route overflow 0 and 0 markers after 15 passes (692 hold buffers) | run `detector_lane_eco_6` |
| DRC and LVS | clean | QR engine and lane clean on their final GDS (the lane's after its ECO); top LVS clean; top DRC 96 M4.S.2 markers, all inside the kit's fakeram7_2048x39 abstracts, between their own pins and supply straps (open) | runs `qr_engine_final_2`, `detector_lane_eco_6`, `pregel_demod_final_6` |
| H-tree tap arrivals | within 20 ps at SS | 12.6 ps at SS, 15.2 at TT, 18.4 at FF, extracted | run `pregel_demod_final_6` |
| pin to tap | at most 200 ps | 162.3 to 174.9 ps at SS, 127.9 to 143.1 at TT, extracted | run `pregel_demod_final_6` |
| insertion below a tap | 300 ps target at SS, sinks within 25 ps | QR engine 296.9 ps mean, 286.2 to 312.2 ps; top 298.3 ps, 264.7 to 335.5 ps, 236 of 4,337 sinks outside (open); lane 286.6 ps, 241.7 to 343.1 ps (open); whole design 516.2 ps from the pin at SS against 595, skew 107.6 ps against 100 (open) | runs `qr_engine_final_2`, `pregel_demod_final_6`, `detector_lane_eco_6`, `own_checks_final_2` |
| top detailed route | no violations | 0 markers in 25 min on 10 threads; ECO 0 markers | run `pregel_demod_final_6` |
| hold buffers | under 10% of cell area | 3.15% of the design, 0.13% on SRAM inputs; QR engine 1.78%, lane 3.46%, top 2.90% | run `own_checks_final_2` |
| SLVT share | at most 25% of cells | 1.1% of the design's cells | run `own_checks_final_2` |
| utilization | lanes 54%, QR engine 58% | placed 54.9% and 58.3%; final 56.7% and 60.8% with the trees and hold buffers (open) | runs `detector_lane_polarity_place_1`, `qr_engine_nomem_place_2`, `own_checks_final_2` |
| idle power | at most 15% of full load | 1.8% (5.12 mW against 284.84 mW, every input port's activity set; typical-only SRAM models, estimate) | run `signoff_clean_build_1` |
| static IR drop | 0.8% in a partition, 1.2% at the top | QR engine 0.35% and lane pass in their own runs; top 2.28% on VDD and 2.40% on VSS with the partitions at their own sign-off power, the worst inside `u_lane3` (open; the 0.54% of run `pregel_demod_final_5` counted the partitions at 0 W); estimate, typical-only SRAM models | runs `qr_engine_final_2`, `detector_lane_eco_6`, `pregel_demod_final_6` |
| die ratio | near 1.3:1 | 1.32 (562.1 x 426.1 um) on the lane's placement abstract (183.2 x 203.0 um) | runs `pregel_demod_real_place`, `pregel_demod_close_route` |
| channels | at most 12 um | 11.91 um at most between the top's objects, but 30.9 um beside the QR engine, the top's logic region (open); lane pin channels 10.06 um | runs `pregel_demod_real_place`, `detector_lane_place_8` |
| scan shift | every chain shifts | 24 of 24 chains of the assembled final netlists, 55,166 flops | runs `pregel_demod_scan_2`, `own_checks_final_2` |
| flat timing across the levels | setup at SS, hold at SS and FF | setup -15.1 ps (top into lane 2), lanes -5.1 ps inside, top -4.8 ps; hold met at SS, -9.1 ps at FF inside each lane (open) | run `own_checks_final_2` |

The top was placed, routed and signed off on the lane's final views (run
`detector_lane_eco_6`), in the build folder of the partitions' own sign-off
runs. Figures that rest on the typical-only SRAM models are estimates.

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
| `make handoff` | the hand-off views of every level, the top included (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, GDS), in `build/views/LEVEL`, read back by `make handoff-check` |
| `make own-checks` | the own sign-off scripts on the final files (`OWN_STAGE=placed` for the placed ones) |
| `make early` | early sign-off runs of every level |

`design.json` and `designs/*.json` are written by `scripts/design_json.py`.
