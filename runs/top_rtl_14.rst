Top level: balanced taps and ring clock, and a staging head register that spread the staging (top-rtl-14)
==========================================================================================================

``top-rtl-13c`` missed the skew target over both levels (102.9 ps at SS) from ``u_lane7``'s earliest
register to ``d1_llr[51]``, and flat timing missed hold at FF on the port paths only. The flat arrival
lists (``runs/flat_timing.rst``) gave the cause of both: at SS the top's registers averaged 490.9 ps
and the lanes' 458.2 ps, and ``ring_clk`` reached the top's registers 147 ps before the lanes'. The port
budgets count from the mean over every register, so the top's port registers sat 22 ps after that mean
and the ring outputs far before it. ``d1_llr`` came last because its 480 registers hung behind one clock
gate, three buffer levels deeper than the rest of the top's tree:

.. code-block:: text

   u_drain.u_slot_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)    1180.6
   clkbuf_0_u_drain.slot_clock/Y (BUFx12_ASAP7_75t_L)      1208.0
   clkbuf_2_0__f_u_drain.slot_clock/Y (BUFx12_ASAP7_75t_L) 1239.3
   clkbuf_leaf_47_u_drain.slot_clock/Y (BUFx8_ASAP7_75t_L) 1271.3
   d1_llr[51]_reg/CLK (SDFHx1_ASAP7_75t_L)                 1271.7

Changes
-------

- RTL: one clock gate for each slot's 60 ``d1_llr`` bits, and a register for the staging's head RE
  (its next value from the pointers' next values and the word being written), so that the staging to
  ``d1_llr`` paths, which that late clock had helped, start at a flop.
- Clock tree: the lanes' mean insertion comes from the routed lane (views stage), every tap gets the
  same delay chain that brings the lanes' registers to the top's mean, and ``ring_clk`` gets one tree
  for the lanes' pins and one for the top's registers with a delay chain ahead of the earlier group.
- The port budgets' reference register is picked on wired timing in every stage
  (``runs/timing_correlation.rst``), the top's nets into the lanes are held to 320 ps
  (``runs/eco_slew_report.rst``), and the ECO margins are 2 ps of hold and 1 ps of setup.
- Lane views of ``lane-rtl-16`` (pins labelled whole).

``make top`` at 8 threads, scripts of ``412da80``.

Results
-------

The clock tree matched as intended (``5_2_cts_htree.txt``):

.. code-block:: text

   lanes matched to the top's registers at SS: 2 delay buffers at each tap (0: 62.9 ps, 4: -40.0 ps, 3: -15.5 ps, 2: 9.0 ps)
   ring clock: 8 delay buffers ahead of the local root, to match the other group at SS (0: 101.7 ps, 7: 20.3 ps, 8: -4.8 ps)
   slow: tap arrivals u_lane0 281.7, ..., u_lane7 281.9 ps, spread 1.0 ps
   slow: lanes' registers at 472.0 ps (taps plus 190.6 ps inside); the top's by column: 0: 484.8 ps, 1: 475.5 ps, 2: 484.7 ps, 3: 478.6 ps
   fast: lanes' registers at 289.4 ps (taps plus 112.4 ps inside); the top's by column: 0: 295.3 ps, 1: 289.4 ps, 2: 295.2 ps, 3: 291.5 ps

The head register did not. The placer pulled each staging toward the drain: lane 0's entries spread
from x = 78 to 123 um in ``top-rtl-13c`` to x = 48 to 178 um, and the lanes' word nets doubled.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-rtl-13c``
     - ``top-rtl-14``
   * - wire at placement (router's estimate)
     - 506,031 um
     - 785,378 um
   * - top cell area after the tree
     - 7,975.6 um2
     - 8,637.5 um2
   * - hold buffers after the tree
     - 8,432 (7.9%)
     - 9,762 (8.5%)
   * - global route
     - 2 extra iterations
     - 50 extra iterations, 0 overflow, 883,458 um
   * - setup at SS after global route, before repair
     -
     - -35.3 ps (477 endpoints)

The run was stopped during global route's repair. The worst paths after the tree were those of earlier
runs, ``r1_context`` into ``re_slot`` (-37.3 ps, its capture register 58 ps before its launch) and the
equalizer inputs behind their hold buffers (-32.5 ps), not the staging.

Placement probes on the same scripts decided the next run:

- the staging as in ``top-rtl-13c``, every other change kept (``top-rtl-14b``): 499,451 um at
  placement;
- the head register with each staging held in a placement region in front of its lane (an inclusive
  ``dbRegion``): timing-driven global placement stopped with
  ``[CRITICAL RSZ-2008] buffering pin wire2184/Y: wire step options empty``.

The head register was taken out again (``8df041a``). Its assertion, run with Verilator's ``--assert``
over all eleven bench runs, had passed, and failed on a copy without the write bypass.

top-rtl-14b: the staging as before
----------------------------------

``make top`` at 8 threads on the scripts of ``3c29414`` (the staging of ``top-rtl-13c``, every other
change of this record kept, and a delay chain of its own for a register straight on a tree net that
comes before the window). A first tree on ``8df041a`` had left ``gold_valid[7]`` and the main reset
synchronizer's stages 70 ps before the window at SS (the top's registers at 349.9 to 471.0 ps); with
the change they came to 415.0 to 471.0 ps.

.. code-block:: text

   lanes matched to the top's registers at SS: 1 delay buffers at each tap (0: 23.0 ps, 2: -30.8 ps, 1: -6.3 ps)
   ring clock: 8 delay buffers ahead of the local root, to match the other group at SS (0: 107.3 ps, 8: 1.9 ps, 9: -23.2 ps)
   branches: window 419.1 to 469.1 ps at SS (98 percentile of 9479 registers at 469.1 ps), 67 early branches; 105 delay buffers; the top's registers now at 415.0 to 471.0 ps (mean 441.1)
   slow: lanes' registers at 447.4 ps (taps plus 190.6 ps inside); the top's by column: 0: 431.1 ps, 1: 448.3 ps, 2: 445.8 ps, 3: 439.9 ps
   fast: lanes' registers at 275.1 ps (taps plus 112.4 ps inside); the top's by column: 0: 264.7 ps, 1: 273.1 ps, 2: 271.6 ps, 3: 269.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-rtl-13c``
     - ``top-rtl-14b``
   * - wire at placement
     - 506,031 um
     - 499,451 um
   * - setup at SS after the tree and its repair
     - -12.9 ps (49 endpoints)
     - -1.6 ps (8 endpoints)
   * - hold buffers after the tree
     - 8,432 (7.9%)
     - 7,870 (7.5%)
   * - global route
     - 2 extra iterations
     - 10 extra iterations, 0 overflow, 550,818 um
   * - after global route and repair (router's estimates)
     - setup +10.0 ps, hold +2.1 ps (``top-rtl-13``)
     - setup +9.3 ps at SS, hold +4.4 ps at FF, no endpoint failing
   * - hold buffers after global route
     -
     - 9,771, 9.1% of the top's cell area (8,043.2 um2)

On the global-route database with the router's parasitics, the late arrivals at SS (derated, as flat
timing takes them) put the top's registers at 447.9 to 510.0 ps (mean 477.2 ps) and the lanes' clk pins
at 274.0 to 275.1 ps. In ``top-rtl-13c``'s flat timing a lane's registers came 192 to 235 ps after its
pin, which puts the lanes' registers at about 466 to 510 ps, and the skew over both levels at about
62 ps against 102.9 ps. This is an estimate: flat timing on the routed and extracted database decides.

Detailed routing did not converge as ``top-rtl-13``'s had. It was still running at the landing, at 300
violations after its 13th iteration, where ``top-rtl-13`` had reached 0 at its 7th:

.. code-block:: text

   iteration          0       1      2     3 to 9   10    11    12
   top-rtl-14b   16,686   2,955  2,229      434    338   300   300
   top-rtl-13    16,596   2,613  1,971   99, 17, 13, 13, 0

The router writes its violation list only at its end, so their kind and place are not known. The lanes'
pins are the suspect: ``top-rtl-7``'s abstract, whose obstructions also began at a pin's inner end, gave
252 M4 end-of-line faults there, and the abstract of ``lane-rtl-16`` has that shape again with longer
pins. The next run must report the violations by iteration (``detailed_route -drc_report_iter_step``)
before anything else changes. Pin access found a point on every lane pin (``#macroNoAp = 0``).

The stall's kind and place (probe, next session)
------------------------------------------------

The run's log already named the kind: from its 4th iteration on, every violation was ``eolKeepOut``
(432 on M4 and 8 on M5 at the 5th, 292 and 8 at the 12th). A probe read ``top-rtl-14b``'s
global-route database, removed every signal net without a pin on a lane (1,980 nets kept, 52,955
removed) and ran ``detailed_route -drc_report_iter_step 1``. Its report after the first iteration held
587 markers, 524 of them ``Lef58EolKeepOut`` (486 on M4, 14 on M5, 24 on M2). Each M4 and M5 marker
names a lane instance and a top net, and lies at a lane pin's inner end, 0.8 um inside the lane's
edge, for example:

.. code-block:: text

   violation type: Lef58EolKeepOut
   	srcs: inst:u_lane7 net:net14870
   	bbox = (113.2720, 97.0080) - (113.2720, 97.0080) on Layer M4
   violation type: Lef58EolKeepOut
   	srcs: inst:u_lane7 net:tap_delay_net_u_lane7_0
   	bbox = (58.1520, 135.8320) - (58.1520, 135.8320) on Layer M5

The abstract of ``lane-rtl-16`` shows the cause at ``ring_in_data[0]``: the pin is ``0 8.832 0.8
8.856`` on M4, and an obstruction ``0.8 8.832 1.328 8.856`` goes on from its end, in line and at its
width, to the lane's inner obstruction at x = 1.328. In the routed lane that net's M4 ends at 0.821 um
(the pad of its via to M3), and the track holds no other metal up to x = 25.677 um. The strip is the
abstract writer's merge of grown shapes, which bridged the pin's wire to the inner obstruction; the
top's router reads it as another net's metal at the pin's line end.

Fix (``08488fc``, ``1409184``): the final stage gives each pin the block's own wire that runs on from it
in line and at its width (``extend_pins_over_wires`` in ``flow/pins.tcl``: all 283 of the lane's signal
pins; ``ring_in_data[0]`` now ends at 0.821 um, ``clk`` at 6.035 um), so that the GDS labels the pin's
whole metal. The views stage cuts the bridging strips back to the nearest metal on the pin's track
(``pin_end_cuts``: 283 tracks), and the rest of the abstract's obstructions stay as written.
