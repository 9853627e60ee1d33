# braintree-dmp: PDSCH soft demapper and descrambler

`dmp_top` is the PDSCH soft demapper and descrambler of a 5G handset modem. It sits between the MIMO equalizer and LDPC rate recovery, takes eight equalized REs per cycle at 1,228.8 MHz, forms up to ten 6-bit max-log LLRs per RE for QPSK to 1024-QAM, removes the PDSCH scrambling with per-lane Gold generators and delivers the LLRs in codeword order. It is built on ASAP7 as a top level with eight copies of the hardened lane partition `dmp_lane`, 32 `fakeram_256x128` SRAMs in all, from SystemVerilog RTL with the project's own Yosys and OpenROAD Tcl flow driven by make.

![routed top level](doc/images/dmp_top_6_final.png)

The routed top level of `top-rtl-15`: the eight lanes in two rows about the spine, the top's cells in grey in the spine and the channels, and the H-tree on M6 and M7 in red from the root at the south edge up the middle channel to the eight lane taps. The M8 and M9 mesh is left out. Made with `scripts/layout_picture.py` as `make pictures PICTURE_STAGE=6_final` does.

## Status

The block at this commit is not signed off. Its top level, `top-rtl-15` (built by `make top` with this commit's flow on the lane views of `lane-rtl-17`), routes to zero violations and passes every other sign-off check, DRC and LVS among them, but misses hold by 1.055 ps at FF on one scan input inside the top (`signoff run signoff/dmp_top.toml`: SIGNOFF FAIL, 26 passed, slack 28 of 30 items; the routing check's one failure was a stale pending row, see `runs/top_rtl_15.rst`). The lane, `lane-rtl-17`, is signed off (SIGNOFF PASS). The figures below come from those two runs unless the last column names another. `make signoff` from an empty `build/` has not been run on this commit, and release 1.0 is not marked.

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at SS with 5% OCV and 25 ps uncertainty | 813.8 ps, WNS >= 0 | lane +14.6 ps; top +4.4 ps; flat over both levels +0.7 ps | `signoff` on `lane-rtl-17` and `top-rtl-15`; flat timing on `top-rtl-15` |
| hold | WNS >= 0 at every corner | lane +5.5 ps; top -1.055 ps at FF in both modes on `u_distribute.symbol_count[13]_reg/SI`, every other endpoint met; flat -1.1 ps at FF on the same path, the port paths met (equalizer inputs +1.35 ps) | same |
| throughput | at least 7.975 REs a cycle (9.8 GRE/s) | 8.000 | bench `+test=workload` |
| latency, last RE in to last LLR out | at most 22 cycles | 18 | bench `+test=latency` |
| size | about 175,000 placed cells, 32 SRAMs | 175,761 cells over both levels (fill and taps aside); 32 SRAMs | own check on `top-rtl-15` |
| lane utilization | 53% in a 1:1.2 outline | 53.20% in the frozen outline | own check |
| die areas | lane at most 15,045 um2, top at most 151,077 um2 | lane 111.888 x 134.460 um (15,044 um2); top 481.950 x 313.470 um (151,077 um2) | `signoff` (goals passed) |
| channels between lanes | at most 10 um | 9.936 to 9.984 um | own check |
| SLVT share | at most 25% of cells | 8.5% of both levels' cells | own check |
| hold buffers | under 10% of cell area | 8.9% over both levels (top 10.9%, each lane 8.0%) | own check |
| clock insertion and skew | 595 ps and 100 ps over both levels | 551.8 ps; skew 112.8 ps at SS (72.6 ps at FF), over the target | flat timing and own check on `top-rtl-15` |
| tap arrival spread | 20 ps at SS and FF | 22.3 ps at SS, over the target; 19.9 ps at FF | own check |
| static IR drop | 1% lane, 2% top, top fed from bumps on a 50-um pitch | lane 0.61% on VDD, 0.68% on VSS; top 1.70% on VDD, 1.91% on VSS | `signoff` |
| DRC, LVS | `signoff` PASS | lane PASS; top PASS, DRC on the deck's 314 sampled windows of 1,568, and LVS without the old join step | `signoff` |
| mutants, coverage | 26/30 and 14/20; 90% lines and branches | lane 30/30 and 20/20, 100% and 100%; top 29/30 and 20/20, the one survivor being mutant 1, which no output can show (`doc/verification.rst`) | `signoff` on `lane-rtl-17` and `top-rtl-15`; top coverage: `make ci` on `878c56e` (lines 100%, branches 99.7%) |

Closed since the last landing:

- `top-rtl-14b`'s detailed routing stalled on end-of-line keep-out faults at the lane pins' inner ends, where the lane abstract bridged each pin to its inner obstruction with a strip over an empty track (`runs/top_rtl_14.rst`). The lane's pins now take in the lane's own wire that runs on from them in line, which the GDS labels whole, and the views stage cuts those strips back (`lane-rtl-17`, `runs/lane_rtl_17.rst`). `top-rtl-15` then routed to zero violations at the 4th iteration;
- the top's LVS passes without the join step that `flow/lane_pins.tcl` used to make;
- flat timing's hold misses at FF on the port paths are gone: the equalizer inputs have +1.35 ps and the ring outputs meet (`top-rtl-15`);
- the locked limits with the die-area goals are in `signoff/`, and the flow's and sign-off's timing agree endpoint by endpoint (`runs/timing_correlation.rst`);
- the constraints' 13 exceptions are listed with their endpoints (`runs/constraints.rst`); `make views` builds the hand-off views; `doc/port_budgets.rst` and the integration notes give the budgets.

Open, each in `signoff/pending` or below:

- hold at FF on one scan input of the top, -1.055 ps. Its path runs through two hold buffers of the slowest flavour, so the ECO's swaps cannot slow it. Delay cells in the ECO were tried (`a5ec6ad`): their reroute of the whole die kept 862 M1 and M2 spacing violations and was stopped and reverted (`runs/top_rtl_15.rst`);
- clock skew over both levels, 112.8 ps at SS, and the tap spread at SS, 22.3 ps. `top-rtl-15`'s placement came out spread along the spine where `top-rtl-14b`'s was clustered, after a change to the lane abstract only, and its branch chains then spanned 418 to 511 ps (`runs/top_rtl_15.rst`);
- `make signoff` from an empty `build/` on a commit that signs off, and release 1.0;
- the functional mode's case constants on `scan_en` and `scan_mode` have no proof or assertion behind them (`runs/constraints.rst`).

`make ci` runs the model self-test, the case check, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with its floorplan check and its bad case, and `signoff run --early` at both levels.

![routed lane](doc/images/dmp_lane_6_final.png)

The routed lane of `lane-rtl-17` (SRAMs in one row along the outer edge, logic and fill in the strip at the spine edge).

## Test command

```
make ci
```

This is what `.ci/run` calls. It needs the installed tools of this machine: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench of `dmp_top` and the SRAM simulation model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated test cases and the floorplan check's deliberately wrong input |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings by level |
| `scripts/` | own checks (floorplan, targets, flat timing, scan shift), analysis scripts (port slack, exception endpoints, timing correlation), the hand-off view scripts and the layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review, verification plan, integration notes, port budgets |
| `runs/` | run table and run records |

`build/` holds every built result and is not committed. `make lane` builds the lane to GDS and its views, `make top` builds the top to GDS on them, and `make signoff` does both from an empty `build/`, runs `signoff` at each level and the own checks, and builds the hand-off views. `make own-checks` runs the project's own checks on the built databases, and `make views` writes the hand-off views of both levels into `build/handoff/`.
