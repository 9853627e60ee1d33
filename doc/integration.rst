Integration notes
=================

``dmp_top`` is delivered as a hard block of 481.95 x 313.47 um, placed between the MIMO equalizer on its west side and LDPC rate recovery on its east side. The equalizer port lies on the west edge and the codeword port on the east edge, both within the 40-um spine at mid-height. Clocks, resets, the control ring, ``scan_en`` and ``scan_mode`` lie on the south edge. ``scan_in`` lies on the west edge beside the north-west lane, whose chain inputs it drives, and ``scan_out`` on the east edge at the foot of the spine, where the top's own chain segments end, so that their 50% budgets in func hold. Over its whole area the block routes signals on the layers up to M7 and its power mesh on M8 and M9. No chip signal can therefore be routed across it. The ports, formats, registers and resets are specified in :doc:`interface`, and the design in :doc:`specification`.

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

The ring carries two-word packets on ``ring_clk``, from ``ring_in_valid`` and ``ring_in_data`` to ``ring_out_valid`` and ``ring_out_data`` after a fixed number of cycles. Software reaches the top's registers at hop 0 and each lane's registers at hop 1 to 8. The chip connects the ring into its own register chain or to a bridge on its control bus.

Port budgets
------------

The budgets of every port of ``dmp_top`` and of the lane partition, with their measured slack, are given in :doc:`port_budgets`. The block is timed for hold with no minimum delay outside. The budgets assume that each input is driven by the equivalent of a ``BUFx4_ASAP7_75t_R`` and that each output drives 5 fF. A larger load must be buffered by the chip next to the pin.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 2 um wide in VDD and VSS pairs on a 5-um pitch. The block expects a bump array on a 50-um pitch for each rail, with the first VDD bump 25 um and the first VSS bump 50 um in from the south-west corner in both directions (60 VDD and 54 VSS bumps), each on a pad of at least 16 um square that joins every strap of its net under it. The static IR drop is held within 3% of the supply per rail, measured from those feed points, of which 2% is spent in the top's grid and 1% inside the lanes. The chip's drop up to the feed points comes on top of this and belongs to the chip's own budget.

.. list-table:: Static IR drop at 0.63 V, from sign-off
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

The top's analysis feeds each rail at five points along every M9 strap under each pad (1,170 points on VDD and 810 on VSS), which ``scripts/bump_sources.tcl`` writes from the routed database. The lane's analysis feeds it at its 21 M5 pin straps of each rail. Both take each SRAM as 4 mW (estimate), 128 mW for the block.

Over the sustained workload run, sign-off puts the block at 301.9 mW (``top-rtl-16``), of which each lane takes 35.2 mW (``lane-rtl-17``) and the top's own cells 20.3 mW. The SRAMs' typical-only model gives 29.9 mW for the four SRAMs of a lane, about 7.5 mW each, against the 4 mW of the IR analysis, so the power and the IR drop are estimates.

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

In mode ``func`` the chip ties ``scan_en`` and ``scan_mode`` low. For shift it holds ``scan_mode`` high, raises ``scan_en`` and runs both clocks at 100 MHz. Each chain passes through lanes 0 to 7 and then the top's own flops. Because the ASAP7 scan flop has only an inverted output, a chain delivers the complement of its input when its flop count is odd.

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
     - ``dmp_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of mode ``func`` at each corner, without port drivers, the top's built on the lanes' models
   * - netlist
     - ``dmp_top.v``, ``dmp_top_physical.v``
     - Verilog after routing, without and with the filler and tap cells, the lanes as ``dmp_lane`` instances
   * - SPEF
     - ``dmp_top.spef``, ``dmp_lane.spef``
     - extracted parasitics, the lanes as macros in the top's, one file serving SS and FF
   * - SDC
     - ``dmp_top.sdc``, ``dmp_top.func.sdc``, ``dmp_top.shift.sdc``
     - constraints common to both modes and of each mode, as written
   * - pin order
     - ``dmp_top.pins``, ``dmp_lane.pins``
     - every pin by edge and in order, with its layer and centre
   * - reports
     - ``reports/``
     - the H-tree's tap arrivals at SS and FF as the tree stage estimated them and on the routed top (``tap_arrivals.txt``), and the flat timing summaries

A signal pin's shape is the block's own metal from the edge inwards, up to where its wire turns or ends, and the GDS labels that whole shape. The pins are therefore of different lengths (0.82 to 6.04 um in the lane, ``lane-rtl-17``), and the pin-order file gives the centre of each. The abstract's obstructions are the routed metal grown and merged. The track beyond a pin's inner end is left open up to the next metal on it, so that a router above does not read a line end against the block's obstruction there.

The kit's extraction rules hold one model, so one SPEF serves the slow and the fast corner. The mode files source the common file from ``constraints/``, and the common file sources the sign-off installation's ``sdc.tcl`` for ``at_mean_arrival``.

What was not checked
--------------------

- The ASAP7 platform gives ``fakeram_256x128`` as an abstract with a single typical Liberty view and no layout. The GDS therefore refers to the SRAMs as cells without layout, the constraints derate the SRAMs by 10% at every corner, and every timing and power figure through an SRAM is an estimate. The top's Liberty views rest on the lanes' and are estimates too.
- DRC of the top ran on 314 of the die's 1,568 windows, as sign-off's deck samples them. 193,460 markers of 20 rules that stock blocks also break are not judged (``top-rtl-16``).
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins with no device extracted, and at the top it traced the wires to the lanes' pins without looking inside the lanes.
- Flat timing over both levels meets setup and hold in both modes at SS and FF on ``top-rtl-16``, but at the lane pins the lanes' inside margins carry hold shortfalls of the outside budgets (see :doc:`port_budgets`).
- The IR drop takes each SRAM as 4 mW, less than the 7.5 mW that its model gives over the workload.
