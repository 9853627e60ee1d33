# braintree-dmp: PDSCH soft demapper and descrambler

`dmp_top` is the PDSCH soft demapper and descrambler of a 5G handset modem. It sits between the MIMO equalizer and LDPC rate recovery, takes eight equalized REs per cycle at 1,228.8 MHz, forms up to ten 6-bit max-log LLRs per RE for QPSK to 1024-QAM, removes the PDSCH scrambling with per-lane Gold generators and delivers the LLRs in codeword order. It is built on ASAP7 as a top level with eight copies of the hardened lane partition `dmp_lane`, 32 `fakeram_256x128` SRAMs in all, from SystemVerilog RTL with the project's own Yosys and OpenROAD Tcl flow driven by make.

![routed top level](doc/images/dmp_top_6_final.png)

The routed top level of `top-rtl-12`: eight lanes in two rows about the spine, the 2-um M8 and M9 mesh over the die (M9 on a 5-um pitch, which hatches the lanes), and the top's logic and wiring in the spine and the channels between the lanes. Made with `scripts/layout_picture.py` from the flow's `6_final.def`, as `make pictures PICTURE_STAGE=6_final` does after writing that DEF from the database.

## Status

The design is not signed off: the lane is, the top is not. `signoff run signoff/dmp_lane.toml` on the routed lane `lane-rtl-15`, repeated with the bench of commit `ea11736`, gave SIGNOFF PASS (27 checks passed, seven not applicable), and a rebuild of the lane from a clean checkout of commit `3d53bc8` into an empty build folder reproduced its layout, netlist and views byte for byte in 37 minutes (`lane-rtl-15-rebuild`). The top's previous run, `top-rtl-11` (`make top` from synthesis, RTL and scripts of commit `e0632ea`), gave SIGNOFF FAIL in a full `signoff run signoff/dmp_top.toml`, with setup and the output budgets met at every corner, and hold at the equalizer inputs (-31.1 ps at FF), six ring-clock pins over the clock slew limit and the IR drop open. The figures below come from the runs named in the last column (`runs/runs.csv`, `runs/*.rst`).

The top's latest run is `top-rtl-12` (`make top` from the grid, scripts of commit `f2eb415`, 8 threads), which went to GDS with zero routing violations and through a full `signoff run signoff/dmp_top.toml` in both modes: SIGNOFF FAIL. The IR drop (1.71% and 1.87%, now fed from the bumps), the clock slew, LVS and routing pass; setup at SS (-59.0 ps on the staging read pointer's path across the spine), hold at the equalizer inputs (-15.5 ps at FF) and three slew pins fail, each in `signoff/pending` with its figure. Its changes from `top-rtl-11`:

- Sign-off's IR analysis now feeds the top from the bump array of the specification (50-um pitch per rail, points under each 16-um pad, written by `scripts/bump_sources.tcl`). Before, it fed the whole length of every M9 strap, and `top-rtl-11`'s grid, fed from one point a bump, dropped 10.2% and 10.8%.
- The grid has M9 at a 5-um pitch, 2-um M8 and M9 lines, and M6 and M7 straps that take each lane pin's current at its middle. On `top-rtl-11`'s database, redrawn with this grid, sign-off's IR check gave 1.71% on VDD and 1.87% on VSS (a probe, limit 2%). An M8 pitch of 10 um (`top-rtl-12a`) sent long spine nets onto M2 and M3 in global routing (-379 ps of setup) and was stopped.
- The ring clock's leaf buffers move to the middle of their registers (they stood up to 42 um away).
- The global route's endpoint hold buffers read their margins in ps; before, a unit error made the margins zero.
- An ECO stage that puts delay cells at the register inputs still under the hold margin, and routes only their nets, is written (`e257cfd`) but not enabled at the top: its detailed routing visits every tile, about 55 minutes on 6 threads in a test.
- The scan shift simulation runs in Verilator: 2 min 19 s at the top, PASS on `top-rtl-11`.

`top-rtl-12` lost ground against `top-rtl-11` in setup (its global route read -64.9 ps against +3.0), in the three slew pins and in the H-tree's tap spread (24.2 ps at SS against 3.4, over the 20 ps target), with long nets on the lower layers; the new grid is the change in between, and the cause has not been traced yet (`runs/top_clock_tree.rst`). The RTL was frozen at commit `6ba873d`; one change after freeze, with its reason in the specification's RTL freeze section, copies the staging read pointers (`01eb636`, `e0632ea`) and touches only the top.

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at SS with 5% OCV and 25 ps uncertainty | 813.8 ps, WNS >= 0 | lane +12.3 ps; top -59.0 ps at SS in `top-rtl-12` (8 endpoints; met in `top-rtl-11`); flat over both levels -59.0 ps | `signoff` on `lane-rtl-15` and `top-rtl-12`; flat timing |
| hold | WNS >= 0 at every corner | lane +6.5 ps; top -15.5 ps at FF, -4.7 ps at TT (equalizer inputs into the ingress capture registers); flat -3.1 ps at SS, -25.6 ps at FF | same |
| throughput | at least 7.975 REs a cycle (9.8 GRE/s) | 8.000 | bench `+test=workload` |
| latency, last RE in to last LLR out | at most 22 cycles | 18 | bench `+test=latency` |
| size | about 175,000 placed cells, 32 SRAMs | 179,026 cells over both levels (fill and taps aside); 32 SRAMs | own check on `top-rtl-12` |
| lane utilization | 53% in a 1:1.2 outline | 53.41% in the frozen outline of 111.888 x 134.460 um | `signoff` and own check on `lane-rtl-15` |
| die areas | | lane 111.888 x 134.460 um (15,044 um2); top 481.950 x 313.470 um (151,077 um2) | `signoff` on `lane-rtl-15`, `top-rtl-11` |
| channels between lanes | at most 10 um | 9.936 to 9.984 um | own check on `top-rtl-12` |
| SLVT share | at most 25% of cells | 7.9% of both levels' cells | own check on `top-rtl-12` |
| hold buffers | under 10% of cell area | 9.7% over both levels (top 11.1%, each lane 9.1%) | own check on `top-rtl-12` |
| clock insertion and skew | 595 ps and 100 ps over both levels | 511.2 ps and 96.4 ps at SS by flat timing | own check on `top-rtl-12` |
| tap arrival spread | 20 ps at SS and FF | 24.2 ps at SS, 21.5 ps at FF (extracted; 3.4 and 3.3 ps in `top-rtl-11`) | own check on `top-rtl-12` |
| static IR drop | 1% lane, 2% top, top fed from bumps on a 50-um pitch | lane 0.66%; top 1.71% on VDD and 1.87% on VSS fed from the bumps (`top-rtl-11`'s grid: 10.18% and 10.80% so fed) | `signoff` on `lane-rtl-15` and `top-rtl-12`; a probe on `top-rtl-11` |
| DRC, LVS | `signoff` PASS | lane PASS; top DRC passed on the deck's 314 sampled windows, LVS: no open or short (traced to the lanes' pins; the group failed only on its stale pending row) | same |
| mutants, coverage | 26/30 and 14/20; 90% lines and branches | lane 30/30 and 20/20; top passed its bars; lines and branches 100% and 100% in the lane, coverage passed at the top | `signoff` on `lane-rtl-15` and `top-rtl-11` |

Closed: the lane to GDS at the frozen outline, SIGNOFF PASS, and its rebuild from a clean checkout; the top to GDS with zero routing violations and full `signoff` runs at both levels in both modes; flat timing over both levels at SS and FF in both modes; the top's target checks; the scan shift through the top's three chains (`top-rtl-12`, Verilator, no wrong bit); coverage in CI; RTL freeze (`doc/specification.rst`, section RTL freeze); at the top, the IR drop fed from the bumps, the clock slew, LVS and routing (`top-rtl-12`). Open, each in `signoff/pending` or below:

- setup at SS on the staging read pointer's path across the spine (-59.0 ps), met in `top-rtl-11`;
- hold at the equalizer inputs (-15.5 ps at FF): global route's hold repair reads estimated wires, and the routed ones are faster. Their setup leaves room for delay cells; the ECO stage for them (`e257cfd`) needs a detailed route that does not visit the whole die, or a cheaper place in the flow;
- three slew pins (373 ps, limit 320), and the H-tree's tap spread (24.2 ps, target 20): with the tracing of the long nets on the lower layers in `top-rtl-12`;
- `eq_ready`'s output budget passes, but the register sits between its fan-in at column 1 and the west edge with little slack on either side (read on `top-rtl-10`, `runs/top_clock_tree.rst`);
- the lanes' pins in the abstract take in the wire that goes on from them, which the lane's GDS does not label as pin: `top-rtl-10`'s LVS open came from a top wire that joined there;
- `make signoff` from an empty `build/` has been run only as far as the lane (37 minutes). With the scan shift in Verilator the whole target takes about 4 h 40 min: the lane, about 3 hours for the top to GDS, sign-off and the own checks.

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
