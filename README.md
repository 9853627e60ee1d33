# braintree-dmp: PDSCH soft demapper and descrambler

`dmp_top` is the PDSCH soft demapper and descrambler of a 5G handset modem. It sits between the MIMO equalizer and LDPC rate recovery, takes eight equalized REs per cycle at 1,228.8 MHz, forms up to ten 6-bit max-log LLRs per RE for QPSK to 1024-QAM, removes the PDSCH scrambling with per-lane Gold generators and delivers the LLRs in codeword order. It is built on ASAP7 as a top level with eight copies of the hardened lane partition `dmp_lane`, 32 `fakeram_256x128` SRAMs in all, from SystemVerilog RTL with the project's own Yosys and OpenROAD Tcl flow driven by make.

![routed top level](doc/images/dmp_top_6_final.png)

The routed top level of `top-rtl-16` (release 1.0): the eight lanes in two rows about the spine, the top's cells in grey in the spine and the channels, and the H-tree on M6 and M7 in red from the root at the south edge up the middle channel to the eight lane taps. The M8 and M9 mesh is left out. Made with `scripts/layout_picture.py` as `make pictures PICTURE_STAGE=6_final` does.

## Status

Release 1.0 is commit `4b891ac` (tag `v1.0`). `make signoff` on a clean clone of that commit gave SIGNOFF PASS at both levels, every own check and the hand-off views (`runs/clean_rebuilds.rst`), and its figures stand in the table below. Release 1.1 has not been built or tagged.

Main mends six faults of the RTL at the ports, each with a bench run that fails on the RTL of `62aff5f` (design review P1 to P6; `doc/verification.rst`, Faults at the ports):

- `eq_ready`, `cw_valid`, `ring_out_valid`, the ring stops' outputs and the lanes' push fall at the edge at which the logic behind them enters reset;
- a symbol whose data reach the staging well before its last beat no longer ends in a beat of `cw_count` = 0;
- three-beat symbols run at 8.000 REs a cycle, because a returned credit is spent in the cycle it reaches the lane;
- an apply copied in the last cycle of the post-reset loads keeps its own start states;
- a symbol cut short by a new `sym_first` is closed as a last beat of holes would close it, so the input no longer stops;
- the lane's snapshot flag `completed` stays stable while the ring side can still load on it, with an assertion in the lane stop.

The interface and specification were corrected on ten points, and the hold-buffer check counts the ECO's delay cells (design review F17). Since release 1.0 main also has every scan pin on the south edge, the flow's own mirroring in place of `optimize_mirroring`, a brake on the top's global placement, the equalizer's capture registers on a tree of their own, the H-tree fixed on M6 and M7 with the hops into the lanes' pins on guides of their own, a global route fallback, hold figures for the lanes' output groups, resolved hand-off SDCs and shift views, the supply feed stated as the chip's requirement, and the conditions behind the case constants (`runs/build22.rst`, `runs/build24.rst` and the records they name).

`build26` (`runs/build26.rst`): the RTL of `c95ce3a` and the flow of `f47b983`, built with `make lane top THREADS=12` on a clean clone of `f47b983` from a copy of `build25`'s levels, and signed off, checked and viewed at `63d7461`, which changes no input of the flow. It is the last build whose sign-off passed at both levels, and the table's last column holds its figures. `signoff` with the lock compared and `--record` gave SIGNOFF PASS at both levels (lane 28 passed, top 29 passed, DRC on the deck's 314 sampled windows of 1,568 and LVS among them). Flat timing and the port budgets of every group passed, and so did every own check but the routed-layer check of the clock path (0.13 um of M5 on `htree_level_1`, design review F19). It is not a release run.

`build27` (`runs/build27.rst`, flow of `b63573c`, from an empty build at 12 threads): SIGNOFF PASS at both levels, but the routed-layer check failed on its `6_final.odb` on `htree_level_3_0`.

`build28` (`runs/build28.rst`) is the last layout that finished: the flow of `4ecd6c8`, the top rerun from its tree stage in `build27`'s build folder. `signoff` gave SIGNOFF PASS for the lane (28 passed); the top's sign-off failed its electrical group on one pin, `wire12372/A` at 0.3397 ns at SS against 0.32 ns (design review F20). `make own-checks` passed every check, the routed-layer check among them (17 of 17 nets on `6_final.odb`, design review F19 closed); its views were not finished. The picture below is its top.

Main, past `build28`, mends F20 in three parts, none of which has yet run on a finished layout: the ECO stage resizes a buffer or inverter that a threshold swap leaves over the slew limit (`ad7b616`); the tree stage keeps the tree builder's double spacing on root nets to the clock layers, so that a routed database loaded again reads clean; and the ECO routes again every net whose M1 or M2 wire passes over a changed cell. `build29` (`runs/build29.rst`) tested the last two on the lane: `make eco-reroute-case`, which resizes seven drivers of the lane's routed database, failed on the flow of `ad7b616` with DRT-1231, and passed on `build29-lane` with main's flow: 51 nets routed again to no violation in six iterations, 21 minutes at 12 threads. Its top was stopped in its tree stage to free the cores, so no top has run the mend. The clean `make signoff` of main is open, and with it the top's slew.

![routed top level of build28](doc/images/dmp_top_build28.png)

The routed top of `build28` (commit `4ecd6c8`): the eight lanes in two rows about the spine, the top's cells in grey, the H-tree in red from the root at the south edge up the middle channel to the eight lane taps, and the pins in red on the west (equalizer), east (codeword) and south (clocks, resets, ring and scan) edges. Made with `scripts/layout_picture.py` from `6_final.odb`, with pins shown.

| target | specification | release 1.0 | `build26` | source |
|---|---|---|---|---|
| main clock, setup at SS with 5% OCV and 25 ps uncertainty | 813.8 ps, WNS >= 0 | lane +14.6 ps; top +4.0 ps; flat over both levels +1.6 ps | lane +12.0 ps; top +9.1 ps; flat +9.1 ps | `signoff` at each level; flat timing |
| hold | WNS >= 0 at every corner | lane +5.5 ps; top +1.2 ps at FF; flat +1.1 ps at FF (`eq_sinr[36]`) | lane +3.0 ps; top +3.9 ps at FF; flat +3.9 ps at FF | same |
| equalizer inputs, flat | 6 ps of setup at SS, 2 ps of hold at FF (specified after release 1.0) | 1.6 ps and 1.1 ps, short of the margin | 16.9 ps and 5.1 ps | flat timing |
| throughput | at least 7.975 REs a cycle (9.8 GRE/s) | 8.000 | 8.000, and 8.000 for symbols of 17 to 24 slots (`three_beat`) | bench `+test=workload` |
| latency, last RE in to last LLR out | at most 22 cycles | 18 | 18 | bench `+test=latency` |
| size | about 175,000 placed cells, 32 SRAMs | 175,761 cells over both levels (fill and taps aside); 32 SRAMs | 177,900 cells over both levels as the SLVT check counts them; 32 SRAMs | own check |
| lane utilization | 53% in a 1:1.2 outline | 53.20% in the frozen outline | 53.54% | own check |
| die areas | lane at most 15,045 um2, top at most 151,077 um2 | lane 111.888 x 134.460 um (15,044 um2); top 481.950 x 313.470 um (151,077 um2) | unchanged | `signoff` (goals) |
| pin edges | ingress west, output east, clock, ring and scan south | `scan_in` on the west edge and `scan_out` on the east: missed | as the target | top floorplan check |
| channels between lanes | at most 10 um | 9.936 to 9.984 um | 9.936 to 9.984 um | own check |
| SLVT share | at most 25% of cells | 8.5% of both levels' cells | 7.9% | own check |
| hold buffers | under 10% of cell area, each partition alone | top alone 10.9%: missed; each lane 8.0%; 8.9% over both levels | top 8.3%; each lane 9.96%; 9.4% over both levels | own check, every kind of hold cell counted |
| clock insertion and skew | 595 ps and 100 ps over both levels | 531.2 ps; skew 92.1 ps at SS (65.8 ps at FF) | 483.3 ps; skew 66.7 ps at SS | flat timing and own check |
| tap arrival spread | 20 ps at SS and FF, the tree on M6 and M7 | 13.6 ps at SS, 15.5 ps at FF after seven trim swaps; the tree leaves M6 and M7 on six nets: missed | 2.8 ps at SS, 2.2 ps at FF with no trim swap; 16 of 17 nets on M6 and M7, `htree_level_1` with 0.13 um of M5: missed | own checks |
| partition hold budgets | both sides meet each lane port group's figure | outside hold short at every lane output group, by up to 45.1 ps: missed | every group met on both sides in both modes; the lanes' `scan_out` keep 174.8 ps outside at SS in `func` (`build25`: -35.0 ps at `u_lane7/scan_out[1]`) | `scripts/port_slack.tcl` (`make port-budgets`) |
| static IR drop | 1% lane, 2% top | lane 0.61% on VDD, 0.68% on VSS; top 1.70% on VDD, 1.91% on VSS | lane 0.70%; top 1.71% on VDD, 1.87% on VSS | `signoff` |
| IR feed (the project's assumption) | not given | the top's 2% holds with bumps on a pitch of at most 50 um for each rail; 2.73% and 7.15% at 100 um, 5.92% and 19.31% at 150 um | not rerun | `signoff --only ir` (`runs/top_ir_feed.rst`) |
| hand-off constraints | read by chip integration | sourced a missing file and a sign-off procedure: missed | resolved SDCs of both levels, each mode and corner, read stand-alone against the project's worst slacks; 45 files in the manifest | `make views` (`views-sdc`) |
| DRC, LVS | `signoff` PASS | lane PASS; top PASS, DRC on the deck's 314 sampled windows of 1,568 | lane PASS; top PASS, DRC on the deck's 314 sampled windows of 1,568 | `signoff` |
| mutants, coverage | 26/30 and 14/20; 90% lines and branches | lane 30/30 and 20/20, 100% and 100%; top 29/30 and 20/20, the one survivor being mutant 1, which no output can show (`doc/verification.rst`) | lane 30/30 and 19/20, 100% and 100%, the survivor being the lane's `port_reset` stuck at 0, which no output can show (design review P1); top 29/30 and 20/20, 100% and 99.7%, the survivor being mutant 1 as in release 1.0 | `signoff` |

The rows marked missed in the release 1.0 column are targets that release 1.0 was found to miss after it was tagged, by checks written since (`doc/design_review.rst`, Faults found in release 1.0). In the `build26` column, missed marks that build's own miss. The figures of `build26` come from its own runs of `signoff` and the own checks, named in `runs/build26.rst`.

Open:

- a clean `make signoff` of one commit for release 1.1, at one thread count from the start, with a perturbed build's record within 2% of it. At 12 threads `build25` took 1 h 40 min of detailed route at the top and about 3 h from the lane's synthesis to the top's final database, with 55 minutes of the top's sign-off after it (`build26`: 1 h 27 min of detailed route, 25 minutes of the top's sign-off);
- the lane passes its hold-buffer target by 0.04 points (9.96%): its tree came out about 15 ps longer than `build24`'s, and hold repair followed it at every input (`runs/build25.rst`);
- the capture registers' chain steps by a BUFx4 stage (about 25 ps), so on `build25` it gave 11.3 ps of lead in place of 30 ps, and hold repair made up the rest at the ports;
- the lane's `port_reset` stuck at 0 survives the lane's mutant check, since no output of `dmp_top` can show it; the lane's assertion `ports_quiet_in_reset` catches it with assertions on;
- placement below an overflow of about 0.11 can still diverge; gpl's revert keeps the outcome within 0.5% of HPWL in the six builds so far;
- the tree stage does not measure the routed tree; the ECO's trim does, once the whole top is routed;
- the ring tree is balanced only at placement estimates; it is not routed as a fixed path;
- a customary flip-chip pitch of 100 um or more misses the top's 2%, and no M8 or M9 change closes it (`runs/top_ir_feed.rst`);
- the lane's SRAM clock wire rule (`flow/cts_dmp_lane.tcl`) is given in the form that `create_ndr` refuses, so it is not applied;
- hold at FF keeps 3.9 ps at the top and over both levels on `build26`, and the lanes' `scan_out` keep 7.1 ps beyond their hold figure outside;
- the top's slew on `build28`, `wire12372/A` at 0.3397 ns at SS against 0.32 ns (design review F20): mended in the flow, not yet shown on a layout;
- the ECO's resize takes buffers and inverters only: a gate of another kind that drives a pin over the limit keeps its size;
- the global route stage's legalization returns every mirrored cell to its row's orientation (`runs/build28.rst`);
- a clean `make signoff` of main at its defaults takes longer than `build28`'s flow and checks: the ECO's route of a resize works over the whole top for at least one iteration, and `own-checks` routes the lane's ECO case.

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
| `tests/cases/` | generated test cases, and the inputs of the own checks' cases, such as the floorplan check's deliberately wrong input and the ECO reroute case's lowered slew limit |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings by level |
| `scripts/` | own checks (floorplan, targets, flat timing, scan shift), analysis scripts (port slack, exception endpoints, timing correlation), the hand-off view scripts and the layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review, verification plan, integration notes, port budgets |
| `runs/` | run table and run records |

`build/` holds every built result and is not committed. `make lane` builds the lane to GDS and its views, `make top` builds the top to GDS on them, and `make signoff` does both from an empty `build/`, runs `signoff` at each level and the own checks, and builds the hand-off views. `make own-checks` runs the project's own checks on the built databases, and `make views` writes the hand-off views of both levels into `build/handoff/`.
