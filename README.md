# Pregel-DEMOD

Pregel-DEMOD is a 4x4 MIMO-OFDM soft-output demodulator for 160 MHz Wi-Fi
capture, in ASAP7 at 1.0625 GHz (941 ps). It factors each tone's channel once
per packet, runs a K-best search on every received vector and sends max-log
soft bits in tone order at one tone every 4 cycles. The top level
`pregel_demod` holds one hardened QR engine (`u_qr`), four hardened detector
lanes (`u_lane0` to `u_lane3`) and 38 SRAM macros in all.

![Top level routed, lanes in the quadrants and the QR engine in the spine, drawn as their abstracts](doc/images/pregel_demod_routed.png)

## Targets and results

Figures that rest on the typical-only SRAM models are estimates. The
function rows are of the present RTL. The rows that name run
`signoff_clean_build_10` at commit 8aef135 are of the present RTL and flow,
signed off at the QR engine and the lane. The other layout rows, with
commits up to 6ea92dc, are of the RTL before the three mends described below
and of the shift mode before it timed the registers behind the clock gates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles per output tone | at most 4.0 | 4.000 | bench `workload` (`bench_weak_stale_1`) | 7313c15 |
| testbench, 12 runs | BENCH PASS each | 12 of 12, with the weak-column and stale-factor cases and the error tones at the steps of the beat count (`bench_beat_steps_1`); handshake sweeps across a core reset 0 of 600 positions failed (`ci_beat_steps_1`) | `bench_beat_steps_1`, `ci_beat_steps_1` | c8f0bce, 8a8d624 |
| four-state reset simulation | no control output unknown after reset | 8 of 8 groups | `tests/reset4/run.sh` (`ci_mended_1`) | aae0339 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (survivors in the Verification chapter) | `ci_beat_steps_1` | 8a8d624 |
| gate-level runs from random power-up state | pass | 24 of 24 on each level's final netlist | `signoff_clean_build_10` (QR engine and lane), `pregel_demod_final_9` (top) | 8aef135, 6ea92dc |
| coverage, lines and branches | 90% each | lane 100 / 100%, QR engine 99.6 / 99.2%, top 99.9 / 99.7% | `ci_beat_steps_1` | 8a8d624 |
| survivor count K | 4 to 12, nearest the planned lane size | 4, the only value at 16 cycles a tone (open) | lane size script (specification, Survivor count) | |
| lane cells | ceiling 46,000 (planned 23,000) | 45,935, buffers and ties aside, with leaf clock gates (open) | `signoff_clean_build_10` | 8aef135 |
| QR engine cells | ceiling 42,000 (planned 21,000) | 39,422, buffers and ties aside | `signoff_clean_build_10` | 8aef135 |
| top cells | ceiling 20,000 (planned 10,000) | 17,017 with whole bus ports | `pregel_demod_final_6` | b16c015 |
| placed setup, lane | WNS no worse than -47 ps | -7.8 ps, TNS -68.5 ps | `detector_lane_groute_27` | fa8b20f |
| lane global route (review R1) | no overflow | 0 | `detector_lane_groute_27` | fa8b20f |
| placed setup, QR engine | WNS no worse than -47 ps | -16.1 ps | `qr_engine_nomem_place_2` | 49af755 |
| placed setup, top | WNS no worse than -47 ps | -16.5 ps on the lane's placement abstract and the routed QR engine (estimate) | `pregel_demod_close_place` | 2b93e26 |
| routed setup and hold, QR engine | met | setup +5.8 ps at SS, hold +5.4 ps at FF in func; setup +2,802.9 ps and hold +5.4 ps in shift, the gated registers timed; clock slew 40.1 ps at TT; SIGNOFF PASS, every recorded figure within 2% | `signoff_clean_build_10` | 8aef135 |
| routed setup and hold, lane | met | setup +9.0 ps at SS, hold +4.2 ps at FF in func; setup +2,871.9 ps and hold +4.2 ps in shift, the gated registers timed; clock slew 52.9 ps at TT against 60; no pin over the slew limit after the slew stage; SIGNOFF PASS, every recorded figure within 2% | `signoff_clean_build_10` | 8aef135 |
| routed setup and hold, top | met | setup +1.0 ps at SS, hold +5.5 ps at FF, 0 slew pins (worst 268.3 ps), on the partitions' final views | `pregel_demod_final_9` | 6ea92dc |
| lane route after the tree and ECO | no overflow, no router marker | overflow 0, 0 markers after four ECO rounds and the slew stage | `signoff_clean_build_10` | 8aef135 |
| top detailed route | no violations | 0 markers, 0 after the ECO | `pregel_demod_final_9` | 6ea92dc |
| DRC and LVS | clean | clean at every level, the SRAMs streamed as empty cells | `signoff_clean_build_10` (QR engine and lane), `pregel_demod_final_9` (top) | 8aef135, 6ea92dc |
| H-tree tap arrivals | within 20 ps at SS | 14.0 ps at SS, 17.1 at TT, 20.2 at FF, extracted | `taps_final_4` | 6ea92dc |
| pin to tap | at most 200 ps | 164.4 to 178.3 ps at SS, 129.6 to 146.8 at TT, extracted | `taps_final_4` | 6ea92dc |
| insertion below a tap | 300 ps at SS, sinks within 25 ps | QR engine 293.0 ps mean (282.7 to 305.0); top 299.8 ps (263.6 to 343.9), 243 of 4,337 sinks outside (open); lanes 271.6 ps (224.1 to 321.6, open) | `taps_final_4` | 6ea92dc |
| insertion and skew from the `clk` pin | 595 ps, 100 ps | 508.3 ps, skew 109.4 ps at SS (open; best 104.8 ps in run `own_checks_final_4`), 87.8 ps at TT | `own_checks_final_5` | 6ea92dc |
| hold buffers | under 10% of cell area | 2.54%, 0.16% on SRAM inputs; QR engine 1.28%, lane 2.74%, top 3.16% | `own_checks_final_5` | 6ea92dc |
| SLVT share | at most 25% of cells | 1.3% | `own_checks_final_5` | 6ea92dc |
| utilization | lanes 54%, QR engine 58%, judged placed | placed 54.9% and 58.3%; final 56.5% and 60.5% with the trees and hold buffers, reported | `own_checks_final_5` | 6ea92dc |
| idle power | at most 15% of full load | 1.8%, 5.14 mW against 283.73 mW (estimate) | `own_checks_final_5` | 6ea92dc |
| static IR drop | 0.8% in a partition, 1.2% at the top | QR engine 0.30%, lane 0.34% (`signoff_clean_build_10`); top 0.67% on VDD and 0.73% on VSS from the chip's contact points (own script, estimate); the sign-off check reads 2.65% and 4.32% with each partition's current at the middle of its straps (`tool:` row) | `signoff_clean_build_10`, `own_checks_final_5`, `pregel_demod_final_9` | 8aef135, 6ea92dc |
| die ratio | near 1.3:1 | 1.32, 562.14 x 426.06 um, on the lane's placement abstract (183.2 x 203.0 um) | `pregel_demod_real_place`, `pregel_demod_close_route` | ae0a68b, e815b36 |
| channels | at most 12 um | 11.91 um between the top's objects, but 30.9 um beside the QR engine (open, listed as the die ratio); lane pin channels 10.06 um | `own_checks_final_5` | 6ea92dc |
| scan shift | every chain shifts | 24 of 24 chains, 55,166 flops, on the final netlists | `own_checks_final_5` | 6ea92dc |
| flat timing across the levels | setup at SS, hold at SS and FF | met: setup +1.0 ps at SS, hold +5.5 ps at FF; across the boundaries setup at least +101.6 ps and hold at FF at least +7.5 ps | `own_checks_final_5` | 6ea92dc |

**Of the mended RTL, the QR engine and the lane are signed off at commit
8aef135; the top is not yet.** After the layout
in the table's older rows, three defects were mended in the RTL, each shown
by a failing test: the factor word's coding of an `S` of -3 to -1 (commit
607d98a), the dispatcher's owner check once a slot is released (e8d5a4d),
and the push and status handshakes across a core reset (403a7e3). The shift
mode of every level now times the registers behind the clock gates and the
`scan_en` tree (run `shift_gated_timing_1`), and the flat timing script
reports shift too.

- Run `signoff_clean_build_10` (record `runs/signoff_clean_build_10.rst`)
  is a `make signoff` from a clean clone of commit 8aef135 with an empty
  build folder; no file of the clone changed and no stamp was written by
  hand while it ran.
  - Both partitions repeated run `signoff_clean_build_9` figure for figure
    and pass their whole sign-off (SIGNOFF PASS, 28 and 27 passed,
    `runs/signoff_clean_build_10_lane.txt`,
    `runs/signoff_clean_build_10_qr.txt`).
  - The top was laid out on their views: detailed route with 0 violations,
    and an ECO that took setup from -21.3 to +7.6 ps at SS and hold at FF
    from -4.9 to +3.9 ps, 0 markers. Make's sign-off of the top
    (`runs/signoff_clean_build_10_top.txt`) passed 27 checks, DRC, LVS,
    slack (setup +7.6 ps at SS, hold +3.9 ps at FF, shift setup
    +3,781.6 ps), electrical and gate-level runs among them, and ended
    SIGNOFF FAIL: the IR check stays open on its `tool:` row (2.66% and
    4.35%), and the record check failed on three figures of the
    constraints recorded on the layout before the mends (exceptions 15
    against 22, excepted endpoints 10,129 against 1,026, timed endpoints
    26,414 against 21,801); the record was not renewed in this run.
  - Own scripts on this build: scan shift 24 of 24 chains (55,151 flops),
    flat timing met in func and in shift at SS and FF, hold buffers 2.89%,
    SLVT 1.3%, idle power 1.8%, own IR, utilization and channels pass; the
    clock script fails as before, now with skew 133.7 ps at SS (109.0 at
    FF) against 100 and 344.6 ps below a tap against 330. The hand-off
    views of every level were written and read back, taps spread 14.4 ps
    and pin to tap 162.7 to 177.1 ps at SS, port hold passes at SS and FF.
  - So the design is not signed off: the table's top rows stay those of run
    `pregel_demod_final_9` at commit 6ea92dc, and the figures of this top
    are in its record (`runs/signoff_clean_build_10.rst`).
- Run `signoff_clean_build_9` (record `runs/signoff_clean_build_9.rst`) was
  a `make signoff` from a clean clone of commit 92a7fc3, continued at commit
  7f5bd57 in a clean clone from a copy of the partitions' build folders,
  whose stamps held up to the fourth ECO round. At 92a7fc3 the lane failed
  on the electrical check alone (two nets routed round the SRAMs at
  487.8 ps and 332.6 ps of slew at SS against 320); commit 7f5bd57 adds
  the slew stage, which gives each net still over the limit a repeater
  halfway to its farthest load (probe `slew_eco_probe_1`), and both
  partitions then passed. The top was in its detailed route when that
  build was stopped.
- The clean builds before it (runs `signoff_clean_build_2` to
  `signoff_clean_build_8`, records in `runs/`) ended before the top's
  sign-off. In run `signoff_clean_build_8` the lane passed its sign-off on
  the flow before the slew stage, after the stamps of its ECO rounds had
  been carried over by hand to a changed ECO script; `runs/history.rst`
  keeps those builds' status.

Of the layout before the mends, the QR engine (run `qr_engine_final_3`) and
the lane (run `detector_lane_eco_10`) each passed their whole sign-off. The
top (run `pregel_demod_final_9`) passed 28 checks, DRC and LVS among them,
and stayed SIGNOFF OPEN on the IR check alone, a `tool:` row in
`signoff/pending`. Our own IR script stands in and reads 0.67% and 0.73%
against 1.2%. Our clock script failed at SS on whole-design skew (109.4 ps
against 100), the latest sink below its tap (343.9 ps against 330), the
window below the taps (107.7 ps against 50) and the spread of the trees'
means (17.3 ps against 5), set mostly by the lanes' gated trees. Every other
own script passed. Release 1.0 is that design at commit 6ea92dc, and its
release runs are `runs/qr_engine_release_1.txt` (SIGNOFF PASS),
`runs/detector_lane_release_2.txt` (SIGNOFF PASS) and
`runs/pregel_demod_release_2.txt` (SIGNOFF FAIL on the IR check alone, which
the release bars do not let stand open). No `make signoff` from a clean
checkout has passed yet (runs `signoff_clean_build_2` to
`signoff_clean_build_9`); run `signoff_clean_build_10` completed but ended
SIGNOFF FAIL at the top on the record check, as above.

`signoff/pending` lists each open item with its figure and cause, and
`runs/history.rst` keeps the earlier status.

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
| `scripts/` | design description generator, sign-off excerpt writer, floorplan check, layout picture, and the own sign-off scripts (scan shift, flat timing, clock skew and insertion, hold-buffer and SLVT shares, power, utilization and channels, coverage), and the clock arrivals of a partition by clock gate |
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
level with coverage (`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage`), the mutant
check at the top, the top's smoke test (which counts the gated clocks' edges
while idle) and its handshake sweeps across a core reset, the lane's hold
test, the detector lane's flow through global placement, the early sign-off
runs of every level, the floorplan check and the check that the lane's shift
mode times every register that its functional mode times.

| command | what it does |
|---|---|
| `make cases` | regenerates `tests/cases` with K read from the lane's RTL |
| `make precision` | prints the Model chapter's precision figures, with K read from the lane's RTL |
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

`design.json` and `designs/*.json` are written by `scripts/design_json.py`. The excerpts `runs/signoff_clean_build_*.txt` are written by
`scripts/signoff_excerpt.py` from the sign-off runs' `report.json`.
