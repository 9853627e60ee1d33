Verification
============

The block is verified by one self-checking testbench of ``dmp_top``, written from :doc:`interface` without reference to the RTL. It drives the equalizer port and the control ring from test cases, compares every output beat with the Python reference model in ``model/``, and checks the port protocols, the registers and the reset behaviour on its own. The lane is tested where it stands, inside the top. The testbench is ``tb/dmp_tb.sv`` (module ``dmp_tb``), and it instantiates the design once as ``dut`` with its default parameters.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` and ``ring_clk`` at 10 ns, started at a phase between 0 and 10 ns that is taken from ``+seed``, so the two clocks drift against each other. Every input of the design changes on a falling clock edge and every output is sampled on a rising edge, which keeps the testbench free of races with the design's flops. No run reaches inside the design, overrides a parameter, uses DPI or writes a file.

The equalizer driver reads the case's command file and offers each beat until it is taken. The output checker takes the case's expected beats in order and compares each beat taken at the codeword port with the next one, all 494 bits of ``cw_llr`` and the side-band. With ``+seed`` the driver inserts random gaps of one to five cycles between beats and ``cw_ready`` falls for random runs of 1 to 20 cycles. Neither changes the expected output. While ``eq_valid`` is low, the equalizer inputs carry random values.

The ring driver sends two-word packets and waits for each to return at ``ring_out`` with ``done`` set. Runs of packets go out back to back, as the ring allows, and the returns are matched in order. A packet that does not return within 200 ring cycles fails the run.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - output data
     - every beat taken equals the model's next beat, and no beat is taken beyond the last expected one
   * - output hold
     - a beat offered and not taken is offered again in the next cycle with the same data and side-band
   * - no stale output
     - after power-up or a reset, ``cw_valid`` stays low until a new beat has been taken at the equalizer port
   * - symbol order
     - the last beat of a symbol is never offered before the symbol's last beat has been taken
   * - end of case
     - every expected beat comes out within 20,000 cycles of the last command
   * - reset outputs
     - ``eq_ready`` and ``cw_valid`` are low from the fifth ``clk`` cycle of ``rst_n`` low, and ``ring_out_valid`` from the fifth ``ring_clk`` cycle of ``ring_rst_n`` low (from the fourth in ``+test=reset_ports``)
   * - ready after ``rst_n``
     - ``eq_ready`` rises within 80 cycles of the first edge that samples ``rst_n`` high
   * - ring packets
     - the returned header has ``done`` set, ``hop`` zero and the original address and direction, and a write returns its data
   * - ring latency
     - every packet takes the same number of ring cycles, and the two words of a packet leave in consecutive cycles
   * - registers
     - reset values, read-back of every configuration register, zero for unlisted bits, write-only and unmapped addresses, ignored writes to read-only registers
   * - apply and snapshot
     - ``apply_pending`` and ``snapshot_pending`` clear within 1,000 and 200 polls, the lane's saturation count never falls without ``rst_n``, a second ``SNAPSHOT`` write while one is pending leaves ``snapshot_pending`` as it would be without it, and a snapshot requested while ``rst_n`` is low copies nothing
   * - record limit
     - behind a long ``cw_ready`` stall, from an empty block and with no input gap, exactly 31 one-beat symbols are taken
   * - bank conflicts
     - each lane's ``CONFLICTS`` is at most the sum of W - 4 over its bursts, where W is the number of bank words the lane writes in a burst and a burst ends when a symbol is taken after every earlier symbol has left the output (``+test=latency``, ``+test=saturation``, the corner case)
   * - test controls
     - ``scan_en`` and ``scan_mode`` are low at every rising edge of ``clk`` and ``ring_clk`` from time zero, as functional operation requires (:doc:`interface`, Test controls). ``+scan_en_pulse=N`` raises ``scan_en`` for one ``clk`` cycle at cycle N, and the check then fails the run (seen with ``+test=latency +scan_en_pulse=500``: ``BENCH FAIL latency: cycle 500``)
   * - watchdog
     - any run fails after 20,000 cycles without a transfer at either port or on the ring, or after 600,000 cycles in all

A failure prints ``BENCH FAIL``, the run, the cycle and the first difference (beat number, expected and actual side-band, and the slot and LLR of the first differing LLR), and ends the run. A run that passes ends with ``BENCH PASS``.

Figures
-------

The workload run measures the throughput as the REs taken at the equalizer port (slots in use, holes included) divided by the cycles from the first beat taken to the last, with ``cw_ready`` high throughout. It prints ``FIGURE re_per_cycle``. The specification's bound is 7.975 REs a cycle (9.8 GRE/s at 1,228.8 MHz). The data REs delivered per cycle are printed beside it for information.

The latency run pairs each symbol's last beat taken at the equalizer port with the first cycle in which that symbol's last output beat is offered, and prints the largest difference over all symbols as ``FIGURE latency_cycles``. Every symbol of that case is taken with no apply pending, with ``cw_ready`` high and an idle gap of 60 cycles after it. The specification's bound is 22 cycles.

Runs
----

Each run is selected by ``+test`` and reads its cases from ``tests/cases/``. The sign-off command runs the list below from the project's root, with ``+period_ns=0.8138`` added.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - plusargs
     - what the run does
     - covers
   * - ``+test=workload``
     - 6,336 beats of eight interleaved carriers (66 PRBs, 2 layers, all five modulation orders, DMRS and PTRS holes) with no gap and ``cw_ready`` high; throughput figure and the power activity
     - R3, S6
   * - ``+test=latency``
     - single symbols with idle gaps: a one-PRB first symbol, RE counts that are not a multiple of 16, symbols without data REs; latency figure, then a snapshot of every lane's counters
     - R2, R4, R9
   * - ``+test=modes``
     - every Qm with every Nl, DMRS comb, PTRS, CSI-RS at density 0.5, interleaved VRB-to-PRB mapping over 24 PRBs, a bandwidth part with a short first bundle, reserved descriptor bits set, then the corner case below
     - R5, R6, S3, S6
   * - ``+test=modes +seed=5``
     - the same with random input gaps and output stalls
     - R5, R6
   * - ``+test=saturation``
     - saturating REs of every Qm under c_init values whose first Gold bits are one, then a snapshot of every lane's counters compared with the model's counts
     - R1
   * - ``+test=stalls +seed=2``
     - a full 273-PRB symbol and back-to-back codewords on one context behind a 3,000-cycle ``cw_ready`` stall, an apply during the stall, random stalls and gaps, then six one-layer 273-PRB symbols behind a 5,000-cycle stall, more than the banks hold, then 48 one-beat symbols behind a 2,000-cycle stall, more than the symbol records let in
     - R4, R7, S2
   * - ``+test=apply +seed=3``
     - Qm and Nl changed in mid-codeword under eight carriers, a codeword right after its apply, a profile update, two applies before a codeword, an empty first symbol
     - S1, S4
   * - ``+test=ring``
     - register map, packets beyond the last stop and back to back, an apply held pending by an open symbol, snapshots of every lane, second ``SNAPSHOT`` writes while a snapshot is pending, ``rst_n`` alone
     - S5
   * - ``+test=reset_main``
     - ``rst_n`` alone in mid-traffic, then ``rst_n`` at every ``clk`` offset across an apply and at every fourth across snapshots of lanes 0 and 7, then a snapshot of every lane written during ``rst_n``
     - R7, R8, S5
   * - ``+test=reset_ring``
     - ``ring_rst_n`` alone at every ring cycle of snapshots and applies, with traffic running, at symbol boundaries and inside symbols
     - R7, S5
   * - ``+test=reset_both +seed=4``
     - both resets from a random state with data in flight, then idle, then both again with the next traffic offered at once
     - R8, S5
   * - ``+test=reset_ports,drain_gap,three_beat,apply_after_reset,cut_symbol,snapshot_reset``
     - the six runs of the faults at the ports in turn, with both resets and a cleared scoreboard between them (below)
     - P1 to P6

Findings R10 to R13 concern size, timing and layout and are covered by synthesis, sign-off timing and the placed design, not by the testbench.

The two cases of a reset run (``NAME_a`` and ``NAME_b``) are the traffic before and after the reset. Each reset is asserted for exactly its minimum length (16 ``clk`` cycles for ``rst_n`` and 8 ``ring_clk`` cycles for ``ring_rst_n``), and the first equalizer beat or ring packet after it is offered in the first cycle after the reset ends. For the equalizer port that is the first cycle after ``rst_n`` rises, and the beat waits for ``eq_ready``. The ring has no flow control and leaves reset four ``ring_clk`` cycles after ``ring_rst_n`` rises, so the first ring packet is offered in the fifth.

``+test=reset_main`` stops the input halfway through its first case and asserts ``rst_n`` with the next beat offered, which must not be taken. ``STATUS`` must then read 0x0002, and the second case, which starts in the reset configuration, is checked beat for beat. An INFO read is in flight on the ring during the reset. In the sweep that follows, ``rst_n`` is asserted from 0 to 119 ``clk`` cycles after an ``APPLY`` write enters the ring. Whatever the outcome, ``apply_pending`` must clear and the next apply must clear ``config_lost``. The same is done with snapshots, after which both lane counters must read zero. Last, each lane in turn receives a symbol of saturated REs from the case ``reset_snapshot``, which uses the reset configuration, and a snapshot of its counts. ``rst_n`` then falls and stays low until a ``SNAPSHOT`` write to that lane reads back as pending, so the request is still high when the reset ends. It must be acknowledged without a copy, and ``SATURATIONS`` and ``CONFLICTS`` must still read the counts from before the reset. A further snapshot must read zero.

``+test=ring`` first measures ``snapshot_pending`` of a lone snapshot at every ring cycle after its write, from two passes of ``LANE_STATUS`` reads sent back to back, the second shifted by one cycle. It then writes ``SNAPSHOT`` twice, the second write at each cycle at which the lone snapshot is still pending in the following cycle, and reads ``LANE_STATUS`` at every second cycle after it. Each read must return what the lone snapshot returned at that cycle. This is done for lanes 0 and 7.

The last part of the case ``stalls`` sends six symbols of 3,276 REs (273 PRBs, one layer, no holes) behind a 5,000-cycle ``cw_ready`` stall. Each lane receives 2,457 REs, more than its bank holds, while the symbols take only six records, so ``eq_ready`` must fall for the banks alone. The output is then checked beat for beat.

``+test=stalls`` then runs the case ``records``, which configures context 0 and the profiles, stalls ``cw_ready`` for 2,000 cycles and offers 48 one-beat symbols of eight REs back to back. The symbol records run out long before the banks do. The testbench turns its random input gaps and output stalls off for this case, because a gap in the cycles in which ``eq_ready`` falls would change the count. 100 cycles before the stall ends, ``eq_ready`` must be low and exactly 31 symbols must have been taken (see Readings of the specification). The output is then checked beat for beat.

``+test=reset_ring`` never asserts ``rst_n``, so the whole case is checked beat for beat through every ring reset. Every apply that the testbench adds uses the mask of the contexts and profiles whose registers were last applied unchanged, so it copies the values already in use and cannot change the expected output. Its sweep has three parts:

- snapshots of lanes 0 and 7 cut by ``ring_rst_n`` at every ring cycle of the handshake while traffic runs. ``SATURATIONS`` must read zero in the first cycle after the reset and the next snapshot must work.
- with the input paused at a symbol boundary, one or two complete applies (so the count of completed applies alternates between odd and even), then an apply cut at ring cycle 0 to 13. The testbench then scrambles the masks of the profile used by the next symbol, resets the ring with no request pending, restores the masks and sends the symbol, which shows any false apply.
- with the input paused inside a symbol, an apply cut the same way while it waits for the boundary. After each cut the next apply must be taken and held pending.

``STATUS`` must read 0x0000 in the first cycle after every ring reset. The final apply of the case changes a context and is checked through the traffic that follows.

``+test=reset_both`` stops its first case at a random beat, waits a random number of cycles, and asserts both resets at minimum length. It then checks ``STATUS`` (0x0002), ``INFO``, the configuration registers, which keep their values, and 200 cycles without output. It asserts both resets again and offers the second case's first beat in the first cycle after ``rst_n`` ends.

Faults at the ports
-------------------

The six runs of design review P1 to P6 share one bench entry, because sign-off allows at most twelve runs. Each can be run alone with its own ``+test``, and the entry stops at its first failure.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it does and requires
   * - ``reset_ports``
     - ``rst_n`` falls three times under full traffic, with a beat taken and a beat delivered in the cycle before, then ``ring_rst_n`` falls four times under back-to-back packets. ``eq_ready``, ``cw_valid`` and ``ring_out_valid`` must be low from the fourth edge of their reset.
   * - ``drain_gap``
     - case ``drain_gap``: symbols of an even and an odd PRB whose last beat is all holes, with 0 to 12 idle cycles before the last or the middle beat, then symbols that end in nine to twelve all-hole beats with ``eq_valid`` high. Every beat is checked against the model, and a design assertion fails the run.
   * - ``three_beat``
     - case ``three_beat``: 1,000 symbols of 24 slots, then 500 one-symbol codewords of each size from 17 to 23 slots, each from an empty block. Beats a cycle times eight, taken and delivered, must reach 7.975.
   * - ``apply_after_reset``
     - case ``apply_after_reset``: 48 applies of every context and the profiles, 24 entering ``ring_in`` at the first or second ring edge after ``rst_n`` rises and 24 written 0 to 92 cycles before a 16-cycle ``rst_n``, each followed by codeword starts of context 0 and another context, checked against the model.
   * - ``cut_symbol``
     - case ``cut_symbol``: traffic on eight contexts, in which a 24-beat symbol is cut after 6, 7 and 8 beats by the next ``sym_first``. ``eq_ready`` may stay low for at most 100 cycles with a beat offered, every later symbol must be taken, the output must drain within 2,000 cycles, and the next codewords on every context must match the model.
   * - ``snapshot_reset``
     - case ``snapshot_reset``: snapshots of lane 0 met by ``rst_n`` 56 to 95 cycles after the ``SNAPSHOT`` write, with resets of 16, 22 and 64 cycles. The start of the reset alone must decide whether the counts are copied, and the lane stop's assertion on ``completed`` must hold.

Their limits: ``reset_ports`` tries one ring clock phase, ``three_beat`` the reset configuration alone, ``apply_after_reset`` two contexts a trial, and ``cut_symbol`` checks the LLRs only after the output has drained, not under continuous traffic.

The corner case
---------------

Both ``modes`` runs go on with the case ``corners`` once the modes case has drained. It writes and applies every context and profile it uses, so it does not depend on what ran before. It has four parts:

- symbols of 1 to 40 subcarriers on all eight contexts (Nl of 1 to 4), most of which end inside their last RB, so that last beats of every count from 1 to 8 start at many subcarrier and layer offsets. Half of them have no holes, so that a slot at or above ``count`` would show if it were taken. The first 1,200 cycles run behind a ``cw_ready`` stall.
- 120 symbols of two to four beats behind a 2,500-cycle stall. The symbol records run out long before the banks do, so ``eq_ready`` is held low by the records alone.
- 1,920 one-beat symbols of eight REs (``sym_first`` and ``sym_last`` on one beat, ``count`` = 8) on the contexts with one, two or four layers. Each gives every lane an RE and an end marker, so every lane writes a bank word in every cycle. Short output stalls of 1 to 32 cycles between runs of 40 symbols move the read pointer against the write pointer, so that the reads meet the writes in the same SRAM and the write queue fills.
- a codeword of each Qm (contexts 0 to 4, Nl = 1) in which every lane sees axis values spread evenly over the whole 12-bit range on both axes, every fourth value for QPSK to 256-QAM and every second for 1024-QAM, with scales of 192 to 255 for 60% of the REs and 1 to 255 for the rest. Every threshold region of every level is crossed in every lane, including the values a few steps from each breakpoint.

While the corner case runs, the testbench writes ``APPLY`` again and again with the mask of the contexts and profiles applied unchanged, from the case's last ring command to its end, with 20 to 220 cycles between applies. The copies then meet beats in flight, which fill the ingress skid, and codeword starts meet their contexts' start-state loads at the tagger. The run fails if no such apply was made. After the case, a snapshot of every lane must show a nonzero ``CONFLICTS`` count, since the one-beat symbols make reads and writes meet in one SRAM in every lane.

Mutants that no test can catch
------------------------------

The following mutants change no output that a run can reach within the interface, and stay survivors whenever they are drawn.

An inverted clock at the clock gate of one symbol-record entry opens the gate's latch while ``clk`` is high, so the entry is written at the falling edge of the cycle in which it is pushed, half a cycle early. It takes the same record, because the push, the write pointer and the record all leave flops at the rising edge. The entry being written is never one that is still to be read, because a record FIFO never fills. ``eq_ready`` falls at 23 records, and no more than the specification's margin of eight symbols follow (the specification, section Bank space and eq_ready). The runs reach at most 28 records. Until the next rising edge the FIFO's count still calls the entry empty. The drain reads it in that half cycle only where the count says that the record is absent, when it loads a symbol whose count record has not arrived. It then keeps the value as a remaining count marked unknown, and replaces it from the captured record before it uses it. No output can therefore differ.

A snapshot start that no longer asks for the data word of its packet differs only for a header without its data word, which the ring never carries. The high bits of the lane counters and their stop at 0xFFFF are not reached either, because no run brings more than a few thousand saturated REs or a few hundred conflict cycles to a lane.

Survivors in the run of ``top-rtl-13c``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off drew two survivors (28 of 30 and 20 of 20 caught, above the bars of 26 and 14):

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - outcome
   * - 1
     - the clock of count-record entry 7 (``u_count_records.g_entry[7].u_gate.u_cell``, ``dmp_clock_gate.sv`` line 14) inverted
     - no output can differ, as explained above
   * - 20
     - the count-record term of the ingress room (``count_count <= 6'(RECORD_LIMIT)``, ``dmp_top.sv`` line 155) stuck at 1
     - ``eq_ready`` differs, now caught by ``+test=stalls +seed=2``

The count-record FIFO holds one record more than the start-record FIFO while the drain sends a symbol and the tagger is between symbols, because the drain pops the start record when it starts the symbol and the count record when it finishes it. Without the term, ``eq_ready`` then falls one symbol later, once the start-record FIFO reaches 23. Neither FIFO comes near overflow and the output data are unchanged, so every run passed. The case ``records`` now counts the symbols taken behind a stall (see Runs). Behind that stall the drain holds a symbol and every symbol has one beat, so the count term alone stops the input.

Both mutants were applied by hand to copies of the committed RTL, that of ``top-rtl-13c``, and the testbench with the case ``records`` was run on them with the design's assertions left out, as the mutant check does. For mutant 1, every run passed, and every output of the design sampled at each rising ``clk`` edge, with flops started at zero, was the same in all eleven runs as without the mutant. For mutant 20, the outputs differed in both ``modes`` runs and in ``stalls``, and the new check failed:

.. code-block:: text

   BENCH FAIL stalls: cycle 24521: 32 one-beat symbols taken behind the stall, expected 31

The top's bench, coverage and mutant checks were then run again on their own (``--only lock,design,bench,coverage,mutants``), with a staging head register (since taken out again) and the per-slot ``d1_llr`` clock gates in the RTL. The draw moved by a few mutants in the changed code, but both survivors were drawn again. 29 of 30 and 20 of 20 were caught, mutant 20 by ``+test=stalls +seed=2`` with the failure above, and mutant 1 survived. The full sign-offs of ``top-rtl-15`` and ``top-rtl-16`` drew the same mutants and caught 29 of 30 and 20 of 20, with mutant 1 the one survivor.

Survivors in the run of ``lane-rtl-15``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full sign-off of the lane drew three survivors (29 of 30 and 18 of 20 caught, above the bars of 26
and 14): ``~busy`` stuck at 1 in the snapshot request (``dmp_handshake_request.sv`` line 24), ``armed``
stuck at 1 in the snapshot response (``dmp_handshake_response.sv`` line 31) and the bank's
``used < 991`` stuck at 1 (``dmp_bank.sv`` line 151). No run wrote ``SNAPSHOT`` while a snapshot was
pending or held ``rst_n`` over a snapshot request, and no stall overfilled a bank.

Each of them now fails a run. They were first applied by hand to a copy of the RTL and simulated with
the design's assertions left out, as the mutant check does, which gave the failures below. The lane's
bench and mutant checks were then run again on their own (``--only lock,design,bench,mutants``). They
caught 30 of 30 and 20 of 20, these three by the same runs. The full sign-offs of ``lane-rtl-16`` and
``lane-rtl-17`` caught 30 of 30 and 20 of 20 as well.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - mutant
     - run
     - first failure
   * - ``~busy`` stuck at 1
     - ``+test=ring``
     - a second write to lane 0 three ring cycles after the first starts another handshake, so ``snapshot_pending`` still reads one at cycle 7, where the lone snapshot has cleared it
   * - ``armed`` stuck at 1
     - ``+test=reset_main``
     - the request found high after ``rst_n`` is served with a copy, and lane 0 ``SATURATIONS`` reads 0 instead of 2
   * - ``used < 991`` stuck at 1
     - ``+test=stalls +seed=2``
     - the banks overrun during the 5,000-cycle stall, and output beat 2,278 differs from the model

With the assertions compiled in, the bank mutant stops the run earlier at ``bank_no_overrun``.

Assertions at power-up
----------------------

The gate-level runs start every flop at random values or at ones. The design's concurrent assertions
would judge those states before the reset has loaded its registers, so the bench calls ``$assertoff``
at time 0 and ``$asserton`` after ``rst_n`` has been low for 32 cycles, before it rises.

Four-state reset check
----------------------

A short Icarus simulation (``tb/reset_xcheck.sv``, module ``reset_xcheck``) checks that the resets alone bring every control output to a known value. Unlike the Verilator runs, it keeps the four-state values of power-up. It builds the RTL of ``dmp_top`` with the ICG model of the ASAP7 platform (from ``$FLOW_HOME/platforms/asap7/verilog/stdcell/``, read at run time) and the SRAM model ``tb/models/fakeram_256x128.sv``, with ``-g2012 -gno-assertions``.

Both resets are low from time zero for exactly their minimum lengths (16 ``clk`` and 8 ``ring_clk`` cycles). ``scan_en`` and ``scan_mode`` are low, ``cw_ready`` is high and ``eq_valid`` and ``ring_in_valid`` are low, while every data input (``eq_i``, ``eq_q``, ``eq_sinr``, ``eq_desc``, ``ring_in_data``, ``scan_in``) stays unknown. From the last cycle of each reset on, ``eq_ready``, ``cw_valid``, ``cw_count``, ``cw_first``, ``cw_last``, ``cw_codeword_first``, ``cw_codeword_last``, ``cw_qm`` and ``cw_context`` are sampled on every rising ``clk`` edge for 300 cycles, and ``ring_out_valid`` on every rising ``ring_clk`` edge for 30 cycles. An unknown or floating bit fails the check, and so does an ``eq_ready`` that never rises in the 300 cycles. It prints ``XCHECK PASS`` or ends with ``$fatal``, so that the simulator exits non-zero.

Built with ``-DXCHECK_NO_RESET``, the simulation holds both resets high from power-up, and the check must fail.

Readings of the specification
------------------------------

The testbench settles the following points, which :doc:`interface` leaves open.

- ``eq_ready``, ``cw_valid`` and ``ring_out_valid`` must be low while their reset is low. The resets pass a two-stage synchronizer before the port flops, so ``+test=reset_ports`` leaves the first three cycles of a reset unchecked and the other runs the first four.
- A packet addressed beyond the last stop comes back as the Contention table of :doc:`interface` gives. The testbench also accepts its hop count unchanged, and requires ``done``, address, direction and data unchanged.
- ``APPLY`` and ``SNAPSHOT`` read zero, as write-only registers do (:doc:`interface`, Control ring).
- ``config_lost`` follows ``rst_n`` as :doc:`interface` gives it (Resets alone and together). The testbench reads it four ring cycles after ``rst_n`` rises.
- ``ring_rst_n`` alone leaves ``config_lost`` as it was.
- A ``SNAPSHOT`` write is made while a snapshot is pending when ``snapshot_pending`` of that snapshot alone reads one in the ring cycle after the write. The testbench takes the handshake's timing in ring cycles to repeat from one snapshot to the next.
- Word w of a lane goes to SRAM w mod 4, and words are written and read in order, so a read that keeps a word waiting takes a word of the same SRAM at least four words older. Each word is read once, so a lane that writes W words into an empty bank counts at most W - 4 conflict cycles. The testbench counts each lane's words from the checked output, since the RE at position p is demapped by lane p mod 8 and a lane packs its REs of a symbol in pairs.
- The specification sizes the symbol-record FIFOs and their margin, but not the exact record count at which ``eq_ready`` falls. The testbench takes the figure of the design. Behind a long ``cw_ready`` stall the output register and its skid take three one-beat symbols and the drain starts a fourth, whose count record stays in its FIFO. ``eq_ready`` falls once the count-record FIFO holds 23 records, the drain's symbol and 22 behind it, and five more symbols are then in flight between the port and the FIFOs. That makes 31 symbols. A change of the record limit, of the ingress pipeline or of the output skid changes the figure, and the testbench constant ``RECORD_SYMBOLS`` must follow it.

Case files
----------

The generator ``model/gen_cases.py`` writes each case NAME as ``tests/cases/NAME.stim`` and ``tests/cases/NAME.exp``. Both are read with ``$readmemh``, begin with the comment line ``// generated by model/gen_cases.py``, and are never edited by hand. The model starts from the power-up state, so a case writes and applies every register it relies on, or uses the reset configuration (c_init 0, Qm / 2 = 1, Nl = 1, profiles without holes).

The command file holds one 320-bit word (80 hex digits) per line, with the operation in bits [319:316].

.. list-table:: Commands
   :header-rows: 1
   :widths: 8 16 76

   * - op
     - name
     - operand and action
   * - 0
     - END
     - end of the case
   * - 1
     - BEAT
     - [287:0] = {``eq_desc``, ``eq_sinr``, ``eq_q``, ``eq_i``} with ``eq_i`` in [95:0]; offered until taken
   * - 2
     - RING_WRITE
     - [31:0] = {header, data}; the packet is sent and must return with ``done`` set
   * - 3
     - APPLY
     - [8:0] = {profiles, context mask}; written to ``APPLY``, then ``STATUS`` is polled until ``apply_pending`` is zero
   * - 4
     - IDLE
     - [31:0] cycles with ``eq_valid`` low
   * - 5
     - OUT_STALL
     - [31:0] cycles of ``cw_ready`` low, from now, while the input side goes on
   * - 6
     - WAIT_DRAIN
     - wait until every symbol taken so far has left the codeword port
   * - 7
     - SNAPSHOT
     - [3:0] lane; ``SNAPSHOT`` of that lane is written and ``LANE_STATUS`` polled until ``snapshot_pending`` is zero
   * - 8
     - RING_EXPECT
     - [31:0] = {header, value}; a read of the header's stop and address must return the value

The expected file holds one output beat per line as a 512-bit word (128 hex digits). A line with bit 511 clear, or the end of the file, ends the list.

.. list-table:: Expected beat
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - [479:0]
     - ``cw_llr``
   * - [483:480]
     - ``cw_count``
   * - [486:484]
     - ``cw_qm``
   * - [489:487]
     - ``cw_context``
   * - [490], [491]
     - ``cw_first``, ``cw_last``
   * - [492], [493]
     - ``cw_codeword_first``, ``cw_codeword_last``
   * - [510:494]
     - zero
   * - [511]
     - one
