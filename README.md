# braintree-dmp: PDSCH soft demapper and descrambler

`dmp_top` is the PDSCH soft demapper and descrambler of a 5G handset modem. It sits between the MIMO equalizer and LDPC rate recovery, takes eight equalized REs per cycle at 1,228.8 MHz, forms up to ten 6-bit max-log LLRs per RE for QPSK to 1024-QAM, removes the PDSCH scrambling with per-lane Gold generators and delivers the LLRs in codeword order. It is built on ASAP7 as a top level with eight copies of the hardened lane partition `dmp_lane`, 32 `fakeram_256x128` SRAMs in all, from SystemVerilog RTL with the project's own Yosys and OpenROAD Tcl flow driven by make.

![routed top level](doc/images/dmp_top_6_final.png)

The routed top level of `top-rtl-16`: the eight lanes in two rows about the spine, the top's cells in grey in the spine and the channels, and the H-tree on M6 and M7 in red from the root at the south edge up the middle channel to the eight lane taps. The M8 and M9 mesh is left out. Made with `scripts/layout_picture.py` as `make pictures PICTURE_STAGE=6_final` does.

## Status

Release 1.0 is commit `4b891ac` (tag `v1.0`). `make signoff` on a clean clone of that commit, into an empty `build/` (run `make-signoff-4b891ac`), rebuilt both levels byte for byte as `lane-rtl-17` and `top-rtl-16` (the GDS and SPEF files equal but for their timestamps), gave SIGNOFF PASS at both levels with the lock compared (the lane 29 checks passed, the top 30), passed every own check and built the hand-off views (`runs/clean_rebuilds.rst`). The figures below come from `top-rtl-16` and `lane-rtl-17`, that is from the release run's databases, unless the last column names another run. The commits after `4b891ac` change documents, run records and the timing correlation script, none of them an input of `make signoff`.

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

- `make signoff` from an empty `build/` through to its end, and release 1.0 (above);
- the timing correlation of the flow's final stage with sign-off, now on `top-rtl-16`. The script reproduces the final stage's figures in its flow mode and sign-off's with every factor switched. Register-to-register paths agree exactly, and the equalizer port paths read 2.39 ps of setup and 0.58 ps of hold better in the flow, because a session with both corners loaded picks one reference register for the port budgets where sign-off picks one at each corner (`runs/timing_correlation.rst`);
- the cause of the spread at the end of the top's global placement: a late instability of the Nesterov iteration below an overflow of about 0.13, in which the spine's clusters dissolve into the filler cells. It repeats exactly at 4 and 8 threads (`runs/top_gpl_jump.rst`).

Open:

- the flow changes that these two records propose, stopping the top's global placement at overflow 0.15 and raising the ECO's setup margin from 1 to 3 ps, are on the branch `gpl-overflow` and not in the release. A top built with them, `top-rtl-17`, kept the spine's clusters and needed no clock trim. Sign-off's timing reads setup +5.2 ps at SS and hold +5.3 ps at FF, and the top's hold buffers are 9.1% of its cell area. Its sign-off had passed 24 checks with none failed, but had not finished, when this landed, and its flat timing and target checks were not run (`runs/top_gpl_overflow.rst`);
- the functional mode's case constants on `scan_en` and `scan_mode` have no proof or assertion behind them (`runs/constraints.rst`);
- the east half of the H-tree arrives about 20 ps after the west half, because its route drops to M2 to M4 near the east half buffer (4.0 kOhm from the centre against 2.4 kOhm to the west). The ECO's clock trim makes up for it (`runs/top_rtl_16.rst`).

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
