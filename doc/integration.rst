Integration notes
=================

``dmp_top`` is delivered as a hard block of 481.95 x 313.47 um, placed between the MIMO equalizer on its west side and LDPC rate recovery on its east side. The equalizer port lies on the west edge and the codeword port on the east edge, both within the 40-um spine at mid-height. Clocks, resets, the control ring and every scan pin (``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``) lie on the south edge. Over its whole area the block routes signals on the layers up to M7 and its power mesh on M8 and M9. No chip signal can therefore be routed across it. The ports, formats, registers and resets are specified in :doc:`interface`, and the design in :doc:`specification`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - description
   * - ``clk``
     - south, middle
     - 1,228.8 MHz in mode ``func``, 100 MHz in mode ``shift``. The pin is the root of the block's H-tree.
   * - ``ring_clk``
     - south
     - 100 MHz in both modes, asynchronous to ``clk``
   * - ``rst_n``
     - south
     - active low, asynchronous at the pin, synchronized inside to ``clk``
   * - ``ring_rst_n``
     - south
     - active low, asynchronous at the pin, synchronized inside to ``ring_clk``

The south-edge pins lie on M5 and M7. The resets may be asserted and released at any time and in any order. Their minimum lengths and what each does alone are given in :doc:`interface`. After ``rst_n`` rises, ``eq_ready`` stays low while the block loads its reset configuration, and software must apply a configuration over the ring before the LLRs are of use.

Clock insertion
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's own registers, not from the ``clk`` pin. The chip's clock tree must therefore reach the ``clk`` pin earlier than the chip's registers on the other side of these ports, by the mean over the top's registers below. Every port register lies within the port-skew limit of that mean, as given in :doc:`port_budgets`.

.. list-table:: Mean clock arrival from the pin, midway between early and late, ``top-rtl-16`` on ``lane-rtl-17`` with extracted parasitics
   :header-rows: 1

   * - clock
     - corner
     - the top's registers (the port budgets' reference)
     - each lane's registers
     - every register of both levels
   * - ``clk``
     - SS
     - 458.6 ps (9,479 registers)
     - 453.6 to 466.2 ps (2,402 a lane)
     - 460.4 ps (28,695 registers)
   * - ``clk``
     - FF
     - 289.1 ps
     - 282.1 to 296.6 ps
     - 289.4 ps
   * - ``ring_clk``
     - SS
     - 456.0 ps (593 registers)
     - 427.7 to 487.9 ps (82 a lane)
     - 457.8 ps (1,249 registers)
   * - ``ring_clk``
     - FF
     - 263.5 ps
     - 257.7 to 310.1 ps
     - 274.5 ps

The figures are from ``scripts/port_slack.tcl`` on sign-off's netlists and parasitics of both levels, with the lanes linked as netlists. The SRAMs' clock pins are left out. The top's means equal sign-off's own figures for ``top-rtl-16``. For ``clk`` the top's mean and the mean over both levels lie 1.8 ps apart at SS and 0.3 ps at FF, so the reference that integration uses, the mean over every register of both levels, is 460.4 ps at SS and 289.4 ps at FF. The clock tree brings this about with a delay chain at each lane tap, which matches the lanes' registers to the top's, and a trim of the routed tree in the ECO stage (see :doc:`specification`, section Clocks). The latest ``clk`` arrival at any register is 531.2 ps at SS, within the specification's 595 ps, and the spread over both levels is 92.1 ps, within its 100 ps (flat timing on the latest arrivals, ``top-rtl-16``). The taps lie within 13.6 ps of each other at SS and 15.5 ps at FF. ``ring_clk`` is not balanced between the lanes (their means spread over 60 ps at SS), and needs no balancing at the chip, because its ports have half the ring period on each side.

Equalizer port
--------------

The equalizer offers a beat with ``eq_valid``, and the block takes it in each cycle in which ``eq_valid`` and ``eq_ready`` are both high. ``eq_ready`` leaves a flop and may fall in any cycle. A beat holds eight REs of 12-bit I, 12-bit Q and an 8-bit scale, and a 32-bit descriptor, in the stream order and formats of :doc:`interface`. The equalizer owes the block the obligations listed there, and no timing rule beyond the valid/ready handshake.

Codeword port
-------------

The block offers a beat with ``cw_valid``, and rate recovery takes it in each cycle in which ``cw_valid`` and ``cw_ready`` are both high. A beat and its side-band stay unchanged until taken. ``cw_ready`` is the one input that is not captured by a flop. It drives the load enable of the output register and must arrive within its budget below. A beat holds up to eight REs of one symbol, packed at 6 x Qm bits per RE, with the context, the modulation code and the symbol and codeword marks in the side-band. A symbol without data REs arrives as one beat with ``cw_count`` = 0. The testbench measures 18 cycles from a symbol's last beat taken at the equalizer port to its last beat offered here (``bench_latency_cycles`` of the sign-off of ``top-rtl-13c``), against the 22 cycles of :doc:`interface`.

Control ring
------------

The ring carries two-word packets on ``ring_clk``, from ``ring_in_valid`` and ``ring_in_data`` to ``ring_out_valid`` and ``ring_out_data`` after a fixed number of cycles. Software reaches the top's registers at hop 0 and each lane's registers at hop 1 to 8. The chip connects the ring into its own register chain or to a bridge on its control bus. ``ring_out_valid`` falls within three ``ring_clk`` cycles after ``ring_rst_n`` falls and stays low while the reset lasts. A word that leaves before then can be the rest of a cut packet, or random after power-up, so the chip's next ring stop must not take the words of those cycles for a packet.

Port budgets
------------

The budgets of every port of ``dmp_top`` and of the lane partition, with their measured slack, are given in :doc:`port_budgets`. The block is timed for hold with no minimum delay outside. The budgets assume that each input is driven by the equivalent of a ``BUFx4_ASAP7_75t_R`` and that each output drives 5 fF. A larger load must be buffered by the chip next to the pin.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 2 um wide in VDD and VSS pairs on a 5-um pitch, over an M8 mesh of the same pairs on a 19.4-um pitch. The static IR drop is held within 3% of the supply per rail, of which 2% is spent in the top's grid and 1% inside the lanes. The chip's drop up to the block's feed points comes on top of this and belongs to the chip's own budget.

Supply feed
~~~~~~~~~~~

The chip's bump plan was not known when the grid was sized, so the project assumed a feed: a bump array on a 50-um pitch for each rail, with the first VDD bump 25 um and the first VSS bump 50 um in from the south-west corner in both directions (60 VDD and 54 VSS bumps), each on a pad of 16 um square that joins every strap of its net under it. Sign-off's figures below hold for this feed only. The top's analysis feeds each rail at five points along every M9 strap under each pad (1,170 points on VDD and 810 on VSS), which ``scripts/bump_sources.tcl`` writes from the grid database. The lane's analysis feeds it at its 21 M5 pin straps of each rail.

.. list-table:: Static IR drop at 0.63 V, from sign-off, with the assumed feed
   :header-rows: 1

   * - rail
     - top's grid (``top-rtl-16``)
     - inside a lane (``lane-rtl-17``)
     - sum
   * - VDD
     - 1.70% (10.7 mV, at ``u_lane0``)
     - 0.61% (3.9 mV)
     - 2.31%
   * - VSS
     - 1.91% (12.0 mV, at ``u_ingress.capture[166]_reg``)
     - 0.68% (4.3 mV)
     - 2.59%

Sign-off's IR check was also run on the same database with sparser arrays, laid out by the same rule with the pitch scaled, so that the first VDD bump lies half a pitch and the first VSS bump one pitch in from the south-west corner (run ``top-rtl-16-ir-feed``).

.. list-table:: Worst static drop in the top's grid against the feed, ``top-rtl-16`` (limit 2%)
   :header-rows: 1

   * - pitch for each rail
     - VDD bumps (feed points)
     - VSS bumps (feed points)
     - VDD
     - VSS
   * - 50 um (assumed)
     - 60 (1,170)
     - 54 (810)
     - 1.70% (10.7 mV)
     - 1.91% (12.0 mV)
   * - 75 um
     - 24 (360)
     - 24 (360)
     - 3.33% (21.0 mV)
     - 3.31% (20.9 mV)
   * - 100 um
     - 15 (300)
     - 12 (180)
     - 2.73% (17.2 mV)
     - 7.15% (45.1 mV)
   * - 150 um
     - 6 (120)
     - 6 (90)
     - 5.92% (37.3 mV)
     - 19.31% (122 mV)
   * - 200 um
     - 4 (80)
     - 2 (30)
     - 25.55% (161 mV)
     - 37.00% (233 mV)

The drop follows the widest strip between an edge of the block and the nearest bump row or column of the rail more closely than the pitch. That strip is one pitch wide for VSS, on the west and south edges, and 39, 69 and 64 um wide for VDD at 50, 75 and 100 um, so the VDD array at 75 um comes out worse than at 100 um.

To keep the top within 2%, the chip must feed each rail at least as densely as the assumed array: bumps on a pitch of at most 50 um in both directions, the outermost rows and columns at most 50 um in from the block's edges, and each bump on a pad of 16 um square that joins every M9 strap of its net under it. The assumed VSS array is at that edge distance on the west and south edges and gives 1.91%. No feed between the 50-um and 75-um arrays was run.

A customary flip-chip array of 100 to 150 um for each rail misses 2% on both rails, and no change of the top's M8 and M9 closes the gap. M9 is already at the layer's maximum width of 2 um, in pairs on a 5-um pitch, and M8 can at most match it. A probe grid with M8 in pairs on a 5.0-um pitch instead of 19.4 um, drawn on a copy of the routed database, gave 2.01% on VDD and 3.60% on VSS at 100 um (12.7 and 22.7 mV). Its via stacks from M5 would also take the spine's M6 tracks, as M8 at a 10-um pitch already did (``top-rtl-12a``). A chip with such an array must therefore carry the feed to landing points on the assumed 50-um array over the block in its own redistribution layer or package, and count that layer's drop in its own budget.

Power estimate
~~~~~~~~~~~~~~

Over the sustained workload run, sign-off puts the block at 301.9 mW (``top-rtl-16``), of which each lane takes 35.2 mW (``lane-rtl-17``) and the top's own cells 20.3 mW. Both levels' IR analyses use these figures. The SRAMs' typical-only model gives 3.5 mW for each SRAM over the workload, and the lane's configuration adds 4 mW (estimate) to each, so every SRAM counts 7.5 mW and the four of a lane 29.9 mW. The power and the IR drop are therefore estimates.

Scan
----

.. list-table::
   :header-rows: 1

   * - pin
     - function
   * - ``scan_in[0]``, ``scan_out[0]``
     - chain 0, on ``clk``
   * - ``scan_in[1]``, ``scan_out[1]``
     - chain 1, on ``clk``
   * - ``scan_in[2]``, ``scan_out[2]``
     - chain 2, on ``ring_clk``
   * - ``scan_en``
     - shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - test mode, bypasses the reset synchronizers

In functional operation ``scan_en`` and ``scan_mode`` are low. For shift the chip holds ``scan_mode`` high, raises ``scan_en`` and runs both clocks at 100 MHz, as described under Test controls below. Each chain passes through lanes 0 to 7 and then the top's own flops. Because the ASAP7 scan flop has only an inverted output, a chain delivers the complement of its input when its flop count is odd. The RTL's assertions hold in functional operation only. A simulation of test turns them off until both resets have been held after test.

.. list-table:: Chain lengths, from scan insertion (``lane-rtl-17`` and ``top-rtl-16``)
   :header-rows: 1

   * - chain
     - clock
     - flops in each lane
     - flops in the top
     - flops in all
     - ``scan_out`` gives
   * - 0
     - ``clk``
     - 1,201
     - 4,739
     - 14,347
     - the complement of ``scan_in``
   * - 1
     - ``clk``
     - 1,201
     - 4,738
     - 14,346
     - ``scan_in``
   * - 2
     - ``ring_clk``
     - 82
     - 591
     - 1,247
     - the complement of ``scan_in``

The four stages of the two reset synchronizers are the top's only registers off the chains. A shift simulation of the routed netlists of ``top-rtl-16`` and ``lane-rtl-17`` (``scripts/scan_shift.sh``, Verilator) passed 512 bits through each chain with no wrong bit.

Test controls
~~~~~~~~~~~~~

The block's constraints hold ``scan_en`` and ``scan_mode`` at zero in mode ``func`` and ``scan_mode`` at one in mode ``shift``, and time neither of them in the mode that holds it. The conditions that make this true are given in the Test controls section of :doc:`interface`, and the chip must keep them:

- ``scan_en`` and ``scan_mode`` are driven by registers of the chip's test controller that are low from power-up and from the controller's own reset, and that functional software cannot write. A chip that does not test the block ties both low.
- The ``scan_out`` bits go only to the test controller or to the next chain of the chip, never to functional logic, and are read only in test. In functional operation ``scan_in`` may be at any level.
- The clock controller can stop and start both clocks without a short pulse.
- The test controller enters and leaves test by the sequence below, and never changes ``scan_mode`` at any other time.

.. list-table:: Test controller sequence
   :header-rows: 1

   * - step
     - entering test
     - leaving test
   * - 1
     - drive ``rst_n`` and ``ring_rst_n`` low, with ``scan_en`` low
     - lower ``scan_en``, drive ``rst_n`` and ``ring_rst_n`` low, and give each clock at least two more rising edges
   * - 2
     - stop both clocks
     - stop both clocks
   * - 3
     - raise ``scan_mode``
     - lower ``scan_mode``
   * - 4
     - start both clocks at 100 MHz, then shift with ``scan_en`` high and capture with it low
     - start both clocks at their functional rates and hold both resets low for their minimum lengths (see :doc:`interface`) before releasing them
   * - 5
     -
     - write and apply the configuration over the ring

In test ``rst_n`` and ``ring_rst_n`` reach the reset registers, and the port flops that clear with them, directly and are driven like the other test inputs, synchronous to their clocks.

The chip's timing carries the same constants. In its functional mode the chip sets both pins to zero. The Liberty views of mode ``func`` still hold setup and hold checks on ``scan_en`` against both clocks, and in release 1.0 (``top-rtl-16``) its setup against ``clk`` at SS is 1,086 ps, longer than the main period, so a chip that times ``scan_en`` in its functional mode fails where the block does not. The chip also drops the setup check of the chain ports of ``clk``, as the block does, because with ``scan_en`` low they carry no functional data. Their hold stays timed. With the block placed as ``u_dmp`` (a macro's output pin is no startpoint, so ``scan_out`` is named with ``-through``):

.. code-block:: tcl

   set_case_analysis 0 [get_pins u_dmp/scan_en]
   set_case_analysis 0 [get_pins u_dmp/scan_mode]
   set_false_path -setup -to [get_pins {u_dmp/scan_in[0] u_dmp/scan_in[1]}]
   set_false_path -setup -through [get_pins {u_dmp/scan_out[0] u_dmp/scan_out[1]}]

In its test mode the chip sets ``scan_mode`` to one, runs both clocks at 10 ns and gives ``scan_en`` (against both clocks), each reset and each chain port (against its own clock) half the shift period outside the block, as the block's mode ``shift`` does. The sequence itself is not a timing check. It belongs to the chip's test verification, because the block's testbench has no assertion on it (see :doc:`verification`).

Views
-----

``make views`` writes the hand-off views of both levels into ``build/handoff/`` from the routed databases as they stand in ``build/``, together with a manifest (``manifest.rst``) that names the run, size and hash of every file. It never rebuilds a level, and a missing input stops it.

.. list-table::
   :header-rows: 1

   * - view
     - files (``dmp_top`` and ``dmp_lane`` each)
     - content
   * - GDS
     - ``dmp_top.gds``, ``dmp_lane.gds``
     - routed and filled layout, the lanes' layout merged into the top, pin shapes and labels as in the abstract
   * - LEF
     - ``dmp_top.lef``, ``dmp_lane.lef``
     - abstract with pins, obstructions and supply straps (the top's on M8 and M9, the lane's on M5)
   * - Liberty
     - ``dmp_top_SS.lib``, ``_TT.lib``, ``_FF.lib``, ``dmp_top_shift_SS.lib``, ``_shift_FF.lib``
     - timing models of mode ``func`` at each corner and of mode ``shift`` at SS and FF, without port drivers, the top's built on the lanes' models of mode ``func``
   * - netlist
     - ``dmp_top.v``, ``dmp_top_physical.v``
     - Verilog after routing, without and with the filler and tap cells, the lanes as ``dmp_lane`` instances
   * - SPEF
     - ``dmp_top.spef``, ``dmp_lane.spef``
     - extracted parasitics, the lanes as macros in the top's, one file serving SS and FF
   * - SDC
     - ``dmp_top_func_SS.sdc``, ``_func_TT.sdc``, ``_func_FF.sdc``, ``_shift_SS.sdc``, ``_shift_TT.sdc``, ``_shift_FF.sdc``
     - the constraints of each mode at each corner, resolved to numbers and named reference registers
   * - pin order
     - ``dmp_top.pins``, ``dmp_lane.pins``
     - every pin by edge and in order, with its layer and centre
   * - reports
     - ``reports/``
     - the H-tree's tap arrivals at SS and FF as the tree stage estimated them and on the routed top (``tap_arrivals.txt``), the flat timing summaries, and the stand-alone reading of each SDC file (``sdc_check.txt``)

A signal pin's shape is the block's own metal from the edge inwards, up to where its wire turns or ends, and the GDS labels that whole shape. The pins are therefore of different lengths (0.82 to 6.04 um in the lane, ``lane-rtl-17``), and the pin-order file gives the centre of each. The abstract's obstructions are the routed metal grown and merged. The track beyond a pin's inner end is left open up to the next metal on it, so that a router above does not read a line end against the block's obstruction there.

The kit's extraction rules hold one model, so one SPEF serves the slow and the fast corner. Each Liberty view is written in an OpenROAD session of its own, because in a session with several corners loaded the fast view gets the slow delays. The top's views of mode ``shift`` hold ``scan_mode`` at one, so ``rst_n`` and ``ring_rst_n`` have setup and hold arcs to the bypassed reset registers, where in mode ``func`` they have only the setup arc of the synchronizers' first stage. ``scan_en`` has the same arcs in both modes, since the flow times it in mode ``func`` too. The lane has no ``scan_mode``, and its views of the two modes differ by less than 0.001 ps (``lane-rtl-17``).

Resolved constraints
~~~~~~~~~~~~~~~~~~~~

The project's constraints compute the port budgets' reference at run time: each budget counts from the register nearest the mean clock arrival, which ``at_mean_arrival`` of the sign-off installation picks on the routed database. The SDC files of the hand-off hold the result. Each is read from the project's constraints of one mode in an OpenROAD session at one corner, as sign-off reads them, with the hand-off's SPEF read first, and written by ``write_sdc`` with ``set_units`` (ps and fF) added ahead of it. The files therefore hold plain numbers and name their reference registers, and they source nothing. They hold the clocks, uncertainties, case constants, drivers, loads, derates, the input and output delays with ``-reference_pin``, the bounds with ``-ignore_clock_latency``, the false paths and the slew limit. The reference register is picked at each corner, so each corner has a file of its own. On the release's databases the registers differ between all three corners, and each file names the registers that sign-off's own reading named at that mode and corner (``make-signoff-4b891ac``). The reason for each exception and case constant stands beside it in the project's constraints.

``make views`` reads every file back with ``scripts/handoff_sdc_check.tcl``. It starts ``sta`` in an empty folder and reads only the hand-off's netlist, SPEF and SDC, the kit's cell libraries and, in the lane, the SRAM model, or at the top the lane's Liberty view of mode ``func`` at that corner. It then compares six worst slacks (setup and hold over all paths, from the inputs and to the outputs) with the project's session on the same database, and fails the views on a difference over 0.05 ps. It also fails on a file that sources or computes anything, on a name that matches nothing, and when the constraints, written out again by ``sta``, differ from what the project's session wrote. ``make views-sdc-case`` shows the check failing on ``tests/cases/handoff_sdc_unreferenced.tcl``, which takes the reference register away from the input delays of the lane's RE inputs. The files have been read back with OpenSTA only.

.. list-table:: Worst slack of the resolved constraints, ``lane-rtl-17`` and ``top-rtl-16``, equal in the project's session and stand-alone within 0.001 ps
   :header-rows: 1

   * - level
     - mode
     - setup at SS
     - setup at TT
     - setup at FF
     - hold at SS
     - hold at TT
     - hold at FF
   * - ``dmp_lane``
     - ``func``
     - +14.6 ps
     - +93.0 ps
     - +133.3 ps
     - +19.2 ps
     - +10.8 ps
     - +5.5 ps
   * - ``dmp_lane``
     - ``shift``
     - +365.5 ps
     - +504.9 ps
     - +580.3 ps
     - +19.2 ps
     - +10.8 ps
     - +5.5 ps
   * - ``dmp_top``
     - ``func``
     - +4.0 ps
     - +72.3 ps
     - +96.1 ps
     - +7.6 ps
     - +5.7 ps
     - +1.2 ps
   * - ``dmp_top``
     - ``shift``
     - +128.7 ps
     - +329.1 ps
     - +438.5 ps
     - +7.6 ps
     - +5.7 ps
     - +1.2 ps

What was not checked
--------------------

- The ASAP7 platform gives ``fakeram_256x128`` as an abstract with a single typical Liberty view and no layout. The GDS therefore refers to the SRAMs as cells without layout, the constraints derate the SRAMs by 10% at every corner, and every timing and power figure through an SRAM is an estimate. The top's Liberty views rest on the lanes' and are estimates too.
- DRC of the top ran on 314 of the die's 1,568 windows, as sign-off's deck samples them. 193,460 markers of 20 rules that stock blocks also break are not judged (``top-rtl-16``).
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins with no device extracted, and at the top it traced the wires to the lanes' pins without looking inside the lanes.
- Flat timing over both levels meets setup and hold in both modes at SS and FF on ``top-rtl-16``, but at the lane pins the lanes' inside margins carry hold shortfalls of the outside budgets (see :doc:`port_budgets`).
- The IR drop and the power estimate take each SRAM as its model's power over the workload plus the specification's 4 mW (about 7.5 mW), since the lane's sign-off configuration adds the estimate to the model.
