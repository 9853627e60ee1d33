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

The port budgets count from the mean clock arrival at the block's port registers, not from the ``clk`` pin. The chip's clock tree must therefore reach the ``clk`` pin earlier than the chip's own registers on the other side of these ports, by the block's mean insertion delay. The block keeps every port register within about 40 ps of that mean.

.. list-table:: Mean insertion delay from the ``clk`` pin to the port registers
   :header-rows: 1

   * - corner
     - mean insertion
   * - SS, 0.63 V, 100 C
     - from the top's clock-tree run
   * - FF
     - from the top's clock-tree run

The values will be entered from the clock-tree run of the routed top. The planned figure is 400 to 450 ps at SS, within the limit of 595 ps. ``ring_clk`` needs no balancing, because its ports have half the ring period on each side.

Equalizer port
--------------

The equalizer offers a beat with ``eq_valid``, and the block takes it in each cycle in which ``eq_valid`` and ``eq_ready`` are both high. ``eq_ready`` leaves a flop and may fall in any cycle. A beat holds eight REs of 12-bit I, 12-bit Q and an 8-bit scale, and a 32-bit descriptor, in the stream order and formats of :doc:`interface`. The equalizer owes the block the obligations listed there, and no timing rule beyond the valid/ready handshake.

Codeword port
-------------

The block offers a beat with ``cw_valid``, and rate recovery takes it in each cycle in which ``cw_valid`` and ``cw_ready`` are both high. A beat and its side-band stay unchanged until taken. ``cw_ready`` is the one input that is not captured by a flop. It drives the load enable of the output register and must arrive within its budget below. A beat holds up to eight REs of one symbol, packed at 6 x Qm bits per RE, with the context, the modulation code and the symbol and codeword marks in the side-band. A symbol without data REs arrives as one beat with ``cw_count`` = 0.

Control ring
------------

The ring carries two-word packets on ``ring_clk``, from ``ring_in_valid`` and ``ring_in_data`` to ``ring_out_valid`` and ``ring_out_data`` after a fixed number of cycles. Software reaches the top's registers at hop 0 and each lane's registers at hop 1 to 8. The chip connects the ring into its own register chain or to a bridge on its control bus.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. The outside part is the delay that the chip may spend, and the inside part is what the block keeps. The block is timed for hold with no minimum delay outside.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - direction
     - outside
     - inside
   * - ``eq_valid``, ``eq_i``, ``eq_q``, ``eq_sinr``, ``eq_desc``
     - ``func``
     - in
     - 530 ps
     - 283.8 ps
   * - ``eq_ready``
     - ``func``
     - out
     - 530 ps (65%)
     - 283.8 ps
   * - ``cw_ready``
     - ``func``
     - in
     - 366.2 ps (45%)
     - 447.6 ps
   * - ``cw_valid``, ``cw_llr`` and side-band
     - ``func``
     - out
     - 366.2 ps (45%)
     - 447.6 ps
   * - ``ring_`` ports
     - ``func``, ``shift``
     - in, out
     - 5 ns (50%)
     - 5 ns
   * - ``scan_`` ports
     - ``func``
     - in, out
     - 50% of the ``clk`` period
     - 50%
   * - every port
     - ``shift``
     - in, out
     - 5 ns (50%)
     - 5 ns

The budgets assume that each input is driven by the equivalent of a ``BUFx4_ASAP7_75t_R`` and that each output drives 5 fF. A larger load must be buffered by the chip next to the pin.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 2 um wide in VDD and VSS pairs on a 5-um pitch. The block expects a bump array on a 50-um pitch for each rail, with the first VDD bump 25 um and the first VSS bump 50 um in from the south-west corner in both directions (60 VDD and 54 VSS bumps), each on a pad of at least 16 um square that joins every strap of its net under it. Its static IR drop is held within 3% of the supply per rail, measured from those feed points, of which 2% is spent in the top's grid and 1% inside the lanes. The chip's drop up to the feed points comes on top of this and belongs to the chip's own budget.

The 32 SRAMs are taken as 4 mW each (estimate), 128 mW in all. The power of the cells will come from the activity of the sustained workload run and will be given with the sign-off results.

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

In mode ``func`` the chip ties ``scan_en`` and ``scan_mode`` low. For shift it holds ``scan_mode`` high, raises ``scan_en`` and runs both clocks at 100 MHz. Each chain passes through lanes 0 to 7 and then the top's own flops. Because the ASAP7 scan flop has only an inverted output, a chain delivers the complement of its input when its flop count is odd. Chain lengths and their parity will come from the scan insertion run.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout of ``dmp_top`` with the eight lanes placed
   * - LEF
     - abstract of ``dmp_top``, with its pins, blockages and supply straps
   * - Liberty
     - timing model of ``dmp_top``, one file per corner (SS and FF)
   * - netlist
     - Verilog of ``dmp_top`` and ``dmp_lane`` after routing
   * - SPEF
     - parasitics of ``dmp_top`` and ``dmp_lane``, one file per corner
   * - SDC
     - constraints of the modes ``func`` and ``shift``

The Makefile builds every view from a clean checkout with the installed tools. The ASAP7 platform gives ``fakeram_256x128`` as an abstract with a single typical Liberty view and no layout. The GDS therefore refers to the SRAMs as cells without layout, and every timing figure through an SRAM is an estimate.
