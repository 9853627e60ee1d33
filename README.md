# braintree-dmp: PDSCH soft demapper and descrambler

`dmp_top` is the PDSCH soft demapper and descrambler of a 5G handset modem. It sits between the MIMO equalizer and LDPC rate recovery, takes eight equalized REs per cycle at 1,228.8 MHz, forms up to ten 6-bit max-log LLRs per RE for QPSK to 1024-QAM, removes the PDSCH scrambling with per-lane Gold generators and delivers the LLRs in codeword order. It is built on ASAP7 as a top level with eight copies of the hardened lane partition `dmp_lane`, 32 `fakeram_256x128` SRAMs in all, from SystemVerilog RTL with the project's own Yosys and OpenROAD Tcl flow driven by make.

![routed top level](doc/images/dmp_top_6_final.png)

The routed top level of `top-rtl-16` (release 1.0): the eight lanes in two rows about the spine, the top's cells in grey in the spine and the channels, and the H-tree on M6 and M7 in red from the root at the south edge up the middle channel to the eight lane taps. The M8 and M9 mesh is left out. Made with `scripts/layout_picture.py` as `make pictures PICTURE_STAGE=6_final` does.

## Status

Release 1.0 is commit `4b891ac` (tag `v1.0`), and the figures below are its own. `make signoff` on a clean clone of that commit, into an empty `build/` (run `make-signoff-4b891ac`), rebuilt both levels as `lane-rtl-17` and `top-rtl-16`, gave SIGNOFF PASS at both levels with the lock compared, passed every own check and built the hand-off views (`runs/clean_rebuilds.rst`). That rebuild was byte for byte on this machine, from one build path. The same inputs rebuilt on a second machine gave another lane from its clock-tree stage on and a top that failed sign-off's `record` and flat setup (`runs/rebuild_difference.rst`).

Release 1.1 is in progress. No build of main's head has been signed off, and the figures in the table below are release 1.0's. Main now has:

- every scan pin on the south edge, with the chain ports' setup dropped in `func` and its proof (`runs/constraints.rst`), and a floorplan check of the top with two failing cases;
- the cause of the different rebuild removed: the flow mirrors cells by its own proc in an order set by the design, in place of `optimize_mirroring`, which took nets in the order of their addresses;
- a stronger brake on the top's global placement (`runs/top_gpl_brake.rst`). Below an overflow of about 0.11 the placement can still diverge; gpl then reverts to its snapshot a few rounds earlier. Over three builds of this session the end lay between overflow 0.100 and 0.142, with HPWL within 0.4% (`runs/build22.rst`; the placements were compared by HPWL only, not drawn);
- margins of 10 ps of setup and 4 ps of hold aimed at by the flow on the equalizer inputs, and a flat timing check of 6 and 2 ps (`runs/ingress_capture.rst`);
- the H-tree routed alone after the tree stage, with the layers below fenced under its guides, and fixed on M6 and M7, with a routed-layer check and two failing cases (`runs/htree_layers.rst`);
- hold figures for the lane's output groups, checked on both sides with a failing case (`doc/port_budgets.rst`), and a ring clock balanced across the lanes (`runs/ring_clock_tree.rst`);
- hold buffers of every kind counted, each level held to 10% alone;
- resolved hand-off SDCs, read stand-alone against the project's worst slacks, and shift-mode Liberty views;
- the supply feed stated as the chip's requirement, with sign-off's IR check at sparser feeds (`runs/top_ir_feed.rst`);
- the conditions behind the case constants on `scan_en` and `scan_mode` (`doc/interface.rst`, Test controls), and a false path from `scan_mode` in the flow's own session, on the same condition.

The builds of this session (`runs/build22.rst`; the earlier builds toward release 1.1 are in `runs/top_rtl_18.rst`):

- `build22` (commit `7e24fc0`): the lane came out as `lane-rtl-18` byte for byte and passed its sign-off with the lock compared (29 passed). The top's tree stage passed the H-tree layer check, with taps 0.8/0.7 ps and `ring_clk` 1.1/1.0 ps apart at placement's estimates. Its global route stage stopped: the incremental router failed after the first round's hold repair, and the stage's fallback crashed (open, design review F13).
- `build22p`: the same commit's top with 21 rounds of initial placement, the first top routed in full around the fixed tree: global route with no overflow, detailed route to no violation in 8 iterations, and the H-tree layer check passing on the routed database. But the routed tree was unbalanced by M7 detours in the clock path's own route: the taps lay 33.0 ps apart at SS and 28.9 ps at FF before the ECO's trim, over the 20-ps target, and 6.9 / 14.3 ps after five swaps. The flow's final report misses the equalizer margins that it aims at (setup -24.6 ps at SS, hold -12.5 ps at FF), with hold buffers at 8.7% of the top alone. Sign-off's slack check alone was run on it and failed hold at FF by 7.1 ps at `eq_i[6]` (114 endpoints, all else passing), and flat timing failed setup at SS by 14.7 ps at `eq_sinr[58]`; the rest of sign-off was not run.
- `build23` (commit `13ae05c`, main's flow as it stands): the lane again byte for byte as `lane-rtl-18`; the top's global route stage passed with no overflow, setup +10.1 ps at SS and hold +8.1 ps at FF on the global routes, hold buffers 8.6% of the top alone, and the tree stage's layer check passes. It was stopped in detailed routing, which could not end before this landing.

| target | specification | release 1.0 | source |
|---|---|---|---|
| main clock, setup at SS with 5% OCV and 25 ps uncertainty | 813.8 ps, WNS >= 0 | lane +14.6 ps; top +4.0 ps; flat over both levels +1.6 ps | `signoff` on `lane-rtl-17` and `top-rtl-16`; flat timing on `top-rtl-16` |
| hold | WNS >= 0 at every corner | lane +5.5 ps; top +1.2 ps at FF; flat +1.1 ps at FF (`eq_sinr[36]`) | same |
| equalizer inputs, flat | 6 ps of setup at SS, 2 ps of hold at FF (specified after release 1.0) | 1.6 ps and 1.1 ps, short of the margin | flat timing on `top-rtl-16` |
| throughput | at least 7.975 REs a cycle (9.8 GRE/s) | 8.000 | bench `+test=workload` |
| latency, last RE in to last LLR out | at most 22 cycles | 18 | bench `+test=latency` |
| size | about 175,000 placed cells, 32 SRAMs | 175,761 cells over both levels (fill and taps aside); 32 SRAMs | own check on `top-rtl-16` |
| lane utilization | 53% in a 1:1.2 outline | 53.20% in the frozen outline | own check |
| die areas | lane at most 15,045 um2, top at most 151,077 um2 | lane 111.888 x 134.460 um (15,044 um2); top 481.950 x 313.470 um (151,077 um2) | `signoff` (goals passed) |
| pin edges | ingress west, output east, clock, ring and scan south | `scan_in` on the west edge and `scan_out` on the east: missed | top floorplan check on `top-rtl-16` |
| channels between lanes | at most 10 um | 9.936 to 9.984 um | own check |
| SLVT share | at most 25% of cells | 8.5% of both levels' cells | own check |
| hold buffers | under 10% of cell area, each partition alone | top alone 10.9%: missed; each lane 8.0%; 8.9% over both levels | own check, every kind of hold cell counted |
| clock insertion and skew | 595 ps and 100 ps over both levels | 531.2 ps; skew 92.1 ps at SS (65.8 ps at FF) | flat timing and own check on `top-rtl-16` |
| tap arrival spread | 20 ps at SS and FF, the tree on M6 and M7 | 13.6 ps at SS, 15.5 ps at FF after seven trim swaps; the tree leaves M6 and M7 on six nets: missed | own checks |
| partition hold budgets | both sides meet each lane port group's figure | outside hold short at every lane output group, by up to 45.1 ps: missed | `scripts/port_slack.tcl` (`doc/port_budgets.rst`) |
| static IR drop | 1% lane, 2% top | lane 0.61% on VDD, 0.68% on VSS; top 1.70% on VDD, 1.91% on VSS | `signoff` |
| IR feed (the project's assumption) | not given | the top's 2% holds with bumps on a pitch of at most 50 um for each rail; 2.73% and 7.15% at 100 um, 5.92% and 19.31% at 150 um | `signoff --only ir` on `top-rtl-16` (`runs/top_ir_feed.rst`) |
| hand-off constraints | read by chip integration | sourced a missing file and a sign-off procedure: missed | `make views` (`views-sdc`) on the release's databases |
| DRC, LVS | `signoff` PASS | lane PASS; top PASS, DRC on the deck's 314 sampled windows of 1,568 | `signoff` |
| mutants, coverage | 26/30 and 14/20; 90% lines and branches | lane 30/30 and 20/20, 100% and 100%; top 29/30 and 20/20, the one survivor being mutant 1, which no output can show (`doc/verification.rst`) | `signoff` on `lane-rtl-17` and `top-rtl-16`; top coverage: `make ci` on `878c56e` (lines 100%, branches 99.7%) |

The rows marked missed are targets that release 1.0 was found to miss after it was tagged, by checks written since (`doc/design_review.rst`, Faults found in release 1.0).

Open:

- a top of main's head through detailed route, sign-off, flat timing and every own check, then a clean `make signoff` for release 1.1, with the perturbed build's record within 2% of it;
- the global route stage can stop a build: on `build22` the incremental router could not restore 1,001 nets after the first round's hold repair, and both the stage's fallback (a full route) and a probe with `-allow_congestion` then stopped in the tools (`runs/build22.rst`);
- placement below an overflow of about 0.11 still diverges at times; gpl's revert keeps the outcome within 0.4% of HPWL in the three builds so far;
- the H-tree's own route can take uneven detours on M7, and the tree stage measures the taps only before it: 33.0 / 28.9 ps before trim on `build22p`;
- the equalizer inputs: on `build22p` the capture registers' clock arrived 66 ps before the reference register at SS and 57 ps after it at FF, and the flow missed both of its margins there;
- the ring tree is balanced only at placement estimates; it is not routed as a fixed path;
- the func-mode assertion that `scan_en` stays low is open for a later release, since the bench is locked (`doc/verification.rst`);
- a customary flip-chip pitch of 100 um or more misses the top's 2%, and no M8 or M9 change closes it (`runs/top_ir_feed.rst`);
- the lane's SRAM clock wire rule (`flow/cts_dmp_lane.tcl`) is given in the form that `create_ndr` refuses, so it is not applied.

`make ci` runs the model self-test, the case check, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with its floorplan check and its bad case, and `signoff run --early` at both levels.

![routed lane](doc/images/dmp_lane_6_final.png)

The routed lane of `lane-rtl-17`: the four SRAMs outlined in blue along the outer edge, the placed logic in grey in the strip at the spine edge, and the pins in red, with fill, taps and routing left out.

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
