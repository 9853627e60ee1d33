Top level: global placement stopped at overflow 0.15 (top-rtl-17)
=================================================================

``top-rtl-17`` is the top built with the two flow changes that the records of the global placement's
spread (``top_gpl_jump.rst``) and of the timing correlation (``timing_correlation.rst``) propose. They
are on the branch ``gpl-overflow`` and not in release 1.0:

- ``ce00769``: ``flow/place_global.tcl`` passes ``-overflow $place_overflow`` where the settings give it,
  and the top's settings give 0.15. The lane has no such setting, so its placement reran and wrote the
  same database, and no later stage of the lane reran;
- ``aff3202``: the ECO's ``eco_setup_margin_ps`` goes from 1 to 3 ps.

The build started from copies of ``top-rtl-16``'s and ``lane-rtl-17``'s databases with ``make top
THREADS=8`` at niceness 10, beside the release run ``make-signoff-4b891ac``, and reran the top from
global placement on. Global placement stopped at iteration 350 (overflow 0.148, HPWL 374,782 um), as in
the probe of ``top_gpl_jump.rst``.

Results
-------

The spine's cells stay in their clusters, and every stage after placement comes out better. The
global route is 12% shorter, hold repair at global route inserts 666 buffers where ``top-rtl-16``'s
inserted 3,132, and the top's hold buffers fall under 10% of its cell area. The H-tree's tap arrivals
and the registers' window come out inside the targets before the ECO's clock trim, which made no swap.

.. list-table:: ``top-rtl-16`` against ``top-rtl-17`` (the flow's own reports)
   :header-rows: 1

   * - figure
     - ``top-rtl-16``
     - ``top-rtl-17``
   * - HPWL after legalization
     - 443,043 um
     - 380,030 um
   * - wire length at global route
     - 638,604 um
     - 559,843 um
   * - hold buffers inserted at global route
     - 2,927 and 205
     - 448 and 218
   * - the top's hold buffers, final
     - 12,022, 876.8 um2, 10.9% of cell area
     - 9,804, 715.6 um2, 9.1% of cell area
   * - the top's cells (LVT, RVT, SLVT)
     - 56,873 (31.9%, 54.7%, 13.4%)
     - 54,423 (33.3%, 54.1%, 12.6%)
   * - detailed route
     - 5 iterations, 104 min (16,225 to 0)
     - 7 iterations, 131 min beside the release run (16,376 to 0)
   * - register window and tap spread before the clock trim, ECO's measure at SS
     - 105.2 ps, 20.7 ps (FF 18.6 ps)
     - 71.6 ps, 9.3 ps (FF 8.0 ps)
   * - clock trim swaps
     - 7
     - none
   * - final stage, setup at SS and hold at FF
     - +4.4 ps, +1.8 ps
     - +3.1 ps, +5.3 ps

After the clock tree, the means of the top's register columns at SS lay between 446.5 and 460.7 ps
in ``top-rtl-16`` and between 426.5 and 450.4 ps in ``top-rtl-17``, against the lanes' 448.5 and
448.4 ps. The stage added no delay buffer to any column in either run.

Sign-off
--------

``signoff run signoff/dmp_top.toml -j 4 --record`` ran from a worktree of the branch, where the lock is
not applicable, from 11:29 beside the release run. When this record was written it had passed 24 checks
and failed none, among them slack, corners, electrical, LVS, IR, routing, equivalence and the gate-level
runs. Mutants, DRC, goals and record had not finished, so ``top-rtl-17`` is not signed off. Sign-off's
slack, against ``top-rtl-16``'s in the release run:

.. list-table:: Sign-off's worst slack, mode func
   :header-rows: 1

   * - check
     - ``top-rtl-16``
     - ``top-rtl-17``
   * - setup at SS
     - +4.0 ps (``eq_i[26]``)
     - +5.2 ps (``u_ingress.capture[209]_reg/D``)
   * - hold at SS
     - +7.6 ps
     - +17.6 ps
   * - hold at FF
     - +1.2 ps (``eq_sinr[36]``)
     - +5.3 ps (``r1_slot[45]_reg/D``)

Not run
-------

The flat timing over both levels, the target checks (skew, tap spread and hold-buffer share over
both levels) and scan shift were not run on ``top-rtl-17``, so its skew over both levels is known only
from the ECO's measure above. ``top-rtl-16``'s flat figure was 6.0 ps above that measure after the
trim (92.1 against 86.1 ps).
