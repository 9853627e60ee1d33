build25: both levels with the mends of the port faults
======================================================

``build25`` is the first build of the RTL that mends design review P1 to P6 and the lane's push in
reset. It ran ``make lane top THREADS=12`` on a clean clone of ``c95ce3a`` into an empty ``build/``,
on cores 0 to 11 (``taskset``). The top's tree stage stopped on a fixed cell of the ring clock's
delay chain (below), and after ``f9ed9b1`` the same checkout, moved to that commit, went on from the
tree stage with every earlier stage kept by its stamp. Both sign-off runs ran on the checkout at the
commit named with their figures. The thread count is new (earlier builds ran at 8), so this build is
compared with ``build24`` by its figures only.

The lane
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``build24`` (``lane-rtl-18``)
     - ``build25``
   * - synthesized cells
     - 11,577
     - 11,548
   * - setup at SS, hold at FF (sign-off)
     - +14.6 ps, +5.5 ps
     - +12.0 ps, +3.0 ps
   * - hold buffers (own check)
     - 2,433, 8.5% of the cell area
     - 2,917, 9.96% (212.6 of 2,134.1 um2)
   * - cell area, wire length (sign-off)
     - 2,084.4 um2, 129,019 um
     - 2,134.1 um2, 131,663 um
   * - insertion and skew at SS, lane alone (own check)
     - 
     - 268.5 ps, 54.1 ps

The lane's tree came out about 15 ps longer than ``build24``'s at its latest flop (278.1 ps against
262.8 ps in the tree stage's skew report), with 1,573 hold endpoints under the 10-ps margin after the
tree against 1,398. Each input port's hold path follows the latency of its capture flops,
so hold repair added 301 more buffers after the tree and 183 more at global route (253 and 120 in two
rounds, mostly in front of the SRAMs' ``wd_in`` pins). The lane passes the hold-buffer target by 0.04
points, and that margin is the thinnest of its targets.

Sign-off of the lane at ``3fab023``, with the lock compared and ``--record``: SIGNOFF PASS, 28
passed. ``record`` was renewed by that run (``runs/signoff.csv``); the run before it at ``c95ce3a``
failed ``record`` alone, on cell area (2,134.1 against 2,084.4 um2) and wire length (131,663 against
129,019 um). Mutants 30/30 and 19/20: the survivor is the lane's ``port_reset`` stuck at 0, which no
output of ``dmp_top`` can show (design review P1, and the verification plan).

The top
-------

Global placement finished at iteration 375 with an overflow of 0.0997, HPWL 374,496 um, with no
divergence and no revert (``build24``: reverted to iteration 354, overflow 0.142, 375,128 um). Synthesis
gave 39,960 cells (``build24``: 39,677), 15 flops more in the drain.

The first tree stage stopped with ``no free spot in the rows for ring_delay_4 near (111.441,
127.845) um``. The ring clock's local root lay in the channel at lane 0's east edge, and its delay chain
of five buffers, placed west of it at two cell widths a buffer, ran past the end of the rows. The
fixed-cell placement now searches 20 um about the spot when nothing is free within 2 um (``f9ed9b1``),
and the stage was run again from the same placement.

.. list-table:: Tree stage
   :header-rows: 1

   * - figure
     - ``build24``
     - ``build25``
   * - capture registers before the top's mean at SS (mean / earliest)
     - 32.7 / 36.6 ps, 3 delay buffers
     - 11.3 / 13.1 ps, 4 delay buffers
   * - ring clock at the lanes, spread at SS
     - 1.1 ps
     - 1.1 ps
   * - clock path routed alone
     - no violation in two iterations
     - no violation in two iterations, 18 nets fixed, 864 um on M6 and M7 and 9 um below
   * - setup at SS after the stage (estimate)
     - -2.0 ps
     - -17.3 ps, 22 endpoints, the worst five from ``u_drain.need[7]_reg``
   * - hold buffers after the stage
     - 7,426, 7.1% of the top's cell area
     - 7,275, 6.9%

The capture registers' chain had no length near its aim: three buffers gave 35.9 ps of lead with the
earliest register 37.7 ps before the mean, beyond the 37-ps limit, and four gave 11.3 ps. The rule
took four, so the ports' hold is made up by hold repair rather than by the earlier clock. A delay
element finer than a BUFx4 stage (about 24.6 ps here) would let the chain land near 30 ps.

The setup misses after the tree are the drain's beat decision, which now also reads ``ahead``
(design review P2): ``u_drain.need[7]_reg`` to ``u_drain.size[2]_reg`` at -17.3 ps, to the staging's
count at -14.6 ps. Global route's repair closed them: setup +10.1 ps at SS and hold +4.9 ps at FF
after repair, no overflow, 555,442 um of wire, hold buffers 8,839 (8.2% of the top's cell area).
``build24`` read +9.5 ps and +5.4 ps there, with 9,296 hold buffers (8.7%).

Detailed route took 1 h 41 min at 12 threads (peak 23.6 GB): 21,976, 2,582, 1,676, 81, 14, 14 and
0 violations, with no repair round. The ECO read the taps 3.0 ps apart at SS and 2.7 ps at FF before
any trim and made no trim swap. It made 11 threshold swaps for setup and port skew, among them four
leaves of the staging's and the top ring stop's gates. The flow's final report read setup +3.1 ps at
SS and hold +4.6 ps at FF with the equalizer margins (``build24``: +3.1 and +5.1 ps), hold buffers
8,839, 8.2% of the top alone.

Flat timing and own checks
--------------------------

Flat timing over both levels, from the sign-off runs' netlists and extracted parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - ``build24``
     - ``build25``
   * - setup at SS, hold at FF, ``func``
     - +3.4 ps, +4.4 ps
     - +5.2 ps, +4.0 ps
   * - equalizer inputs, setup at SS and hold at FF (margins 6 and 2 ps)
     - +12.6 ps, +15.4 ps
     - +16.9 ps (``eq_sinr[30]``), +8.6 ps (``eq_desc[3]``)
   * - ``shift``, setup at SS and hold at FF
     -
     - +230.5 ps, +4.0 ps
   * - clock insertion and skew at SS over both levels
     - 484.8 ps, 83.4 ps
     - 484.5 ps, 68.7 ps
   * - tap spread at SS and FF, extracted
     -
     - 3.3 ps, 2.9 ps

``make own-checks``, target by target on the checkout of ``3fab023``, passed every check and saw each
failing case fail: the four-state reset check, the targets of both levels (hold buffers: top 8.2%,
each lane 9.96%, 9.4% over both; SLVT 7.9% of 177,863 cells), the scan shift of both levels (three
chains each, no wrong bit), the top's floorplan check, the routed-layer check of the clock path
(17 nets, none off M6 and M7 outside the pins' via stacks) and the hand-off cases. The port budgets
failed once:

.. code-block:: text

   FAIL outside_func_SS scan_out: clk budget 406.900 hold 10.000, setup -35.0 ps at u_lane7/scan_out[1], hold 12.3 ps at u_lane7/scan_out[0]

By the scan stage's report the top's chain 1 goes on from lane 7's ``scan_out[1]``, on the west side,
to ``cw_llr[49]_reg``, an output register at the east edge, and the path takes 35 ps more than the half period that the budget leaves outside
(``top-rtl-16``: +68.1 ps). Every other group of both levels met its figures on both sides, in both
modes at SS and FF. The path is timed by sign-off over both levels and passes there, and in ``func``
``scan_en`` is held low, so it carries no data in operation. The miss stays open. ``make views`` then built the hand-off views on
``c55f7a2``'s checkout, whose flow inputs are ``3fab023``'s: every resolved SDC of both levels, modes and
corners read stand-alone against the project's worst slacks, and the manifest lists 45 files.

Sign-off
--------

The top's sign-off ran on the checkout of ``3fab023`` with ``-j 12``, the lock compared and
``--record``, after the lane's run: SIGNOFF PASS, 29 passed (``frozen``, ``antenna``, ``rebuilt``,
``faults`` and ``record`` not applicable). DRC took 1,460 s on the deck's 314 sampled windows of
1,568, with no violation and 153,946 markers in the 20 rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - figure
     - ``build24`` (its sign-off, against release 1.0's record)
     - ``build25``
   * - setup at SS, hold at FF
     - 
     - +5.2 ps, +4.6 ps
   * - static IR drop, VDD and VSS
     - 
     - 1.71%, 1.87% (at most 2%)
   * - cell area, wire length
     - 7,810.7 um2, 472,750 um
     - 7,831.3 um2, 471,474 um
   * - exceptions and their endpoints
     - 15, 33,106
     - 15, 33,151
   * - mutants, coverage
     - 
     - 29/30 and 20/20, lines 100% and branches 99.7%
   * - power
     - 
     - 301.5 mW

The ``record`` rows of both levels in ``runs/signoff.csv`` are this build's.
