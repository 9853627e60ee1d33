Top level: clock trim and a slower launching register in the ECO (top-rtl-16)
==============================================================================

``top-rtl-16`` is ``top-rtl-15`` with the ECO of ``fbc9a80``. The stages up to fill had the same inputs
and were not rebuilt (``make dmp_top-final`` at 8 threads on copies of ``top-rtl-15``'s files in a
worktree). Fill was run again, because its stamp takes in the whole settings file, and wrote a database
identical to the first. The lane's ECO ran again too, on ``lane-rtl-17``, and wrote an identical
database, so the lane's final files and views were kept.

Cause
-----

``top-rtl-15`` missed three targets, and each came from a few clock cells. Flat timing on its sign-off
views put one gated branch of the staging, ``g_staging[1].u_staging.g_entry[3]``, 13 to 19 ps after every
other branch (545.8 to 551.8 ps at SS, the next at 532.7 ps), so it alone made the skew of 112.8 ps. The
taps of the east half of the H-tree came about 20 ps after those of the west half (lanes 2 to 5 at 487 to
489 ps and lanes 0, 1, 6 and 7 at 467 to 470 ps for their earliest registers at SS), where the tree stage had
estimated a spread of 0.8 ps. In the routed SPEF the net from ``htree_centre`` to the two half buffers has
4.0 kOhm of path resistance to ``htree_half_1`` against 2.4 kOhm to ``htree_half_0``, while the two half
nets below are alike (21.0 and 23.9 fF, 1.1 to 1.4 kOhm to their column buffers). The router's detour on
that one branch is left in place and the trim below makes up for it. The one hold miss, on
``u_distribute.symbol_count[13]_reg/SI``, ran through two hold buffers that were already of the slowest
flavour.

Fix
---

The ECO now trims the clk tree after its port-skew swaps. It walks from every register of the top and
every lane ``clk`` pin up to the root, and in each round tries the cells on the way to the latest and
earliest register and tap one flavour faster (late end) or slower (early end). A swap stays where it
lowers the excess over the stage's limits (92 ps over the top's registers and 16 ps over the taps at SS,
the taps at FF too) and keeps the setup and hold floors, and each round keeps the best one. Flavour
twins have the same outline and pins, so no wire changes. After the data-cell hold swaps, a path still
under the 2-ps margin whose data cells have no slower twin gets its launching register one flavour
slower, kept only where setup holds its floor and the register's own inputs keep their hold.

The stage's log (``6_4_eco.txt``), with its own measure (the mean of early and late arrival over the
top's registers, taps at both corners):

.. code-block:: text

   clock trim: before, excess 20.5 ps: registers 105.2 ps, taps 20.7 ps at SS and 18.6 ps at FF
   clock trim: g_staging\[1\].u_staging.g_entry\[3\].u_gate.u_cell ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L, excess 7.3 ps: registers 92.0 ps, ...
   clock trim: htree_column_2 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, excess 5.0 ps: registers 86.1 ps, taps 19.3 ps at SS and 17.7 ps at FF
   clock trim: tap_delay_u_lane3_0 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, excess 4.1 ps: ...
   clock trim: tap_delay_u_lane4_0 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, excess 0.6 ps: ...
   clock trim: tap_delay_u_lane2_0 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, excess 0.3 ps: ...
   clock trim: tap_delay_u_lane7_0 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, excess 0.0 ps: ...
   clock trim: tap_delay_u_lane0_0 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, excess 0.0 ps: ...
   clock trim: after, excess 0.0 ps: registers 86.1 ps, taps 12.6 ps at SS and 14.5 ps at FF
   hold: launching register g_staging\[1\].u_staging.g_entry\[0\].entry\[115\]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
         for u_distribute.symbol_count[13]_reg/SI, 1.1 to 9.7 ps (its inputs' hold 24.8 to 22.7 ps)

The ECO made 36 swaps in all (29 in ``top-rtl-15``): the same setup, port-skew and hold swaps as
before, the seven trim swaps and the register. The final stage read setup +4.4 ps at SS and hold +1.8 ps
at FF (``top-rtl-15``: +4.4 and -1.1 ps).

Results
-------

Flat timing (``make check-targets-top``, which runs ``make flat-timing`` first, in the worktree) on
sign-off's netlists and extracted parasitics of both levels. A first run, made while sign-off was still
writing its files, read the flow's final netlist and SPEF of the top at func SS and gave the same
figures. The summaries and the worst ten paths of each check are in ``runs/flat_timing/top-rtl-16/``.



.. list-table::
   :header-rows: 1

   * - figure
     - ``top-rtl-15``
     - ``top-rtl-16``
   * - setup WNS, func SS
     - +0.7 ps (``eq_i[26]``)
     - +1.6 ps (``eq_i[26]``)
   * - hold WNS, func and shift FF
     - -1.1 ps (``symbol_count[13]_reg/SI``)
     - +1.1 ps (``eq_sinr[36]`` to ``u_ingress.capture[228]_reg``)
   * - hold WNS, SS
     - +7.6 ps
     - +7.6 ps
   * - clk insertion, SS
     - 551.8 ps
     - 531.2 ps (``g_staging[1].u_staging.g_entry[3].entry[108]_reg``)
   * - clk skew over both levels, SS
     - 112.8 ps
     - 92.1 ps, from 439.0 ps at ``u_ingress.g_entry[0].entry[14]_reg``
   * - clk skew, FF
     - 72.6 ps
     - 65.8 ps
   * - tap spread, SS
     - 22.3 ps
     - 13.6 ps (``u_lane6`` 273.7 ps to ``u_lane3`` 287.3 ps)
   * - tap spread, FF
     - 19.9 ps
     - 15.5 ps (``u_lane6`` 178.6 ps to ``u_lane5`` 194.1 ps)
   * - mean of the latest clk arrivals at SS, all, top, lanes
     - 495.3, 493.1, 496.3 ps
     - 493.9, 491.2, 495.2 ps
   * - the same at FF
     - 310.2, 309.7, 310.5 ps
     - 309.8, 309.1, 310.1 ps

The tap arrivals at the lanes' ``clk`` pins (``build/flat_timing/tap_arrivals.txt``, which
``check_targets.tcl`` now writes and ``make views`` copies into the hand-off's reports; the tree stage had
estimated 257.5 to 258.3 ps at SS and a spread of 0.8 ps):

.. code-block:: text

   lane        SS      FF
   u_lane0   281.2   179.9
   u_lane1   274.6   179.4
   u_lane2   282.4   192.7
   u_lane3   287.3   193.9
   u_lane4   286.8   193.5
   u_lane5   287.2   194.1
   u_lane6   273.7   178.6
   u_lane7   280.7   179.6

``check_targets.tcl`` passed every target of the top: skew 92.1 ps, insertion 531.2 ps, tap spread
13.6 and 15.5 ps, SLVT 8.5% of 175,761 cells, hold buffers 8.9% of cell area (top 10.9%, each lane
8.0%), lane utilization 53.20%, channels 9.936 to 9.984 um. The ECO's swaps left the cell and hold
buffer counts as they were.

Sign-off
--------

``signoff run signoff/dmp_top.toml -j 6`` on the worktree's files (the lock is not applicable outside the
main checkout; ``signoff run --only lock`` there passed at both levels):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           VDD 1.7021 % (at most 2), 10.7 mV at u_lane0; VSS 1.9103 %, 12 mV at u_ingress.capture[166]_reg
   PASS  mutants      2 of 2 items passed (survivor 1, as before)
   PASS  drc          3 of 3 items passed, 2976 s, on 314 of the die's 1568 windows
   PASS  size, structure, crossings, design, grid, equiv, placement, rtl, macros, parasitics,
         electrical, corners, coverage, bench, power, clocks, constrained, exceptions, sdc, gatesim,
         levels, goals
   FAIL  record       16 of 18 items passed
           fail excepted_endpoints: 33102, recorded as 33081 (within 0.02)
           fail wire_length_um: 5.5292e+05, recorded as 4.8463e+05 (within 9.69e+03)
   SIGNOFF FAIL dmp_top (not signed off): 28 passed; failed: record

``runs/signoff.csv`` still held the top's figures of ``top-rtl-13c``, the last top that had signed off.
They were written afresh from the same files by two partial runs with ``--record`` (``--only
bench,design,size,routing,power,slack,exceptions,constrained,record`` and ``--only placement,record``),
which passed every check they ran: setup +3.995 ps, hold +1.195 ps, 53,966 timed endpoints, 13
exceptions over 33,102 endpoints, wire 552,921 um, cell area 8,050.3 um2, 39,669 cells synthesized,
301.9 mW. ``signoff/pending`` is empty, since every row it held (the hold miss, flat timing and the
targets) now passes. A second full run at ``1e5e1a6``, with the new record, signed the top off:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 482 s
   PASS  lvs          7 of 7 items passed (0 shorts, 0 of 57588 nets open, 0 of 834 ports unlabelled)
   PASS  ir           VDD 1.7021 %, VSS 1.9103 % (at most 2)
   PASS  mutants      29 of 30 and 20 of 20 caught (survivor 1)
   PASS  drc          3 of 3 items passed, 3005 s, on 314 of the die's 1568 windows
   PASS  record       18 of 18 items passed
   SIGNOFF PASS dmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock is not applicable in the worktree; ``signoff run --only lock`` from the main checkout passed
at both levels.

``make scan-shift-top`` passed: three chains of 14,347, 14,346 and 1,247 flops, 512 bits each, none wrong.
