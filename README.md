# braintree-dmp: PDSCH soft demapper and descrambler

`dmp_top` is the PDSCH soft demapper and descrambler of a 5G handset modem. It sits between the MIMO equalizer and LDPC rate recovery, takes eight equalized REs per cycle at 1,228.8 MHz, forms up to ten 6-bit max-log LLRs per RE for QPSK to 1024-QAM, removes the PDSCH scrambling with per-lane Gold generators and delivers the LLRs in codeword order. It is built on ASAP7 as a top level with eight copies of the hardened lane partition `dmp_lane`, 32 `fakeram_256x128` SRAMs in all, from SystemVerilog RTL with the project's own Yosys and OpenROAD Tcl flow driven by make.

![placed top level](doc/images/dmp_top_4_place.png)

The picture is the placed top level (eight lanes in two rows about the spine, M8 and M9 mesh over the die), made by `make pictures` from the placement database.

## Status

The design is not signed off. Both levels are placed at full size. Clock trees, routing, GDS and the full `signoff` runs are not done yet. The figures below come from commit `0002884` and the runs named in the last column (`runs/runs.csv`, `runs/*.rst`, and the bench runs of `make bench`).

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at SS with 5% OCV and 25 ps uncertainty | 813.8 ps, WNS >= 0 | lane +82.1 ps, top -10.9 ps at placement, before the clock tree (top on the placed lane's views, an estimate) | runs `lane-rtl-2`, `top-rtl-3` |
| throughput | at least 7.975 REs a cycle (9.8 GRE/s) | 8.000 | bench `+test=workload` |
| latency, last RE in to last LLR out | at most 22 cycles | 18 | bench `+test=latency` |
| size | about 175,000 placed cells, 32 SRAMs | 131,562 cells after synthesis (8 x 11,581 + 38,914), 32 SRAMs | `runs/cell_count.rst` |
| lane utilization | 53% in a 1:1.2 outline | 49.9% in the trial outline of 113.6 x 136.1 um | run `lane-rtl-2` |
| channels between lanes | at most 10 um | 10.0 um | top floorplan report |
| SLVT share | at most 25% of cells | lane 6.8%, top 17.4% at placement | runs `lane-rtl-2`, `top-rtl-3` |
| hold buffers | under 10% of cell area | not measured (no hold repair yet) | |
| clock insertion, skew, tap spread | 595 ps, 100 ps, 20 ps | not measured (no clock tree yet) | |
| static IR drop | 1% lane, 2% top, of 3% per rail | not measured | |
| setup and hold sign-off, DRC, LVS | `signoff` PASS at both levels | not run | |

`make ci` passes `signoff run --only lock,design,bench,mutants` at both levels, the lane flow through global placement with its floorplan check, and `signoff run --early` at both levels (SIGNOFF PARTIAL, the best verdict of an early run).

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

`build/` holds every built result and is not committed. `make lane` and `make top` build each level through placement.
