Top level: the H-tree's routed layers (top-rtl-16, top-rtl-17)
================================================================

The specification's H-tree runs on M6 and M7 from the root to each lane tap. The clock-layer check of the
global route stage (``flow/clock_layers.tcl``) reads the global router's guides, and on ``top-rtl-16``
those were on M6 and M7 but for the pin access gcells. The detailed route was not checked.

Check
-----

``scripts/check_htree_layers.tcl`` reads the routed wire of every ``htree_*`` net from its ``dbWire``
and tabulates its length by layer. Wire below M6 passes only in the via stacks at the net's pins, that
is in pieces of at most 0.5 um lying within 0.5 um of a pin's shape. The router's stacks at the M1 pins
of the tree's buffers stand up to 0.43 um beside the pin on ``top-rtl-17``. Wire above M7 fails
anywhere. A net without routed wire fails, and so does a database without ``htree_*`` nets.

.. code-block:: text

   DB=build/dmp_top/6_final.odb OUT=build/htree_layers.txt openroad -no_init -exit -threads 2 scripts/check_htree_layers.tcl

``tests/cases/htree_wire_on_m4.tcl`` adds a 20-um M4 detour to ``htree_level_1`` half way to the east
half buffer (``CASE=`` applies it to the database in memory), and the check must fail on it.

On the final databases of the release's top (``top-rtl-16``) and of ``top-rtl-17`` the check fails (lengths in um, tap nets left out, every one of
them on M2 and M3 within its pins' reach):

.. list-table::
   :header-rows: 1

   * - net
     - ``top-rtl-16`` M2 / M3 / M4 / M5 / M6 / M7
     - outside
     - ``top-rtl-17`` M2 / M3 / M4 / M5 / M6 / M7
     - outside
   * - ``htree_level_1``
     - 14.89 / 6.97 / 26.50 / 17.40 / 202.37 / 1.92
     - 65.76 FAIL
     - 0.14 / 0.56 / 7.50 / 7.75 / 236.21 / 3.01
     - 14.85 FAIL
   * - ``htree_level_2_0``
     - 4.75 / 2.70 / 7.86 / 2.99 / 109.30 / 0.13
     - 17.29 FAIL
     - 0.07 / 0.42 / 4.98 / 4.24 / 116.93 / 0.90
     - 9.11 FAIL
   * - ``htree_level_2_1``
     - 0.68 / 0.35 / 4.56 / 6.29 / 116.85 / 2.88
     - 11.07 FAIL
     - 0.05 / 0.19 / 4.54 / 3.84 / 117.22 / 5.06
     - 8.09 FAIL
   * - ``htree_level_3_0``
     - 0.11 / 0.14 / 0.05 / 0.72 / 0.67 / 38.08
     - 0
     - 0.11 / 0.09 / 0.15 / 0.58 / 0.63 / 37.25
     - 0
   * - ``htree_level_3_1``
     - 1.17 / 0.68 / 0.11 / 0.32 / 0.25 / 37.38
     - 0.45 FAIL
     - 0.05 / 0.08 / 0.08 / 2.53 / 1.59 / 35.58
     - 2.05 FAIL
   * - ``htree_level_3_2``
     - 1.28 / 0.66 / 0.72 / 0.83 / 0.80 / 36.22
     - 0.26 FAIL
     - 0.70 / 0.82 / 0.04 / 2.63 / 1.04 / 35.26
     - 2.36 FAIL
   * - ``htree_level_3_3``
     - 0.23 / 1.38 / 0.25 / 1.50 / 0.25 / 36.29
     - 1.34 FAIL
     - 0.41 / 0.77 / 0.18 / 0.50 / 0.18 / 37.18
     - 0
   * - ``htree_trunk_low``, ``htree_trunk_high``
     - 75.84 and 76.61 on M7
     - 0
     - 75.84 and 76.48 on M7
     - 0

.. code-block:: text

   FAIL htree_level_1: 65.76 um off M6/M7 outside the pins' via stacks, longest 3.46 um on M2 at (325.99, 156.75) to (329.44, 156.75) um
   FAIL: 17 nets, 6 failing                                                     (top-rtl-16)
   FAIL htree_level_1: 14.85 um off M6/M7 outside the pins' via stacks, longest 2.44 um on M4 at (316.38, 156.59) to (318.82, 156.59) um
   FAIL: 17 nets, 5 failing                                                     (top-rtl-17)

With the case on ``top-rtl-17``'s database the check reports ``htree_level_1`` 34.85 um outside, the
longest piece 20.00 um on M4 at (301.81, 156.74) um.

Cause
-----

The guides were not the cause. In ``top-rtl-16``'s ``6_1_global_route.odb`` every tree net has its
guides on M6 (246.2 um for ``htree_level_1``) and M7, with one 0.57-um gcell a layer from M1 to M5 at
each pin. Neither was the power grid: no power shape on M6 or M7 crosses the band from y = 155.0 to 158.5 um
between x = 290 and 370 um.

The tree's buffers all stand in one row on that line, and its horizontal nets share it:
``htree_level_1`` (x = 118 to 362 um) runs beside ``htree_level_2_0`` from x = 118 to 179 um and beside
``htree_level_2_1`` from 301 to 362 um. The spine's signal nets and the local clock nets, which the
global router also lifts to M6, fill that corridor. A cut across the spine from y = 155.0 to 158.5 um in
``top-rtl-16``'s routed database crosses 24 to 31 M6 wires of other nets (x = 270, 310, 330, 345 um)
on the 55 M6 tracks there. The detailed router gives a clock net no precedence, and in its repair
iterations it moved the tree's nets off M6 where they met, in steps of M5 jogs and runs on M4 and M2.
That is where ``htree_level_1`` left M6 on ``top-rtl-16`` (x = 264 to 350 um east, 120 to 178 um
west), and ``htree_level_2_*`` beside it. ``top-rtl-17`` shows the same in a smaller measure (14.85 um
of ``htree_level_1`` outside), so its tap spread of 9.3 and 8.0 ps before trim rests on the same luck.

Routed alone on ``top-rtl-16``'s guides (every other net's guides removed, ``detailed_route
-droute_end_iter 8`` at 2 threads, 0 violations after two iterations, 21 minutes), the same nets stay
on M6 and M7: ``htree_level_1`` 243.60 um on M6 and 0.33 um below it, all at its pins.

The tree's rule of double width and spacing was never in force. ``create_ndr`` takes layer and value
pairs, and the form ``M6:0.064`` was refused (ODB-1009 and ODB-1002 in ``5_2_cts.log`` of
``top-rtl-16``), so the rule ``htree`` has the default width and spacing on every layer.

Fix
---

The clock tree stage routes the clock path (the ``clk`` port's net, every ``htree_*`` net and the tap
delay nets, 26 nets) alone once the placement is final, with a global route for the guides and a
detailed route of these nets only, and writes their wires back as ``FIXED``. The detailed router reads
such a net as fixed, keeps it in every iteration and routes the other nets around it, so the global
route stage then routes every other net afresh. The global route stage's guide check passes over fixed
nets, which this check covers. The rule's values are given as pairs. The change is a diff
against ``flow/cts.tcl``, ``flow/cts_dmp_top.tcl``, ``flow/clock_layers.tcl`` and the top's settings
(``clock_route_end_iteration``).

The probe of the fix ran its two steps on ``top-rtl-16``'s ``6_1_global_route.odb`` (the tree alone as
above, then the wire copy that marks it fixed, with the same shapes in all 26 nets). The check on the
result:

.. code-block:: text

   htree_level_1     M2 0.09  M3 0.05  M4 0.09  M5 0.10  M6 243.60  M7 0.00   outside 0.00  ok
   htree_level_2_0   M2 0.00  M3 0.03  M4 0.47  M5 0.04  M6 121.44  M7 0.90   outside 0.00  ok
   htree_level_2_1   M2 0.02  M3 0.06  M4 0.27  M5 0.17  M6 121.54  M7 0.32   outside 0.13  FAIL
   FAIL htree_level_2_1: 0.13 um off M6/M7 outside the pins' via stacks, longest 0.13 um on M5 at (401.87, 156.75) to (401.87, 156.88) um
   FAIL: 17 nets, 1 failing

Every other net passes. The one failure is a single M6 track change made on M5 between
``htree_half_1`` and ``htree_column_3``, which remains open.

The tap arrivals with the tree so routed, from the clk port to each lane's clk pin (extracted with the
platform's RCX rules, the release's cells before the ECO, a bare clock of 813.8 ps, so the absolute
times are below flat timing's):

.. code-block:: text

   slow: u_lane0 219.1, u_lane1 221.4, u_lane2 225.4, u_lane3 222.5, u_lane4 222.3, u_lane5 225.6, u_lane6 221.6, u_lane7 219.1 ps, spread 6.6 ps
   fast: u_lane0 142.4, u_lane1 144.3, u_lane2 147.3, u_lane3 145.1, u_lane4 145.0, u_lane5 147.6, u_lane6 144.5, u_lane7 142.4 ps, spread 5.2 ps

.. list-table:: tap spread before any clock trim
   :header-rows: 1

   * - tree
     - SS
     - FF
   * - ``top-rtl-16``, as routed (the ECO's measure, ``6_4_eco.txt``)
     - 20.7 ps
     - 18.6 ps
   * - ``top-rtl-17``, as routed
     - 9.3 ps
     - 8.0 ps
   * - ``top-rtl-16``'s tree routed alone (probe)
     - 6.6 ps
     - 5.2 ps

The east lanes (2 to 5) still arrive 3 to 6 ps after the west ones, from the routed lengths of the
half and column nets, not from a drop below M6.

Double width on build19
-----------------------

With the rule in force, the clock tree stage of build19 (commit ``2219031``, the first build whose stage
routes and fixes the clock path) left three vertical runs of the tree on M3, and the check failed on its
``5_2_cts.odb``:

.. code-block:: text

   FAIL htree_level_3_1: 37.08 um off M6/M7 outside the pins' via stacks, longest 18.72 um on M3 at (179.54, 156.82) to (179.54, 175.54) um
   FAIL htree_level_3_3: 18.18 um off M6/M7 outside the pins' via stacks, longest 18.18 um on M3 at (423.08, 137.93) to (423.08, 156.10) um
   FAIL htree_trunk_low: 76.06 um off M6/M7 outside the pins' via stacks, longest 76.06 um on M3 at (240.71, 3.19) to (240.71, 79.26) um
   FAIL: 17 nets, 3 failing

M7 was free along these runs. The only power shapes on M6 and M7 there are the grid's via stacks from
M5 to M8, every 20 um and 0.4 um or more beside the runs (x = 240.0 to 240.3 um beside the trunk), and
no M7 strap of the lanes lies within 2 um of them. The guides were on M7 too (76.95 um for
``htree_trunk_low``), with one gcell a layer at each pin. The cause was the rule's width. M6 and M7
take only rectangles (``RECTONLY``) and widths from their table (32 nm, then 160 nm and up). Where a
64-nm M7 run ended over a pin, its M6 landing met the 32-nm landing of the pin's via stack with a step.
The clock path's detailed route, rerun on a copy of the stage's database, kept 311 um on M7 through
its first three iterations, with 15 ``Rect Only`` violations left on M6, all at the ends of the three
runs (for example 240.69 to 240.72 um by 3.25 to 3.31 um, at the root's output). Its closing guide-tile
iteration then cleared them by routing the three runs on M3, where the rule sets no width:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 15.      M6 Rect Only 15;  M3 7 um, M7 311 um
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.       M3 139 um, M7 179 um

The rule now doubles the spacing on M6 and M7 and keeps the default width (``htree_spacing_factor``
in the top's settings). The tree's wires thus have the resistance of release 1.0's tree, whose rule was
never in force. ``route_clock_fixed`` also stopped the stage when an ``htree_*`` net had a piece longer
than 1 um below M6 after its detailed route, since the router may leave the guides to clear a violation.
On build19's database that test named the four M3 pieces above, and it passed on the probe below. The
stage now applies the check's own rule in its place (the last section).

The clock tree stage was run again from build19's ``5_1_scan.odb`` with these changes (4 threads, the
lane views of build19). Its placement, reports and timing are the same as build19's, and the clock
path's detailed route ended after two iterations with no violation (2 in the first, a V6 cut spacing
and an M7 spacing). The routed length is 832 um as before: M2 6, M3 8, M4 7, M5 9, M6 489 and
M7 311 um. The check on the two databases (lengths in um, tap nets left out, each of them under 0.5 um
on M2 to M5 at its pins):

.. list-table::
   :header-rows: 1

   * - net
     - build19 M3 / M6 / M7
     - outside
     - probe M3 / M6 / M7
     - outside
   * - ``htree_trunk_low``
     - 76.50 / 0.00 / 0.00
     - 76.06 FAIL
     - 0.61 / 0.19 / 75.84
     - 0
   * - ``htree_trunk_high``
     - 0.44 / 0.18 / 76.48
     - 0
     - 0.39 / 0.14 / 76.54
     - 0
   * - ``htree_level_1``
     - 0.20 / 243.41 / 5.44
     - 0
     - 0.20 / 243.46 / 5.44
     - 0
   * - ``htree_level_2_0``
     - 0.17 / 121.44 / 1.47
     - 0
     - 0.17 / 121.44 / 1.47
     - 0
   * - ``htree_level_2_1``
     - 0.05 / 121.73 / 0.00
     - 0
     - 0.05 / 121.73 / 0.00
     - 0
   * - ``htree_level_3_0``
     - 0.05 / 0.62 / 37.63
     - 0
     - 0.05 / 0.62 / 37.63
     - 0
   * - ``htree_level_3_1``
     - 37.62 / 0.00 / 0.00
     - 37.08 FAIL
     - 0.40 / 0.21 / 37.44
     - 0
   * - ``htree_level_3_2``
     - 0.65 / 0.27 / 36.99
     - 0
     - 0.65 / 0.27 / 36.99
     - 0
   * - ``htree_level_3_3``
     - 18.77 / 0.07 / 18.88
     - 18.18 FAIL
     - 0.42 / 0.36 / 37.63
     - 0

.. code-block:: text

   PASS: 17 nets, 0 failing                                         (probe on build19's 5_1_scan.odb)

The tap arrivals before any trim, from the stage's report (placement's wire estimate, before the
clock path is routed, the same in both runs):

.. code-block:: text

   slow: tap arrivals u_lane0 258.3, u_lane1 258.0, u_lane2 257.8, u_lane3 257.5, u_lane4 257.5, u_lane5 257.8, u_lane6 258.0, u_lane7 258.3 ps, spread 0.8 ps
   fast: tap arrivals u_lane0 163.8, u_lane1 163.5, u_lane2 163.3, u_lane3 163.1, u_lane4 163.1, u_lane5 163.4, u_lane6 163.5, u_lane7 163.8 ps, spread 0.7 ps

The global route stage of build19 stopped at its antenna check on the fixed tree:

.. code-block:: text

   [ERROR ANT-0016] Cannot create wire for net htree_level_3_2.

The antenna checker builds a wire from the guides of every net that it does not take as detailed
routed, and it takes a net so only when the net's wire type is ``ROUTED``. A net whose wire the clock
tree stage fixed has one already, and the checker cannot create another. A change to
``flow/global_route.tcl`` detaches the fixed wires before ``repair_antennas`` and ``check_antennas``
and attaches them again after (not yet in the flow). With it the stage ran on the probe's
``5_2_cts.odb``: overflow 0 on every layer, 560,654 um of global route on 53,179 nets (561,029 um on
build19), no error, 0 antenna violations, setup +10.2 ps at SS and hold +5.8 ps at FF on the global
routes. The guide check reports the 17 tree nets as fixed routes, and on ``6_1_global_route.odb`` the
check above passes with the same lengths, the tree's 25 cells unchanged.

Not run
-------

At the time of this section the full detailed route around the fixed tree had not been run, so neither
had the check on a routed top (``build22p`` has since run both; see the last section). Whether the other nets route cleanly around the tree is not shown,
and neither is the routed tree's effect on timing. The tap arrivals above come from placement's wire
estimate. They were not taken on the routed and extracted tree, and the ECO's clock trim was not run on
them. The global route stage's change is tested only in the probe above. The probe on ``top-rtl-16``
above was routed without the rule.

Fence below the tree (build21 probe)
------------------------------------

``build21``'s tree stage (commit ``e0e3f7a``, from an empty build) routed the clock path on M6 and M7
but for two track changes made on M5 away from any pin, where a jog on M7 was as short:

.. code-block:: text

   FAIL htree_level_1: 0.45 um off M6/M7 outside the pins' via stacks, longest 0.32 um on M5 at (134.56, 165.33) to (134.56, 165.65) um
   FAIL htree_level_2_0: 0.26 um off M6/M7 outside the pins' via stacks, longest 0.13 um on M5 at (62.75, 152.78) to (62.75, 152.91) um

``route_clock_fixed`` now closes the layers below the tree's (M2 to M5) under the ``htree_*`` nets'
M6 and M7 guides while it routes the clock path, with a window of the check's 0.5 um about each pin of
the clock path left open, and removes the obstructions afterwards (``fence_below_tree`` in
``flow/cts_dmp_top.tcl``). The via stacks at the pins are then the router's only way down.

The probe destroyed the 26 clock-path wires of ``build21``'s ``5_2_cts.odb`` and ran the new
``route_clock_fixed`` on it (6 threads): 67 fenced boxes on M2 to M5, 63 pin windows, no violation
after the clock path's detailed route.

A fault in the check
--------------------

The check's loop over a net's pieces used the global name ``piece``, which is also the name of the
piece-length limit, so the limit compared a number with a list as strings and never held: the check
read only the reach from a pin. The limit now has a name of its own (``piece_limit``). A piece that
joins the stacks of two of the net's pins counts as theirs when both its ends lie within their reach
and it is no longer than two stack pieces (1 um). The probe's only such piece joins
``local_root_3``'s input to ``htree_column_3``'s output, 0.32 um apart, by 0.54 um of M3.

.. list-table:: the corrected check
   :header-rows: 1

   * - database
     - result
   * - ``build21``'s ``5_2_cts.odb``
     - FAIL, 3 nets: the two M5 jogs above and 0.58 um of M2 on ``htree_level_3_2`` at (301.51, 156.82)
       to (302.08, 156.82) um, which the old check passed
   * - the fenced probe
     - PASS, 17 nets
   * - the fenced probe with ``tests/cases/htree_wire_on_m4.tcl``
     - FAIL, ``htree_level_1``, 20.00 um on M4

The probe's wire by layer (um):

.. code-block:: text

   htree_level_1     M3 0.17  M4 0.56  M5 0.14  M6 243.22  M7 11.65
   htree_level_2_0   M3 0.08  M4 0.46  M5 0.01  M6 121.44  M7  0.00
   htree_level_2_1   M3 0.08  M4 0.34  M5 0.01  M6 121.49  M7  0.00
   htree_level_3_3   M2 0.32  M3 0.60  M4 0.02  M5 0.08  M6 0.11  M7 37.50
   htree_trunk_low   M3 0.61  M4 0.13  M5 0.05  M6 0.19  M7 75.84

On ``build22``'s tree stage (commit ``7e24fc0``) the check failed on one piece: 0.58 um of M2 on
``htree_level_3_2`` from (301.51, 156.82) to (302.08, 156.82) um, which runs along the 0.86-um output
pin of ``htree_column_2`` (301.52 to 302.38 um). The same piece is the third failure of ``build21``
above. The limit is therefore taken on the part of a piece beyond the pin's shape. With that rule the
check passes on ``build22``'s ``5_2_cts.odb`` and on the fenced probe (17 of 17 nets), and still fails
on ``build21``'s two M5 jogs. Both rules were set after the pieces that they admit had been seen; each
admitted piece lies on or between the pins of its net.

A second case, ``tests/cases/htree_piece_beyond_pin.tcl``, lays 0.9 um of M4 across the input pin of
``htree_tap_u_lane5``, within the pin's reach but 0.84 um beyond its shape. The check fails it on
the fenced probe (``htree_level_3_2``, 0.90 um on M4), and ``make check-htree-layers-case`` runs both
cases.

The first full route (build22p)
-------------------------------

``build22p`` (commit ``7e24fc0``, 21 initial placement rounds) routed the whole top around the fixed
tree: 8 iterations to no violation, and the check passes on its ``6_2_route.odb`` with the tree's wires
as fixed. The tree was not balanced, though: its clock route had cleared its first 33 violations by
runs on M7 (81.5 um on ``htree_level_1``, 50.6 um on ``htree_level_2_0``, 1.9 um on
``htree_level_2_1``), and the ECO read the taps 33.0 ps apart at SS and 28.9 ps at FF before its trim.
The figures and the open items are in ``runs/build22.rst``.

One net's windows in each pass (build27)
----------------------------------------

On ``build26`` the check failed on one piece that the tree stage had passed:

.. code-block:: text

   FAIL htree_level_1: 0.13 um off M6/M7 outside the pins' via stacks, longest 0.13 um on M5 at (179.53, 156.75) to (179.53, 156.88) um

The fence left a window of 0.45 um about every pin of the clock path open to every net, and
``htree_level_1``, which runs along the spine over the column nodes 1 and 2, moved down one M6 track
inside the window of ``htree_column_1/A``, a pin of ``htree_level_2_0``. The stage's own test of its
routes let pieces up to 1 um pass, and the check counts only a net's own pins.

The stage now routes the clock path in passes (``route_passes`` in ``flow/clock_routes_dmp_top.tcl``).
A fenced net whose guides on M6 and M7 cross the window of another net's pin, on a cell that it does
not connect, is routed in a pass before that net, with that window closed; nets that cross each
other's windows both ways share a pass. Each pass opens the windows of its own nets and of those
already routed, keeps the routed nets fixed, and must meet this check's rule (``flow/htree_stack.tcl``,
which the check and the stage share) before its wires are fixed.

The detailed router reads a block's obstructions only at its first run in a process: later runs
update instances and nets, not obstructions. On the first clean run of the passes (commit ``2214036``)
the second pass therefore still saw the first pass's fence, which closed the window of
``htree_column_1/A``, and ``htree_level_2_0`` ended its 16 iterations with 29 shorts and spacing
violations there against the obstructions, on M2 to M5 at (179.36 to 179.50, 156.75 to 156.88) um.
Each pass now runs in an OpenROAD process of its own (``flow/clock_route_pass.tcl``) from the
database that the pass before it wrote, and the stage copies the routed wires back by name and applies
the rule to the copies.

On ``build27`` (commit ``b63573c``) the order and the passes were:

.. code-block:: text

   clock route order: htree_level_2_0 crosses a pin window of htree_level_3_1
   clock route order: htree_level_1 crosses a pin window of htree_level_2_0
   clock route order: htree_level_1 crosses a pin window of htree_level_3_1
   clock route order: htree_level_2_1 crosses a pin window of htree_level_3_2
   clock route order: htree_level_2_1 crosses a pin window of htree_level_3_3
   pass 1: 14 nets (clk, the trunk, htree_level_1, htree_level_2_1, htree_level_3_0, the eight tap nets); 33 windows; 0 violations
   pass 2: htree_level_2_0, htree_level_3_2, htree_level_3_3; 44 windows; 12 violations, then 0
   pass 3: htree_level_3_1; 48 windows; 2 violations, then 0

The check on the stage's ``5_2_cts.odb`` (lengths in um):

.. code-block:: text

   htree_level_1      M3 0.09  M4 0.07  M5 0.04  M6 243.74  M7 52.74   outside 0.00  ok
   htree_level_2_0    M3 0.40  M4 0.14  M5 0.04  M6 121.84  M7  5.50   outside 0.00  ok
   htree_level_2_1    M3 0.38  M4 0.26  M5 0.08  M6 121.83  M7 11.20   outside 0.00  ok
   PASS: 17 nets, 0 failing

``htree_level_1`` has 52.74 um on M7 (5.44 um on build19's probe above), in 18 upright runs of 0.58
to 6.14 um between its M6 runs, which lie from the spine's line at y = 156.7 um up to y = 173.3 um:
about 19 um of these runs lie west of the centre buffer and 33 um east of it. Over column node 1 the
net rises on M7 at x = 178.13 um, 1.3 um west of the node, from y = 156.75 to 161.62 um. Whether its
guides took the same course was not read.

On ``build27``'s ``6_final.odb`` the check fails on one net that passed on the stage's database:

.. code-block:: text

   htree_level_3_0   M2 0.13  M3 0.42  M4 0.24  M5 1.14  M6 4.13  M7 37.12   outside 0.45  FAIL
   FAIL htree_level_3_0: 0.45 um off M6/M7 outside the pins' via stacks, longest 0.45 um on M5 at (57.85, 171.28) to (57.85, 171.73) um
   FAIL: 17 nets, 1 failing

On ``5_2_cts.odb`` the same net had M2 0.04, M3 0.19, M4 0.50, M5 0.06, M6 4.09 and M7 37.63 um, so a
stage after the tree stage changed its fixed wire. Which one was not read before this record was written.

Cells on the fixed wires held in place (build28)
------------------------------------------------

The check, run on each of ``build27``'s stage databases, passed on ``5_2_cts.odb`` and found
``htree_level_3_0`` without any routed wire on ``6_1_global_route.odb``; from ``6_2_route.odb`` on it
failed as above, on the wire that the detailed router had made anew. Two of the net's loads, the delay
buffers ``local_delay_ingress_0`` and ``local_delay_0_0``, were placed rather than fixed, and the
global route stage's legalization had put them from MY and R180 back into R0 and MX, off the ends of
the fixed wire. The tree stage now sets every placed cell with a pin on the clock path's nets firm once
the wires are fixed (two cells on ``build28``). On ``build28`` (commit ``4ecd6c8``) the check passes on
``6_1_global_route.odb`` and on ``6_final.odb``, with the tree stage's lengths:

.. code-block:: text

   htree_level_3_0   M2 0.04  M3 0.19  M4 0.50  M5 0.06  M6 4.09  M7 37.63   outside 0.00  ok
   PASS: 17 nets, 0 failing

