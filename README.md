# braintree-dmp: PDSCH soft demapper and descrambler

`dmp_top` is the PDSCH soft demapper and descrambler of a 5G handset modem. It sits between the MIMO equalizer and LDPC rate recovery, takes eight equalized REs per cycle at 1,228.8 MHz, forms up to ten 6-bit max-log LLRs per RE for QPSK to 1024-QAM, removes the PDSCH scrambling with per-lane Gold generators and delivers the LLRs in codeword order. It is built on ASAP7 as a top level with eight copies of the hardened lane partition `dmp_lane`, 32 `fakeram_256x128` SRAMs in all, from SystemVerilog RTL with the project's own Yosys and OpenROAD Tcl flow driven by make.

![routed top level](doc/images/dmp_top_6_final.png)

The routed top level of `top-rtl-9`: eight lanes in two rows about the spine, the M8 and M9 mesh over the die, and the top's logic and wiring in the spine and the channels between the lanes. Made from the database with `scripts/layout_picture.py` (`make pictures PICTURE_STAGE=6_final`).

## Status

The design is not signed off: the lane is, the top is not. `signoff run signoff/dmp_lane.toml` on the routed lane `lane-rtl-15`, repeated with the bench of commit `ea11736`, gave SIGNOFF PASS (27 checks passed, seven not applicable). The top went through `make top` to GDS (`top-rtl-9`) and a full `signoff run signoff/dmp_top.toml` in both modes, which gave SIGNOFF FAIL: 23 checks passed, and equiv, rtl, ir, drc, slack and clocks failed. Each miss stands in `signoff/pending` with its figure. The figures below come from the runs named in the last column (`runs/runs.csv`, `runs/*.rst`) on the RTL frozen at commit `6ba873d` and the scripts of the commit that adds this paragraph.

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at SS with 5% OCV and 25 ps uncertainty | 813.8 ps, WNS >= 0 | lane +12.3 ps; top -40.3 ps (52 endpoints, staging read pointers into `d1_llr`); flat over both levels -40.3 ps | `signoff` on `lane-rtl-15` and `top-rtl-9`; `make flat-timing` |
| hold | WNS >= 0 at every corner | lane +6.5 ps; top -39.3 ps at SS, -29.8 ps at FF (equalizer inputs into the ingress capture registers); flat -47.6 ps at SS, -33.6 ps at FF | same |
| throughput | at least 7.975 REs a cycle (9.8 GRE/s) | 8.000 | bench `+test=workload` |
| latency, last RE in to last LLR out | at most 22 cycles | 18 | bench `+test=latency` |
| size | about 175,000 placed cells, 32 SRAMs | 174,290 placed cells (8 x 15,250 in the lanes and 52,290 at the top, fill and taps aside); 32 SRAMs | own check on `top-rtl-9` |
| lane utilization | 53% in a 1:1.2 outline | 53.41% in the frozen outline of 111.888 x 134.460 um | `signoff` and own check on `lane-rtl-15` |
| die areas | | lane 111.888 x 134.460 um (15,044 um2); top 481.950 x 313.470 um (151,077 um2) | `signoff` on `lane-rtl-15`, `top-rtl-9` |
| channels between lanes | at most 10 um | 9.936 to 9.984 um | own check on `top-rtl-9` |
| SLVT share | at most 25% of cells | 10.1% of both levels' cells | own check on `top-rtl-9` |
| hold buffers | under 10% of cell area | 8.8% over both levels (top 8.1%, each lane 9.1%) | own check on `top-rtl-9` |
| clock insertion and skew | 595 ps and 100 ps over both levels | 475.7 ps and 102.6 ps at SS by flat timing, so the skew target is missed by 2.6 ps | own check on `top-rtl-9` |
| tap arrival spread | 20 ps at SS and FF | 5.9 ps at SS, 5.3 ps at FF (extracted) | own check on `top-rtl-9` |
| static IR drop | 1% lane, 2% top | lane 0.66%; top 10.75% on VDD and 8.15% on VSS | `signoff` on `lane-rtl-15` and `top-rtl-9` |
| DRC, LVS | `signoff` PASS | lane PASS; top LVS PASS, DRC 646 M6.W.2 and 44 V7.M7.EN.1 markers | same |
| mutants, coverage | 26/30 and 14/20; 90% lines and branches | lane 30/30 and 20/20 (bench and mutant checks after the new tests); top passed its bars; lines and branches 100% and 100% in the lane, 100% and 99.68% at the top | `signoff` on `lane-rtl-15` and `top-rtl-9` |

Closed: the lane to GDS at the frozen outline, SIGNOFF PASS; the top to GDS with zero routing violations, a full `signoff` run at both levels in both modes, flat timing over both levels at SS and FF in both modes, the top's target checks and the scan shift through the top's three chains (no wrong bit, `make scan-shift-top`); coverage in CI; RTL freeze (`doc/specification.rst`, section RTL freeze); tests for the lane's three mutant survivors. Open, each in `signoff/pending` or below:

- the top's setup and hold misses. The staging entries' branches are the latest of the top's clock and the `d1_llr` registers sit early in its window, so the read-pointer paths across the spine lose about 60 ps to the clock; the equalizer input paths carry the hold buffers that they need at FF and lose them to setup repair at SS;
- the top's IR drop, DRC markers on M6 and at V7, and the ring clock's gated nets in `u_top_stop`, which got no tree (174 ps of clock slew at TT);
- equiv and rtl see the lanes' scan inputs rewired by the top's chain segment, which `[[inserted]]` cannot list; the segment has to move behind the lanes;
- nets from the top's distribution logic to the eastern lanes' `re_*` pins routed 230 um on M2 (up to 950 ps of slew by the ECO's own 310 ps limit; `signoff`'s electrical check passed on Liberty's limits);
- `make signoff` (every level from an empty `build/`) has been written but not run.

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
