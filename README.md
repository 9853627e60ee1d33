# braintree-dmp: PDSCH soft demapper and descrambler

`dmp_top` is the PDSCH soft demapper and descrambler of a 5G handset modem. It sits between the MIMO equalizer and LDPC rate recovery, takes eight equalized REs per cycle at 1,228.8 MHz, forms up to ten 6-bit max-log LLRs per RE for QPSK to 1024-QAM, removes the PDSCH scrambling with per-lane Gold generators and delivers the LLRs in codeword order. It is built on ASAP7 as a top level with eight copies of the hardened lane partition `dmp_lane`, 32 `fakeram_256x128` SRAMs in all, from SystemVerilog RTL with the project's own Yosys and OpenROAD Tcl flow driven by make.

![routed top level](doc/images/dmp_top_6_final.png)

The routed top level of `top-rtl-16`: the eight lanes in two rows about the spine, the top's cells in grey in the spine and the channels, and the H-tree on M6 and M7 in red from the root at the south edge up the middle channel to the eight lane taps. The M8 and M9 mesh is left out. Made with `scripts/layout_picture.py` as `make pictures PICTURE_STAGE=6_final` does.

## Status

Both levels are signed off and meet every target at this commit's flow. The lane, `lane-rtl-17`, has SIGNOFF PASS (`signoff run signoff/dmp_lane.toml`). The top, `top-rtl-16`, has SIGNOFF PASS with 29 checks passed (`signoff run signoff/dmp_top.toml`, run in a worktree, where the lock is not applicable; `signoff run --only lock` passes at both levels from this checkout). `top-rtl-16` is `top-rtl-15`'s database with the ECO of `fbc9a80`, built by `make dmp_top-final` on the lane views of `lane-rtl-17`. Its first sign-off failed only `record`, because `runs/signoff.csv` still held the figures of `top-rtl-13c`. After `--record` runs rewrote them, a second full run passed (`runs/top_rtl_16.rst`). The own checks of the top pass as well: flat timing in both modes at SS and FF, the targets, and scan shift. A `make signoff` from an empty `build/` was started on `fbc9a80`. It had rebuilt both levels byte for byte as `lane-rtl-17` and `top-rtl-16` (the GDS and SPEF files equal but for their timestamps) and the lane had passed its sign-off in it (SIGNOFF PASS, 29 passed, the lock compared) when this commit landed. It was stopped during the top's sign-off (`runs/clean_rebuilds.rst`). A clean run through to its end, and release 1.0, are still open. The figures below come from `top-rtl-16` and `lane-rtl-17` unless the last column names another run.

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at SS with 5% OCV and 25 ps uncertainty | 813.8 ps, WNS >= 0 | lane +14.6 ps; top +4.0 ps; flat over both levels +1.6 ps | `signoff` on `lane-rtl-17` and `top-rtl-16`; flat timing on `top-rtl-16` |
| hold | WNS >= 0 at every corner | lane +5.5 ps; top +1.2 ps at FF; flat +1.1 ps at FF (`eq_sinr[36]`) | same |
| throughput | at least 7.975 REs a cycle (9.8 GRE/s) | 8.000 | bench `+test=workload` |
| latency, last RE in to last LLR out | at most 22 cycles | 18 | bench `+test=latency` |
| size | about 175,000 placed cells, 32 SRAMs | 175,761 cells over both levels (fill and taps aside); 32 SRAMs | own check on `top-rtl-16` |
| lane utilization | 53% in a 1:1.2 outline | 53.20% in the frozen outline | own check |
| die areas | lane at most 15,045 um2, top at most 151,077 um2 | lane 111.888 x 134.460 um (15,044 um2); top 481.950 x 313.470 um (151,077 um2) | `signoff` (goals passed) |
| channels between lanes | at most 10 um | 9.936 to 9.984 um | own check |
| SLVT share | at most 25% of cells | 8.5% of both levels' cells | own check |
| hold buffers | under 10% of cell area | 8.9% over both levels (top 10.9%, each lane 8.0%) | own check |
| clock insertion and skew | 595 ps and 100 ps over both levels | 531.2 ps; skew 92.1 ps at SS (65.8 ps at FF) | flat timing and own check on `top-rtl-16` |
| tap arrival spread | 20 ps at SS and FF | 13.6 ps at SS, 15.5 ps at FF | own check |
| static IR drop | 1% lane, 2% top, top fed from bumps on a 50-um pitch | lane 0.61% on VDD, 0.68% on VSS; top 1.70% on VDD, 1.91% on VSS | `signoff` |
| DRC, LVS | `signoff` PASS | lane PASS; top PASS, DRC on the deck's 314 sampled windows of 1,568 | `signoff` |
| mutants, coverage | 26/30 and 14/20; 90% lines and branches | lane 30/30 and 20/20, 100% and 100%; top 29/30 and 20/20, the one survivor being mutant 1, which no output can show (`doc/verification.rst`) | `signoff` on `lane-rtl-17` and `top-rtl-16`; top coverage: `make ci` on `878c56e` (lines 100%, branches 99.7%) |

Closed since the last landing:

- the top's hold miss at FF (-1.055 ps on `u_distribute.symbol_count[13]_reg/SI`). Its data cells had no slower twin left, so the ECO now gives such a path a slower launching register, kept only where setup and the register's own hold stay met. That path now has +9.7 ps in the flow's timing;
- clock skew over both levels (112.8 to 92.1 ps at SS) and the tap spread (22.3 to 13.6 ps at SS, 19.9 to 15.5 ps at FF). One gated staging branch came 13 to 19 ps after every other, and the east half of the H-tree about 20 ps after the west. The ECO now trims the routed clk tree by threshold flavour, with no wire changed: seven swaps, on that branch's clock gate, a column buffer and five tap chain buffers (`runs/top_rtl_16.rst`);
- the port budgets and the integration notes carry the figures of `top-rtl-16` and `lane-rtl-17`.

Open:

- `make signoff` from an empty `build/` through to its end, and release 1.0;
- the functional mode's case constants on `scan_en` and `scan_mode` have no proof or assertion behind them (`runs/constraints.rst`);
- the placement of `top-rtl-15`, on which `top-rtl-16` rests, spread the spine's cells where `top-rtl-14b`'s were clustered, after a change to the lane abstract only. Global placement's last step jumped from 375,116 to 441,618 um of HPWL, and the cause was not found (`runs/top_rtl_15.rst`).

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
