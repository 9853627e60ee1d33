Specification
=============

The soft demapper and descrambler sits between the MIMO equalizer and LDPC rate recovery. It is built as the top level ``dmp_top``, which contains eight copies of the hardened lane partition ``dmp_lane`` (instances ``u_lane0`` to ``u_lane7``) with four SRAMs each. The main clock ``clk`` runs at 1,228.8 MHz (813.8 ps) and the ring clock ``ring_clk`` at 100 MHz, asynchronous to it. What is seen at the ports and in the registers is specified in :doc:`interface`. This chapter describes the design behind it, with its floorplan, clocks, power grid and scan structure. Figures are given for ``LANES`` = 8, the only size that is floorplanned.

Data flow
---------

The equalizer delivers one beat of eight REs and a 32-bit descriptor per cycle at the west edge. After the ingress flops, the tagger works out the subcarrier and layer of each slot, drops the reference-signal holes and numbers the data REs by their position in the codeword. A data RE at position p is sent to lane p mod 8. Each lane therefore receives at most one RE per cycle, and lane L sees the positions L, L + 8, L + 16 and so on of each codeword.

A lane scales its RE by the SINR scale, forms up to ten LLRs with the piecewise-linear max-log rule, rounds and saturates them to 6 bits and flips their signs with its Gold generator. It packs two REs into a 128-bit word and writes the word into its bank, a FIFO of four ``fakeram_256x128``. Once a word is written, the lane reads it back and pushes it over the spine to the top's staging, on credits.

The drain at the east end of the spine takes the symbols in the order in which they arrived. Each output beat holds the next eight positions of the symbol's codeword, one from each lane, rotated into slot order and packed at 6 x Qm bits per RE. With ``cw_ready`` high the block takes and delivers eight REs per cycle.

Software writes the configuration over a register ring on ``ring_clk``, which passes through a stop in the top and one in every lane. An apply moves the configuration into the ``clk`` domain at a symbol boundary.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - level
     - function
   * - ingress
     - top, west end
     - ``eq_`` flops, two-entry skid, ``eq_ready``
   * - tagger
     - top
     - holes, positions, lane routing, restarts, end-of-symbol markers, symbol records
   * - scrambling-state unit
     - top
     - start states of the lane generators, ``gold_`` bus
   * - lane datapath
     - lane
     - scaling, LLRs, rounding, saturation, descrambling
   * - bank
     - lane
     - word assembly, write queue, four SRAMs, read and push
   * - drain
     - top, east end
     - staging, symbol order, rotation, packing, output register
   * - ring
     - top and lanes
     - register stops, apply and snapshot handshakes, status

Tagger
------

The tagger takes one beat per cycle in two stages, T1 and T2. It follows the stream order, descriptor fields and hole rule given in the Equalizer port section of :doc:`interface`, and keeps per context the active and pending settings and a position count.

Slots and holes
~~~~~~~~~~~~~~~

In T1 each slot j gets t = ``first_sc`` x Nl + ``first_layer`` + j, with Nl the active layer count of the symbol's context. Because t stays below 64, the division by Nl is a shift for 1, 2 and 4 layers and a small table for 3. The slot's subcarrier, its RB (first or second) and the hole rule then give one hole flag per slot.

A hole profile holds an even mask, an odd mask and a PTRS subcarrier (12 to 15 for none). There are eight profiles, and a symbol selects one on its first beat. Separate masks for even and odd PRBs are needed because a CSI-RS at density 0.5 occupies only every other PRB. Whether an RB carries PTRS depends on its place in the allocation (every second or fourth RB). The equalizer knows this and marks it per RB in the descriptor.

RB fields
~~~~~~~~~

The descriptor describes the physical RBs that a beat touches instead of giving a PRB index. Under interleaved VRB-to-PRB mapping (3GPP TS 38.211, NR; Physical channels and modulation, section 7.3.1.6) the RB that follows in VRB order need not be the next PRB. An interleaving bundle of 2 or 4 RBs holds a multiple of eight REs, but the first and last bundles of a bandwidth part can be a single RB, and an allocation can start inside a bundle. A beat can therefore cross from one bundle into another. A beat of eight REs covers at most eight subcarriers and reaches at most two RBs. The descriptor gives the parity and the PTRS bit of both (``rb0_odd``, ``rb0_ptrs``, ``rb1_odd``, ``rb1_ptrs``), together with the subcarrier and layer of slot 0. The tagger needs no knowledge of the mapping.

Positions and lanes
~~~~~~~~~~~~~~~~~~~

The data slots of a beat have consecutive positions. A prefix count over the hole flags gives each data slot its rank r among them, and the slot goes to lane (pos3 + r) mod 8, where pos3 is the context's position count modulo 8. pos3 then advances by the number of data slots. It is cleared on the first beat of a symbol with ``cw_first``. Only the low three bits are kept because the lane choice needs nothing more, and the drain counts each symbol's REs from its count record.

In T2 a compaction and rotation network picks for each lane the one slot routed to it and loads that lane's RE register in the spine (``re_valid``, ``re_i``, ``re_q``, ``re_sinr``, ``re_qm``, ``re_context``, ``re_restart``, ``re_symbol_end``).

Restarts and end-of-symbol markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the first beat of a symbol with ``cw_first`` all eight lanes are owed a restart. A lane's first RE of that symbol carries ``re_restart`` and clears the lane's owed bit. With the symbol's last beat every lane receives ``re_symbol_end``, with or without an RE, and a lane that is still owed a restart receives ``re_restart`` with the marker. In this way each lane restarts the context once per codeword, within the codeword's first symbol, also when the symbol brings it no RE. The marker also makes the lane write a held half word at once, and a symbol's last REs do not wait for the next symbol.

Symbol records
~~~~~~~~~~~~~~

Two FIFOs of 32 entries carry each symbol to the drain:

- a start record, written on the symbol's first beat, with the context, the start lane (pos3 at the start of the symbol, after a ``cw_first`` clear), Qm / 2, ``cw_first`` and ``cw_last``,
- a count record, written on the symbol's last beat, with the symbol's data RE count (14 bits, up to 13,104).

The tagger also passes its running count of the data REs of the symbol in T2 (``symbol_count``) to a register in the drain. The record path from T1 to the drain is much shorter than the RE path through a lane. Both records of a symbol are therefore present before any RE of the next symbol reaches the staging, and the running count includes each RE several cycles before the RE reaches the staging. The count record follows the symbol's last beat, which can come any number of cycles after the symbol's last data RE, when ``eq_valid`` is low inside the symbol or the symbol ends in beats of holes alone. The drain therefore does not rely on a symbol's count record being present when the symbol's last REs reach the staging.

Every symbol gets both records, also from a stream that breaks the equalizer's obligations. A beat taken at a symbol boundary (after a ``sym_last`` beat, a closing cycle or reset) starts a symbol whether or not it has ``sym_first``, and its first-beat fields are read. A beat with ``sym_first`` that arrives inside a symbol is held in T1 for one cycle. In that cycle the tagger sends the open symbol's end with no RE, which writes its count record and gives every lane its end-of-symbol marker and any restart it is still owed, as a last beat of holes alone would. The held beat then starts its symbol in the next cycle. Start and count records therefore stay paired, and the drain never applies one symbol's count to another.

Codeword contexts
-----------------

The block keeps eight codeword contexts, one per carrier of an aggregate, whose symbols may interleave symbol by symbol. Every per-codeword state is kept per context.

.. list-table:: Per-context state
   :header-rows: 1

   * - state
     - where
     - bits
     - after ``rst_n``
   * - active Qm / 2 and Nl
     - tagger
     - 3 + 2
     - 1 and 1
   * - pending Qm / 2, Nl and valid
     - tagger
     - 3 + 2 + 1
     - not valid
   * - position count pos3
     - tagger
     - 3
     - 0
   * - load table: c_init, Qm / 2, loads outstanding
     - scrambling-state unit
     - 31 + 3 + 1
     - c_init 0, Qm / 2 = 1, outstanding
   * - start state {x2, x1}
     - each lane
     - 62
     - loaded after reset
   * - running state {x2, x1}
     - each lane
     - 62
     - set by the context's first restart

The drain keeps no per-context state, because each start record carries the symbol's start lane.

Scrambling state
----------------

The lane generators produce the Gold sequence of 3GPP TS 38.211, NR; Physical channels and modulation, section 5.2.1, from the context's c_init as defined in section 7.3.1.1. Where each lane's generator starts and how far it moves per RE are given in the Soft demapping section of :doc:`interface`. A generator state is the window of 31 values of each sequence from x(n) to x(n + 30), {x2, x1}, 62 bits, in the format of ``gold_state``.

Scrambling-state unit
~~~~~~~~~~~~~~~~~~~~~

The unit computes each lane's start state when a context is applied, so that nothing on the RE path waits for it. For a context it forms the x2 window at n = 1600 as a constant 31 x 31 matrix over GF(2) times c_init (c_init is x2(0) to x2(30)). The x1 window at n = 1600 is a constant, because x1 always starts from x1(0) = 1 and zeros. Lane 0 receives the windows at 1600, and each next lane receives them moved Qm places on, by one small matrix per sequence and modulation order. The unit sends one lane a cycle over the shared ``gold_`` bus (``gold_state``, ``gold_context``) with that lane's ``gold_valid`` strobe. A context takes eight cycles, and all eight contexts take 64.

The apply copy writes each masked context's c_init and Qm / 2 into the unit's load table and sets the context's loads-outstanding bit. The unit serves the outstanding contexts in turn and clears a context's bit in the cycle that its lane 7 load enters the ``gold_`` register. A copy that rewrites a context while the unit is loading it restarts that context from lane 0 with the new values. After ``rst_n`` the unit loads all eight contexts with the reset configuration, and ``eq_ready`` stays low until it has finished. An apply can be copied in the last cycle of these loads, and the copied c_init and Qm / 2 then go into the unit in place of the reset configuration's.

Load order
~~~~~~~~~~

The ``gold_`` register and the lanes' RE registers are both in T2 and reach the lane pins through equal depth. A lane writes its start table from its ``gold_`` input flops in L0, and the generator reads it in L1. A load at the lane pins in cycle T is therefore seen by every restart at the pins in cycle T + 1 or later, and by none earlier.

The tagger holds the first beat of a symbol with ``cw_first`` in T1 while the context's loads-outstanding bit is set. The beat moves on in the cycle the bit reads clear, which puts the last load at least one cycle ahead of the codeword's first RE or marker. No timing rule falls on the equalizer. The restarts of the previous codeword all left T1 before the apply's copy, since the copy is taken only at a symbol boundary, and so they use the old start states. The hold costs latency only when a codeword's first symbol arrives within about 64 cycles of an apply (see Pipeline and latency).

Lane generators
~~~~~~~~~~~~~~~

Each lane keeps a start state and a running state per context, each behind its own clock gate. In L1 the generator reads the context's running state, or its start state when ``re_restart`` is set, gives the RE the c bits x1(n + j) + x2(n + j) for j below Qm, and writes back the state moved 8 x Qm places. The move is one GF(2) matrix per modulation order for each sequence, from the recursions of x1 (x^31 + x^3 + 1) and x2 (x^31 + x^3 + x^2 + x + 1). A marker with ``re_restart`` and no RE stores the start state as the running state. Because read and write-back lie in the same stage, consecutive REs of one context need no bypass. The c bits travel with the RE to L5.

Lane datapath
-------------

The scaling, the LLR formulas, the rounding and the symmetric saturation are specified in the Soft demapping section of :doc:`interface`. The datapath computes them exactly, in these widths:

- I x s and Q x s are 12-bit signed times 8-bit unsigned, at most 2,048 x 255 = 522,240 in magnitude, and fit 20 bits signed,
- each threshold T_k is s shifted left by 11 - k and costs no logic,
- L_0 lies between -522,240 and +521,985 and every later L_k between -522,240 and +261,120, which keeps the whole chain of subtractions in 20 bits signed,
- rounding adds 2,048 and drops 12 bits, which gives -127 to +127 before saturation.

Because the saturated range is symmetric, negation by descrambling stays within it. The saturation flag of an RE is the OR over its Qm LLRs.

.. list-table:: Datapath stages
   :header-rows: 1

   * - stage
     - work
   * - L1
     - partial products of I x s and Q x s, Gold generator
   * - L2
     - sums of the products
   * - L3
     - L_1 and L_2 of each axis
   * - L4
     - L_3 and L_4 of each axis
   * - L5
     - rounding, saturation, sign flips, LLR register with the RE's flags

Bank
----

The word format is given in the Lane partition section of :doc:`interface`. In L6 the lane holds the first RE of a word and writes the word when the second arrives, or alone when ``re_symbol_end`` arrives with a half word held. Word w goes to SRAM w mod 4 at row w div 4. Write and read pointers are 11 bits, one more than the word address. The platform gives ``fakeram_256x128`` as an abstract with a single typical Liberty view and no layout, and timing figures through the SRAMs are therefore estimates.

Conflicts
~~~~~~~~~

Each ``fakeram_256x128`` has one port. When a read and a write meet on one SRAM, the read goes first and the write waits in a two-entry queue, from which words are written in order. Consecutive reads go to consecutive SRAMs, and a word waits one cycle per conflict. A lane receives at most one RE per beat, and a symbol has at least two beats (one RB). A lane thus writes at most two words in three cycles, which is a three-beat symbol's full word and half word, and the queue finds a free write cycle before it fills. The conflict counter counts the cycles in which a queued word is blocked.

A stream of one-beat symbols, which no allocation of whole RBs produces, would write a word every cycle and could fill the queue. To avoid losing a word, the write goes first when the queue is full and a new word arrives, and the read waits a cycle. A stream of whole RBs does not reach this case.

Credits
~~~~~~~

The lane reads the oldest written and unread word in L7 whenever it holds a credit, and the word leaves the read register in L8 with ``word_valid``. The top's staging holds four words per lane, and the lane starts with four credits. A credit spent on a read comes back through these cycles:

#. L7, the read is issued and the credit spent,
#. L8, the SRAM delivers the word into the read register,
#. D0, ``word_valid`` is high and the staging writes the word,
#. D1, the drain takes the word's earlier RE, and its later one in a following cycle,
#. the top's ``word_credit`` register, set in the cycle after the drain takes the word's last RE,
#. the lane's ``word_credit`` input flop, whose credit a read can spend in the same cycle.

A half word is taken with one RE, so its credit is spent again five cycles after it was spent, and a full word's six cycles after. A lane receives at most one RE per beat. A symbol of b beats therefore brings a lane at most b div 2 full words and, for odd b, one half word, which keep (6 (b div 2) + 5 (b mod 2)) / b credits busy on average. This is 3 for two-beat symbols, 3.67 for three-beat symbols (a full and a half word in three cycles, 0.67 words per cycle), 3.5 for four and 3.4 for five, and it tends to 3 for long symbols. Four credits cover the highest demand with a third of a credit to spare, and the staging needs one word for each credit, since every word in it holds one. A station on the word or credit path adds a cycle to both loops. With one, three-beat symbols would hold (7 + 6) / 3 = 4.33 credits, so a station needs a fifth credit and a fifth staging word per lane.

Bank space and eq_ready
~~~~~~~~~~~~~~~~~~~~~~~

``bank_ready`` is a flop that is high while at least 32 of the bank's 1,024 words are free, counting as used every word written or queued and not yet read. The margin covers every RE that can still reach the lane after the free count drops below 32. Each of these REs is counted as a whole word, which is the worst case of a half word written at a symbol's end.

.. list-table:: REs that can still arrive, per lane
   :header-rows: 1

   * - source
     - REs
   * - beats taken while ``bank_ready``, its top register and ``eq_ready`` react
     - 3
   * - ingress register and two-entry skid
     - 3
   * - T1 and T2
     - 2
   * - L0 to L5
     - 6
   * - word register in L6
     - 1
   * - spine stations on the RE path, at most
     - 7
   * - total
     - 22

The 32-word threshold leaves 10 words spare. ``eq_ready`` is the AND of all eight ``bank_ready`` (registered at the top), room in both symbol-record FIFOs, the end of the post-reset loads and room in the ingress skid. The record FIFOs need room for 8 more symbols. That is one for each beat in the ingress register, the skid and T1, and for the three beats taken while ``eq_ready`` falls, rounded up. Each FIFO has 32 entries. ``eq_ready`` falls once either holds 23 records (``RECORD_LIMIT`` of 22 in ``dmp_top``), which keeps those 8 entries free with one to spare and leaves 22 records for the symbols between the tagger and the drain, about twice the twelve that a stream of two-beat symbols keeps in flight at 22 cycles of latency.

Drain
-----

The staging keeps a FIFO of four words per lane at the spine's east end. Its read pointer and half select have four copies, one for each 15-bit slice of the head's LLRs, so that each drives a quarter of the selects. The drain treats each lane as a stream of REs, taking the halves of each word in order and skipping halves whose valid flag is zero.

The current symbol is given by the head start record. With e REs of the symbol already sent and start lane s0, slot i of the next beat comes from the head of lane (s0 + e + i) mod 8. The drain sends a beat under these rules:

- while the symbol's count record is absent, a full beat of eight once all eight heads are present and the running count exceeds e + 8, so that an RE is left for the symbol's last beat,
- once the count record is present, a beat of n = min(8, count - e) REs once the heads of slots 0 to n - 1 are present, the symbol's last beat being the one where n = count - e,
- for a symbol with a count of zero, one beat with ``cw_count`` = 0, ``cw_first`` and ``cw_last`` set and ``cw_llr`` zero.

A symbol's last full beat thus waits for its count record whenever the tagger has not yet counted a later RE of the symbol. A beat without REs is sent only for a symbol with a count of zero, and the drain asserts this. In streaming traffic the running count is far enough ahead that no beat waits. The count record reaches the drain a few cycles after the symbol's last beat is taken, sooner than the REs of that beat would reach the staging, so a wait does not lengthen the symbol's latency. A record that arrives while the symbol is being sent is captured and subtracted over two cycles, and a beat in between is sent only if the count leaves REs after it. Both records are popped after the symbol's last beat. A head RE whose last flag is set was written after the symbol's last beat, so it is taken only while the count record is present, and the drain asserts this. ``cw_first`` marks a symbol's first beat, and ``cw_codeword_first`` and ``cw_codeword_last`` repeat the start record's codeword marks on every beat of the symbol. A symbol can start at any position, and the rotation by (s0 + e) mod 8 is general.

Output
------

In D2 the drain packs the rotated REs at 6 x Qm bits per RE as given in the Codeword port section of :doc:`interface`. Because a beat holds one symbol, Qm is constant across it, and each bit of ``cw_llr`` is a five-way choice by Qm.

The packed beat goes to the output register directly, or to a two-entry skid in front of it when the register is full. ``cw_ready`` drives the output register's load enable, which is high while ``cw_valid`` is low or ``cw_ready`` is high, with no flop in between. A registered ``cw_ready`` would arrive a cycle late, and the block could not know in time whether the beat it offered was taken. The port is the one exception to the input-flop rule. Its path from the pin to the enables of the output register's 495 flops and to the skid's pointers and count must fit in the 448 ps left inside after the 45% outside delay. The drain decides to send a beat one cycle ahead, from the skid's registered fill, and the two skid entries cover that cycle and the beat in D2. No other internal path sees ``cw_ready``.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - level
     - work
   * - 1
     - T0
     - top, west end
     - ingress flops and skid
   * - 2
     - T1
     - top
     - slots, holes, ranks, lanes, restarts, records, interlock, apply copy
   * - 3
     - T2
     - top
     - compaction and rotation into the lane RE registers, ``gold_`` register
   * - 4
     - L0
     - lane
     - input flops, start-table write
   * - 5, 6
     - L1, L2
     - lane
     - scaling, Gold generator
   * - 7, 8
     - L3, L4
     - lane
     - piecewise-linear LLRs
   * - 9
     - L5
     - lane
     - rounding, saturation, descrambling
   * - 10
     - L6
     - lane
     - word assembly, SRAM write
   * - 11
     - L7
     - lane
     - SRAM read
   * - 12
     - L8
     - lane
     - read register at the lane edge
   * - 13
     - D0
     - top, east end
     - staging, symbol order, head selection
   * - 14
     - D1
     - top, east end
     - rotation into slot order
   * - 15
     - D2
     - top, east end
     - packing, output register

A symbol whose last beat is taken in cycle 0 has its last beat offered at the output in cycle 15. The testbench measures 18 cycles on the RTL of ``top-rtl-13c`` (``latency_cycles`` of ``+test=latency``), three more than this table gives. Against the limit of 22 cycles, the measured 18 leave four cycles for spine stations and the write queue together. The RTL has none, because the port budgets below carry each spine wire in one cycle, and a station on the word or credit path would need a fifth credit (see Credits).

The table's cycle count holds for every symbol with ``cw_ready`` high and no bank conflict, with two exceptions. An apply copy takes one cycle of T1 at a symbol boundary, which adds one cycle to the symbols behind it. A codeword's first symbol of three beats or fewer that reaches T1 while its context's loads are outstanding waits for them, up to eight cycles per masked context and 64 in all, and that wait adds to its latency.

Control ring
------------

The ring is a chain of 16-bit register stages on ``ring_clk``. ``ring_in`` is captured at the top and passes the top's stop, then the stops of lanes 0 to 7, and returns to a register at the top that drives ``ring_out``. A ring word enters each lane into flops at its pins and leaves from flops, so every hop between lanes is a wire from flop to flop. The lanes are identical and are addressed by hop count. The packet format and the register map are given in the Control ring section of :doc:`interface`.

The configuration registers hold no reset, so that both resets leave them as software wrote them. The apply copy reads them directly into the ``clk`` domain without synchronizers. This is safe because writes to them are ignored from the ``APPLY`` write until the handshake ends, so their values are stable while the copy can take place. After a ring reset in that window, the clk side sees the request fall within a few ``clk`` cycles, long before the reset ends and a new write can arrive. The status snapshot crosses the other way. On its request the ``clk`` side copies both counters into a holding register, sets a completed flag and raises its acknowledge, and the ring side loads ``CONFLICTS`` and ``SATURATIONS`` from the holding register when it sees the acknowledge with the flag set. The flag clears only while the request is low, and an acknowledge without a copy after ``rst_n`` leaves it as it was, so the flag and the holding register are stable while the ring side can take an acknowledge of its request.

Configuration apply
-------------------

The ring-side registers, the ``APPLY`` write and the outcomes of an apply are specified in the Configuration apply section of :doc:`interface`. The request crosses to ``clk`` by a four-phase handshake through ``dmp_sync``.

.. list-table:: Apply handshake
   :header-rows: 1

   * - side
     - state
     - rule
   * - ring
     - ``req``
     - set by an ``APPLY`` write while not pending, cleared when the synchronized acknowledge is high, cleared by ``ring_rst_n``
   * - ring
     - ``apply_pending``
     - ``req`` or the synchronized acknowledge
   * - clk
     - armed
     - cleared by ``rst_n``, set while the synchronized request is low
   * - clk
     - ``ack``
     - set after the copy when armed, set without a copy when not armed, cleared when the synchronized request is low
   * - clk
     - configured
     - cleared by ``rst_n``, set by a completed copy, read on the ring side as ``config_lost`` when low

When the synchronized request is high, armed and the acknowledge low, the clk side waits for a symbol boundary at T1 (the last beat taken had ``sym_last``, or none since reset). It then takes the copy in one cycle and stalls T1 for that cycle. If bit 8 of the mask is set, the profiles become active at once. Each masked context's Qm / 2 and Nl go into the tagger's pending copy, and its c_init and Qm / 2 into the unit's load table. A pending copy becomes active on the first beat of the context's next ``cw_first`` symbol, and the REs of that beat already use it. The new start states reach the lanes at the same point, through the load order above.

Pending copies are needed because Nl sets the tagger's positions, Qm sets the generator's step and the packing, and c_init with Qm sets the start states. A change in the middle of a codeword would give its remaining REs wrong positions and wrong signs. With the pending copy a codeword finishes with the settings it started with, while profiles, which are chosen per symbol, change at the next symbol.

Resets during an apply
~~~~~~~~~~~~~~~~~~~~~~

The armed flop handles a request that is found high after ``rst_n``. Such a request may have been raised before the reset, or already served with its acknowledge lost in the reset. It is acknowledged without a copy, because a reset must never start an apply and software applies again after ``config_lost``. ``ring_rst_n`` clears ``req`` but not the configuration registers. A falling request that reaches a clk side still waiting for its symbol boundary cancels the apply. A copy already taken completes, and its values are the registers' values either way. The status snapshot of each lane uses the same handshake, and its copy is taken at once without waiting for a boundary.

Resets
------

Each domain has one ``dmp_reset_sync`` at the top, two flops that sample the pin. They have no reset themselves, are kept off the scan chains and are bypassed in ``scan_mode``. The top registers the synchronized reset, and that register drives the top's logic and the lanes' reset pins. Each lane registers it again at its edge. The flops behind ``eq_ready``, ``cw_valid``, ``ring_out_valid``, each ring stop's output and each lane's ``word_valid`` and ``bank_ready`` clear one cycle earlier, from the synchronizer's output at the top and from the reset pin in a lane, so that no port transfers while the logic behind it is in reset. Every flop has a synchronous reset or none, because ASAP7's scan flops have no asynchronous reset. The minimum reset lengths and the outcome of each reset alone and together are given in :doc:`interface`.

Size
----

Before the RTL the sizes were estimated at about 20,000 cells for a lane, about 15,000 for the top and about 175,000 placed cells for the block. The measured sizes are these.

.. list-table:: Cells, estimated and measured (fill and tap cells aside)
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed and routed
     - run
   * - ``dmp_lane``
     - about 20,000
     - 11,577
     - 15,250
     - ``lane-rtl-15``
   * - ``dmp_top`` without the lanes
     - about 15,000
     - 40,173
     - 56,946
     - ``top-rtl-13c``
   * - block, the top and eight lanes
     - about 175,000
     - 132,789
     - 178,946
     - ``top-rtl-13c`` on ``lane-rtl-15``

The lane is smaller than estimated because its only wide state is the generator tables, and the scaling and LLR stages are narrow. The top is larger because of registers that the interface calls for: the staging on credits (3,936 flops at the first synthesis), the output register, skid and packing stage (about 1,960), the ingress capture and skid (about 1,120), the two symbol-record FIFOs (800) and the configuration registers with their pending copies (1,024). The top has 10,072 registers in all. The placed total comes close to the estimate only because placement, timing repair and the clock trees add 46,157 cells to the synthesized netlists, of which 33,281 are hold buffers (12,185 at the top and 2,637 in each lane). No logic was added to reach a size.

Floorplan
---------

Lane
~~~~

The lane outline is 1.2 times as tall as it is wide and sized for 53% utilization. It was fixed at RTL freeze from the placed cell area of the routed lane ``lane-rtl-9`` after scan insertion and timing repair (2,093 um2), so that the final lane is at 53%.

.. list-table:: Lane outline, fixed at RTL freeze
   :header-rows: 1

   * - item
     - value
   * - four ``fakeram_256x128``, 16.72 x 84 um each
     - 5,618 um2
   * - cells after scan insertion and repair (``lane-rtl-9``)
     - 2,093 um2
   * - core at 53%
     - 14,550 um2 (14,517 um2 after rounding the die to the pin pitches)
   * - outline, width x height
     - 111.888 x 134.460 um

The trial outline before freeze was 113.6 x 136.1 um, from an estimate of 2,300 um2 of cells, and gave 51.8% on the routed lane.

The four SRAMs stand in one row along the lane's outer edge, with their 84-um sides along the lane's height. The ``fakeram_256x128`` has all its signal pins on one 84-um side, on M4. The SRAMs are placed in two pairs, the first of each pair mirrored, so that the pin sides of a pair face a shared channel. The SRAMs take 66.9 um of the 112-um width, which leaves about 22 um for each channel. The channel holds the write-data fanout and the read multiplexer next to the pins. The datapath and the generators fill the 50-um strip between the SRAMs and the spine edge. The lane routes on M1 to M5.

.. list-table:: Lane pins
   :header-rows: 1

   * - pins
     - edge (in R0)
     - layer
   * - ``re_``, ``gold_``, ``rst_n``, ``scan_en``
     - spine edge, west half
     - M5
   * - ``clk`` (H-tree tap)
     - spine edge, middle
     - M5
   * - ``ring_clk``, ``ring_rst_n``, ``word_valid``, ``word_data``, ``bank_ready``, ``word_credit``
     - spine edge, east half
     - M5
   * - ``ring_in_valid``, ``ring_in_data``, ``scan_in``
     - west edge, beside the logic strip
     - M4
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out``
     - east edge, beside the logic strip
     - M4

Because the lane is identical in both rows, its pin order is mirrored end for end in the south row. The word bus of a north-row lane leaves from the half nearer the crossbar and that of a south-row lane from the farther half, about 56 um more, which the spine-wire budget below includes.

Top
~~~

The top places the lanes in two rows of four about a horizontal spine. The north row is placed R0 and the south row R180, and each lane faces the spine. The ring runs west to east along the north row (``u_lane0`` to ``u_lane3``) and east to west along the south row (``u_lane4`` to ``u_lane7``). The hop from lane 3 to lane 4 crosses the spine at its east end. Channels between lanes are 10 um.

Four columns of 112 um and three channels give 478 um, and two rows of 134 um with a 40-um spine give 308 um. The die is therefore about 480 x 310 um. The RTL supports ``LANES`` = 8 only, the one size floorplanned. Six or seven lanes would need rows of three and another clock tree.

The ingress, tagger and scrambling-state unit are at the spine's west end, and the staging, drain and output at its east end, above the easternmost column. The spine's area is far more than the top's cells need, and its height is set by routing. The heaviest cut is the crossbar's west face.

.. list-table:: Wires across the crossbar's west face
   :header-rows: 1

   * - signals
     - wires
   * - read buses of the six lanes to the west (``word_valid``, ``word_data``)
     - 6 x 129 = 774
   * - input buses of the two lanes below the crossbar (``re_``, ``gold_valid``, ``word_credit``, ``bank_ready``)
     - 2 x 44 = 88
   * - shared ``gold_`` bus (``gold_state``, ``gold_context``)
     - 65
   * - symbol records and the western lanes' credits
     - about 33
   * - total
     - about 960

The long routes use the horizontal layers M4 and M6. With the pitches of the ASAP7 technology LEF, 48 nm on M4 and 64 nm on M6, a 40-um spine holds 833 + 625 = 1,458 tracks, of which the cut needs about 66%. The H-tree branches take a few M6 tracks along the spine's centre line, and M4 is shared with the top's local routing. The read buses of the two western columns may therefore also run on M6 over the lanes near the spine, since the lanes route only up to M5. The spine height is judged on the congestion map of the top's first global route.

.. list-table:: Top pins
   :header-rows: 1

   * - pins
     - edge
     - layers
   * - ``eq_`` (289 in, 1 out)
     - west, within the spine's height
     - M4, M6
   * - ``cw_`` (495 out, 1 in)
     - east, within the spine's height
     - M4, M6
   * - ``clk``, ``rst_n``
     - south, middle
     - M5, M7
   * - ``ring_``
     - south, west channel
     - M5, M7
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south, east channel of the south row
     - M5, M7

The equalizer leaves 283.8 ps inside for the pin-to-flop wire, the flop's setup, 25 ps of uncertainty and OCV. The ingress flops are therefore placed at the west pins. The output register and the ``eq_ready`` flop are placed at their pins for the same reason. The top routes signals up to M7.

Clocks
------

H-tree
~~~~~~

The main clock is distributed by one scripted H-tree on M6 and M7. The root buffer is at the middle of the south edge, and every branch point lies in the spine or in the middle channel of the south row, where its buffers can be placed.

.. list-table:: H-tree levels
   :header-rows: 1

   * - level
     - from
     - to
     - length
   * - trunk
     - root, middle of the south edge
     - centre of the spine
     - about 155 um, up the middle channel of the south row
   * - first
     - centre of the spine
     - two nodes on the spine's centre line, at the channels between columns 0 and 1 and between columns 2 and 3
     - 122 um each way
   * - second
     - those nodes
     - the four column centres
     - 61 um each way
   * - third
     - a column centre
     - the taps of its north and south lanes
     - 20 um each way

A lane's tap is its ``clk`` pin at the middle of its spine edge, about 358 um of tree from the root. The top's own flops are clocked by local trees from the column nodes, whose insertion is matched to a lane's internal tree. The H-tree script reports the tap arrivals at both corners as estimated at the tree stage, and ``scripts/check_targets.tcl`` reports them on the routed and extracted top (``build/flat_timing/tap_arrivals.txt``).

The script (``flow/cts_dmp_top.tcl``) builds the tree from the database: it finds the lanes' ``clk`` pins, takes the column positions from them and the root from the ``clk`` pin, and fixes its buffers on free row sites at the computed points. Each branch point has one BUFx16f; each lane has a BUFx12f tap buffer 2 um inside the spine at its pin, so that every buffer of a level drives the same load. The nets above the taps carry double width and spacing on M6 and M7, and the global router keeps every clock net that drives only buffers on those two layers. Each of the top's main-domain sinks joins the nearest column's local tree, which the tree builder grows from a buffer beside the column node, with a tree of its own behind each clock gate. The tree builder gives each tree's root net a rule of twice the layers' spacing. The tree stage keeps it on the clock layers (M6 and M7 here, M4 and M5 in the lane) and gives the layers below, where such a net has only the via stacks to its pins, their own spacing, so that the routed database reads clean when a later detailed route, the ECO's, loads it again. A chain of BUFx4 delay buffers ahead of each local root brings the column's mean register arrival at the slow corner to within half a buffer of the lanes' registers, whose arrival is the tap's plus the lane's own insertion read from its timing view (190.6 ps at SS and 112.4 ps at FF, the mean over the 2,402 registers of ``lane-rtl-17``).

The clock path from the ``clk`` pin to the lanes' ``clk`` pins is routed alone in the tree stage, once placement is final, with the layers below M6 closed under its guides but for a window of 0.45 um about each pin, and its wires are then fixed, so that the later routers route every other net around them. A window is open to every net routed with it, so a net whose guides cross the window of another net's pin, on a cell that it does not connect, is routed in an earlier pass, with that window closed: ``htree_level_1``, which runs along the spine over the column nodes 1 and 2, goes before the nets of those nodes' pins. Each pass keeps the nets already routed, and its routes must meet the layer rule below before they are fixed. Each pass runs in an OpenROAD process of its own, from the database that the pass before it wrote, since the detailed router reads a block's obstructions only at its first run in a process; the stage then copies the routed wires back by name and checks them again. The wires end on the pins of the cells as they then stand, so every placed cell on these nets, such as the delay buffers ahead of the column nodes, is set firm: the later stages' legalization would otherwise return a mirrored cell to its row's orientation, off the end of its net's wire. The last net before each lane's pin, from the tap buffer or from the delay chain behind it to the lane's M5 pin 2 um away across the lane's halo, is a leaf net to the global router, which put it on M2 to M5. It gets guides of its own on M6 and M7 along the line between its pins, with a via stack at each pin, and the same fence. The tree's nets and these hops are held to M6 and M7 outside the via stacks at their pins (``runs/htree_layers.rst``).

The routed tree is trimmed in the ECO stage (``flow/eco.tcl``). Cells on the way to the latest and earliest registers and taps are swapped one threshold flavour faster or slower, while setup and hold keep their floors, until the top's registers lie within 92 ps and the taps within 16 ps of each other at SS. A flavour swap keeps the cell's outline and pins, so no wire changes. On ``top-rtl-16`` seven swaps brought the skew over both levels from 112.8 to 92.1 ps and the tap spread from 22.3 to 13.6 ps at SS (flat timing).

.. list-table:: Clock budget
   :header-rows: 1

   * - item
     - value
   * - tap arrival spread, SS and FF
     - within 20 ps
   * - H-tree, root to tap (trial)
     - about 250 ps
   * - lane tree, tap to flop (trial)
     - 150 to 200 ps
   * - insertion to every main-domain flop
     - within 595 ps
   * - skew across both levels
     - within 100 ps

The trial insertion of 400 to 450 ps leaves 145 to 195 ps against the limit. The tap spread leaves 80 ps of the skew limit for the lane's internal tree and for the mismatch of the top's local trees against it. Insertion and skew across both levels are measured by the project's flat timing of the extracted design.

In mode ``shift`` both clocks run at 100 MHz.

Ring clock
~~~~~~~~~~

The ring clock reaches the eight lanes' ``ring_clk`` pins together. A ring hop between neighbouring lanes runs from a register at one lane's side edge across a 10-um channel to a register at the next lane's side edge, so it has almost no wire, and its hold rests on the two lanes' ring registers being clocked at the same time. The lanes' ring tree is therefore balanced by its shape, as the H-tree is: from a root buffer at the spine's centre, one buffer at each half node, one at each column node and one tap buffer 2 um inside the spine at each lane's ``ring_clk`` pin, with every buffer of a level driving the same load. A chain of BUFx4 delay buffers at a tap corrects what remains, as a last step. The top's own ring registers are matched to the lanes' mean by the chain ahead of their local tree. The lanes' ``ring_clk`` pins must lie within 10 ps of each other at SS and FF.

The ring is balanced rather than clocked against the data, although setup leaves about 4.5 ns on every hop. The ring starts and ends at the top: the top's ring stop launches into ``u_lane0``, the top captures from ``u_lane7``, and one register of the top drives ``ring_rst_n`` to all eight lanes. A clock that runs against the data along the ring clocks ``u_lane0`` last and ``u_lane7`` first, so the spread that it puts between neighbouring lanes returns in full on those paths of the top.

.. list-table:: Worst outside hold of the ring groups in ps, ``top-rtl-16`` with the lanes' ring arrivals moved by assigned net delays
   :header-rows: 1

   * - lanes' ``ring_clk`` means
     - ring out SS
     - ring out FF
     - ring in SS
     - ring in FF
     - chain 2 into the top, SS
   * - as built (60.2 ps apart at SS)
     - -14.5
     - -34.0
     - 29.0
     - -9.3
     - 37.2
   * - equal
     - 32.7
     - 13.3
     - 60.3
     - 15.3
     - 7.2
   * - one BUFx4 later at each lane against the data (14 ps at SS, 8.5 ps at FF)
     - 43.2
     - 19.8
     - 25.5
     - -4.5
     - -44.2

With the means equal every ring and chain-2 hop meets hold with a zero hold figure on both sides. The closest hops are ``u_lane1`` into ``u_lane2`` (13.3 ps at FF) and ``u_lane7`` into the top's first chain-2 register (7.2 ps at SS), so the 10-ps limit leaves them about 4 ps at FF. These figures come from the routed ``top-rtl-16`` and are estimates for a rebuilt tree.

Delay chains alone do not balance the tree that the tree builder grew on ``top-rtl-16``. Its lanes differ by wire (``u_lane0`` and ``u_lane7`` sit behind a repeater, and ``u_lane3`` and ``u_lane4`` at the far ends of one net), and a buffer chain that matches them at SS matches them at FF only in part. On that tree's clock-tree database, at placement estimates, chains of two BUFx4 at ``u_lane1``, ``u_lane2``, ``u_lane5`` and ``u_lane6`` took the spread from 80.9 to 21.6 ps at SS, but only from 71.6 to 41.4 ps at FF.

Hold across branches
~~~~~~~~~~~~~~~~~~~~

A path from the spine into a lane, or a ring or scan hop between adjacent lanes, launches and captures on branches that share only the root. With a 5% early derate on about 400 ps of launch branch and a 5% late derate on about 400 ps of capture branch, the two arrivals differ by about 40 ps. About 40 ps of hold, plus the 8 ps of hold uncertainty, must therefore be built into these paths. Every lane port is registered at the lane edge so that the wire and its hold buffers belong to the top. The long spine wires already exceed this delay. The buffers fall on the short paths, which are those to the lanes nearest the tagger, from the lanes below the crossbar and across the ring and scan hops.

Equalizer input capture
~~~~~~~~~~~~~~~~~~~~~~~

Each equalizer input reaches its capture flop in ``u_ingress`` (``capture[279:0]`` and
``capture_valid``) through an input buffer and hold cells, with no logic between. The capture flops stand
at the west pins and are clocked by a local tree of their own, which hangs from column 0's node (below). The 530 ps outside count from the mean
clock arrival over the registers of both levels, as flat timing and the chip count them. The
port-skew limit holds every capture flop within 40.7 ps (5% of the period) of the mean of the top's
registers at each corner.

The 283.8 ps inside are spent as follows at SS, and hold at FF is met as follows, on the worst path of
each check (``top-rtl-16`` on ``lane-rtl-17``, flat timing).

.. list-table:: Equalizer input terms (ps)
   :header-rows: 1

   * - term
     - setup at SS, ``eq_i[26]``
     - hold at FF, ``eq_sinr[36]``
   * - pin drive and wire
     - 6.4
     - 3.7
   * - input buffer
     - 24.9
     - none on this port
   * - hold cells
     - 126.6
     - 49.0
   * - derate of the data path
     - 7.9
     - -2.6
   * - capture clock before the reference register, midway
     - 7.1
     - 3.6
   * - clock derate, path not shared with the reference
     - 36.1
     - -22.6
   * - clock derate, shared path
     - 9.7
     - -6.1
   * - early to late spread of the clock without derate
     - 18.9
     - -10.6
   * - setup or hold time
     - 19.5
     - -5.3
   * - uncertainty
     - 25.0
     - -8.0
   * - slack
     - 1.6
     - 1.1

An input delay that counts from a reference register earns no reconvergence credit, so the derate of
the whole clock path counts, its shared part included. The libraries' pin capacitance ranges put the
early and late clock arrivals a further 3 to 4% apart. About 150 ps at SS are therefore fixed, and the
hold cells, the capture clock's offset and the margins share the rest.

Hold at FF can be bought with hold cells or with an earlier capture clock. For each ps of hold at FF an
RVT ``BUFx2`` costs 2.4 ps of setup at SS, an SLVT one about 1.8 ps, and an earlier capture clock
1.5 ps. The window of a port, its setup plus 2.44 times its hold, was at least 43.6 ps on
``top-rtl-16`` and 55.9 ps on ``top-rtl-17``. Each ps by which the capture clock comes earlier at SS
widens the window by about 0.6 ps. Within the port-skew limit, less the 6 to 7 ps by which the routed
clock moved from the clock tree stage's estimate, the best offset puts the capture flops about 20 ps
before the mean at SS. Up to release 1.0 they were kept at the mean, because they shared their branch
of column 0's local tree with 526 other registers, most of them tagger stages. Since release 1.1 the
capture flops hang on a tree of their own from column 0's node, behind a chain of delay buffers. Its
length is matched once the top's other chains are in: of the lengths tried, the one whose mean lies
closest to 30 ps before the mean of the top's registers at SS stays, among those whose earliest capture
flop lies within 37 ps of that mean. A delay buffer is about 24 ps at SS, so the lead lands within about
12 ps of its aim. The clock tree stage stops if any capture flop lies more than 38 ps from the mean at SS
or FF, under the port-skew limit of 40.7 ps. The hold that the
earlier clock takes from the paths that the capture flops launch into the queue (7 ps at FF on
``top-rtl-16``) is repaired there, where setup has most of the period. An ECO swaps the leaf buffer of a
capture flop that still lies more than 36 ps before the mean to a slower flavour.

The flow aims at 10 ps of setup at SS and 4 ps of hold at FF on these ports, and flat timing must show
at least 6 ps and 2 ps. Two builds of the same inputs differed by 5.6 ps of setup and 1.3 ps of hold,
and the flow's own timing, which holds the lanes as timing models, reads these ports up to 3.1 ps of
setup and 0.6 ps of hold better than flat timing. The flow estimates the mean over both levels from
each lane's ``clk`` pin arrival plus the insertion of the lane's views and a further 6.4 ps at SS and
2.4 ps at FF, which the views leave out because they time the ``clk`` pin without a driver. Where that
mean lies later than the top's own at SS, or earlier at FF, the equalizer inputs lose as much in the
flow's timing. The repairs and the ECO's threshold swaps then balance each port's hold cells against
both margins.

Lane port budgets
-----------------

The lane's ports are budgeted in mode ``func`` against the 813.8-ps period, from the mean clock arrival at the lane's registers. The outside part is derived from the longest spine wires and a flop's clock-to-output.

Hold is budgeted too, by a hold figure for each output group: the time for which the lane keeps an output after its mean clock arrival, as its minimum output delay with the sign turned. The lane meets it inside, and the top's capturing registers need no more than it outside. The figure is the largest shortfall measured at the top on ``top-rtl-16`` at SS or FF, rounded up to 5 ps, plus 10 ps, which is about the change between two placements of the same top (``top-rtl-16`` and ``top-rtl-17``, up to 9.4 ps on ``word_``). It is 60 ps for ``word_``, 40 ps for ``bank_ready`` and 10 ps for the scan outputs of chains 0 and 1. The inputs and the ring ports keep zero, the ring ports because the ring clock is balanced across the lanes (Ring clock, above). The measured figures on both sides are in :doc:`port_budgets`.

.. list-table:: Terms of the budgets (SS, estimates)
   :header-rows: 1

   * - term
     - value
   * - clock-to-output of a scan flop (``SDFHx1``, small load)
     - about 90 ps
   * - setup of a scan flop
     - about 35 ps
   * - repeated wire on M4, a ``BUFx4`` every 100 to 150 um
     - about 0.8 ps/um
   * - longest input wire, from the tagger end to the farther pins of the eastern lanes
     - about 470 um
   * - longest output wire, from the western lanes' pins to the staging
     - about 420 um

The wire delay is estimated from the platform's layer resistance and capacitance for M4 (about 20 ohm and 0.19 fF per um) and the ``BUFx4`` delay table at SS. M6 is slightly faster.

.. list-table:: Lane port budgets, mode func
   :header-rows: 1

   * - ports
     - outside
     - inside
     - outside made up of
   * - inputs (``re_``, ``gold_``, ``word_credit``, ``rst_n``)
     - 550 ps
     - 263.8 ps
     - 90 ps clock-to-output, 376 ps of wire, about 23 ps of late derate, and about 60 ps for detours and buffer sizing
   * - outputs (``word_valid``, ``word_data``, ``bank_ready``)
     - 500 ps
     - 313.8 ps
     - 336 ps of wire, 35 ps setup, about 17 ps of late derate, and about 110 ps for detours and buffer sizing
   * - ring ports and scan chain 2
     - 50% of the ring period
     - 50%
     - one hop between adjacent lanes
   * - scan chains 0 and 1
     - 50% of the ``clk`` period
     - 50%
     - one hop between adjacent lanes

An input flop at the pin needs about 35 ps of setup within 263.8 - 25 = 238.8 ps. An output's clock-to-output of 90 ps and its wire to the pin must fit in 313.8 - 25 = 288.8 ps. The port registers must also lie within the port-skew limit of the mean arrival, about 40 ps at 813.8 ps. The inside of the inputs turned out tighter than this, because the lane puts a chain of hold buffers behind each input pin for the zero minimum delay outside. The measured slack on each side is given in :doc:`port_budgets`.

Power
-----

Cells use the platform's rails on M1 and M2. Each lane has VDD and VSS straps on M5 that cross the SRAMs' M4 supply pins, at a pitch of at most 8 um so that two pairs cross every 16.72-um SRAM. These straps are the lane's supply pins. The top has M5 straps in the spine and channels and an M8 and M9 mesh over the whole die, of 2-um lines in VDD and VSS pairs, M8 on a pitch of about 20 um and M9 on 5 um. M8 is kept sparse because each of its lines adds a via stack at every M5 strap, whose M6 landing blocks M6 tracks, and at a 10-um pitch global routing took long nets in the spine onto M2 and M3. Via stacks join M8 to the M5 straps where they cross, the lanes' straps included. Across the middle of each lane run four M6 straps, VSS and VDD in turn, each joined to every lane pin of its net, and M7 straps beside each pin pair carry the current from them up to M8. The static analysis draws a lane's current from the middle of each pin, and with the via stacks alone, the nearest about 1 um from the middle, the drop at the lanes' pins was 20 mV (run ``top-rtl-11``). M6 and M7 are otherwise left to signals and the H-tree.

.. list-table:: Static IR drop budget, per rail
   :header-rows: 1

   * - level
     - share
     - at 0.63 V
   * - lane
     - 1%
     - 6.3 mV
   * - top
     - 2%
     - 12.6 mV
   * - total
     - 3%
     - 18.9 mV

Each SRAM is taken as its model's power over the workload plus 4 mW (estimate), about 7.5 mW, 29.9 mW per lane. The power over the workload run and the measured IR drop are given in the Power section of :doc:`integration`. The chip's supply feed is not given. The project assumes a bump array on a 50-um pitch for each rail, the VSS array offset from the VDD array by half a pitch in both directions, 60 VDD and 54 VSS bumps over the die. Each bump lands on a 16-um pad, which joins every M9 strap of its net under it. The sign-off analysis takes five points along each such strap under each pad. ``scripts/bump_sources.tcl`` writes them from the top's power-grid database into the sign-off configuration. Until run ``top-rtl-11`` the analysis fed the whole length of every M9 strap, which hid most of the mesh's drop. That run's grid, fed at one point for each bump, dropped 10.2% on VDD and 10.8% on VSS.

Test
----

Every flop is on a scan chain except the stages of the reset synchronizers. Each level has three chains, two on ``clk`` and one on ``ring_clk``, and no chain mixes clocks. At the top each chain runs from its ``scan_in`` bit through lanes 0 to 7 in ring order, as the RTL links them, and then through the top's segment to its ``scan_out`` bit. The two ``clk`` chains of each level are balanced. The flow stitches each segment by location, column by column. A lane splits its two ``clk`` chains at the median x and runs each towards the pin it ends on. The top splits them at the median height, so that both run the length of the spine, and starts each next to ``u_lane7``'s scan output on the spine's west end, because that output has half a main period outside the lane in ``func`` (:doc:`port_budgets`, Lane ports). The top's segments end at the ``scan_out`` ports on the south edge. Until ``build25`` the top ran its segments towards these ports, and chain 1 started at the spine's east end, 475 um from ``u_lane7``. The chain ports carry data only in shift, so they are timed at the shift period, and their setup checks against the main period in ``func`` are dropped (:doc:`interface`, Test controls). Until run ``top-rtl-9`` the top's segments came first and ended at ``u_lane0``'s scan inputs; sign-off's equivalence checks then found those macro inputs rewired against the RTL, so the segments moved behind the lanes. The chain lengths of the signed-off design are given in the Scan section of :doc:`integration`.

Clock gates are ``dmp_clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R`` (the clock trim takes one to its LVT twin in ``top-rtl-16``). ``scan_en`` drives the test enable, and the domain's reset is ORed into the functional enable, because a synchronous reset must reach the flops behind a closed gate. In ``scan_mode`` the reset synchronizers are bypassed and the reset pins drive the resets. The ASAP7 platform's default list of cells not to use contains the scan flops (``SDF*``) and the clock gates (``ICG*``), and the flow lifts that restriction for the cells the design uses.

Verification
------------

The self-checking testbench, its runs and the reference model are described in :doc:`verification`.

RTL freeze
----------

The RTL was frozen at the state of commit ``6ba873d``: the first full pass to GDS called for no RTL change (the assertion misfire at power-up that the gate-level runs showed was mended in the testbench, which now turns the design's assertions on only once the reset has been held). Coverage at 90% of lines and branches is checked in CI at both levels. After freeze an RTL change needs a reason from a report, a review case or a failing test, named in its commit.

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - each staging FIFO keeps four copies of its read pointer and half select, each selecting one 15-bit slice of ``head_llr`` and stepping on its own state (an assertion holds them equal); no change in function or timing by cycles (commits ``01eb636`` and ``e0632ea``, the RTL of ``top-rtl-13c``)
     - the sign-off of ``top-rtl-9``: the worst setup paths at SS, from the staging read pointers through three buffer levels across the entry's 123 bits into ``d1_llr`` (-40.3 ps)
   * - the drain's ``d1_llr`` register has one clock gate for each slot's 60 bits, with the same enable; no change in function or timing by cycles (commit ``c724d0c``)
     - the flat timing of ``top-rtl-13c``: behind one gate the 480 registers took three buffer levels more than the rest of the top's tree and came last in the clock skew over both levels (102.9 ps against 100)
   * - a register for the staging's head RE, tried in commit ``c724d0c`` and taken out in ``8df041a``
     - the same staging to ``d1_llr`` paths; the register spread each staging over the spine, and the wire at placement grew from 506,031 to 785,378 um (``top-rtl-14``)
