Top level: the spread at the end of global placement (top-rtl-15)
=================================================================

The top's global placement of ``top-rtl-15``, which ``top-rtl-16`` keeps, ended with its HPWL up from
375,116 to 441,618 um in the last nine Nesterov iterations, and the spine's cells spread evenly where
``top-rtl-14b``'s had stayed in clusters (``runs/top_rtl_15.rst``). The stage was run again on
``top-rtl-16``'s power-grid database at 4 threads. It gave a database byte for byte equal to the
build's at 8 threads, twice, so the spread repeats and every probe below starts from the same state.

Cause
-----

The spread is a real move of the cells. The last row of the table is printed by gpl's convergence
check from the same sum over the nets' pin boxes as every other row (OpenROAD's global placer,
``NesterovBase::checkConvergence`` and ``NesterovBase::updateNextIter``), only without the change
column. ``top-rtl-14``'s log prints its iteration 380 twice, as an ordinary row and as the last row,
with the same HPWL. The HPWL summed from the pin positions in the written database is 441,594 um for
``top-rtl-15`` (log 441,618), 372,387 um for ``top-rtl-14b`` (372,377) and 592,598 um for ``top-rtl-14``
(592,585).

Nothing in the flow acts in those iterations. The last timing-driven step comes at iteration 328 and
is followed by about 30 smooth iterations. Routability mode is off (no ``-routability_driven``, no routability
lines in the log). gpl's divergence checks did not trip, since they need the overflow 0.02 above its
minimum with 20% more HPWL, or 0.05 and 25% more than at the last printed row.

The trace points to a late instability of the Nesterov iteration. The spine and channels offer 24,386 um2
of free area to 7,005 um2 of cells, and gpl fills it with filler cells up to the target density of
0.607, about 7,800 um2 of them (the target density times the free area, less the cells). The cells then sit in clusters at about the target density with the
fillers between them. The density penalty still grows by its full factor of 1.0395 an iteration near
the end, and the gradient norm grows faster (0.41 at iteration 350, 0.88 at 359, 2.47 at 364). From
iteration 361 the overflow turns up twice and the clusters dissolve into the fillers. The overflow
then falls below 0.10 within six iterations, which ends the run with the cells spread along the whole
spine. The penalty's brake scales the HPWL change by the reference HPWL of 446,000 um, about this
design's own wire length, so a step of +3.5% lowered the factor only to 1.0383.

Whether the clusters dissolve depends on small differences in the path. ``top-rtl-14`` (43,159 cells,
the lane pins of ``top-rtl-14b``) spread after iteration 350. ``top-rtl-14b`` (39,669 cells) did not.
``top-rtl-15`` has ``top-rtl-14b``'s netlist and the lane abstract of ``lane-rtl-17``, whose signal
pin shapes reach a median 1.0 um into the lane (up to 6.0 um) instead of 0.8 um, with 40 of 283 pins
at another place along the edge. Its HPWL at iteration 0 was 0.03% above ``top-rtl-14b``'s, and it spread.
``top-rtl-14c``'s run placed the staging cells in groups and stopped at its second timing-driven step
(``RSZ-2008``), so it has no end to compare.

Evidence
--------

The logs near the end, then a per-iteration trace of the repeated run (``set_debug_level GPL
updateNextIter 1``):

.. code-block:: text

   top-rtl-15     350 |   0.1483 |  3.747817e+05 |   -0.50% |  8.85e-06 |
                  360 |   0.1258 |  3.751156e+05 |   +0.09% |  1.30e-05 |
                  369 |   0.0972 |  4.416177e+05 |          |  1.91e-05 |
   top-rtl-14     350 |   0.1351 |  3.993903e+05 |   -0.10% |  9.57e-06 |
                  360 |   0.1606 |  4.335327e+05 |   +8.55% |  1.41e-05 |
                  370 |   0.1102 |  5.447889e+05 |  +25.66% |  2.05e-05 |
                  380 |   0.0924 |  5.925854e+05 |   +8.77% |  3.01e-05 |
                  380 |   0.0924 |  5.925854e+05 |          |  3.13e-05 |
   top-rtl-14b    360 |   0.1281 |  3.726040e+05 |   -0.10% |  1.32e-05 |
                  370 |   0.1099 |  3.724254e+05 |   -0.05% |  1.95e-05 |
                  376 |   0.0998 |  3.723768e+05 |          |  2.55e-05 |

   iteration  overflow  HPWL (um)  change   penalty factor  gradient norm
   359        0.1281    374,593    +0.04%   1.0395          0.876
   360        0.1258    375,116    +0.14%   1.0394          0.850
   361        0.1275    375,776    +0.18%   1.0394          1.128
   362        0.1259    382,366    +1.75%   1.0389          1.124
   363        0.1320    390,965    +2.25%   1.0387          1.823
   364        0.1266    404,513    +3.47%   1.0383          2.472
   366        0.1098    422,483    +1.91%   1.0388          2.501
   369        0.0972    441,618    +1.14%   1.0391          2.337

The same run stopped at overflow 0.1285 (iteration 359) has the same netlist as the finished run, so
the two databases compare cell by cell. From iteration 359 to 369 the HPWL grew by 67,011 um (17.9%).
Half of the 40,902 cells moved more than 5 um (median 5.2 um, 99th percentile 41.9 um, most 61.9 um).
The extra wire lies on 32,369 nets that grew (+83,881 um) against 9,809 that shrank (-16,870 um), and
the 100 most grown nets carry only 4,540 um of it, so it is a spread of the whole spine and not a few
long nets. The timing-driven buffers moved little more than the other cells (median 6.7 against
4.8 um). Cells on lane nets moved most (median 10.6 um), and by unit the staging of lanes 1, 2, 5 and
6 (median 13 to 21 um, against 1.8 to 5.1 um for the other lanes' staging).

.. list-table:: Where the extra HPWL lies, iteration 359 to 369 (``top-rtl-15``'s netlist)
   :header-rows: 1

   * - nets
     - count
     - HPWL change
   * - inside the top
     - 35,827
     - +38,906 um
   * - inside the top, driven by a timing-driven buffer
     - 3,813
     - +12,446 um
   * - to a lane pin
     - 1,358
     - +11,975 um
   * - to a lane pin, driven by a timing-driven buffer
     - 537
     - +3,087 um
   * - to a port
     - 819
     - +596 um

On 2-um tiles of the spine, 29.1% were empty at iteration 359 and 14.4% at 369 (``top-rtl-14b`` 30.9%,
``top-rtl-14`` 11.3%). The cells in the channels fell from 509 to 77.

Probes
------

Each probe is the stage with one changed argument on the same database, at 4 threads. The timing
figures are the stage's own summary (placement parasitics, SS).

.. list-table:: Global placement
   :header-rows: 1

   * - run
     - last iteration
     - overflow
     - HPWL
     - WNS
     - TNS
     - failing endpoints
   * - ``top-rtl-15`` as built, and repeated
     - 369
     - 0.0972
     - 441,618 um
     - -230.4 ps
     - -38,043.6 ps
     - 827
   * - stopped at overflow 0.1285
     - 359
     - 0.1281
     - 374,593 um
     - -192.4 ps
     - -10,531.9 ps
     - 470
   * - ``-overflow 0.15``
     - 350
     - 0.1483
     - 374,782 um
     - -190.4 ps
     - -8,015.2 ps
     - 415
   * - ``-timing_driven_net_reweight_overflow 64`` (no step at overflow 0.19)
     - 375
     - 0.0995
     - 380,899 um
     - -223.8 ps
     - -62,018.0 ps
     - 824
   * - ``top-rtl-14b``, for comparison
     - 376
     - 0.0998
     - 372,377 um
     - -194.7 ps
     - -30,329.0 ps
     - 534

Without the timing-driven step at overflow 0.19, the run kept its clusters and ended smoothly, 2.3%
above ``top-rtl-14b``. That step removed 4,717 buffers and inserted 4,351 at iteration 328, so in this
run the spread needs it. ``top-rtl-14b`` went through the same step (4,639 removed, 4,594 created) and
kept its clusters, so the step alone does not cause it, and one probe cannot separate its part from
the path's sensitivity. Without the step the placement's TNS was -62,018 ps, against -8,015 to
-38,044 ps with it, so leaving it out is not proposed.

Stopping at overflow 0.15 keeps the clusters. The flow's next stage, run on that probe, gave:

.. list-table:: Placement stage after global placement
   :header-rows: 1

   * - figure
     - ``top-rtl-15``
     - ``-overflow 0.15``
     - ``top-rtl-14b``
   * - HPWL after legalization and mirroring
     - 443,043 um
     - 380,030 um
     - 377,957 um
   * - displacement, total and largest
     - 11,761 um, 64.0 um
     - 13,170 um, 44.3 um
     - 13,001 um, 66.9 um
   * - setup WNS, TNS, failing endpoints
     - -214.6 ps, -396.3 ps, 3
     - -176.8 ps, -341.7 ps, 17
     - -210.8 ps, -352.8 ps, 3
   * - global route wire length (congestion estimate), overflow
     - 581,955 um, 0
     - 501,654 um, 0
     - 499,451 um, 0

The worst endpoints are ``scan_out[0]`` and ``scan_out[1]`` in every run. With ``-overflow 0.15`` the
other failing endpoints are ``eq_ready`` (-19.3 ps, against -8.9 ps in ``top-rtl-15``) and 14 register
inputs of ``cw_llr`` and ``d1_llr`` at -2.52 ps or better. The setup repair had left 3 failing
endpoints, so these went negative in legalization, which had more overflow to remove.

Proposed change
---------------

Stop the top's global placement at overflow 0.15 and leave the rest to legalization. In the runs that
kept their clusters (``top-rtl-14b``, the probe without the second timing-driven step), the iterations
below 0.15 shortened the wire by less than 0.2%, while both spreads began only once the overflow was
down to about 0.135. In
``flow/settings/dmp_top.tcl``, under placement:

.. code-block:: tcl

   # global placement stops at this overflow and leaves the rest to legalization. below about 0.13 the
   # spine's clusters dissolved into the filler cells in the last iterations of top-rtl-14 and top-rtl-15
   set place_overflow 0.15

In ``flow/settings/dmp_lane.tcl``, under placement, to keep the lane's placement as it is (0.1 is
gpl's default):

.. code-block:: tcl

   set place_overflow 0.1

In ``flow/place_global.tcl``:

.. code-block:: tcl

   global_placement -timing_driven -density $place_density -overflow $place_overflow

The script's hash is in the lane's stamp, so the lane's global placement would run again.

Not checked
-----------

The probes ran the stage's script with one argument added, and the cell, net and tile figures come from short Python scripts over the written databases. Those probe and analysis scripts are not in the repository. The proposed change was run through global placement and the placement stage only. The clock tree,
global route with hold repair, detailed route and sign-off were not run on it, so its effect on the
skew, the hold buffers and the final slack is unknown. Why the clusters held in ``top-rtl-14b`` and
not in ``top-rtl-15`` was not found beyond the sensitivity shown above. The spreads began after the
overflow had reached 0.126 (``top-rtl-15``) and 0.135 (``top-rtl-14``), so 0.15 is a margin and not a
bound. The lane's
placement with the new argument, a smaller ``-reference_hpwl`` (which would let the penalty's brake
act on a spread) and other target densities were not tried.
