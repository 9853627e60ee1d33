Top level: flow and sign-off timing compared (top-rtl-13c)
==========================================================

On ``top-rtl-16`` the final stage read setup +4.4 ps at SS and hold +1.8 ps at FF, and sign-off read
+4.0 ps and +1.2 ps. The script below was run on it but no longer matches the flow. Its flow mode still
reads the SDC on bare wires, which ``flow/final.tcl`` stopped doing after this record. It therefore picked
a reference register 29.5 ps after the mean and put the equalizer inputs at -27.5 ps, which the final stage
did not read. With ``SWITCH=all`` it stopped with ``STA-0107`` (no scene ``fast`` with one corner loaded).
The script was not brought up to date, and the figures below are those of ``top-rtl-13c``.

The top's final stage read +3.1 ps of setup at SS and +3.7 ps of hold at FF on ``top-rtl-13c``, and
sign-off read +6.2 ps and +1.1 ps on the same database. The ECO's hold swaps used a 20-ps margin to cover
that difference. ``scripts/timing_correlation.tcl`` measures it endpoint by endpoint. It takes the 20
worst setup endpoints at SS and the 20 worst hold endpoints at FF in the functional mode from sign-off's
own facts (``build/signoff/dmp_top/timing/func/{SS,FF}/sta.tsv``) and times them in an OpenROAD session
loaded as ``flow/final.tcl`` loads it: both corners, the stage's own SPEF, the SDC through
``read_constraints``. ``SWITCH`` takes one factor at a time as sign-off takes it, and ``SWITCH=all`` sets
up sign-off's session as far as the project can reproduce it (one corner, sign-off's SPEF read before
and after the SDC, the SDC as written, sign-off's analysis settings). The sign-off figures themselves
are sign-off's.

.. code-block:: text

   SETTINGS=flow/settings/dmp_top.tcl BUILD_DIR=build/dmp_top THREADS=1 [SWITCH=...] [SIDES=...] \
     [REFERENCE="clk PIN ring_clk PIN"] [DB=...] [SPEF=...] REPORT=FILE \
     openroad -no_init -exit -threads 1 scripts/timing_correlation.tcl

Cause
-----

Register-to-register paths agree to 0.00 ps. Every difference is on the equalizer inputs and comes
from the register that the port budgets count from. The SDC's ``at_mean_arrival`` picks the register
nearest the mean clock arrival when the SDC is read. ``flow/final.tcl`` and ``flow/eco.tcl`` read the
SDC before the SPEF, so the pick is made with no wire parasitics. With the routed wires annotated, the
flow's register is clocked 14.3 ps after the mean at SS and 12.0 ps after it at FF. Sign-off reads its
SPEF first and picks a register within 0.01 ps of the mean at each corner.

.. list-table:: Port reference of ``clk`` (arrival midway between early and late, extracted wires)
   :header-rows: 1

   * - session
     - register
     - SS (ps)
     - FF (ps)
   * - mean over the top's registers
     -
     - 458.24
     - 286.54
   * - flow, SDC before SPEF
     - ``g_staging[5].u_staging.g_entry[3].entry[108]_reg``
     - 472.49
     - 298.52
   * - flow, SPEF before SDC (the fix)
     - ``g_staging[3].u_staging.g_entry[0].entry[87]_reg``
     - 457.28
     - 287.50
   * - sign-off, SS session
     - ``u_ingress.g_entry[1].entry[273]_reg``
     - 458.24
     -
   * - sign-off, FF session
     - ``beat[191]_reg``
     -
     - 286.53

``ring_clk``'s budgets move the same way (``ptrs[16]_reg``, 7.4 ps late at SS), but no ring port is
among the 40 endpoints. The hold path of ``eq_q[52]`` shows the shift. In the flow's session the input
delay counts from the early arrival of ``entry[108]_reg``:

.. code-block:: text

   0.8  277.4 ^ g_staging[5].u_staging.g_entry[3].entry[108]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.0  277.4 v input external delay

and in sign-off's ``timing/func/FF/hold.rpt`` from that of ``beat[191]_reg``:

.. code-block:: text

                   0.0092    0.0002    0.2664 ^ beat[191]_reg/CLK (SDFHx1_ASAP7_75t_L)
                             0.0000    0.2664 v input external delay
                                       0.0011   slack (MET)

The input reaches the register 11.0 ps later in the flow's view, which is the whole hold difference. At
SS the flow's input delay starts at 507.1 ps (``6_final_paths.txt``), the late arrival of the same
register, and the inputs lose 16.3 ps of setup. The flow's summary is therefore off in opposite
directions: its worst setup is an equalizer input at +3.1 ps where sign-off's is a register path at
+6.2 ps, and its worst hold is a register path at +3.7 ps where sign-off's is ``eq_q[52]`` at +1.1 ps.
The 20-ps margin was needed because the ECO session saw that input 11 ps better than sign-off
(``top_rtl_13c.rst``, where the 8-ps margin of ``top-rtl-13b`` did not reach it).

Factors
-------

Each factor was changed alone from the flow's setup. Only the port reference changes a slack.

.. list-table:: Largest change of any of the 40 slacks, one factor at a time
   :header-rows: 1

   * - factor (``SWITCH``)
     - what changes
     - largest change (ps)
   * - parasitics
     - sign-off's ``SS.spef`` and ``FF.spef`` in place of ``6_final.spef``
     - 0.00 (the files differ only in the date line)
   * - reference
     - SPEF read before and after the SDC, both corners still loaded
     - 16.8 setup, 9.9 hold, ports only
   * - derates and analysis
     - on-chip variation set explicitly, recovery, removal and clock gating checks on
     - 0.00 (both sessions read the SDC's 0.95 and 1.05 derates)
   * - mode
     - the SDC as written, without ``read_constraints``'s ``scan_en`` override
     - 0.00
   * - corner loading
     - one corner a session, the reference register held at the flow's
     - 0.00
   * - all
     - sign-off's session as reproduced
     - equals sign-off's slack to 0.00 on all 40

The last 0.50 ps of setup and 1.13 ps of hold are where the reference and the corner loading meet. With
both corners in one session, one register serves both, and ``at_mean_arrival`` takes the one whose
larger offset is smallest (``entry[87]_reg``, 0.96 ps early at SS and 0.96 ps late at FF), where
sign-off takes the nearest at each corner. Held at sign-off's register, the flow's own two-corner
session gives sign-off's slack to 0.00 on all 40. The library load of two corners, which leaves the FF
view of the RVT XOR, XNOR and half-adder cells with fewer arcs (STA-1111 in the stage logs), moved none
of these slacks. The ECO stage's own extraction (``6_4_eco_before.spef``) on the final database gave the
same 40 slacks as the final stage's SPEF.

.. list-table:: Setup at SS, the 20 worst endpoints of sign-off (ps)
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow
     - flow minus sign-off
     - from the pick on bare pins
     - from one register for both corners
   * - ``u_drain.need[6]_reg/D``
     - 6.24
     - 6.24
     - 0.00
     - 0.00
     - 0.00
   * - ``re_slot[212]_reg/D``
     - 15.64
     - 15.64
     - 0.00
     - 0.00
     - 0.00
   * - ``re_slot[51]_reg/D``
     - 16.06
     - 16.06
     - 0.00
     - 0.00
     - 0.00
   * - ``re_slot[50]_reg/D``
     - 16.51
     - 16.51
     - 0.00
     - 0.00
     - 0.00
   * - ``d1_llr[109]_reg/D``
     - 16.68
     - 16.68
     - 0.00
     - 0.00
     - 0.00
   * - ``re_slot[163]_reg/D``
     - 18.07
     - 18.07
     - 0.00
     - 0.00
     - 0.00
   * - ``re_slot[218]_reg/D``
     - 18.79
     - 18.79
     - 0.00
     - 0.00
     - 0.00
   * - ``d1_llr[267]_reg/D``
     - 18.88
     - 18.88
     - 0.00
     - 0.00
     - 0.00
   * - ``re_slot[219]_reg/D``
     - 19.30
     - 19.30
     - 0.00
     - 0.00
     - 0.00
   * - ``u_ingress.capture[211]_reg/D`` (``eq_sinr[19]``)
     - 19.42
     - 3.10
     - -16.32
     - -16.82
     - 0.50
   * - ``u_ingress.capture[260]_reg/D``
     - 19.43
     - 3.12
     - -16.31
     - -16.81
     - 0.50
   * - ``u_ingress.capture[266]_reg/D``
     - 19.47
     - 3.15
     - -16.32
     - -16.82
     - 0.50
   * - ``re_slot[211]_reg/D``
     - 19.50
     - 19.50
     - 0.00
     - 0.00
     - 0.00
   * - ``u_ingress.capture[262]_reg/D``
     - 19.56
     - 3.24
     - -16.32
     - -16.82
     - 0.50
   * - ``u_ingress.capture[269]_reg/D``
     - 19.74
     - 3.43
     - -16.31
     - -16.81
     - 0.50
   * - ``u_ingress.capture[163]_reg/D``
     - 19.75
     - 3.43
     - -16.32
     - -16.82
     - 0.50
   * - ``u_ingress.capture[17]_reg/D``
     - 19.78
     - 3.47
     - -16.31
     - -16.82
     - 0.51
   * - ``d1_llr[63]_reg/D``
     - 19.86
     - 19.86
     - 0.00
     - 0.00
     - 0.00
   * - ``u_ingress.capture[273]_reg/D``
     - 19.94
     - 3.63
     - -16.31
     - -16.81
     - 0.50
   * - ``u_ingress.capture[272]_reg/D``
     - 20.05
     - 3.74
     - -16.31
     - -16.81
     - 0.50

.. list-table:: Hold at FF, the 20 worst endpoints of sign-off (ps)
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow
     - flow minus sign-off
     - from the pick on bare pins
     - from one register for both corners
   * - ``u_ingress.capture[148]_reg/D`` (``eq_q[52]``)
     - 1.06
     - 12.08
     - 11.02
     - 9.89
     - 1.13
   * - ``u_ingress.capture[256]_reg/D``
     - 2.87
     - 13.89
     - 11.02
     - 9.89
     - 1.13
   * - ``u_ingress.capture[2]_reg/D``
     - 3.61
     - 14.62
     - 11.01
     - 9.88
     - 1.13
   * - ``u_ingress.capture[152]_reg/D``
     - 3.70
     - 14.72
     - 11.02
     - 9.89
     - 1.13
   * - ``u_ingress.capture[257]_reg/D``
     - 3.71
     - 14.73
     - 11.02
     - 9.89
     - 1.13
   * - ``g_staging[5].u_staging.g_entry[0].entry[103]_reg/SI``
     - 3.73
     - 3.73
     - 0.00
     - 0.00
     - 0.00
   * - ``u_ingress.capture[3]_reg/D``
     - 3.76
     - 14.77
     - 11.01
     - 9.89
     - 1.12
   * - ``u_ingress.capture[11]_reg/D``
     - 3.84
     - 14.86
     - 11.02
     - 9.89
     - 1.13
   * - ``u_ingress.capture[21]_reg/D``
     - 3.91
     - 14.92
     - 11.01
     - 9.89
     - 1.12
   * - ``u_ingress.capture[10]_reg/D``
     - 4.00
     - 15.02
     - 11.02
     - 9.89
     - 1.13
   * - ``u_ingress.capture[0]_reg/D``
     - 4.10
     - 15.12
     - 11.02
     - 9.89
     - 1.13
   * - ``u_ingress.capture[279]_reg/D``
     - 4.15
     - 15.16
     - 11.01
     - 9.89
     - 1.12
   * - ``u_ingress.capture[187]_reg/D``
     - 4.44
     - 15.45
     - 11.01
     - 9.89
     - 1.12
   * - ``u_ingress.capture[196]_reg/D``
     - 4.58
     - 15.60
     - 11.02
     - 9.89
     - 1.13
   * - ``u_ingress.capture[258]_reg/D``
     - 4.58
     - 15.60
     - 11.02
     - 9.89
     - 1.13
   * - ``u_ingress.capture[259]_reg/D``
     - 4.82
     - 15.83
     - 11.01
     - 9.88
     - 1.13
   * - ``u_ingress.capture[1]_reg/D``
     - 5.04
     - 16.06
     - 11.02
     - 9.89
     - 1.13
   * - ``u_ingress.capture[217]_reg/D``
     - 5.27
     - 16.29
     - 11.02
     - 9.89
     - 1.13
   * - ``u_ingress.capture[8]_reg/D``
     - 5.30
     - 16.32
     - 11.02
     - 9.89
     - 1.13
   * - ``u_ingress.capture[15]_reg/D``
     - 5.33
     - 16.35
     - 11.02
     - 9.89
     - 1.13

Flow error and fix
------------------

The order of SDC and SPEF in ``flow/final.tcl`` and ``flow/eco.tcl`` is a flow error. Both must read
their SPEF for each corner before ``read_constraints func`` and again after it, as sign-off does. With
that order alone (``SWITCH=reference``), the input paths read within 0.50 ps of setup and 1.13 ps of
hold of sign-off, and the final stage's summary comes to sign-off's but for the fast corner:

.. list-table:: Worst slack of each corner, func, ``top-rtl-13c`` (ps)
   :header-rows: 1

   * - figure
     - flow as it stands
     - flow with SPEF before SDC
     - sign-off
   * - setup at SS
     - +3.10
     - +6.24
     - +6.24
   * - hold at SS
     - +15.17
     - +15.17
     - +15.17
   * - setup at FF
     - +117.82
     - +105.65
     - +104.86
   * - hold at FF
     - +3.73
     - +2.19
     - +1.06

The change is not in the flow yet. ``cts.tcl`` and ``global_route.tcl`` also read the SDC before their
estimated parasitics, so hold repair before routing counted the equalizer inputs from a register picked
on bare pins too. That offset was not measured.

ECO margins
-----------

What remains after the fix is the two-corner reference, on port paths only: at most 0.50 ps of setup and
1.13 ps of hold read better by the flow than by sign-off. The fixed ECO session picks its register on
the filled database before its own swaps (``g_staging[4].u_staging.g_entry[1].entry[90]_reg``). Held
there, the final database reads the same inputs 0.78 ps better in hold and 0.15 ps worse in setup. The
remaining gap supports an ``eco_hold_swap_margin_ps`` of 2 ps and an ``eco_setup_margin_ps`` of 1 ps,
each the largest difference rounded up to a whole picosecond, which leaves at least 0.87 ps of hold and
0.50 ps of setup at sign-off for paths that the ECO brings to its margins. Both figures assume that the
SPEF is read before the SDC. Without the fix the hold margin must stay at least 12 ps. With it, the ECO
session on the filled database reads ``eq_q[52]``'s path at -0.23 ps of hold at FF before any swap,
where the present order reads it at +10.01 ps. That is why the 8-ps margin of ``top-rtl-13b`` missed
it, and a 2-ps margin reaches it once the order is fixed.

Hold buffers
------------

``scripts/check_targets.tcl`` counts the cells named ``hold<N>`` by ``repair_timing -hold`` against all
counted cells (fill, taps and decap aside). Run on ``lane-rtl-15`` and ``top-rtl-13c``:

.. code-block:: text

   PASS hold_buffers: 9.1% of cell area, 2637 hold buffers, 192.2 um2 of 2114.9 um2, limit 10.0%
   PASS hold_buffers: 9.7% of cell area, top 12185 hold buffers, 888.7 um2 of 8029.7 um2, each of 8 lanes 2637 hold buffers, 192.2 um2 of 2114.9 um2, limit 10.0%

.. list-table:: Hold-buffer share of cell area
   :header-rows: 1

   * - level
     - hold buffers
     - hold-buffer area (um2)
     - cell area (um2)
     - share
   * - lane (``lane-rtl-15``), each of 8
     - 2,637
     - 192.2
     - 2,114.9
     - 9.1%
   * - top alone (``top-rtl-13c``)
     - 12,185
     - 888.7
     - 8,029.7
     - 11.1%
   * - both levels
     - 33,281
     - 2,426.3
     - 24,948.9
     - 9.7%

Both levels together are under the 10% target, and the top alone is over it. The ECO's hold swaps
change flavours and add no area, so the margins above do not move these figures. The final stage's own
report (``6_final_hold_buffers.txt``, 12,190 buffers, 889.1 um2) matches every name that begins with
``hold``, a wider rule than the check's.

Not run
-------

The fix was timed by ``SWITCH=reference`` on the finished database only. Neither the ECO nor the final
stage was run with it, and ``top-rtl-13c`` was not rebuilt or signed off again with new margins. TT,
the shift mode and endpoints beyond the 40 were not compared, except for the worst slack of each corner
in each session. The reference offset at the stages before routing and the lane level were not measured.
