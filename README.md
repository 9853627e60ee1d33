# braintree-dmp: PDSCH soft demapper and descrambler

`dmp_top` is the PDSCH soft demapper and descrambler of a 5G handset modem. It sits between the MIMO equalizer and LDPC rate recovery, takes eight equalized REs per cycle at 1,228.8 MHz, forms up to ten 6-bit max-log LLRs per RE for QPSK to 1024-QAM, removes the PDSCH scrambling with per-lane Gold generators and delivers the LLRs in codeword order. It is built on ASAP7 as a top level with eight copies of the hardened lane partition `dmp_lane`, 32 `fakeram_256x128` SRAMs in all, from SystemVerilog RTL with the project's own Yosys and OpenROAD Tcl flow driven by make.

![placed top level](doc/images/dmp_top_4_place.png)

The picture is the placed top level (eight lanes in two rows about the spine, M8 and M9 mesh over the die), made by `make pictures` from the placement database.

## Status

The design is not signed off. The lane has been taken to GDS once and through a full `signoff` run (run `lane-rtl-8`, SIGNOFF FAIL); the top is placed on views of the placed lane, with no clock tree, routing or GDS yet. The figures below come from the runs named in the last column (`runs/runs.csv`, `runs/*.rst`, and the bench runs) on the RTL of commit `635428f`; the flow scripts of the routed lane are those of the commit that adds this paragraph.

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at SS with 5% OCV and 25 ps uncertainty | 813.8 ps, WNS >= 0 | lane routed and extracted -7.3 ps (1 SRAM input) in `lane-rtl-8`, +25.7 ps in `lane-rtl-9` (flow report); top -10.9 ps at placement, before the clock tree (estimate on the placed lane's views) | `signoff` on `lane-rtl-8`, runs `lane-rtl-9`, `top-rtl-3` |
| hold at FF | WNS >= 0 | lane -4.3 ps (11 SRAM inputs) in `lane-rtl-8`, -0.3 ps in `lane-rtl-9`; top not run | same |
| throughput | at least 7.975 REs a cycle (9.8 GRE/s) | 8.000 | bench `+test=workload` |
| latency, last RE in to last LLR out | at most 22 cycles | 18 | bench `+test=latency` |
| size | about 175,000 placed cells, 32 SRAMs | 131,562 cells after synthesis (8 x 11,581 + 38,914), 32 SRAMs | `runs/cell_count.rst` |
| lane utilization | 53% in a 1:1.2 outline | 51.8% in the trial outline of 113.6 x 136.1 um (routed lane) | `signoff` on `lane-rtl-8` |
| channels between lanes | at most 10 um | 9.94 to 9.98 um | `runs/own_checks.rst` |
| SLVT share | at most 25% of cells | 8.9% over the top and eight routed lanes (lane 6.0%) | `runs/own_checks.rst` |
| hold buffers | under 10% of cell area | lane 8.1% (`lane-rtl-8`); top before hold repair | `runs/own_checks.rst` |
| clock insertion and skew | 595 ps and 100 ps over both levels | lane alone 262.7 ps and 52.7 ps; top not built | `runs/own_checks.rst` |
| tap arrival spread | 20 ps | not measured (no H-tree yet) | |
| static IR drop | 1% lane, 2% top | lane 0.37%; top not run | `signoff` on `lane-rtl-8` |
| DRC, LVS | `signoff` PASS | lane PASS; top not run | `signoff` on `lane-rtl-8` |
| mutants, coverage | 26/30 and 14/20; 90% lines and branches | 28/30 and 20/20; 100% lines, 99.37% branches | `doc/verification.rst` |

Open at the lane: `gatesim` (RTL assertions in the drain fire at time 0 of the random starts), `slack` and `record`, each listed in `signoff/pending`. Open at the top: the H-tree, routing, GDS and every layout and timing check. `make ci` passes `signoff run --only lock,design,bench,mutants` at both levels, the four-state reset check, the lane flow through global placement with its floorplan check, and `signoff run --early` at both levels (SIGNOFF PARTIAL, the best verdict of an early run).

![routed lane](doc/images/dmp_lane_6_final.png)

The routed lane of `lane-rtl-9` (SRAMs in one row along the outer edge, logic and fill in the strip at the spine edge).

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
| `scripts/` | floorplan check and layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table and run records |

`build/` holds every built result and is not committed. `make lane` builds the lane to GDS and `make top` builds the top through placement. `make own-checks` runs the project's own checks on the built databases.
