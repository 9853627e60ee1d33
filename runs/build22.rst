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

The two starts ended apart by 0.3% of HPWL, with the spine's clusters kept in both:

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

So the divergence below an overflow of about 0.11 is still there. It decides only whether gpl stops at
the target or reverts to its snapshot of least HPWL a few rounds earlier, and both outcomes keep the
clusters.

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
