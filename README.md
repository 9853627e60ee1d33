# braintree-dmp: PDSCH soft demapper and descrambler

`dmp_top` is the PDSCH soft demapper and descrambler of a 5G handset modem. It sits between the MIMO equalizer and LDPC rate recovery, takes eight equalized REs per cycle at 1,228.8 MHz, forms up to ten 6-bit max-log LLRs per RE for QPSK to 1024-QAM, removes the PDSCH scrambling with per-lane Gold generators and delivers the LLRs in codeword order. It is built on ASAP7 as a top level with eight copies of the hardened lane partition `dmp_lane`, 32 `fakeram_256x128` SRAMs in all, from SystemVerilog RTL with the project's own Yosys and OpenROAD Tcl flow driven by make.

![top level after the clock tree](doc/images/dmp_top_5_2_cts.png)

The top level after its clock tree (run `top-rtl-7`): eight lanes in two rows about the spine, the M8 and M9 mesh over the die, the top's logic in the spine and the H-tree's trunk in the middle channel of the south row. Made from the database with `scripts/layout_picture.py`.

## Status

The design is not signed off: the lane is, the top is not. `signoff run signoff/dmp_lane.toml` on the routed lane `lane-rtl-15` gave SIGNOFF PASS (28 checks passed, six not applicable), with an empty pending list. The top has its H-tree, local trees and scan chains and passed global route; its detailed routing had not ended when the work was landed, so it has no GDS and no full `signoff` run yet. The figures below come from the runs named in the last column (`runs/runs.csv`, `runs/*.rst`) on the RTL frozen at commit `6ba873d` and the scripts of the commit that adds this paragraph.

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at SS with 5% OCV and 25 ps uncertainty | 813.8 ps, WNS >= 0 | lane +12.3 ps (signoff, extracted); top -2.8 ps after the tree (placement parasitics, one endpoint), not routed | `signoff` on `lane-rtl-15`; `top-rtl-7` |
| hold at FF | WNS >= 0 | lane +6.5 ps (signoff); top +0.4 ps after the tree | same |
| throughput | at least 7.975 REs a cycle (9.8 GRE/s) | 8.000 | bench `+test=workload` |
| latency, last RE in to last LLR out | at most 22 cycles | 18 | bench `+test=latency` |
| size | about 175,000 placed cells, 32 SRAMs | 131,522 cells after synthesis (8 x 11,577 + 38,906); lane 15,250 placed cells with fill and taps aside; 32 SRAMs | `signoff` size check on `lane-rtl-15` and on the top of `top-rtl-6` (`runs/cell_count.rst` holds the count of the trial netlist) |
| lane utilization | 53% in a 1:1.2 outline | 53.41% in the frozen outline of 111.888 x 134.460 um | `signoff` and own check on `lane-rtl-15` |
| die areas | | lane 111.888 x 134.460 um (15,044 um2); top 481.950 x 313.470 um (151,077 um2) | floorplans of `lane-rtl-15`, `top-rtl-7` |
| channels between lanes | at most 10 um | 10.0 um in the floorplan; not measured on the final top | `top-rtl-7` floorplan report |
| SLVT share | at most 25% of cells | lane 6.2%; top 15.9% after the tree (`top-rtl-4`) | own check on `lane-rtl-15`, `runs/top_clock_tree.rst` |
| hold buffers | under 10% of cell area | lane 9.1%; top 7.2% after the tree | own check on `lane-rtl-15`, `top-rtl-7` |
| clock insertion and skew | 595 ps and 100 ps over both levels | lane alone 270.7 ps and 61.3 ps. Top after global route: its 9,407 `clk` registers arrive at 366.4 to 485.6 ps at SS (mean 448.8 ps), a spread of 119 ps on its own, so the skew target is missed; the column means matched the lanes' registers (427.5 to 441.8 ps against 428.1 ps after the tree), but registers behind the clock gates are not balanced against the rest. Flat timing over both levels not run | own check on `lane-rtl-15`; `top-rtl-7` |
| tap arrival spread | 20 ps at SS and FF | 1.6 ps at SS, 1.1 ps at FF (placement parasitics) | H-tree report of `top-rtl-7` |
| static IR drop | 1% lane, 2% top | lane 0.66%; top not run | `signoff` on `lane-rtl-15` |
| DRC, LVS | `signoff` PASS | lane PASS; top not run | `signoff` on `lane-rtl-15` |
| mutants, coverage | 26/30 and 14/20; 90% lines and branches | lane 29/30 and 18/20; lines and branches 100% and 100% in the lane, 100% and 99.37% at the top (the reset synchronizer's `scan_mode` arm) | `signoff` on `lane-rtl-15` and `--only coverage` on `dmp_top`; `doc/verification.rst` |

Closed: the lane to GDS at the frozen outline, SIGNOFF PASS; the scripted H-tree and the top's clock and scan structure; coverage in CI; RTL freeze (`doc/specification.rst`, section RTL freeze). Open:

- the top's detailed routing, GDS and full `signoff` run in both modes. `top-rtl-7` reached global route with -14.1 ps of setup at SS (five endpoints), +9.8 ps of hold at FF and no overflow, and `signoff --early` on that database passed its five checks; its detailed routing left 20,765 violations after the first pass, mostly M2 end-of-line and short faults in the spine, and did not converge: its 65 passes took about 95 minutes on 8 threads and ended with 252 violations, all M4 end-of-line keep-out faults, the count flat between 244 and 264 from the 11th pass on; the stage's own rerouting rounds were running when the work was landed. The threshold ECO stage is meant for the last setup misses;
- flat timing over both levels, the top's own checks and the scan shift through the top's chains, which need the routed top;
- `make signoff` (every level from an empty `build/`) has been written but not run;
- the top's local trees: the tree builder, given the gated nets by name, does not balance the branches behind the top's clock gates, and the top's registers spread over 119 ps at SS; the port register `eq_ready_reg` arrives about 95 ps before the mean, which the port-skew limit (40.7 ps) does not allow. The local trees need balancing at the leaves before the top can pass `clocks` or the skew target;
- the top's floorplan and placement in `top-rtl-7` ran on the lane's views from before its threshold ECO, so `make top` rebuilds them.

The three mutant survivors of the lane's run now each fail a bench run (`doc/verification.rst`, section Survivors in the run of `lane-rtl-15`); the lane's bench and mutant checks then caught 30 of 30 and 20 of 20.

`make ci` runs the model self-test, the case check, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with its floorplan check and its bad case, and `signoff run --early` at both levels.

![routed lane](doc/images/dmp_lane_6_final.png)

The routed lane of `lane-rtl-15` (SRAMs in one row along the outer edge, logic and fill in the strip at the spine edge).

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
| `scripts/` | own checks (floorplan, targets, flat timing, scan shift) and the layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table and run records |

`build/` holds every built result and is not committed. `make lane` builds the lane to GDS and its views, `make top` builds the top to GDS on them, and `make signoff` does both from an empty `build/` and runs `signoff` at each level and the own checks. `make own-checks` runs the project's own checks on the built databases.
