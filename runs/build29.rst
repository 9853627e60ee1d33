build29: the ECO's reroute on a routed database
===============================================

The top's sign-off of ``build28`` (``runs/build28.rst``) failed on one slew, ``wire12372/A`` at
339.7 ps at SS against 320 ps, which the ECO stage of ``4ecd6c8`` could not mend with a threshold swap.
Commit ``ad7b616`` lets the ECO stage resize such a driver, and ``flow/eco_apply.tcl`` then routes the
routed database again. Issue 46 reports a clean ``make signoff`` of ``ad7b616`` on an 8-core machine:
the top's ECO chose the right cell (``place10083`` BUFx3 SL to BUFx6f SL, 308.8 ps by its own
estimate), but its detailed route stood at 809, 802 and 802 violations after its first three
iterations, all with a clock net's wire as one side, and was stopped with no ``6_4_eco.odb``; on the
lane, the same route with the ECO's limit lowered stopped with DRT-1231. This record holds the runs
that found the cause and tested the mend. Every run named here ran on this machine at the thread
count given; none of them is a release run.

Builds
------

``build29`` is ``make dmp_top-fill THREADS=12`` from an empty build folder on main at ``ad7b616``,
started at 13:19 UTC. Its lane ran the flow of ``ad7b616``: detailed route in 9 iterations to 0
(5,083, 1,124, 831, 103, 39, 17, 9, 9, 0), and the ECO made three threshold swaps and resized nothing
(``channel0_buffer_14``, ``place1056`` and ``place1179`` to SL, for SRAM 0's ``wd_in`` pins at 318.3,
317.3 and 313.4 ps), as issue 46 reports. The root rule change below went into ``flow/cts.tcl`` before
the top reached its tree stage, so the top ran it from that stage on (its log: "tree root rules: 177,
at the layers' own spacing below M6"). The top was stopped in its tree stage at 16:35 UTC to free the cores
for the case below: no figure of the top comes from it.

``build29-lane`` is ``build29``'s lane up to its scan stage, in a build folder of its own, rerun from
its tree stage with the root rule change (``make dmp_lane-fill THREADS=12``; log "tree root rules: 35,
at the layers' own spacing below M4"). Global route was unchanged (no overflow, 154,683 um, as on
``build29``), and detailed route took 8 iterations to 0 (4,588, 919, 712, 79, 8, 1, 1, 0) in 43 min.

Both ran beside each other and beside the probes below, so their times are longer than on an idle
machine.

Cause
-----

The tree builder gives the root nets of each tree (the clock source net and ``clknet_0_*``) a rule of
its own. On ``build29``'s lane tree database there are 35 such rules, ``CTS_NDR_0`` to ``CTS_NDR_34``,
each with the default width and twice the layer's spacing on every layer: 36 nm on M1 to M3, 48 nm on
M4 and M5, 64 nm on M6 and M7. Below the clock layers such a net has only the via stacks down to its
pins, and the router leaves them closer than that to the M1 and M2 rails. The detailed route stage
reports no violation for them, but a later ``detailed_route`` that loads the routed database reads
each one as a spacing violation and does not mend it, and its repairs around them rip up nets that
were not touched. The runs:

.. list-table::
   :header-rows: 1

   * - run (probe script in the build folder, not committed)
     - violations after the first iteration
   * - ``build29``'s lane ``6_2_route.odb`` routed again with nothing changed, 4 threads
     - 160 at 50% of the first iteration, where it was stopped
   * - the same, with the ``CTS_NDR_*`` rules at the layers' own spacing on M1 and M2 in that
       session, 6 threads
     - 0 (12 min)
   * - ``build29-lane``'s ``6_3_fill.odb``, fillers removed, routed again with nothing changed,
       4 threads
     - 0 (20 min)

Issue 46's top run shows the same: 802 violations with nothing changed, 298 of them M1 spacing and 503
M2 spacing, most on ``clknet_0_*`` nets against VDD or VSS.

A second source is the ECO's own change. A resized cell is wider and the legalizer may move it (up to
3.0 um in the case below), and the wires of other nets that pass over its new place on M1 and M2 then
meet its pins. On ``build29-lane`` with the rule change but ``ad7b616``'s ``flow/eco_apply.tcl``, the
case below stood at 328 violations after its first iteration, where ``build29``'s lane without the
rule change stood at 585.

Mend
----

``flow/cts.tcl`` sets each ``CTS_NDR_*`` rule to the layer's own spacing below the level's clock
layers (M1 to M3 in the lane, M1 to M5 at the top) and keeps twice the spacing on the clock layers.
``flow/eco_apply.tcl`` routes again, besides the nets on the changed cells' pins, every net whose wire
has a segment on M1 or M2, or a via to either, within one M2 pitch of a changed cell's new outline.

The case
--------

``make eco-reroute-case`` copies the lane's ``6_3_fill.odb``, runs ``flow/eco.tcl`` and
``flow/eco_apply.tcl`` on it with the lane's settings and the ECO's slew limit at 280 ps
(``tests/cases/eco_slew_limit_low.tcl``), and passes when at least one cell was resized, the route
left no violation and ``6_4_eco.odb`` was written. On both lanes ``flow/eco.tcl`` resized the same
seven drivers of SRAM 0's ``wd_in`` pins: ``place1056`` and ``place1179`` BUFx5 SL to BUFx24 SL,
``place1218`` BUFx5 SL to BUFx12 SL, ``channel0_buffer_14`` BUFx4 SL to BUFx8 SL, and ``place1065``,
``place1167`` and ``place1044`` BUFx5 SL to BUFx8 SL, bringing the pins from 288 to 310 ps to 271 to
279 ps. Legalization moved them by 3.0 um at most.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - before the mend: ``build29``'s lane, the flow of ``ad7b616``, ``THREADS=3``
     - FAIL: 585 and 334 violations after the first two iterations (30 min each), then
       ``[ERROR DRT-1231] Pin u_pwl.g_axis[0].level_third[54]_reg/SE does not have access point`` in
       the third, so ``flow/eco_apply.tcl`` stopped with no ``6_4_eco.odb``; the same pin as in issue 46
   * - the rule change alone: ``build29-lane``, ``ad7b616``'s ``flow/eco_apply.tcl``, ``THREADS=6``
     - 328 violations after the first iteration; stopped in the second to free the cores for the next
       run
   * - after the mend: ``build29-lane``, the new ``flow/eco_apply.tcl``, ``THREADS=6``
     - PASS: the nets on the resized cells' pins and 37 nets over their new places, 51 in all, routed
       again; 534, 14, 8, 1, 1 and 0 violations after the route's six iterations (33 min); no route
       repair round; ``6_4_eco.odb`` written
   * - after the mend, with the scripts as committed (the slew report and the swaps each read in one
       procedure, no other change), ``THREADS=12``
     - PASS, the same seven resizes and swaps list as the run before, 51 nets, the same six counts of
       violations (16 min of route); the case took 21 minutes in all

What this does not show
-----------------------

- No top ran the mend to its ECO. Whether the top's ECO now routes ``place10083``'s resize to no
  violation, and whether ``wire12372/A`` or another pin is over the limit on the new layout, is for
  the clean ``make signoff`` of the mend's commit.
- The ECO's resize takes only buffers and inverters; a NAND2 or other gate driving a pin over the limit
  keeps its size. A probe on 30 December 2026 on the lane with the limit at 285 ps left such
  drivers over it.
- The global route stage's legalization returns every mirrored cell to its row's orientation
  (``runs/build28.rst``); unchanged.
- A ``make signoff`` with the top's resize is longer than ``build28``'s: the ECO's route works over the
  whole top for at least one iteration (37 minutes on the 8-core machine of issue 46), and
  ``own-checks`` now includes this case (21 minutes at 12 threads here).
