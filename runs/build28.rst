build28: the cells on the clock path's fixed wires held in place
==================================================================

``build28`` is the build of commit ``4ecd6c8``. It ran ``make lane top THREADS=12`` in the build
folder of ``build27`` (``runs/build27.rst``), in which every stage of both levels had run at 12
threads from an empty build with the flow of ``b63573c``. Commit ``4ecd6c8`` changes only
``flow/clock_routes_dmp_top.tcl``, an input of the top's tree stage, and the specification, so the
stamps kept the lane and the top up to its scan stage, and the top reran from its tree stage on.
Sign-off, the own checks and the hand-off views then ran on the same checkout at ``4ecd6c8``. It is
not a release run.

Cause and fix
-------------

On ``build27`` the routed-layer check of the clock path passed on ``5_2_cts.odb`` and failed on
``6_final.odb`` on ``htree_level_3_0`` (0.45 um of M5). The check, run on each of that build's stage
databases, passed on ``5_2_cts.odb``, found ``htree_level_3_0`` without any routed wire on
``6_1_global_route.odb``, and failed the same way on ``6_2_route.odb``, ``6_3_fill.odb``,
``6_4_eco.odb`` and ``6_final.odb``. Two loads of that net, the delay buffers
``local_delay_ingress_0`` and ``local_delay_0_0``, were placed rather than fixed, in the orientations
MY and R180 that the flow's mirroring gave them before the clock route; on ``6_1_global_route.odb``
they stood at the same places in R0 and MX, so the pins no longer met the wire's ends. A probe read
``build27``'s ``5_2_cts.odb`` and ran ``detailed_placement -max_displacement {60 60}``, as the global
route stage does: both cells went to R0 and MX; with them set firm first, both kept MY and R180 and the
net kept its wire.

The tree stage now sets every placed cell with a pin on the clock path's nets firm once the routed
wires are copied back and checked (``route_clock_fixed`` in ``flow/clock_routes_dmp_top.tcl``). On
``build28`` its log reads::

   clock route cells held: 2 placed cells on the clock path's nets set firm
   clock routes fixed: 18 nets

Figures
-------

Read from the build's reports and logs and from the runs named; each against ``build27``'s.

.. list-table::
   :header-rows: 1

   * - figure
     - ``build27``
     - ``build28``
   * - tree stage: passes of the clock route
     - three, 0 violations at the end of each
     - the same three passes, 0 violations at the end of each
   * - routed-layer check on ``5_2_cts.odb`` / ``6_1_global_route.odb``
     - PASS / FAIL, ``htree_level_3_0`` has no routed wire
     - not run / PASS, 17 of 17 nets
   * - global route: overflow, setup at SS, hold at FF
     - 0, +9.5 ps, +4.2 ps
     - 0, +9.6 ps, +4.2 ps
   * - hold buffers at the top
     - 8,880, 8.3%
     - 8,878, 8.3%
   * - detailed route
     - 7 iterations to 0 in 1 h 40 min
     - 7 iterations to 0 in 1 h 54 min (16,222, 1,745, 1,243, 64, 1, 1, 0), peak 17.0 GB
   * - ECO: tap spread at SS and FF before trim, swaps
     - 5.4 and 4.6 ps, 27 swaps, no trim swap
     - 6.9 and 5.9 ps, 24 swaps, no trim swap
   * - flow's final report: setup at SS, hold at FF
     - +3.0 ps, +3.3 ps
     - +3.0 ps, +3.4 ps
   * - routed-layer check on ``6_final.odb``
     - FAIL, ``htree_level_3_0`` 0.45 um of M5
     - PASS, 17 of 17 nets
   * - flat timing, ``func``: setup at SS, hold at FF
     - not recorded
     - +4.9 ps, +4.0 ps
   * - equalizer inputs, flat: setup at SS, hold at FF
     - not recorded
     - 21.3 ps, 6.7 ps
   * - clock insertion and skew over both levels at SS
     - not recorded
     - 488.2 ps, 68.3 ps
   * - tap spread, own check, extracted parasitics
     - not recorded
     - 7.3 ps at SS, 6.3 ps at FF
   * - SLVT share; hold buffers over both levels
     - not recorded
     - 7.9% of 177,889 cells; 9.4% (top 8.3%, each lane 9.96%)
   * - ``signoff`` lane, with the lock compared
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed (``--record``; the lane's figures in ``runs/signoff.csv`` unchanged)
   * - ``signoff`` top, with the lock compared
     - SIGNOFF PASS, 29 passed
     - failed in its electrical group: ``wire12372/A`` 0.3397 ns at SS (at most 0.32), below

``make -k -j 3 own-checks THREADS=3`` ended with exit 0. Its log's FAIL lines and the one error of
``handoff_sdc_check`` come from the case targets, each of which must fail and did
(``check-targets-case``, ``scan-shift-case``, ``flat-timing-case``, ``flat-timing-eq-case``,
``check-htree-layers-case``, ``port-budgets-case``, ``views-sdc-case`` and the others that
``own-checks`` names in the Makefile). The same holds for ``build27``'s log, whose only failing
target was ``check-htree-layers``. ``make views THREADS=3`` was stopped before it finished, once the top's sign-off had failed.

The slew miss
-------------

The top's sign-off of ``build28`` failed in its electrical group, on one pin, in both modes::

   fail slew/func/SS: 1 pins over; worst wire12372/A 0.3397 ns (at most 0.32)

and 0.3215 ns at TT. The run was stopped once this group had failed, so its other groups were not
read. ``wire12372`` is a BUFx16f repeater at (115.2, 67.2) um; its input net comes from
``place10083``, a BUFx3 at (9.8, 137.7) um behind ``u_lane7``'s ring output ``ring_out_data[6]``,
about 175 um away. The ECO stage's slew step could only make a driver one threshold flavour faster:
it swapped ``place10083`` from BUFx3 L to SL (351.5 to 339.7 ps at SS), found no faster flavour in its
next round and left the pin over both its own 310 ps and sign-off's 320 ps, listed in
``6_4_eco_electrical.txt`` and ``6_final_electrical.txt``. ``build27``'s top had no such pin; the
firm cells changed the tree stage's result, and every stage after it worked on another placement.
Its mend is design review F20 (``runs/build29.rst``).

Noticed and left alone
----------------------

The probe's counts show that the global route stage's legalization puts every mirrored cell back in
its row's orientation: ``build27``'s ``5_2_cts.odb`` had 8,222 placed cells in MY and 8,201 in R180,
its ``6_1_global_route.odb`` none. The wire length that ``mirror_cells`` gains at placement and in the
tree stage is thus given up before routing. It is listed, not changed.
