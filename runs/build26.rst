build26: the top's scan chains started at lane 7
=================================================

``build26`` reran the top from its scan stage with the chain order of ``f47b983``, to close the
outside setup miss of the lanes' scan outputs that ``build25`` left (design review F18). It ran ``make lane top THREADS=12`` on a clean clone of ``f47b983`` on cores 0 to 11,
with ``build/`` holding a copy of ``build25``'s two levels, so that each stage reran only where its
inputs' content had changed. Sign-off and the own checks ran on the same checkout moved to
``63d7461``, which adds the bench's check of the test controls and changes no input of the flow.

Cause and fix
-------------

The scan stage split the top's two ``clk`` chains at the median x, although its comment gave the
median height, and ran each chain towards the ``scan_out`` pin that it ends on. The top's segment
starts behind ``u_lane7``, whose scan outputs lie on the west edge of the south-west lane. Chain 0
(the spine's west half) started next to them, but chain 1 (the east half) started at
``cw_llr[49]_reg`` at the spine's east end, 474 um east of them. In ``func`` that hop has half a main period outside
the lane (406.9 ps), and it took 35.0 ps more on ``build25``.

The split is now a setting, ``scan_split``. The top splits at the median height, so both chains run
the length of the spine, and a chain behind a block's scan output starts at the flop nearest that
output. The setup of the top's own ``scan_out`` ports is timed in ``shift`` only, so the long end now lies
there.
The lane keeps its split at the median x. Its stages from the scan stage on reran, because their
stamps read the new line of its settings, and each wrote a database byte-identical to ``build25``'s.
Its three timing views and its abstract came out identical too, so the top's stages before the scan
stage were kept.

.. code-block:: text

   build25  chain 1: clk, 4746 flops, cw_llr\[49\]_reg to g_staging\[5\]...entry\[80\]_reg, from u_lane7/scan_out[1] to scan_out[1], 12158 um between flops
   build26  chain 0: clk, 4746 flops, u_ingress.capture\[16\]_reg to cw_llr\[49\]_reg, from u_lane7/scan_out[0] to scan_out[0], 11750 um between flops
   build26  chain 1: clk, 4746 flops, u_ingress.capture\[100\]_reg to cw_llr\[226\]_reg, from u_lane7/scan_out[1] to scan_out[1], 11901 um between flops

The top
-------

Placement is ``build25``'s (the stages before the scan stage were kept by their stamps).

.. list-table::
   :header-rows: 1

   * - figure
     - ``build25``
     - ``build26``
   * - setup at SS, hold at FF after the tree stage (estimate)
     - -17.3 ps, +4.8 ps
     - -16.7 ps, +4.7 ps
   * - hold buffers after the tree stage
     - 7,275, 6.9%
     - 7,329, 6.9%
   * - global route: overflow, setup at SS, hold at FF
     - 0, +10.1 ps, +4.9 ps
     - 0, +10.3 ps, +4.8 ps
   * - hold buffers after global route
     - 8,839, 8.2%
     - 8,882, 8.3%
   * - detailed route
     - 7 iterations to 0 in 1 h 41 min
     - 7 iterations to 0 in 1 h 27 min (21,734, 2,953, 1,751, 68, 9, 9, 0)
   * - ECO: tap spread at SS and FF, swaps
     - 3.0 and 2.7 ps, 11 swaps
     - 2.5 and 2.1 ps, 10 swaps, no trim swap
   * - flow's final report: setup at SS, hold at FF
     - +3.1 ps, +4.6 ps
     - +3.5 ps, +1.9 ps

Detailed route ran 1 h 27 min at 12 threads (peak 17.1 GB). The ECO found the taps 2.5 ps apart at
SS and 2.1 ps at FF and made no trim swap. It made 10 threshold swaps, for the slew of one spine
buffer, setup, the port skew of one ring register and hold. The flow's final report read hold
+1.9 ps at FF, against +4.6 ps on ``build25``. Sign-off and the flat timing both read +3.9 ps at
the same corner.

Sign-off
--------

Both sign-off runs ran on the checkout of ``63d7461`` with the lock compared and ``--record``: the
lane's at ``-j 3`` while the top routed, the top's at ``-j 12`` once it was built.

.. list-table::
   :header-rows: 1

   * - figure
     - ``build25``
     - ``build26``
   * - lane
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed, every figure the same
   * - top
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - top setup at SS, hold at FF
     - +5.2 ps, +4.6 ps
     - +9.1 ps, +3.9 ps
   * - top static IR drop, VDD and VSS
     - 1.71%, 1.87%
     - 1.71%, 1.87%
   * - top cell area, wire length
     - 7,831.3 um2, 471,474 um
     - 7,832.4 um2, 470,968 um
   * - top mutants, coverage
     - 29/30 and 20/20, lines 100%, branches 99.7%
     - 29/30 and 20/20, lines 100%, branches 99.7%
   * - top DRC
     - clean on the deck's 314 sampled windows of 1,568
     - clean on the same 314 windows, in 1,463 s

The top's bench ran the new check of the test controls in all twelve runs. ``runs/signoff.csv`` holds
this build's figures: the lane's row is unchanged, and the top's changed in cell area, slack and
wire length.

Flat timing and own checks
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ``build25``
     - ``build26``
   * - ``func``: setup at SS, hold at FF
     - +5.2 ps, +4.0 ps
     - +9.1 ps, +3.9 ps
   * - equalizer inputs: setup at SS, hold at FF (margins 6 and 2 ps)
     - +16.9 ps, +8.6 ps
     - +16.9 ps (``eq_sinr[27]``), +5.1 ps (``eq_i[56]``)
   * - ``shift``: setup at SS, hold at FF
     - +230.5 ps, +4.0 ps
     - +235.8 ps, +3.9 ps
   * - clock insertion and skew at SS over both levels
     - 484.5 ps, 68.7 ps
     - 483.3 ps, 66.7 ps
   * - tap spread at SS and FF, extracted
     - 3.3 ps, 2.9 ps
     - 2.8 ps, 2.2 ps
   * - outside setup of the lanes' ``scan_out`` in ``func`` at SS (budget 406.9 ps)
     - -35.0 ps at ``u_lane7/scan_out[1]``
     - +174.8 ps at ``u_lane3/scan_out[1]``
   * - hold buffers: top, each lane, both levels
     - 8.2%, 9.96%, 9.4%
     - 8.3%, 9.96%, 9.4%
   * - routed layers of the clock path
     - 17 nets on M6 and M7
     - 16 of 17 nets; ``htree_level_1`` has 0.13 um of M5

``make own-checks``, target by target on the checkout of ``63d7461``, passed every check but one and
saw each failing case fail. The port budgets pass in every group of both levels, in both modes at SS
and FF. The lanes' ``scan_out`` group now keeps 174.8 ps outside at SS, and ``u_lane7``'s hop into
the ingress registers is no longer the worst pin. Its hold outside keeps 7.1 ps at SS and 8.8 ps at FF beyond the
group's figure of 10 ps, at ``u_lane7/scan_out[0]`` (``build25``: 12.3 ps at SS).

The routed-layer check of the clock path failed on one net:

.. code-block:: text

   FAIL htree_level_1: 0.13 um off M6/M7 outside the pins' via stacks, longest 0.13 um on M5 at (179.53, 156.75) to (179.53, 156.88) um

The jog comes from the tree stage, whose database shows the same piece. ``htree_level_1`` runs on M6
from ``htree_centre`` over column 1's buffers, and there it moves down one M6 track (0.128 um) by
two V5 cuts and an M5 stub. The stub lies within 0.45 um of ``htree_column_1/A``, a pin of
``htree_level_2_0``. The tree stage's fence below M6 leaves a window about every pin of the clock
path, whatever net the pin belongs to, and its own check of the routed tree lets pieces up to 1 um
pass. The check counts only the net's own pins. The miss is 0.13 um of wire and does not change the
tap spread (2.8 ps). A mend would route each H-tree net behind a fence with its own pins' windows
only, or make the stage's check the same as the own check. It needs a new tree stage and route, so
it is left open.

``make views LANE_RUN=build26-lane TOP_RUN=build26`` then built the hand-off views on the same
checkout: every resolved SDC of both levels, modes and corners read stand-alone against the
project's worst slacks, and the manifest lists 45 files.
