Top level: lane pins with their own wire, routed to zero (top-rtl-15)
=====================================================================

``top-rtl-15`` is ``top-rtl-14b``'s flow on the lane views of ``lane-rtl-17``, whose pins take in the
lane's own wire and whose abstract no longer bridges a pin's end to the inner obstruction
(``runs/lane_rtl_17.rst``). ``make top`` at 8 threads, scripts of ``1409184`` up to the final stage,
then of ``a5ec6ad`` from fill on (delay cells in the ECO, below).

Placement
---------

The top's placement came out different from ``top-rtl-14b``'s although only the lane abstract's pin
and obstruction shapes had changed. Global placement ran the same course to its last reported step
(HPWL 375,116 um at overflow 0.126, against 372,604 um at 0.128), and its final step then reported
441,618 um, where ``top-rtl-14b``'s reported 372,377 um. The cells of the spine lie spread evenly
along it, where ``top-rtl-14b``'s lay in clusters. The cause was not found.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-rtl-14b``
     - ``top-rtl-15``
   * - HPWL after detailed placement
     - 377,957 um
     - 443,043 um
   * - after the tree (SS, router-free estimate)
     - setup -1.6 ps, 7,870 hold buffers (7.5%)
     - setup -14.5 ps, 9,065 hold buffers (8.4%)
   * - the top's registers after the tree's branch chains (SS estimate)
     - 415.0 to 471.0 ps, 105 delay buffers
     - 418.2 to 510.8 ps, 204 delay buffers
   * - global route
     - 550,818 um, setup +9.3 ps, hold +4.4 ps
     - 638,604 um, setup -33.0 ps (1 endpoint), hold -8.2 ps at FF (5 endpoints)
   * - hold buffers after global route
     - 9,771, 9.1% of the top's cell area
     - 12,022, 10.9%

Detailed routing
----------------

Detailed routing reached 0 violations at its 4th iteration, in 108 minutes:

.. code-block:: text

   iteration          0       1      2     3    4
   top-rtl-15    16,225   2,495  1,677    56    0
   top-rtl-14b   16,686   2,955  2,229   434  ...  300 after 13 (stopped)

End-of-line keep-out on M4 fell from 811 after the first iteration to 159, 97 and none, where
``top-rtl-14b`` kept 587 after its 2nd and 292 after its 12th. Routed wire: 552,920 um.

ECO and sign-off
----------------

The first ECO (``1409184``) made 29 swaps: one setup swap, 26 port-skew swaps of staging leaf buffers to
SLVT and two hold swaps. The final stage then read setup +4.4 ps at SS and hold -1.1 ps at FF on one
scan input, ``u_distribute.symbol_count[13]_reg/SI`` from ``g_staging[1].u_staging.g_entry[0].entry[115]_reg``,
through two BUFx2 hold buffers of the slowest flavour, which no swap can slow. ``signoff run --only
slack`` on that database read the same path at -1.055 ps in func and shift (28 of 30 items passed).

``a5ec6ad`` turned on the ECO's delay cells at the top: a register input still under the 2-ps hold
margin after the swaps gets an HB cell in front of its pin, inserted and routed on the routed database.
The stage put an ``HB1xp67`` in front of that input (hold then +8.4 ps, setup +575.3 ps by the stage's
own timing), and the session that inserts it rerouted the whole die. Its detailed route read 862
violations after the first iteration (339 M1 and 523 M2 spacing, 32 minutes) and still 862 halfway
through the second. It was stopped at the landing and reverted (``18d2fbf``), so the flow at the head is
the one that built ``top-rtl-15``. What made the M1 and M2 spacing violations was not looked into; the
last such test, on ``top-rtl-11``, had also visited every tile.

The ECO stage was run once more at ``18d2fbf`` by ``make pictures``, which needs the final database: it
wrote a ``6_4_eco.odb`` identical to the first, so the final stage's stamp held and ``6_final`` was not
rebuilt.

Sign-off and own checks
-----------------------

``signoff run signoff/dmp_top.toml -j 6 --record`` on copies of the run's final files, from a worktree
at ``a5ec6ad`` (whose ECO setting does not bear on the final files). The lock was not applicable there;
``signoff run --only lock`` from the main checkout passed.

.. code-block:: text

   FAIL  slack        28 of 30 items passed
           fail hold/func/FF: -0.001055 ns (at least 0), g_staging[1].u_staging.g_entry[0].entry[115]_reg/QN to u_distribute.symbol_count[13]_reg/SI; 1 of 21053 endpoints miss
           fail hold/shift/FF: -0.001055 ns (at least 0), the same path; 1 of 31295 endpoints miss
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row dmp_top:routing: remove the row
   PASS  lvs          7 of 7 items passed
   PASS  ir           VDD 1.70%, VSS 1.91%, fed from the bumps
   PASS  mutants      29 of 30 and 20 of 20 caught (the survivor is mutant 1, doc/verification.rst)
   PASS  drc          3 of 3 items passed, 2877 s, on 314 of the die's 1568 windows
   PASS  size, structure, design, crossings, equiv, placement, bench, coverage, grid, parasitics,
         electrical, corners, power, macros, rtl, exceptions, constrained, clocks, sdc, gatesim,
         levels, goals
   SIGNOFF FAIL dmp_top (not signed off): 26 passed; failed: routing, slack; not applicable: lock,
         frozen, antenna, rebuilt, faults, record

Sign-off's figures: 39,669 cells synthesized, cell area 8,050.3 um2, wire length 552,920 um, power
301.9 mW, 53,966 timed endpoints, 13 exceptions over 33,102 endpoints. The top's rows of
``runs/signoff.csv`` were left at ``top-rtl-13c``'s, the last top that signed off.

The routing check's one failure is the pending row of ``top-rtl-14b``'s stall, which that worktree still
held; the head replaces it with the hold row. LVS passed with no join step in the flow.

Flat timing (``make flat-timing`` on sign-off's netlists and parasitics of both levels, 28,695 clk
registers):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - clk insertion and skew
   * - func SS
     - +0.7 ps (``eq_i[26]`` to ``u_ingress.capture[26]_reg``)
     - +7.6 ps
     - 551.8 ps, 112.8 ps
   * - func FF
     - +95.2 ps
     - -1.1 ps (the sign-off path above); ports met, ``eq_sinr[36]`` +1.35 ps
     - 346.6 ps, 72.6 ps
   * - shift SS
     - +128.7 ps
     - +7.6 ps
     - as func
   * - shift FF
     - +438.5 ps
     - -1.1 ps, the same path
     - as func

The clk means came together: 493.1 ps over the top's 9,479 registers and 496.3 ps over the lanes'
19,216 at SS (490.9 and 458.2 ps in ``top-rtl-13c``), 309.7 and 310.5 ps at FF. ``ring_clk``'s were
486.5 and 488.4 ps at SS. The skew is now the top's own spread, from the ingress entries at 439.0 ps
to the staging entries at 551.8 ps.

``check_targets.tcl`` (top): SLVT 8.5% of 175,761 cells; hold buffers 8.9% over both levels (top 12,004
buffers, 875.4 of 8,050.3 um2, 10.9%; each lane 8.0%); lane utilization 53.20%; channels 9.936 to 9.984
um; insertion 551.8 ps. It failed on skew (112.8 ps, limit 100) and on the tap spread at SS (22.3 ps,
limit 20, ``u_lane7`` 271.6 ps to ``u_lane2`` 293.8 ps; 19.9 ps at FF). ``make scan-shift-top``
passed: three chains of 14,347, 14,346 and 1,247 flops, 512 bits each, none wrong.
