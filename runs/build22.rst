build22 and build22p: the whole change with the fenced tree, and a perturbed start
=================================================================================

``build22`` is commit ``7e24fc0`` built at 8 threads, its lane from an empty build and its top on that
lane. ``build22p`` is the same commit's top with 21 rounds of initial placement in place of the tool's
20 (``dmp_top_PLACE_INITIAL_ITER=21``), the small, documented perturbation of the placement start that
issue item 1 asks for, built beside it at 8 threads on seven other cores (``taskset``). Neither is a
build of the final commit: ``13ae05c`` followed them (the layer check's rule and the flow's false path
from ``scan_mode``, below).

The lane
--------

The lane came out as ``lane-rtl-18`` byte for byte in its netlist and tree stage (``5_2_cts.odb`` and
``6_final.v`` of equal sha256; the SPEF differs only in its header's date). Its sign-off, run from a
folder under the project's root so that the lock was compared, passed:

.. code-block:: text

   SIGNOFF PASS dmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Global placement
----------------

The two starts ended apart by 0.3% of HPWL:

.. list-table::
   :header-rows: 1

   * - build
     - end of global placement
     - HPWL
   * - ``build22``
     - finished at iteration 375, overflow 0.100
     - 376,483 um
   * - ``build22p``
     - diverged at iteration 370 (HPWL +6.99% in ten rounds); gpl reverted to iteration 356, overflow 0.137
     - 375,474 um

``build23`` (commit ``13ae05c``, unperturbed; its flow differs from ``7e24fc0`` in the timing that the
timing-driven rounds see) diverged too and was reverted to iteration 354, overflow 0.142, HPWL
375,128 um. So the divergence below an overflow of about 0.11 is still there. In these three builds it
decided only whether gpl stopped at the target or reverted to its snapshot of least HPWL a few rounds
earlier, and the three HPWLs lie within 0.4%. The placements were compared by HPWL and by the later
stages' figures, not drawn, so whether the spine's clusters were kept is not shown here.

The clock tree stage
--------------------

Both trees were built alike (taps 0.8 and 0.7 ps apart at SS and FF, ``ring_clk`` at the lanes within
1.1 and 1.0 ps, all at placement's estimates), and the clock path was routed with the layers below
the tree fenced (53 boxes, 63 pin windows in ``build22``). The routed-layer check passes on
``build22p``'s ``5_2_cts.odb`` (17 of 17 nets). On ``build22``'s it failed on one net by the rule of
``7e24fc0``, 0.58 um of M2 along ``htree_column_2``'s output pin, and passes by the rule of
``13ae05c`` (``runs/htree_layers.rst``).

The stage's timing report read -390.2 ps of setup at SS (``build22p``: -384.0 ps), on the paths from
``scan_mode`` to the ring reset registers. The flow's own ``func`` session had left ``scan_mode`` free
since ``2169618``, so that the reset bypass paths get hold repair, and so timed its own changes too.
Sign-off holds ``scan_mode`` constant in both modes, and the interface lets it change only with both
clocks stopped. ``13ae05c`` puts a false path from ``scan_mode`` into the flow's session alone. In
these two builds every repair of the tree and global route stages met it as an unfixable violation
(8 endpoints after the tree stage's repair, 2 after global route).

Hold buffers after the tree stage: 7.3% of the top's cell area in ``build22`` and 7.5% in ``build22p``.

Global route
------------

``build22`` stopped in its global route stage. After the first round's hold repair (1,743 buffers, on
placement's wire estimate), the incremental router could not restore the routes of 1,001 or more nets
from their guides (``GRT-0304``, the new hold buffers' inputs not covered), its incremental route ended
congested (``GRT-0116``), and the full route that the stage then runs stopped at once in the router:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   incremental global route failed in round 1: GRT-0116; routing every net again
   Error: global_route.tcl, 119 vector::_M_range_check: __n (which is 0) >= this->size() (which is 0)

``build22p``'s same stage met none of this (1,346 hold buffers in round 1, no ``GRT-0304``): no
overflow, 560,363 um in the first route, no antenna violation, setup -188.1 ps at SS on the two
``scan_mode`` endpoints alone, hold +5.4 ps at FF, hold buffers 8.7% of the top's cell area. Its hold
repair left 281 endpoints under the flow's margin, the equalizer input captures among them
(-24.2 ps against the margin at ``u_ingress.capture[38]_reg/D`` on placement's estimate).

The fallback of a full route after a failed incremental one dates from ``top-rtl-9``, where it served;
with the fixed tree it crashes. Neither the cause of the restore failure nor a working fallback has
been found, so the global route stage can still stop a build. This is open.

A probe of the failure
~~~~~~~~~~~~~~~~~~~~~~

The stage was run again on ``build22``'s ``5_2_cts.odb`` with the scripts of ``7e24fc0`` at 6 threads,
with ``-allow_congestion`` on the incremental route's end. It repeated the stage to the failure (the
same 560,601 um first route, the same 1,743 hold buffers and 1,001 or more ``GRT-0304`` warnings), so
the failure is a property of the inputs and not of the run. The incremental route then ended congested
with a warning in place of the error, and the second round's ``repair_design`` stopped on a broken
route tree:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_start_records.g_entry\[14\].entry\[4\]_reg/QN' and net '_08969_' at grid (321765, 145635): found route to 1 pins, expected 2

So the router's own state is damaged once the restore fails, and neither fallback tried mends it. The
restore is the incremental router's rebuild of a net from its stored guides after the repair has
changed the net; here the first round's hold repair runs on placement's wire estimate inside the
incremental session (``route_hold_parasitics``). A stage without the incremental router (a full route
after each round's repair) would avoid that restore. It is not written or built. This probe changed
nothing in the flow.

build23: main's flow to global route
------------------------------------

``build23`` is commit ``13ae05c`` (the flow-only false path from ``scan_mode`` and the layer check's
rule) from an empty build at 8 threads, run beside ``build22p`` on cores of its own. Its lane equals
``build22``'s in netlist and tree stage. The top:

.. code-block:: text

   4_1_global       reverted by gpl to iteration 354, overflow 0.142, HPWL 375,128 um
   5_2_cts          hold buffers 7,501, 546.8 um2, 7.1% of cell area; setup -5.5 ps at SS, hold -1.0 ps at FF (placement estimate)
                    taps 0.8 / 0.7 ps, ring_clk at the lanes 1.1 / 1.0 ps; H-tree layer check PASS, 17 nets
   6_1_global_route no overflow, 557,472 um in the first route, no GRT-0304; hold buffers 9,173, 668.7 um2, 8.6% of cell area
                    setup +10.1 ps at SS, hold +8.1 ps at FF, no failing endpoint

Without the ``scan_mode`` path, the tree stage's report reads -5.5 ps of setup in place of -390.2 ps.
The build was stopped in its detailed route after the first iteration (20,439 violations), since it could
not end before this landing; the cores went to ``build22p``.

build22p: the routed top
------------------------

``build22p``'s detailed route took 8 iterations (20,506 violations after the first, then 2,510, 1,665,
119, 6, 1, 1 and 0) in 2 h 59 min, 19 h 9 min of CPU, at 8 threads on seven cores for its first two
hours and on fifteen after ``build23`` was stopped. The peak memory was 14.9 GB.

The H-tree's routed-layer check passes on ``6_2_route.odb``, the first full route of a top with the
fixed tree (17 of 17 nets; wire in um):

.. code-block:: text

   htree_level_1     M3 0.10  M4 0.09  M5 0.06  M6 243.61  M7 81.54
   htree_level_2_0   M3 0.23  M4 0.47  M5 0.03  M6 121.72  M7 50.62
   htree_level_2_1   M3 0.44  M4 0.27  M5 0.36  M6 121.54  M7  1.86
   htree_trunk_low   M3 0.61  M4 0.18  M5 0.05  M6   0.15  M7 75.84
   htree_trunk_high  M3 0.44  M4 0.20  M5 0.03  M6   0.19  M7 76.48
   PASS: 17 nets, 0 failing

The tree's wires are those that the tree stage fixed, equal in ``5_2_cts.odb`` and ``6_2_route.odb``.
But they are not balanced. The clock path's own route cleared 33 violations after its first iteration
by runs on M7 (438 um of M7 in all, against 320 um in ``build23``), 81.5 um of them on
``htree_level_1`` and 50.6 um on the west half's ``htree_level_2_0`` against 1.9 um on the east half's.
The ECO measured the taps before its trim on the extracted routes:

.. code-block:: text

   clock trim: before, excess 30.0 ps: registers 77.4 ps, taps 33.0 ps at SS and 28.9 ps at FF
   clock trim: htree_half_0 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, excess 17.1 ps: registers 67.8 ps, taps 23.4 ps at SS and 25.7 ps at FF

So the taps miss the 20-ps target before any trim on this build. The tree stage measures the taps at
placement's estimate before it routes the clock path (0.8 and 0.7 ps here), and nothing measures the
routed tree until the ECO. Both are open: the clock route's detours, and a measure of the routed tree in
the tree stage that stops the build when they unbalance it.

The ECO and the final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's trim made five swaps, from 33.0 / 28.9 ps to 6.9 / 14.3 ps between the taps at SS and FF
(``htree_half_0`` and ``htree_column_0`` to SLVT, ``htree_half_1``, ``htree_column_3`` and
``htree_column_2`` to RVT). The flow's own report of ``6_final`` (its ``func`` session, with the
equalizer margins and without the ``scan_mode`` false path of ``13ae05c``):

.. code-block:: text

   slow worst setup slack (ps): -247.8      (scan_mode to lane_ring_reset_n_reg, timed in no mode of sign-off)
   fast worst hold slack (ps): -12.5        (eq_sinr[53] to the ingress capture)
   setup endpoints failing: 206             hold endpoints failing: 222
   hold buffers: 9328, 680.0 um2, 8.7% of cell area

Besides the two ``scan_mode`` endpoints, the failures are the equalizer inputs against the margins that
the flow aims at (10 ps of setup at SS and 4 ps of hold at FF): setup -24.6 ps at SS from
``eq_sinr[58]`` to ``u_ingress.capture[250]_reg``, through three hold buffers and an input buffer that
the ECO had swapped to RVT for hold, and hold -12.5 ps at FF. On that setup path the capture register's
clock arrives at 394.7 ps against 460.8 ps at the reference register; at FF on the hold path it arrives
at 303.7 ps against 246.8 ps. The capture registers' clock thus sits far from the reference, and the
window that the two margins leave is not met. This is the open part of item 1's ingress capture. The
ECO's hold swaps at the input buffers traded setup for hold there.

Sign-off's slack and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dmp_top.toml --only parasitics,slack --out build/signoff/top_slack -j 8``, from a
folder under the project's root, on ``build22p`` with ``build22``'s lane sign-off files; the rest of
sign-off was not run before the landing:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 301 s
   FAIL  slack        28 of 30 items passed, 302 s
         fail hold/func/FF: -0.007084 ns (at least 0), eq_i[6] to u_ingress.capture[6]_reg/D; 114 of 21053 endpoints miss, by 0.3216 ns in all
         fail hold/shift/FF: -0.007084 ns (at least 0), eq_i[6] to u_ingress.capture[6]_reg/D; 114 of 31295 endpoints miss, by 0.3216 ns in all

``scripts/flat_timing.tcl`` in mode ``func`` on the same top netlist and SPEF with the lane's sign-off
views:

.. code-block:: text

   FAIL flat_setup_func_SS: WNS -14.7 ps, TNS -289.5 ps, extracted parasitics
   FAIL flat_equalizer_func_SS: setup slack -14.7 ps, eq_sinr[58] to u_ingress.capture[250]_reg/D, margin 6.0 ps
   PASS flat_hold_func_FF: WNS 0.2 ps, TNS 0.0 ps
   FAIL flat_equalizer_func_FF: hold slack 0.2 ps, eq_i[6] to u_ingress.capture[6]_reg/D, margin 2.0 ps
   PASS flat_setup_func_FF: WNS 123.2 ps         PASS flat_hold_func_SS: WNS 11.0 ps

So the perturbed top of ``7e24fc0`` fails at the equalizer inputs both in sign-off (hold at FF, with
sign-off's top-only reference register) and flat (setup at SS). Every other slack item of sign-off
passed. Shift mode was not run in flat timing.
