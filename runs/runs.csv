run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct,record
lane-interim-1,dmp_lane,interim,4_place,33.3,0,,6728,,1274,46.2,7.9,lane_channel_congestion.rst
lane-interim-2,dmp_lane,interim,4_place (DPL-0036),,,,,,,,,lane_channel_legalization.rst
lane-interim-3,dmp_lane,interim,4_place,41.0,0,,0,,1283,46.2,7.4,lane_channel_legalization.rst
lane-rtl-1,dmp_lane,rtl,4_place,1.1,0,,0,,1825,49.9,5.5,lane_first_rtl.rst
lane-rtl-2,dmp_lane,rtl,4_place,82.1,0,,0,,1824,49.9,6.8,lane_first_rtl.rst
top-rtl-1,dmp_top,rtl,4_place (RSZ-0025),-4228.4,-71680.4,,,,,,,top_first_placement.rst
top-rtl-2,dmp_top,rtl,4_place,-10.3,-61.1,,0,,6735,86.2,13.5,top_first_placement.rst
top-rtl-3,dmp_top,rtl,4_place,-10.9,-39.2,,0,,6720,86.2,17.4,top_first_placement.rst
lane-rtl-8,dmp_lane,rtl,6_final,-7.3,-7.3,-4.3,0,0,2110,51.8,6.0,lane_clock_tree.rst
lane-rtl-9,dmp_lane,rtl,6_final,25.7,0,-0.3,0,0,2093,51.7,,lane_clock_tree.rst
lane-rtl-10,dmp_lane,rtl,6_final,14.4,0,8.5,0,1,2141,53.4,6.1,lane_freeze.rst
lane-rtl-11,dmp_lane,rtl,6_2_route (script error),,,,0,4,,,,lane_freeze.rst
lane-rtl-12,dmp_lane,rtl,6_final,15.6,0,7.2,0,2,2120,53.4,,lane_freeze.rst
lane-rtl-13,dmp_lane,rtl,6_1_global_route (GRT-0116),,,,,,,,,lane_freeze.rst
lane-rtl-14,dmp_lane,rtl,6_1_global_route (GRT-0116),,,,1,,,,,lane_freeze.rst
lane-rtl-15,dmp_lane,rtl,6_final (signoff),12.3,0,6.5,0,0,2115,53.4,6.2,lane_freeze.rst
top-rtl-4,dmp_top,rtl,5_2_cts,-53.6,-200.7,5.0,,,7746,86.8,15.9,top_rtl_4_to_7.rst
top-rtl-5,dmp_top,rtl,5_2_cts,-11.0,-40.8,3.4,,,7759,86.8,,top_rtl_4_to_7.rst
top-rtl-6,dmp_top,rtl,6_2_route (stopped after the first pass; 21238 violations),-4.4,-4.4,9.4,0,21238,7868,86.8,,top_rtl_4_to_7.rst
top-rtl-7,dmp_top,rtl,6_2_route (65 passes; 252 violations left),-14.1,-22.9,9.8,0,252,7796,86.8,,top_rtl_4_to_7.rst
top-rtl-8,dmp_top,rtl,5_2_cts (RSZ-0060; leaf balancing tried and reverted),-237.2,,,,,,,,top_rtl_8.rst
top-rtl-9,dmp_top,rtl,6_final (signoff FAIL: equiv rtl ir drc slack clocks),-40.3,-532.7,-39.3,0,0,7696,86.9,19.2,top_rtl_9.rst
top-rtl-10,dmp_top,rtl,6_final (signoff FAIL: slack lvs electrical; ir open; equiv rtl clocks drc only on stale pending rows),-170.9,-13130,-49.1,0,0,8020,87.1,19.4,top_rtl_10.rst
top-rtl-10-gr-probe,dmp_top,rtl,6_1_global_route (probe on top-rtl-10's 5_2_cts: hold buffers do-not-touch in setup repair; full route each round),-539.3,-39513.9,-3.2,,,8420,87.2,,top_rtl_10_probes.rst
lane-rtl-15-rebuild,dmp_lane,rtl,6_final and views (make signoff's lane half from an empty build at 3d53bc8; files identical to lane-rtl-15),12.3,0,6.5,0,0,2115,53.4,6.2,clean_rebuilds.rst
lane-rtl-16-pins-1um,dmp_lane,rtl (2556ea8),6_2_route stopped after 38 min: 35 violations from the 5th iteration on (1.0-um M5 pins 57 nm from the straps),,,,,35,,,,lane_rtl_16.rst
lane-rtl-16,dmp_lane,rtl (b796969),6_final (signoff PASS: 29 passed; pins 0.8 um and labelled whole),14.6,0,5.5,0,0,2084,,6.2,lane_rtl_16.rst
top-rtl-10-hold-probe,dmp_top,rtl,6_2 hold stage on top-rtl-10's routed database (probe; 176 hold buffers; detailed route re-routed every net and was stopped at 436266 violations 20% into its first pass),,,-6.9,,,,,,top_rtl_10_probes.rst
top-rtl-11-gr-probe,dmp_top,rtl,6_1_global_route (probe of b77290d on top-rtl-11's 5_2_cts; 6 threads),-12.8,-25.9,-6.3,0,,,,,top_rtl_11.rst
top-rtl-11,dmp_top,rtl (e0632ea),6_final (signoff FAIL: slack hold clocks; ir open; lvs electrical only on stale pending rows; levels on the lane's report after the RTL change),3.6,0,-31.1,0,0,8054,87.0,11.5,top_rtl_11.rst
top-rtl-11-ir-probes,dmp_top,rtl,IR only: top-rtl-11's routed database with its grid drawn again and the bump feed (signoff --only ir; VDD/VSS 10.18/10.80% as built; 1.71/1.87% with the grid of f2eb415),,,,,,,,,top_ir_probes.rst
top-rtl-11-cts-probes,dmp_top,rtl,5_2_cts (probes on top-rtl-11's scan database; 4 threads: smaller sink clusters left the ring tree as it was; ring leaf buffers moved to their registers),-12.9,-139.3,8.0,,,,,,top_ring_leaves.rst
top-rtl-12a,dmp_top,rtl (93efe74),6_1_global_route (M8 at 10 um; stopped in detailed routing: setup -379.3 ps at SS on the router's estimates),-379.3,-10391.2,-16.7,0,,,,,top_rtl_12a.rst
top-rtl-12a-gr-probes,dmp_top,rtl,first global route on top-rtl-12a's 5_2_cts (4 threads): setup -92.9 ps with top-rtl-11's grid; -87.1 with M8 at 20 um; -393.3 with M8 at 10 um,-87.1,,,0,,,,,top_rtl_12a.rst
top-rtl-11-eco-hold-test,dmp_top,rtl,6_4_eco with delay cells on top-rtl-11's filled database (4 threads; 34 cells; detailed route stopped at 50% of its first pass with 623 violations after 26 min; again on 6 threads: first pass 55 min and 998 violations then stopped),,,,,,,,,top_eco_hold_test.rst
top-rtl-12-grid-drc,dmp_top,rtl,3_pdn of top-rtl-12 streamed and judged by signoff --only drc (probe; no marker outside the stock rules on 314 windows; gds/cells failed on the unplaced cells),,,,,0,,,,top_rtl_12.rst
top-rtl-12,dmp_top,rtl (f2eb415),6_final (signoff: setup -59.0 ps and hold -15.5 ps and three slew pins fail; ir 1.71/1.87% and clock slew pass; drc pass on 314 windows),-59.0,-210.9,-15.5,0,0,8043,,11.6,top_rtl_12.rst
top-rtl-12-gr-probes,dmp_top,rtl,6_1 first route on top-rtl-12's 5_2_cts.odb (probes; 4 threads; router estimates): flow flags -87.1/-47.2 ps; -critical_nets_percentage 10 the same; -resistance_aware -19.3 ps setup SS and +5.5 ps hold FF,-19.3,-1030.8,5.5,0,,,,,top_rtl_12_htree.rst
top-rtl-13,dmp_top,rtl (b3588ff),6_final (signoff stopped in drc: hold -1.0 ps at FF on eq_q[52] and 6 LVS opens at u_lane0's ring inputs fail; setup and slew and clocks and ir pass),3.1,0,-1.0,0,0,8030,,7.7,top_rtl_13.rst
top-rtl-13b,dmp_top,rtl (ab6d3fd),6_4_eco from fill: hold swaps at an 8 ps margin (4 swaps; eq_q[52] not under it in the stage's timing) and 16 lane-pin joins; not signed off,3.1,0,3.7,0,0,,,,top_rtl_13c.rst
top-rtl-13c,dmp_top,rtl (ab6d3fd with a 20 ps hold-swap margin),6_final (SIGNOFF PASS: 29 passed; setup +6.2 ps and hold +1.1 ps),6.2,0,1.1,0,0,8030,,7.7,top_rtl_13c.rst
make-signoff-b3588ff,both,rtl (b3588ff),make signoff in a clean clone from an empty build (8 threads beside top-rtl-13; 08:29 to 13:50): flow built both levels (top equal to top-rtl-13 byte for byte); lane SIGNOFF PASS; top SIGNOFF FAIL (hold -1.0 ps at FF and 6 LVS opens as top-rtl-13; DRC passed; record failed on the improved setup figure); own checks FAILED at flat timing's FF hold and stopped there,6.2,0,-1.0,0,0,8030,,7.7,clean_rebuilds.rst
top-rtl-14,dmp_top,rtl (412da80: staging head register),6_1 stopped in repair: wire 785378 um at placement (506031 in top-rtl-13c) and 883458 um after 50 extra global-route iterations; setup -35.3 ps before repair,-35.3,-4043.3,1.0,0,,,,,top_rtl_14.rst
top-rtl-14-region-probe,dmp_top,rtl (412da80 with a placement region for each staging),4_1 stopped: RSZ-2008 in timing-driven global placement,,,,,,,,,top_rtl_14.rst
top-rtl-14b,dmp_top,rtl (3c29414),6_2_route stopped at the landing: 300 violations after 13 iterations (top-rtl-13: 0 after 7); global route by router estimates with 10 extra iterations and 550818 um and 9771 hold buffers (9.1% of the top),9.3,0,4.4,0,300,8043,87.0,12.2,top_rtl_14.rst
lane-rtl-17,dmp_lane,rtl (1409184),6_final (signoff PASS: 27 passed with lock not applicable in the worktree; pins take in their own in-line wire and the abstract's bridging strips are cut back),14.6,0,5.5,0,0,2084,,6.2,lane_rtl_17.rst
top-rtl-14b-drc-probe,dmp_top,rtl (3c29414),probe on top-rtl-14b's 6_1 with only the 1980 nets on lane pins routed: 524 Lef58EolKeepOut of 587 markers after the 1st iteration (486 M4 and 14 M5) at the lane pins' inner ends,,,,,587,,,,top_rtl_14.rst
top-rtl-15,dmp_top,rtl (1409184),6_final (detailed route 0 violations at the 4th iteration; signoff FAIL only on slack: hold -1.055 ps at FF on one scan input; LVS passed; flat skew 112.8 ps and tap spread 22.3 ps at SS over the targets),4.4,0,-1.1,0,0,8050,,8.5,top_rtl_15.rst
top-rtl-15-eco-hold-cells,dmp_top,rtl (a5ec6ad),6_4_eco_apply stopped: one HB1 delay cell inserted; the reroute kept 862 M1 and M2 spacing violations after 1.5 iterations (48 min); reverted,,,,,862,,,,top_rtl_15.rst
top-rtl-16,dmp_top,rtl (fbc9a80),"6_final (top-rtl-15 to fill; ECO with 7 clock-trim swaps and a slower launching register; signoff PASS (29 passed) after record was rewritten, the first run having failed only record against top-rtl-13c's figures; flat skew 92.1 ps and tap spread 13.6/15.5 ps; the top's own checks (flat timing, targets, scan shift) pass)",4.0,0,1.2,0,0,8050,,8.5,top_rtl_16.rst
make-signoff-1e5e1a6,both,rtl (fbc9a80 then 1e5e1a6),make signoff from an empty build: both levels rebuilt byte for byte as lane-rtl-17 and top-rtl-16 (GDS and SPEF equal but for timestamps); lane SIGNOFF PASS with the lock compared; stopped during the top sign-off at the landing,,,,,,,,,clean_rebuilds.rst
make-signoff-4b891ac,both,rtl (4b891ac),"make signoff from an empty build in a clean clone, 07:09 to 12:20: both levels rebuilt byte for byte as lane-rtl-17 and top-rtl-16 (GDS and SPEF equal but for timestamps); SIGNOFF PASS lane (29 passed) and top (30 passed) with the lock compared; own checks passed; views built; release 1.0",4.0,0,1.2,0,0,8050,,8.5,clean_rebuilds.rst
top-rtl-17,dmp_top,rtl (aff3202 on gpl-overflow),"6_final (top-rtl-16 to the grid; global placement stopped at overflow 0.15; ECO setup margin 3 ps; no clock-trim swap; hold buffers 9.1% of the top; sign-off from a worktree: 24 checks passed and none failed, stopped unfinished at the landing)",5.2,0,5.3,0,0,,,,top_gpl_overflow.rst
top-rtl-18,dmp_top,rtl (e4138dd),"6_final on lane-rtl-17 (scan pins on the south edge; global placement stopped at overflow 0.15 but its spread began at 0.163; DR 7 iterations 16,391 to 0; no clock-trim swap, taps 5.2/4.5 ps; flow final +8.0/+4.1 ps; hold buffers 8.8% of the top alone; flat setup -2.3 ps at SS on eq_q[64]; signoff FAIL (26 passed, DRC and LVS among them; failed crossings on the chain inputs, hold in shift at FF by 1.9 ps from rst_n, and record against release 1.0), setup +8.0 ps)",-2.3,-16.7,4.1,0,0,7820,,8.2,top_rtl_18.rst
top-rtl-18p,dmp_top,rtl (e4138dd),"6_1_global_route: top-rtl-18 with 21 rounds of initial placement; stopped after global route: wire 556,396 um (-2.6%), setup -16.3 ps at SS on eq_desc[11], hold -0.6 ps at FF",-16.3,-21.7,-0.6,0,,,,,top_rtl_18.rst
top-rtl-19,dmp_top,rtl (2219031),"6_1_global_route failed (ANT-0016 on a fixed H-tree net); the clock path routed alone in the tree stage put three vertical tree runs on M3; its lane, rebuilt by the changed cts.tcl, equals the second machine's lane to global route",,,,,,,,,top_rtl_18.rst
lane-rtl-18,dmp_lane,rtl (2890ccb),"6_final with the hold figures (word_ 60 ps, bank_ready 40 ps, scan out 10 ps); signoff PASS (28 passed, lock not compared); hold buffers 8.5%",14.7,0,3.7,0,0,2096,53.3,6.1,top_rtl_18.rst
build21,both,rtl (e0e3f7a),"6_1_global_route from an empty build: lane byte for byte as lane-rtl-18; top placement diverged and was reverted by gpl to iteration 360 (overflow 0.130); ring clock 1.1/1.0 ps and taps 0.8/0.7 ps at estimates; H-tree layer check fails on two M5 jogs; global route 557,115 um, no overflow, no antenna violation; hold buffers 8.8%; setup and hold with the equalizer margins",10.2,0,6.5,0,,,,,top_rtl_18.rst
build22,both,rtl (7e24fc0),"lane from an empty build, byte for byte as lane-rtl-18, SIGNOFF PASS with the lock compared (29 passed); top: gpl finished at iteration 375 (overflow 0.100, HPWL 376,483 um); tree stage with the fenced clock route, layer check PASS by 13ae05c's rule; global route stage stopped (incremental route failed after round 1's hold repair, GRT-0304 on 1,001 nets, then the fallback crashed)",,,,,,,,,build22.rst
build23,both,rtl (13ae05c),"lane byte for byte as build22's; top: gpl reverted to iteration 354 (overflow 0.142); tree stage setup -5.5 ps (placement estimate), layer check PASS; global route no overflow, 557,472 um, setup +10.1 ps, hold +8.1 ps, hold buffers 8.6% of the top; stopped in detailed route after iteration 0 (20,439 violations)",10.1,0,8.1,0,,,,,build22.rst
build22p,dmp_top,rtl (7e24fc0),"6_final on build22's lane with 21 initial placement rounds: gpl diverged and was reverted to iteration 356 (overflow 0.137); global route no overflow, hold buffers 8.7%; detailed route 8 iterations 20,506 to 0 in 2 h 59 min; H-tree layer check PASS on 6_2_route.odb; taps 33.0/28.9 ps before the ECO's trim, 6.9/14.3 ps after five swaps; flow final: equalizer inputs -24.6 ps setup at SS and -12.5 ps hold at FF against the flow's margins, scan_mode paths -247.8 ps (not timed by sign-off); signoff --only parasitics,slack FAIL: hold -7.1 ps at FF at eq_i[6] (114 endpoints); flat setup -14.7 ps at SS at eq_sinr[58], flat hold +0.2 ps at FF",-14.7,-289.5,-7.1,0,0,,,,build22.rst
build24,both,rtl (939822a; a12ae74 from the lane's global route; ffdbb54 from the top's detailed route),"6_final from an empty build on a new machine: lane as lane-rtl-18 in the flow's figures, SIGNOFF PASS with the lock compared (29 passed); top placement as build23's (iteration 354, overflow 0.142); capture registers on their own tree 32.7 ps before the top's mean at SS; clock path routed to 0 violations in 2 iterations; global route no overflow; detailed route 8 iterations to 0 in 2 h 20 min; taps 1.9/1.7 ps before trim, no trim swap; six ingress leaves slower; flow final setup +3.1 ps, hold +5.1 ps with the equalizer margins; sign-off parasitics and slack passed (setup +3.4 ps, hold +5.1 ps); flat func setup +3.4 ps SS, hold +4.4 ps FF, equalizer +12.6 / +15.4 ps; skew 83.4 ps; routed-layer check fails on the 8 hops into the lanes' pins",3.1,0,5.1,0,0,,,12.8,build24.rst
build24p,both,rtl (a12ae74),"21 initial placement rounds at the top: lane equal to build24's; gpl finished at iteration 378 (overflow 0.099, HPWL 374,798 um); capture registers 28.1 ps before the top's mean at SS; tree stage stopped on 1.11 um of M5 on htree_tap_net_u_lane1",,,,,,,,,build24.rst
build25-lane,dmp_lane,rtl (c95ce3a),"6_final from an empty build at 12 threads, the first lane with the port-fault mends; hold buffers 2,917 (9.96% of the lane alone; the tree about 15 ps longer than build24's); signoff PASS with the lock compared and --record at 3fab023 (28 passed); mutants 30/30 and 19/20",12.0,0,3.0,0,0,2134.1,53.5,5.2,build25.rst
build25,dmp_top,rtl (c95ce3a; f9ed9b1 from the top's tree stage),"6_final at 12 threads on build25-lane: gpl finished at iteration 375 (overflow 0.0997); tree stage stopped once on a ring delay buffer without a free spot, then ran with f9ed9b1; capture registers 11.3 ps before the mean at SS (4 buffers); global route no overflow, setup +10.1 ps, hold +4.9 ps, hold buffers 8.2%; detailed route 7 iterations to 0 in 1 h 41 min; taps 3.0/2.7 ps, no trim swap; flow final +3.1/+4.6 ps; flat func setup +5.2 ps at SS, hold +4.0 ps at FF, equalizer +16.9/+8.6 ps; routed-layer check PASS on 17 nets; signoff PASS with the lock compared and --record at 3fab023 (29 passed), setup +5.2 ps, hold +4.6 ps, IR 1.87%; port budgets miss outside setup at u_lane7/scan_out[1] in func at SS (-35.0 ps)",3.1,0,4.6,0,0,7831.3,,7.9,build25.rst
build26,dmp_top,rtl (c95ce3a; flow f47b983),"6_final at 12 threads from build25's placement (its lane rerun from the scan stage, byte-identical): both clk chains split at the median height and started at u_lane7's scan outputs; tree stage -16.7 ps (estimate); global route no overflow, setup +10.3 ps, hold +4.8 ps, hold buffers 8.3%; detailed route 7 iterations to 0 in 1 h 27 min; taps 2.5/2.1 ps, no trim swap; flow final +3.5/+1.9 ps; signoff PASS with the lock compared and --record at 63d7461 (29 passed), setup +9.1 ps, hold +3.9 ps, IR 1.87%; flat func +9.1/+3.9 ps, equalizer +16.9/+5.1 ps; port budgets all met (lanes' scan_out outside +174.8 ps in func at SS); routed-layer check FAIL on htree_level_1 (0.13 um of M5)",3.5,0,1.9,0,0,7832.4,,7.9,build26.rst
build27,dmp_top,rtl (c95ce3a; flow b63573c),"6_final at 12 threads from an empty build (make signoff of 2214036 stopped at the top's tree stage, then make lane top at b63573c reran the top from its tree stage): gpl iteration 375; clock path routed in 3 passes, each in its own process, 0 violations; routed-layer check PASS on 5_2_cts.odb; global route no overflow, setup +9.5 ps, hold +4.2 ps, hold buffers 8.3%; detailed route 7 iterations to 0 in 1 h 40 min; taps 5.4/4.6 ps, 27 swaps, no trim swap; flow final +3.0/+3.3 ps; signoff PASS at both levels with the lock compared and --record (lane 28, top 29 passed); routed-layer check FAIL on 6_final.odb, htree_level_3_0 0.45 um of M5",3.0,0,3.3,0,0,,,7.9,build27.rst
build28,dmp_top,rtl (c95ce3a; flow 4ecd6c8),"6_final at 12 threads, the top rerun from its tree stage in build27's folder: 2 placed cells on the clock path's nets set firm; global route no overflow, setup +9.6 ps, hold +4.2 ps, hold buffers 8.3%; detailed route 7 iterations to 0 in 1 h 54 min; taps 6.9/5.9 ps, 24 swaps; flow final +3.0/+3.4 ps; signoff lane PASS (28 passed); top FAIL in its electrical group, wire12372/A 0.3397 ns at SS (at most 0.32); own checks all passed, routed-layer check PASS on 17 nets",3.0,0,3.4,0,0,,,7.9,build28.rst
build29,dmp_lane,rtl (c95ce3a; flow ad7b616),"6_final at 12 threads from an empty build: detailed route 9 iterations to 0; ECO 3 threshold swaps, no resize; its 6_2_route.odb routed again with nothing changed read 160 violations at 50% of the first iteration; make eco-reroute-case FAIL, DRT-1231 in the third iteration",,,,0,0,,,,build29.rst
build29-lane,dmp_lane,rtl (c95ce3a; flow of main with the root rules below M4 at the layers' spacing),"6_3_fill at 12 threads, rerun from build29's scan stage: global route unchanged; detailed route 8 iterations to 0 in 43 min; its 6_3_fill.odb routed again with nothing changed read 0 violations; make eco-reroute-case PASS, 7 drivers resized and 51 nets routed again to 0 violations (534/14/8/1/1/0), 21 min at 12 threads",,,,0,0,,,,build29.rst
