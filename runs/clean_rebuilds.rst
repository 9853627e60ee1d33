Rebuilds from a clean checkout
==============================

Rebuilds from a clean checkout into an empty build folder checked that ``make`` reproduces the
databases of the recorded runs.

Lane of 3d53bc8 (lane-rtl-15-rebuild)
-------------------------------------

The lane was rebuilt from a clean checkout of ``3d53bc8`` into an empty build folder, as the first half of
``make signoff``, which was stopped once the lane was done. It took 37 minutes on 8 threads, detailed
routing 27 of them. Its ``6_final.def``, ``6_final.v``, Liberty views and abstract are byte for byte
those of ``lane-rtl-15``.

make signoff of b3588ff (make-signoff-b3588ff)
----------------------------------------------

``make signoff`` ran in a fresh clone of ``b3588ff`` into an empty build folder, 8 threads, started beside
``top-rtl-13`` (niceness 5, later 19). Every database it wrote up to the top's clock tree (``1_synth.v``
to ``5_2_cts.odb``), and the lane's ``6_final.odb``, Liberty views and abstract, equal the working
checkout's byte for byte (the lane's GDS differs only in its header). The top's detailed route repeated
``top-rtl-13``'s violation counts, and its ECO and final databases, netlist and swap list equal
``top-rtl-13``'s byte for byte. The whole target took 5 h 21 min (flow to 12:42, the lane's sign-off to
12:50, the top's to 13:42, the own checks to 13:50), sharing the machine throughout. The outcome
(``build/signoff/outcome.txt``):

.. code-block:: text

   flow: both levels built
   dmp_lane: SIGNOFF PASS dmp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   dmp_top: SIGNOFF FAIL dmp_top (not signed off): 25 passed; failed: lvs, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults
   own checks: FAILED, see own_checks.log

The top's failures are ``top-rtl-13``'s (``top_rtl_13.rst``): hold -1.0 ps at FF on ``eq_q[52]``, the 6
LVS opens, the stale pending rows of setup and slew, and the record check, which compared the new setup
slack (+6.24 ps) with the -59.0 ps that ``runs/signoff.csv`` held at that commit. Its DRC group, which the
stopped sign-off of ``top-rtl-13`` had not finished, passed. The own checks ran the lane's targets, their
bad case, the lane's scan shift and its bad cases (each as it should), then stopped at flat timing's FF
hold misses. The top's targets, the flat-timing bad case and the top's scan shift therefore did not run in
this target. ``make signoff`` now runs the own checks with ``make -k``, so that each runs whatever fails
before it.

.. list-table:: Clean rebuilds against the recorded runs
   :header-rows: 1

   * - rebuild
     - compared with
     - result
   * - lane of ``3d53bc8``
     - ``lane-rtl-15``
     - DEF, netlist, Liberty views and abstract equal
   * - ``make signoff`` of ``b3588ff``, lane
     - ``lane-rtl-15``
     - final database, views and abstract equal, GDS header differs, SIGNOFF PASS
   * - ``make signoff`` of ``b3588ff``, top
     - ``top-rtl-13``
     - ECO and final databases, netlist and swap list equal, SIGNOFF FAIL as ``top-rtl-13``

make signoff started on fbc9a80 (make-signoff-1e5e1a6)
------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran in a fresh clone beside the main checkout, into an empty
build folder. It was started at 02:51 on ``fbc9a80``. At 04:06, while the top was in global routing, the
clone was moved on to ``1e5e1a6``, whose changes to ``fbc9a80`` are documents, ``runs/`` and an emptied
``signoff/pending``, none of them an input of any flow stage. Both levels were built by 06:34 (3 h 43
min). The lane took 33 minutes and the top's detailed route 108, with the same violation counts as
``top-rtl-15`` after each iteration (16,225, 2,495, 1,677, 56, 0).

Every database of the top from ``1_synth.v`` to ``6_final.odb``, the swap list, ``6_final.v`` and
``6_final.def`` equal ``top-rtl-16``'s byte for byte. ``6_final.spef`` differs only in its date line.
The GDS files of both levels differ in their timestamps, and ``strmcmp`` found no difference in either.
The lane's final database, Liberty views and abstract equal ``lane-rtl-17``'s.

The lane's sign-off, the first step after the flow, passed in the clone, where the lock is compared:

.. code-block:: text

   flow: both levels built
   dmp_lane: SIGNOFF PASS dmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The session had to land while the top's sign-off was running, and the run was stopped there. The top's
sign-off, the own checks and the views of this run therefore did not finish. The same top database had
SIGNOFF PASS in its own run (``runs/top_rtl_16.rst``).

.. list-table:: Clean rebuilds against the recorded runs
   :header-rows: 1

   * - rebuild
     - compared with
     - result
   * - ``make signoff`` started on ``fbc9a80``, lane
     - ``lane-rtl-17``
     - final database, views and abstract equal, GDS equal but for timestamps (``strmcmp``), SIGNOFF PASS
   * - ``make signoff`` started on ``fbc9a80``, top
     - ``top-rtl-16``
     - every database, swap list, netlist and DEF equal, SPEF equal but for its date, GDS equal but for
       timestamps (``strmcmp``); stopped during its sign-off

make signoff of 4b891ac, release 1.0 (make-signoff-4b891ac)
-----------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran in a fresh clone of ``4b891ac`` beside the main checkout,
into an empty build folder, from 07:09. The flow built both levels by 11:06 (3 h 57 min, the lane in 32
minutes). From 08:15 a probe of the top on another branch ran beside it at niceness 10, and the top's
detailed route took 124 minutes against 116 in ``make-signoff-1e5e1a6``, with the same violation counts
after each iteration (16,225, 2,495, 1,677, 56, 0).

Every database of both levels, the ECO's swap lists, netlists and DEF files equal those of
``lane-rtl-17`` and ``top-rtl-16`` byte for byte. The SPEF files differ only in their date line, and
``strmcmp`` found no difference between the GDS files of either level. The outcome
(``build/signoff/outcome.txt``):

.. code-block:: text

   flow: both levels built
   dmp_lane: SIGNOFF PASS dmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   dmp_top: SIGNOFF PASS dmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: passed
   views: built in build/handoff

The lane's sign-off ended at 11:12 and the top's at 12:03, the top with 30 checks passed, the lock among
them. The own checks passed by 12:15: the four-state reset check, the target checks at both levels with
their bad cases, flat timing in both modes at SS and FF with its bad case (setup +1.6 ps at SS, hold +7.6
ps at SS and +1.1 ps at FF, skew 92.1 ps at SS and 65.8 ps at FF, tap spread 13.6 and 15.5 ps), and scan
shift through every chain of both levels (3 chains of 14,347, 14,346 and 1,247 flops, 512 bits each, none
wrong). The views (34 files and the manifest) were built by 12:20, and the whole target took 5 h 11 min.
Commit ``4b891ac`` is release 1.0 (tag ``v1.0``).

.. list-table:: Clean rebuilds against the recorded runs
   :header-rows: 1

   * - rebuild
     - compared with
     - result
   * - ``make signoff`` of ``4b891ac``, lane
     - ``lane-rtl-17``
     - every database, views and abstract equal, SPEF equal but for its date, GDS equal but for
       timestamps (``strmcmp``), SIGNOFF PASS (29 passed)
   * - ``make signoff`` of ``4b891ac``, top
     - ``top-rtl-16``
     - every database, swap list, netlist and DEF equal, SPEF equal but for its date, GDS equal but for
       timestamps (``strmcmp``), SIGNOFF PASS (30 passed)
