Interface
=========

The block takes eight equalized resource elements (REs) per cycle from the MIMO equalizer, turns each into ``Qm`` soft bits (LLRs) of 6 bits, removes the PDSCH scrambling and hands the LLRs to LDPC rate recovery in codeword order. This chapter gives what is seen at the ports of ``dmp_top`` and ``dmp_lane`` and in the registers, fully enough to verify the block from. Numbers are given for ``LANES`` = 8, the only size that the RTL supports and the only one floorplanned.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - description
   * - ``clk``
     - main clock, 1,228.8 MHz (813.8 ps) in mode ``func``, 100 MHz in mode ``shift``
   * - ``ring_clk``
     - control ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - main-domain reset, active low, asynchronous to ``clk`` at the pin, synchronized inside
   * - ``ring_rst_n``
     - ring-domain reset, active low, synchronized inside

Every flop has a synchronous reset or none. Each reset pin passes through a two-stage synchronizer in its own domain at the top, and the lanes receive a registered copy. In ``scan_mode`` the synchronizers are bypassed and the pins drive the resets directly.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles
     - two synchronizer stages, the top's reset register, the lanes' reset register and every valid bit in flight (at most 12 stages)
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - two synchronizer stages, the top's reset register, the lanes' reset register and the ring stages

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - main clock and reset
   * - ``eq_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``eq_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat offered in this cycle
   * - ``eq_i``, ``eq_q``
     - in
     - 96 each
     - ``clk``
     - RE k in bits [12k+11:12k], two's complement
   * - ``eq_sinr``
     - in
     - 64
     - ``clk``
     - RE k in bits [8k+7:8k], unsigned LLR scale
   * - ``eq_desc``
     - in
     - 32
     - ``clk``
     - beat descriptor
   * - ``cw_valid``
     - out
     - 1
     - ``clk``
     - an output beat is offered
   * - ``cw_ready``
     - in
     - 1
     - ``clk``
     - rate recovery takes the beat offered in this cycle
   * - ``cw_llr``
     - out
     - 480
     - ``clk``
     - LLRs of up to eight REs, packed at 6 x Qm bits per RE
   * - ``cw_count``
     - out
     - 4
     - ``clk``
     - REs in the beat, 0 to 8
   * - ``cw_qm``
     - out
     - 3
     - ``clk``
     - modulation code, Qm / 2
   * - ``cw_context``
     - out
     - 3
     - ``clk``
     - codeword context
   * - ``cw_first``, ``cw_last``
     - out
     - 1 each
     - ``clk``
     - first and last beat of a symbol
   * - ``cw_codeword_first``, ``cw_codeword_last``
     - out
     - 1 each
     - ``clk``
     - the beat belongs to the codeword's first or last symbol
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock and reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring words from software
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring words back to software
   * - ``scan_en``
     - in
     - 1
     - low in ``func``, see Test controls
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static, see Test controls
     - test mode: reset synchronizers bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3 each
     - chains 0 and 1 ``clk``, chain 2 ``ring_clk``
     - scan chains

Every input except ``cw_ready`` is captured by a flop with no logic in front of it, and every output leaves a flop. ``cw_ready`` drives the load enable of the output register, because a valid/ready output whose ready is first registered cannot know in time whether the offered beat was taken. ``eq_ready`` and ``cw_valid`` fall within three ``clk`` cycles after ``rst_n`` falls, once the reset has passed its synchronizer, and stay low while the reset lasts. A beat taken in those three cycles is lost with the rest of the traffic. ``ring_out_valid`` falls within three ``ring_clk`` cycles after ``ring_rst_n`` falls and stays low while the reset lasts. A word that leaves before then can be the rest of a cut packet, or random after power-up.

Equalizer port
--------------

A beat is taken in each cycle in which ``eq_valid`` and ``eq_ready`` are both high. ``eq_ready`` may fall at any time, and the equalizer keeps its beat until it is taken. A beat carries eight slots. Each slot holds an RE in the stream order below, or is unused in the last beat of a symbol.

Stream order. Each OFDM symbol of a PDSCH allocation is delivered subcarrier by subcarrier in increasing virtual resource block (VRB) order, also under interleaved VRB-to-PRB mapping, and the Nl layers of one subcarrier (Nl = 1 to 4) lie in consecutive slots. A symbol starts at subcarrier 0, layer 0 of its first RB. Consecutive beats of one symbol are contiguous in stream order, though ``eq_valid`` may be low between them, and symbols follow each other beat by beat with no gap required. Reference-signal REs (DMRS, PTRS, CSI-RS) are delivered like data and dropped by the block.

.. list-table:: Descriptor ``eq_desc``
   :header-rows: 1

   * - bits
     - field
     - read on
     - description
   * - 0
     - ``sym_first``
     - every beat
     - first beat of a symbol
   * - 1
     - ``sym_last``
     - every beat
     - last beat of a symbol (a one-beat symbol sets both)
   * - 2
     - ``cw_first``
     - first beat
     - the symbol is its codeword's first
   * - 3
     - ``cw_last``
     - first beat
     - the symbol is its codeword's last
   * - 6:4
     - ``context``
     - first beat
     - codeword context, 0 to 7
   * - 9:7
     - ``profile``
     - first beat
     - hole profile, 0 to 7
   * - 13:10
     - ``count``
     - last beat
     - slots in use, 1 to 8 (every other beat uses all eight)
   * - 17:14
     - ``first_sc``
     - every beat
     - subcarrier, 0 to 11 within its RB, of the RE in slot 0
   * - 19:18
     - ``first_layer``
     - every beat
     - layer, 0 to Nl - 1, of the RE in slot 0
   * - 20
     - ``rb0_odd``
     - every beat
     - the PRB that holds slot 0 has an odd index
   * - 21
     - ``rb0_ptrs``
     - every beat
     - that PRB carries PTRS in this symbol
   * - 22
     - ``rb1_odd``
     - every beat
     - the next RB of the stream, if the beat reaches it, has an odd PRB index
   * - 23
     - ``rb1_ptrs``
     - every beat
     - that PRB carries PTRS in this symbol
   * - 31:24
     -
     -
     - reserved, ignored

The RB fields describe the physical RBs, so that a beat that crosses from one interleaving bundle into another, or starts inside a bundle, is tagged correctly. A beat of eight REs reaches at most two RBs. Fields read on a symbol's first beat apply to the whole symbol, and a field may carry any value on a beat that does not read it.

Tagging. For slot j (0 to 7) of a beat, with the context's layer count Nl, let t = ``first_sc`` x Nl + ``first_layer`` + j. The slot's subcarrier is s = t div Nl and its layer is t mod Nl. It lies in the first RB when s < 12 (subcarrier k = s) and in the second otherwise (k = s - 12). With that RB's parity and PTRS bit and the symbol's profile, the slot is a hole when any of these holds:

- bit k of the profile's even mask (even PRB) or odd mask (odd PRB) is set,
- the RB carries PTRS and k equals the profile's PTRS subcarrier,
- it is the last beat and j >= ``count``.

A hole applies to every layer of its subcarrier. Every other slot is a data RE.

Positions. The data REs of a codeword are numbered in stream order from 0, across all its symbols. The count restarts at a symbol with ``cw_first`` set and continues in each context separately, so the symbols of up to eight contexts may interleave. Data RE position p of a codeword therefore is p = Nl x m + v, where m counts the codeword's data subcarriers and v is the layer. The RE at position p is demapped by lane p mod 8.

Equalizer obligations. A beat with ``sym_first`` follows a beat with ``sym_last`` (or reset). The first symbol of each context after ``rst_n`` has ``cw_first`` set. A symbol holds at most 13,104 REs, holes included. A violation gives undefined LLRs but never hangs the block. A beat with ``sym_first`` inside a symbol ends that symbol as a last beat of holes alone would have ended it just before, and the ended symbol is delivered with the REs taken so far. A beat without ``sym_first`` at a symbol boundary starts a symbol and is read as its first beat. From either beat on the block is back in step: every later symbol is delivered as it would be after a stream that had that last beat of holes, or that ``sym_first``.

Soft demapping
--------------

RE scaling. For each RE, with I and Q the 12-bit two's complement inputs and s the 8-bit unsigned scale, the block forms I' = I x s and Q' = Q x s exactly (20 bits signed). The equalizer delivers the constellation with its PAM levels at odd multiples of 2^(11 - Qm/2) on each axis, so every threshold depends on s alone.

LLRs. The piecewise-linear max-log LLRs of the Gray-coded constellations of 3GPP TS 38.211, section 5.1, are formed separately on each axis. With y the scaled axis value, K = Qm / 2 and T_k = s x 2^(11 - k):

- L_0 = y,
- L_k = T_k - abs(L_(k-1)) for k = 1 to K - 1.

A positive LLR favours a bit of 0. LLR j of an RE (j = 0 to Qm - 1) is L_(j/2) of the I axis for even j and L_((j-1)/2) of the Q axis for odd j, which is the bit order of section 5.1.

Rounding and saturation. Each L is rounded to an LLR of 6 bits as r = floor((L + 2048) / 4096), then saturated to the symmetric range -31 to +31. The value -32 is never produced, so that negation by descrambling stays in range. An LLR is saturated when its rounded value r lies outside -31 to +31 before the clip. An RE with at least one saturated LLR counts once in the saturation counter of its lane.

Descrambling. Codeword bit i = Qm x p + j is scrambled by c(i), the Gold sequence of 3GPP TS 38.211, section 5.2.1, with Nc = 1600 and c_init of the context, as in section 7.3.1.1. Where c(i) is one, LLR j of the RE at position p is negated. Lane L therefore runs its generator from n = 1600 + Qm x L and moves it 8 x Qm bits ahead for each RE of the context.

Modulation code. A context's mode register holds Qm / 2: 1 for QPSK, 2 for 16-QAM, 3 for 64-QAM, 4 for 256-QAM and 5 for 1024-QAM. The codes 0, 6 and 7 are reserved, and a context applied with one of them gives undefined LLRs and packing.

Codeword port
-------------

A beat is taken in each cycle in which ``cw_valid`` and ``cw_ready`` are both high. Once offered, a beat and its side-band stay unchanged until taken. ``cw_ready`` may be low for any number of cycles.

Each symbol is delivered as one or more beats in the order the symbols were taken at the equalizer port, over all contexts. A beat holds the next ``cw_count`` positions of the symbol's codeword, P to P + ``cw_count`` - 1. Every beat but the symbol's last holds eight REs, so a symbol may start at any position. Slot i holds position P + i, and its Qm LLRs lie in ``cw_llr`` bits [6 Qm i + 6 j + 5 : 6 Qm i + 6 j] for LLR j, two's complement. All bits above the last slot in use are zero.

A beat with ``cw_count`` = 0 is the one beat of a symbol without data REs (a DMRS symbol without data, say), with ``cw_llr`` zero, so that the codeword marks are never lost. The beats of a symbol do not depend on gaps in its input or on beats of holes alone at its end.

.. list-table:: Output side-band, constant over a beat
   :header-rows: 1

   * - port
     - value
   * - ``cw_count``
     - REs in the beat
   * - ``cw_qm``
     - Qm / 2 of the codeword, the context's active value after any switch at a ``cw_first`` symbol, also in an empty-symbol beat
   * - ``cw_context``
     - the symbol's context
   * - ``cw_first``, ``cw_last``
     - first and last beat of the symbol
   * - ``cw_codeword_first``, ``cw_codeword_last``
     - ``cw_first`` and ``cw_last`` of the symbol's descriptor, on every beat of the symbol

Throughput and latency. With ``cw_ready`` high the block takes a beat in every cycle for symbols of two or more beats, eight REs a cycle (9.8 GRE/s). ``eq_ready`` falls when the lane banks or the block's symbol records are short of space, for the copy of an apply and while start states are loaded after ``rst_n``. The latency from the cycle in which a symbol's last beat is taken at the equalizer port to the first cycle in which the beat with its last LLR is offered at the codeword port is at most 22 cycles, with ``cw_ready`` high and no bank conflict, for every symbol taken while no apply is pending. A codeword's first symbol taken while an apply is pending can wait up to 72 more cycles for its start states (an apply of all eight contexts). The lane banks hold 2,048 REs each, 16,384 in all.

Control ring
------------

The ring is a chain of 16-bit register stages on ``ring_clk``. A word entering at ``ring_in_data`` with ``ring_in_valid`` high passes the top's ring stop, then the stops of lanes 0 to 7, and leaves at ``ring_out_data`` a fixed number of cycles later. Words keep their order. A packet is two words in consecutive cycles, a header and a data word. Packets may follow each other with no gap.

.. list-table:: Ring header word
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - ``address``
     - register address within the stop
   * - 9:8
     -
     - zero
   * - 10
     - ``done``
     - zero when sent, set by the stop that performed the access
   * - 11
     - ``write``
     - one for a write, zero for a read
   * - 15:12
     - ``hop``
     - stop index: 0 for the top, 1 + k for lane k

A stop that receives a header with ``done`` = 0 and ``hop`` = 0 performs the access. It sets ``done`` and passes on the header and, in place of the data word, the write data for a write or the register's value for a read. A stop that receives ``done`` = 0 and a nonzero ``hop`` passes the header on with ``hop`` less one. A packet with ``done`` set passes unchanged. A packet addressed beyond the last stop leaves with ``done`` = 0. Reads of unmapped addresses return zero, and writes to them and to read-only registers are ignored.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``INFO``
     - RO
     - 0x0188
     - [3:0] lanes (8), [7:4] contexts (8), [15:8] revision (1)
   * - 0x01
     - ``STATUS``
     - RO
     - 0x0002
     - [0] ``apply_pending``, [1] ``config_lost``
   * - 0x02
     - ``APPLY``
     - WO
     -
     - [7:0] context mask, [8] profiles; starts an apply
   * - 0x10 + 4c
     - ``CINIT_LO`` (context c)
     - RW
     - not reset
     - c_init [15:0]
   * - 0x11 + 4c
     - ``CINIT_HI`` (context c)
     - RW
     - not reset
     - [14:0] c_init [30:16]
   * - 0x12 + 4c
     - ``MODE`` (context c)
     - RW
     - not reset
     - [2:0] Qm / 2, [5:4] Nl - 1
   * - 0x40 + 4p
     - ``EVEN_MASK`` (profile p)
     - RW
     - not reset
     - [11:0] holes of even PRBs, bit k for subcarrier k
   * - 0x41 + 4p
     - ``ODD_MASK`` (profile p)
     - RW
     - not reset
     - [11:0] holes of odd PRBs
   * - 0x42 + 4p
     - ``PTRS`` (profile p)
     - RW
     - not reset
     - [3:0] PTRS subcarrier, 12 to 15 for none

Contexts c and profiles p run from 0 to 7. Bits not listed read zero. Write-only registers read zero. The configuration registers (0x10 to 0x5F) hold what software wrote. They keep their values through both resets, are undefined after power-up, and read back as written. Reads return the written value, not the active one.

Lane registers (hop 1 + k)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``LANE_STATUS``
     - RO
     - 0x0000
     - [0] ``snapshot_pending``
   * - 0x01
     - ``SNAPSHOT``
     - WO
     -
     - any write starts a status snapshot
   * - 0x02
     - ``CONFLICTS``
     - RO
     - 0x0000
     - bank conflict count at the last snapshot
   * - 0x03
     - ``SATURATIONS``
     - RO
     - 0x0000
     - saturated-RE count at the last snapshot

The lane's counters run in the ``clk`` domain, are cleared by ``rst_n`` and stop at 0xFFFF. The conflict counter counts the cycles in which a read keeps a word waiting in the write queue, once per cycle, however many words wait. The saturation counter counts REs with at least one saturated LLR. A snapshot copies both into the ring-domain registers, which ``ring_rst_n`` clears.

Configuration apply
-------------------

Software writes the context and profile registers over the ring and then writes ``APPLY`` with a mask of the contexts to update and bit 8 set if the profiles are to be updated. If no apply is pending, the write sets ``apply_pending`` and raises a request to the ``clk`` domain. While an apply is pending, writes to ``APPLY`` and to the configuration registers are ignored, so the values that cross stay stable.

The request crosses by a four-phase handshake through two-stage synchronizers. Only a rising request starts an apply. The ``clk`` side waits for a symbol boundary at the tagger (the last beat it took had ``sym_last``, or none was taken since reset) and copies the registers in one cycle:

- the profiles, if bit 8 is set, become active at once, so the next symbol uses them,
- each masked context's c_init, Qm and Nl go into the context's pending copy.

The copy can therefore finish only after the symbol in progress has ended at the equalizer port. The scrambling-state unit then loads each lane's start state for every masked context, one lane a cycle. The ``clk`` side raises the acknowledge in the cycle after the copy, before these loads, and ``apply_pending`` clears once the request and the acknowledge are both low again. At 1,228.8 MHz and a 100-MHz ring clock the handshake's return through both synchronizers takes longer than the loads, so ``apply_pending`` reads zero only after them. A context's pending copy becomes active with the context's next symbol that has ``cw_first``, together with the new start states, so a codeword always finishes with the settings it started with. If the lane loads of that context are not finished when such a symbol reaches the tagger, the tagger waits for them, at most 72 cycles.

A codeword whose first beat is taken after ``apply_pending`` has read zero uses the new settings. One taken while the apply is pending may use either, and one taken before ``APPLY`` was written uses the old. Two applies to one context before its next codeword leave the later one.

Status snapshot
---------------

A write to a lane's ``SNAPSHOT`` sets ``snapshot_pending`` and raises that lane's request. The ``clk`` side copies both counters and acknowledges, and ``snapshot_pending`` clears when the handshake ends. A write to ``SNAPSHOT`` while one is pending is ignored.

Resets alone and together
-------------------------

``rst_n`` alone clears the main domain: the tagger, the position counts, the pending and active configuration (every context active with c_init 0, Qm / 2 = 1 and Nl = 1, every profile with zero masks and PTRS subcarrier 15), the lane banks and pipelines, the drain and the output, and the lane counters. From the fourth ``ring_clk`` cycle after ``rst_n`` falls, ``STATUS`` reads ``config_lost`` = 1, until the next apply has been copied. After ``rst_n`` rises, ``eq_ready`` stays low until the start states of the reset configuration have been loaded into every lane (at most 80 cycles). A request found high when ``rst_n`` ends is acknowledged without a copy, so a pending apply or snapshot finishes and its pending bit clears, but nothing is applied or copied. Software then applies again. The ring and its registers keep running through ``rst_n``.

``ring_rst_n`` alone clears the ring stages, ``apply_pending``, ``snapshot_pending`` and the snapshot registers, and drops every request. The configuration registers keep their values, and the active configuration and traffic keep running. An apply or snapshot that was waiting in the ``clk`` domain is cancelled when its falling request arrives there; one already copied completes. Either way the values copied are the registers' values, because the ring reset does not change them. A pending bit stays clear after the ring reset, and ``APPLY`` and ``SNAPSHOT`` writes are ignored until the ``clk`` side has dropped its acknowledge.

Both resets together give the power-up state. A reset asserted in any cycle of an apply or a snapshot leaves the block in one of the outcomes above, and the next request works.

A reset ends for the logic behind a port when it has passed the synchronizer and the reset registers. For the ring this is at most four ``ring_clk`` cycles after ``ring_rst_n`` rises: words offered before then may be dropped, and every word offered from the fifth cycle on is forwarded. The ring has no flow control, so software waits those cycles. The equalizer port shows the end of ``rst_n`` by ``eq_ready``: a beat offered from the first cycle after ``rst_n`` rises is taken once ``eq_ready`` rises, and the codeword port offers nothing before the first beat is taken.

Contention
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a read and a write of one lane SRAM in a cycle
     - the read goes first and the write waits in a two-entry queue, unless the queue is full, when the write goes first; the conflict counter counts each cycle in which a queued word waits, once per cycle, however many words wait
   * - an apply and a symbol in progress
     - the copy waits for the symbol boundary, and pending settings wait for the context's next codeword
   * - an apply and a codeword start of a context whose lanes are still being loaded
     - the codeword's first beat waits at the tagger until the loads are done
   * - two applies
     - the second ``APPLY`` write is ignored while the first is pending
   * - a register write and a pending apply
     - the write is ignored
   * - a snapshot and ``rst_n``
     - the snapshot completes without a copy, or before the reset with one
   * - an apply or snapshot and ``ring_rst_n``
     - the request is dropped, and the ``clk`` side either completes or cancels it
   * - a ring packet to a stop beyond the last
     - it leaves with ``done`` = 0 and ``hop`` lowered by nine, one for each stop

Lane partition
--------------

Each ``dmp_lane`` demaps the REs of one lane, descrambles them with its own Gold generators and writes the LLRs into its bank, from which the top drains them. Every lane port is registered at the lane edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock, registered synchronous reset from the top
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock, registered synchronous reset from the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3 each
     - chains 0 and 1 on ``clk``, chain 2 on ``ring_clk``
   * - ``re_valid``
     - in
     - 1
     - an RE for this lane
   * - ``re_i``, ``re_q``, ``re_sinr``
     - in
     - 12, 12, 8
     - the RE
   * - ``re_qm``, ``re_context``
     - in
     - 3, 3
     - Qm / 2 and context of the RE or marker
   * - ``re_restart``
     - in
     - 1
     - restart the context's generators from their start state before this RE or marker
   * - ``re_symbol_end``
     - in
     - 1
     - end-of-symbol marker
   * - ``gold_valid``
     - in
     - 1
     - load a start state (the lane's own strobe)
   * - ``gold_context``, ``gold_state``
     - in
     - 3, 62
     - context, and the generator state {x2, x1}, each the 31 values from x(n) in bit 0 to x(n + 30) in bit 30
   * - ``word_valid``, ``word_data``
     - out
     - 1, 128
     - a bank word pushed to the top
   * - ``word_credit``
     - in
     - 1
     - the top frees one word of its staging
   * - ``bank_ready``
     - out
     - 1
     - the bank has room for 32 more words
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring from the previous stop
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring to the next stop

RE bus. In each cycle the tagger sends a lane at most one RE (``re_valid``). With a symbol's last beat it sends every lane ``re_symbol_end``, with or without an RE. The first RE or marker that a lane receives of a new codeword carries ``re_restart``. ``re_qm`` and ``re_context`` are valid with an RE or a marker.

Start states. A load in cycle T sets the start state of ``gold_context`` for every restart that arrives at the lane's ``re_`` pins in cycle T + 1 or later, and for none that arrives earlier. The generator state of a restarted context is the start state, and each RE of the context then takes the LLR signs from the state's first Qm values of c and moves the state 8 x Qm places on.

Bank. The lane packs two REs a word and writes the words in order into its bank of four 256 x 128 SRAMs, word w in SRAM w mod 4 at row w div 4, 1,024 words in all. An end-of-symbol marker writes a held half word at once. A read and a write of one SRAM in one cycle is a bank conflict: the read goes first and the write waits in a two-entry queue. When the queue is full the write goes first and the read waits, so that no word is lost.

.. list-table:: Bank word
   :header-rows: 1

   * - bits
     - content
   * - 59:0
     - the earlier RE's LLRs, LLR j in bits [6j+5:6j], zero above Qm
   * - 60
     - the earlier RE is valid
   * - 61
     - the earlier RE came with the symbol's end marker, or was written alone by it
   * - 63:62
     - zero
   * - 127:64
     - the later RE, in the same format

Push. The lane reads each word once it is written and pushes it to the top with ``word_valid`` while it holds a credit. It starts with four credits, spends one a push and regains one for each cycle with ``word_credit``. A credit that arrives on ``word_credit`` in cycle T can be spent on a read in cycle T + 1, whose word leaves with ``word_valid`` in cycle T + 3. The top never refuses a pushed word. ``bank_ready`` is high while at least 32 words of the bank are free, which covers every RE that can be in flight when the top sees it fall.

Scan
----

Every flop is on a scan chain except the stages of the reset synchronizers. Each chain runs from its ``scan_in`` bit through lanes 0 to 7 in ring order and then through the top's own segment to its ``scan_out`` bit, so chains never mix clocks. In mode ``shift`` both clocks run at 100 MHz, ``scan_mode`` and ``scan_en`` are high, and the scan flops invert (ASAP7's scan flop has only an inverted output), so a chain passes the complement of its input when its flop count is odd.

In functional operation the chain ports carry no data. Every scan flop takes its D input, so the value at ``scan_in`` is never captured, and ``scan_out`` shows the state of the last flop of the top's segment of its chain, which is not an output of the block's function.

Test controls
-------------

``scan_en`` and ``scan_mode`` switch the block between functional operation and test. Neither is timed in mode ``func``, where the constraints hold both at zero, and ``scan_mode`` is not timed in mode ``shift`` either, where it is held at one. The block is correct only while the conditions below hold.

.. list-table::
   :header-rows: 1

   * - input
     - controls
     - functional operation
     - test
   * - ``scan_en``
     - the select of every scan flop (SI when high, D when low) and the test enable of every clock gate, in the top and in every lane
     - low
     - high to shift, low to capture
   * - ``scan_mode``
     - the bypass multiplexer of each reset synchronizer and nothing else. When high, the top's reset registers and the port flops that clear from the synchronizers take ``rst_n`` and ``ring_rst_n`` from the pins instead of from the synchronizers' second stages.
     - low
     - high

Functional operation begins with the first cycle of the resets that follow power-up or a return from test, and ends when the clocks are stopped to enter test. The conditions are these:

- ``scan_en`` is low throughout functional operation, at every edge of both clocks, the resets included. A synchronous reset reaches a flop through its D input, which a high ``scan_en`` deselects. A high ``scan_en`` in functional operation moves every chain on by one flop at each edge and opens every clock gate, and the block's state is then undefined until the next reset.
- ``scan_mode`` changes only while both clocks are stopped and both reset pins are low. Its paths to the four reset registers and to the port flops of ``eq_ready``, ``cw_valid``, ``ring_out_valid`` and the top's ring stop are timed in neither mode, so no clock edge may sample a change.
- Before ``scan_mode`` falls, each reset pin has been low at the last two rising edges of its clock, so that its synchronizer holds the asserted reset. The bypass multiplexer then has the asserted reset at both inputs and the flops that it drives see no change when it switches.
- After ``scan_mode`` falls, both resets are held low for at least their minimum lengths (see Clocks and resets) with both clocks at their functional rates and ``scan_en`` low. The block is then in its power-up state, and the configuration registers hold what the chains left in them, so software writes and applies them again.

In test every cycle, shift or capture, runs with both clocks at 100 MHz, the only rate at which the block is timed with ``scan_mode`` high (mode ``shift``). ``rst_n`` and ``ring_rst_n`` then reach the reset registers and those port flops without the synchronizers and are synchronous inputs of their clocks, like ``scan_en`` and the chain ports.
