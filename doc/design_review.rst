Design review
=============

The table holds the findings on the plan, each with the concrete case that fails. R1 to R13 come from the review of the architecture plan, S1 to S6 from a second review of the plan, and I1 to I3 (below) from bringing up the testbench. Each fix stands in :doc:`specification` or :doc:`interface`. Testbench runs are named by their plusarg and flow runs by their report.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A negative LLR saturated to -32 keeps its sign under a Gold bit of one, since -(-32) is -32 in 6 bits. At high SINR about a quarter of the LLRs reach LDPC at full confidence with the wrong sign.
     - serious
     - Saturation to the symmetric range -31 to +31.
     - ``+test=saturation``
   * - R2
     - A lane holds the first half of a word until its next RE, which belongs to the next symbol. A 100-RE symbol leaves positions 96 to 98 waiting, for thousands of cycles or at the end of traffic for good.
     - serious
     - End-of-symbol marker to every lane with a symbol's last beat. The lane writes a held half word at once.
     - ``+test=latency`` (RE counts not a multiple of 16, then idle)
   * - R3
     - Codewords of an aggregate interleave symbol by symbol (8 carriers of 66 PRBs, 2 layers). One Gold state and one position count give carrier A the state left by carrier H.
     - serious
     - Eight codeword contexts. Position count, generator states and settings are kept per context, and the output carries ``cw_context``.
     - ``+test=workload`` (8 interleaved carriers)
   * - R4
     - A generator load timed against a codeword's first RE either catches the tail of the previous codeword after a long stall, or holds the first beat up to 8 cycles and breaks the latency of a one-PRB first symbol.
     - serious
     - Start states are computed and loaded when a context is applied. A lane restarts in order with its RE stream (see S4 for a codeword that follows an apply closely).
     - ``+test=stalls`` (back-to-back codewords after a 3,000-cycle ``cw_ready`` stall), ``+test=latency`` (one-PRB first symbol)
   * - R5
     - A CSI-RS at density 0.5 occupies two subcarriers of even PRBs only. One 12-bit mask for every PRB drops data REs or counts holes as data, and every later position is wrong.
     - serious
     - Separate even and odd masks per profile. The descriptor gives the PRB parity of each RB a beat touches (S3).
     - ``+test=modes`` (density-0.5 CSI-RS)
   * - R6
     - Under interleaved VRB-to-PRB mapping (bundle size 2, 24 PRBs), PRBs 2 and 3 carry codeword symbols 48 to 71, but counting in frequency order numbers them 24 to 47.
     - serious
     - Ingress in increasing VRB order. The plan's claim that no beat crosses a bundle did not hold (S3).
     - ``+test=modes`` (interleaved mapping)
   * - R7
     - The apply toggle had its two ends reset apart. ``ring_rst_n`` alone after an odd number of applies starts a false apply of reset values, and after an even number a real one is lost.
     - serious
     - Four-phase handshake in which only a rising request starts an apply and no reset does. ``rst_n`` alone sets ``config_lost``.
     - ``+test=reset_main``, ``+test=reset_ring`` (after odd and even numbers of applies), ``+test=apply`` (apply during a long stall)
   * - R8
     - A synchronous reset does not reach flops behind a closed clock gate. A bank pointer keeps a random value after a reset without traffic, and stale words come out.
     - serious
     - The clock gate takes the domain's reset as a second enable. The minimum reset length covers the synchronizer, the reset registers and the data in flight.
     - ``+test=reset_both`` (minimum length, random start state, no traffic), four-state reset simulation
   * - R9
     - The latency table read the SRAM right after the write, but a drain in the top must learn of the write and send a pop back, 2 to 4 cycles more.
     - minor
     - Each lane reads its bank as soon as a word is written and pushes it to the top on credits.
     - ``+test=latency``
   * - R10
     - Seven lanes cannot form two equal rows, and six leave no middle channel for the clock trunk.
     - minor
     - The RTL supports eight lanes only, and only eight are floorplanned.
     - cell count of the first synthesis, which sets ``LANES``
   * - R11
     - Raised as serious. With 400 to 450 ps of insertion, ``eq_ready`` and the ``cw_`` outputs seemed unable to meet 530 ps and 366 ps outside, counted from the clock pin.
     - not a fault
     - Budgets count from the mean clock arrival at the top's registers, so the bound is the port-register skew of about 40 ps. The integration notes give the mean insertion delay.
     - sign-off timing, port budgets and port skew in ``func`` and ``shift``
   * - R12
     - The spine was sized at its middle, but about 930 wires cross the crossbar's west face, 64% of the long-route tracks on M4 and M6 in 40 um.
     - minor
     - The spine is sized at that cut with the ``gold_`` bus counted, and the farther read buses may use M6 over the lanes.
     - congestion map of the top's first global route
   * - R13
     - An outline taken from the synthesized area grows to about 53.8% after the scan swap, before buffering and the clock tree.
     - minor
     - The lane outline is fixed at RTL freeze from the placed area after scan insertion and timing repair.
     - lane utilization check on the placed lane
   * - S1
     - An apply that changes Qm and Nl of a context in the middle of a codeword gives the rest of that codeword wrong positions, generator steps and start states.
     - serious
     - Pending copies per context, which become active at the context's next ``cw_first`` symbol together with the new start states.
     - ``+test=apply`` (apply in mid-codeword)
   * - S2
     - A ``cw_ready`` that is registered first cannot implement valid/ready. The block learns a cycle late whether its beat was taken, and a beat is lost or sent twice.
     - serious
     - ``cw_ready`` drives the output register's load enable directly, within the 448 ps inside. The two-entry skid stays behind the register, and the port is exempt from the input-flop rule.
     - ``+test=stalls`` (random ``cw_ready``), sign-off timing of ``cw_ready``
   * - S3
     - A beat can cross two interleaving bundles when the first bundle is short or the allocation starts inside a bundle. A PRB index of the first RE then gives the wrong parity or PTRS for the second RB.
     - serious
     - The descriptor carries parity and PTRS bits for both RBs a beat can touch, and the subcarrier and layer of slot 0, in place of a PRB index.
     - ``+test=modes`` (short first bundle, allocation starting inside a bundle)
   * - S4
     - A codeword that starts soon after an apply can reach the lanes before their start states are loaded, and its first REs take the old states.
     - serious
     - The tagger holds a ``cw_first`` symbol's first beat until its context's loads have been sent. A load in cycle T is seen by restarts from T + 1. No rule falls on the equalizer.
     - ``+test=apply`` (codeword right after an apply)
   * - S5
     - The plan did not say what a reset of one domain does to a pending apply, which could then be taken twice, lost or left waiting.
     - serious
     - A request found high after ``rst_n`` is acknowledged without a copy. ``ring_rst_n`` drops the request and keeps the configuration registers. A falling request cancels a waiting apply.
     - ``+test=reset_main``, ``+test=reset_ring``, ``+test=reset_both`` (reset in each cycle of an apply)
   * - S6
     - The descriptor marked only a codeword's first symbol, so the output could not mark its last one, and a symbol without data REs gave no beat to carry either mark.
     - serious
     - Descriptor bits ``cw_first`` and ``cw_last``, output pins ``cw_codeword_first`` and ``cw_codeword_last``, and one beat with ``cw_count`` = 0 for an empty symbol.
     - ``+test=workload``, ``+test=modes`` (symbol without data REs)

Cases found during implementation
---------------------------------

These came out of the first bench runs and the RTL, and were settled in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - I1
     - A ring word offered in the first ``ring_clk`` cycle after ``ring_rst_n`` rises is dropped, because the ring stages are still in their synchronized reset. A packet offered a cycle later can lose its header at a lane that leaves reset one cycle after the top, and its data word then travels on as a header.
     - serious
     - The ring leaves reset at most four ``ring_clk`` cycles after the pin rises, and words are offered from the fifth. The ring has no flow control, so the rule falls on software.
     - ``+test=reset_ring``, ``+test=reset_both`` (first packet in the fifth cycle)
   * - I2
     - A codeword's first symbol taken while an apply is pending waits at the tagger for its start states, up to 72 cycles after an apply of all eight contexts, which exceeds the 22-cycle latency.
     - minor
     - The acknowledge rises in the cycle after the copy, before the loads. ``apply_pending`` reads zero only after the loads, because at 1,228.8 MHz and a 100-MHz ring clock the handshake's return through both synchronizers takes longer. The latency limit holds for every symbol taken while no apply is pending.
     - ``+test=apply`` (codeword right after an apply), ``+test=latency``
   * - I3
     - A lane whose write queue is full must still take the next word, or a word is lost and the drain waits for good.
     - serious
     - When the queue is full the write goes before the read.
     - lane assertions on queue overflow in every bench run

Faults found in release 1.0
---------------------------

These came out of a rebuild of release 1.0 on a second machine and a reading of what it handed over. Each row names the check or run that now shows the fault fixed or still open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - The same commit rebuilt on a second machine gave another lane from its clock-tree stage on, and a top whose sign-off failed ``record`` and whose flat setup at SS was -4.0 ps at ``eq_i[89]``.
     - serious
     - ``optimize_mirroring`` took nets in the order of their addresses. The flow mirrors cells by its own proc in a fixed order (``runs/rebuild_difference.rst``). Open: a rebuild on another machine and a perturbed build of the final commit.
     - stage hashes at eight build paths (``runs/rebuild_difference.rst``)
   * - F2
     - The top's global placement dissolved the spine's clusters in its last iterations, and a stop at a fixed overflow did not hold once the scan pins moved (``top-rtl-18``).
     - serious
     - The density penalty's brake takes a reference HPWL of 100,000 um (``runs/top_gpl_brake.rst``). Open: the first build with it diverged at iteration 372 and was reverted by gpl to iteration 360, overflow 0.130, with its clusters kept.
     - placement probes on ``top-rtl-16`` and ``top-rtl-18``, with a perturbed start; ``build21``
   * - F3
     - The equalizer inputs met flat setup by 1.6 ps on ``top-rtl-16`` and missed it by 4.0 ps on the rebuild. The margin was no larger than the spread between builds.
     - serious
     - The flow aims at 10 ps of setup and 4 ps of hold on these ports, counted from the mean over both levels, and flat timing holds them to 6 and 2 ps (Equalizer input capture in :doc:`specification`). The first top built with it (``build22p``, perturbed) missed: flat setup -14.7 ps at SS, sign-off hold -7.1 ps at FF (``runs/build22.rst``). The capture registers now hang on a clock tree of their own, about 30 ps before the mean of the top's registers at SS, so that an earlier capture clock takes the place of hold buffers at the ports (Equalizer input capture in :doc:`specification`, ``runs/build24.rst``). On ``build24`` flat timing gives the equalizer inputs +12.6 ps of setup at SS and +15.4 ps of hold at FF, and sign-off passed every check but ``record``. Open: the release run, and a perturbed build through sign-off.
     - ``make flat-timing`` (``flat_equalizer``), ``make flat-timing-eq-case``
   * - F4
     - ``scan_in`` lay on the west edge and ``scan_out`` on the east, where the test wiring of the chip cannot reach them from the south.
     - moderate
     - Every scan pin on the south edge, and the chain ports' setup in ``func`` dropped with its proof (``runs/constraints.rst``).
     - ``make check-floorplan-top`` and its case, passing on ``top-rtl-18``
   * - F5
     - The hand-off SDCs sourced a file that the hand-off lacks and a procedure of the sign-off installation, and no view covered mode ``shift``.
     - serious
     - Resolved SDC for each level, mode and corner, read stand-alone against the project's worst slacks, and shift views at SS and FF.
     - ``make views`` (``views-sdc``), ``make views-sdc-case``
   * - F6
     - The hold-buffer check missed the global route's ``hold_endpoint_`` buffers and held the top only over both levels. The top alone was at 10.9%.
     - moderate
     - Every kind of hold cell is counted, and each level is held to 10% alone.
     - ``make check-targets-top``, ``make check-targets-hold-case``
   * - F7
     - The H-tree left M6 and M7 for up to 66 um near the east half buffer, and seven trim swaps made up the 20 ps it cost.
     - moderate
     - The clock path is routed alone after the tree stage and fixed on M6 and M7 at double spacing, with the layers below fenced under the tree's guides while it routes, and the global route stage sets the fixed wires aside around its antenna check. ``build21``'s two M5 jogs are gone in a probe, the tree stages of ``build22``, ``build22p`` and ``build23`` pass the layer check, and so does ``build22p``'s full detailed route (``runs/htree_layers.rst``, ``runs/build22.rst``). On ``build22p`` the clock path's own route took up to 81.5 um of detours on M7, unevenly, and the taps were 33.0 ps apart at SS and 28.9 ps at FF before the ECO's trim. On ``build24`` the same route took 4 violations after its first iteration and none after its second, and a probe timed the taps on its extracted wires 2.6 ps apart at SS and 2.1 ps at FF (``runs/build24.rst``). Open: the tree stage itself does not measure the routed tree.
     - ``make check-htree-layers`` and its two cases
   * - F8
     - Outside hold at the lanes' output groups was short of the budget by up to 45.1 ps, and two ring hops ran from the earliest lane clocks to the latest.
     - serious
     - Hold figures for each lane output group, checked on both sides, and a ring clock balanced across the lanes. ``lane-rtl-18`` meets the figures and passed its sign-off. Open: the ring tree is balanced only at placement estimates, and no top has been built on the figures.
     - ``scripts/port_slack.tcl`` (``doc/port_budgets.rst``)
   * - F9
     - The top's IR figures held only for the project's own 50-um bump feed, which the chip had not been asked for.
     - moderate
     - The feed is stated as the chip's requirement, with the drop at sparser feeds (``runs/top_ir_feed.rst``).
     - sign-off's IR check at 50 to 200 um
   * - F10
     - The functional mode's case constants on ``scan_en`` and ``scan_mode`` rested on no stated condition.
     - minor
     - The conditions in :doc:`interface` (Test controls) and the chip's part in :doc:`integration`. The bench is locked, so the assertion is open.
     - ``runs/constraints.rst``
   * - F11
     - The routed-layer check of the H-tree never applied its piece-length limit: its loop variable had the limit's name, so the limit compared a number with a list as strings. It read only the distance from a pin.
     - moderate
     - The limit has a name of its own and is taken on the wire beyond the pin's shape; a piece joining two of the net's pins counts as their stacks'. Both rules were set after the pieces that they admit had been seen, and each such piece lies on or between its net's pins.
     - ``make check-htree-layers-case`` (``tests/cases/htree_piece_beyond_pin.tcl``)
   * - F12
     - The flow's ``func`` session, which leaves ``scan_mode`` free so that the reset bypass paths get hold repair, also timed ``scan_mode``'s own changes: -390.2 ps at ``build22``'s tree stage, an unfixable violation in every repair.
     - moderate
     - A false path from ``scan_mode`` in the flow's session alone, since the interface lets it change only with both clocks stopped and sign-off holds it constant. Not yet built.
     - ``runs/build22.rst``
   * - F13
     - ``build22``'s global route stage stopped: after the first round's hold repair the incremental router could not restore 1,001 nets from their guides, ended congested, and the full route that the stage falls back to crashed in the router.
     - serious
     - After a failed incremental route the stage writes the round's netlist out, and a new process routes every net from the start and goes on with the next round. Forced in round 1 on ``build24``'s lane, it ended within 0.5 ps of the stage without it. No top has met the failure since ``build22``.
     - ``GLOBAL_ROUTE_FAIL_ROUND=1`` on a lane (``runs/build24.rst``)
   * - F14
     - The H-tree's routed-layer check read only the ``htree_*`` nets and left out the nets of the tap delay chains, which reach the lanes' ``clk`` pins. On ``build24`` those ran 1.6 to 2.5 um on M2 to M5.
     - moderate
     - The check reads every net of the clock path to the lanes, with a case that puts 2 um of M5 below a lane's pin. The tree stage gives the nets into the lanes' pins guides on M6 and M7 and fences the layers below them; with that, probes of the tree stage pass on ``build24p``'s placement and failed by 1 nm on one hop on ``build24``'s, before the fence's windows went from 0.5 to 0.45 um. ``build25``'s routed top passes the check on all 17 nets.
     - ``make check-htree-layers`` and its three cases (``tests/cases/htree_lane_hop_on_m5.tcl``)
   * - F15
     - ``build24p``'s tree stage stopped: its taps had no delay chain, and the global router put the tap buffer's net, a leaf to it, on M5 (1.11 um), which the stage's own check of the clock route refused.
     - serious
     - The guides and fence of F14. The probe on ``build24p``'s placement passes the stage and the check, and ``build25``'s tree stage routed the clock path to no violation.
     - ``runs/build24.rst``, ``runs/build25.rst``
   * - F16
     - The capture registers' chain was matched before the branches' delay chains moved the top's mean later, and their lead came 8 to 13 ps beyond its aim: the earliest lay 39.1 ps before the mean on ``build24``'s global routes, against the port-skew limit of 40.7 ps.
     - moderate
     - The chain is matched again to the mean of the top's registers, keeping the earliest register within 37 ps, and the ECO gives a port register more than 36 ps before the mean a slower leaf. On ``build25`` no length fell near the aim: three buffers put the earliest register 37.7 ps early, so the rule took four, with a lead of 11.3 ps at SS, and hold repair made up the rest (flat hold on the equalizer inputs +8.6 ps at FF). Open: a delay step finer than a BUFx4 stage.
     - the tree stage's report (``5_2_cts_htree.txt``), sign-off's clocks check
   * - F17
     - The hold-buffer check took no name of the ECO's delay cells (``eco_hold_<N>``), so they would have counted as logic and raised the denominator.
     - minor
     - The check takes the prefixes ``eco_hold_``, ``hold_endpoint_`` and ``hold``, each followed by a digit. No published figure changed, since neither level's settings give the ECO delay cells.
     - ``make check-targets-hold-case``, whose case adds an endpoint buffer and an ECO delay cell
   * - F18
     - The top's scan stage split its ``clk`` chains at the median x, against its own comment, and ran each towards its ``scan_out`` port. Chain 1 then started 475 um from ``u_lane7``'s scan output, and the hop missed the lane's half-period budget outside by 35.0 ps in ``func`` at SS on ``build25``.
     - moderate
     - The split is a setting, the top's at the median height, and a chain behind a block's scan output starts next to it. On ``build26`` the lanes' ``scan_out`` group keeps 174.8 ps outside. The lane's split is unchanged and its databases came out byte-identical.
     - ``make port-budgets`` on ``build26`` (``runs/build26.rst``)
   * - F19
     - The tree stage's fence below M6 left a window about every pin of the clock path, for any net, and its own check of the routed tree passed pieces up to 1 um. On ``build26`` ``htree_level_1`` dropped to M5 for 0.13 um inside the window of ``htree_column_1/A``, and the routed-layer check failed on it.
     - minor
     - The tree stage routes the clock path in passes: a net whose guides cross another net's pin window, on a cell that it does not connect, is routed in an earlier pass with that window closed, and each pass runs in an OpenROAD process of its own, since the detailed router reads a block's obstructions only at its first run in a process. Each pass, and the stage's copy of the routed wires, must meet the routed-layer check's rule (``flow/htree_stack.tcl``, which both use). The placed cells on the clock path's nets are then set firm, since a later legalization that returns a mirrored cell to its row's orientation leaves it off the end of the fixed wire (``htree_level_3_0`` on ``build27``). On ``build28`` the check passes on ``6_final.odb``, 17 of 17 nets. Closed.
     - ``make check-htree-layers`` on ``build28`` (``runs/build28.rst``)
   * - F20
     - The top's sign-off of ``build28`` failed one slew: ``wire12372/A`` at 0.3397 ns at SS against 0.32 ns, behind ``place10083``, a BUFx3 about 175 um away, which the ECO stage could only swap to a faster flavour. Resizing it means routing the routed database again, and that route did not end at either level: it read the tree builder's root nets as too close to the M1 and M2 rails, and ripped up nets whose pins it had no access point for (DRT-1231).
     - serious
     - The ECO stage resizes a buffer or inverter that its threshold swaps leave over the limit. The tree stage keeps the tree builder's double spacing on the root nets to the clock layers, and the ECO routes again every net whose M1 or M2 wire passes over a changed cell. On ``build29-lane`` the lane's routed database, loaded again, reads 0 violations, and the case routes seven resized drivers (``runs/build29.rst``). Open: no top has run the mend to sign-off.
     - ``make eco-reroute-case`` (fails on the flow of ``ad7b616``); the clean ``make signoff`` of main

Faults found at the ports
-------------------------

These came out of RTL simulations of ``dmp_top`` after release 1.0, at 813.8 ps and a 100-MHz ring clock. Each is mended in the RTL, and each run below fails on the RTL of commit ``62aff5f``. The six runs share the bench entry ``+test=reset_ports,drain_gap,three_beat,apply_after_reset,cut_symbol,snapshot_reset``, and each can be run alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - ``eq_ready``, ``cw_valid`` and ``ring_out_valid`` were still high, and a transfer was made, at the fourth edge after their reset pin fell, one cycle after the logic behind them entered reset. The lanes' ring stops and their push to the top had the same fault.
     - moderate
     - Port flops clear from the reset synchronizer's output, or from the lane's reset pin, at the edge at which the logic behind them enters reset.
     - ``+test=reset_ports``, the bank's assertion ``ports_quiet_in_reset``
   * - P2
     - A symbol whose data reached the staging well before its last beat (an ``eq_valid`` gap of eight cycles before a last beat of holes, or nine or more all-hole beats at the end) came out with an extra beat of ``cw_count`` = 0, or tripped the drain's assertion.
     - moderate
     - While a symbol's count is unknown, a full beat is sent only once the tagger has counted an RE of the symbol beyond it.
     - ``+test=drain_gap``
   * - P3
     - Symbols of three beats ran at 6.9 to 7.7 REs a cycle, because four credits covered a loop of six and seven cycles.
     - serious
     - A credit is spent in the cycle it reaches the lane, which shortens the loop to five and six cycles (Credits in :doc:`specification`).
     - ``+test=three_beat``
   * - P4
     - An apply copied in the last cycle of the reset sweep loaded every lane with the reset configuration's start states.
     - moderate
     - The copy takes precedence over the sweep in the scrambling-state unit.
     - ``+test=apply_after_reset``
   * - P5
     - A symbol cut short by a new ``sym_first`` unpaired the symbol records, and ``eq_ready`` stayed low until ``rst_n``.
     - serious
     - A ``sym_first`` inside a symbol first closes it as a last beat of holes would, and a beat at a symbol boundary starts a symbol (Equalizer obligations in :doc:`interface`).
     - ``+test=cut_symbol``
   * - P6
     - After a reset met a snapshot, the acknowledge without work rewrote the lane's ``completed`` while the ring side could still load the held counts on it, across an unsynchronized crossing.
     - moderate
     - ``completed`` is set only by a served request and cleared only while the request is low.
     - ``+test=snapshot_reset``, the lane stop's assertion ``snapshot_completed_held``
