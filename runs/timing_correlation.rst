Top level: flow and sign-off timing compared (top-rtl-16)
=========================================================

The top's final stage read setup +4.4 ps at SS and hold +1.8 ps at FF on ``top-rtl-16``, and sign-off
read +4.0 ps and +1.2 ps on the same database. ``scripts/timing_correlation.tcl`` takes the 20 worst
setup endpoints at SS and the 20 worst hold endpoints at FF of the functional mode from sign-off's facts
(``build/signoff/dmp_top/timing/func/{SS,FF}/sta.tsv``) and times them in a session loaded as
``flow/final.tcl`` loads it: both corners, ``6_final.spef`` read before and after the SDC, and the SDC
through ``read_constraints``. ``SWITCH`` takes factors as sign-off takes them, and ``SWITCH=all`` is
sign-off's session as far as the project reproduces it. Where one corner or one reference register
serves one side, each side gets a child session of its own. The figures below come from the script as
committed with this record, run from a worktree at ``4b891ac``:

.. code-block:: text

   SETTINGS=flow/settings/dmp_top.tcl BUILD_DIR=build/dmp_top THREADS=3 REPORT=FILE [SWITCH=... | SWITCH=all] \
     [SIDES=setup|hold] [REFERENCE="clk PIN ring_clk PIN"] [DB=...] [SPEF=...] [COUNT=20] [LABEL=NAME] \
     openroad -threads 3 -no_init -exit scripts/timing_correlation.tcl

The previous version still read the SDC on bare wires, as the flow did up to ``top-rtl-13c``, and put the
equalizer inputs of ``top-rtl-16`` at -27.5 ps. Its ``SWITCH=all`` loaded one corner and read parasitics for two, so it
stopped with ``STA-0107``. The flow mode now gives the final stage's summary exactly: setup 4.44 and
hold 7.61 ps at SS, setup 95.10 and hold 1.78 ps at FF (4.4, 7.6, 95.1 and 1.8 ps in
``6_final_timing.txt``). ``SWITCH=all`` gives sign-off's: 4.00, 7.61, 96.05 and 1.20 ps (sign-off 3.995,
7.614, 96.055 and 1.195 ps).

Cause
-----

Register-to-register paths agree to 0.00 ps. Every difference is on a port path and comes from the
register that the port budgets count from. ``at_mean_arrival`` picks the register whose clock arrival,
midway between early and late, lies nearest the mean of the clock's registers. With both corners in one
session it takes one register for both, the one whose larger offset is smallest, while sign-off takes
the nearest at each corner in a session of its own. The budgets count from the reference's late
arrival in setup and its early arrival in hold, and registers at the same midway arrival differ by
several picoseconds in their early-to-late spread. The flow's register lies 0.18 ps from the mean at
SS, yet it starts the setup budget 2.39 ps earlier than sign-off's.

.. table:: Reference registers of ``clk`` (ps)

   ===========================  ===================================================  =========  =======  =========  ========
   session                      register                                             SS midway  SS late  FF midway  FF early
   ===========================  ===================================================  =========  =======  =========  ========
   mean of the top's registers                                                       458.63              289.10
   final stage, both corners    ``u_ingress.capture[1]_reg``                         458.81     489.93   288.91     269.66
   ECO, on the filled database  ``u_ingress.capture[211]_reg``                       460.53     491.58   289.66     270.30
   sign-off at SS               ``g_staging[3].u_staging.g_entry[0].entry[43]_reg``  458.63     492.32
   sign-off at FF               ``g_staging[4].u_staging.g_entry[0].entry[12]_reg``                      289.10     269.08
   ===========================  ===================================================  =========  =======  =========  ========

The path of ``eq_i[26]`` in the final stage's ``6_final_paths.txt`` (+6.4 ps) and in sign-off's
``timing/func/SS/setup.rpt`` (+4.0 ps):

.. code-block:: text

                         489.9  489.9   clock network delay (propagated)
                         530.0 1019.9 v input external delay

                    0.0169    0.0007    0.4923 ^ g_staging[3].u_staging.g_entry[0].entry[43]_reg/CLK (SDFHx1_ASAP7_75t_L)
                              0.5300    1.0223 v input external delay

At FF the flow's reference arrives early at 269.7 ps and sign-off's at 269.1 ps, so ``eq_sinr[36]``
reads +1.8 ps of hold in the flow and +1.2 ps in sign-off. The ``ring_clk`` references differ too
(``odd_mask[45]_reg`` against ``ptrs[7]_reg`` and ``odd_mask[2]_reg``), but no ring port is among the
40 endpoints.

Factors
-------

Each factor was switched alone from the flow's session, and only the corner loading changes a slack.
Holding the two-corner session at sign-off's register (``reference``) gives the same change, so the
two-corner library load (``STA-1111`` on the FF views of the RVT XOR, XNOR and half-adder cells) moves
none of these paths.

.. table:: Largest change of any of the 40 slacks against the flow's session (ps)

   ==============  ========================================================================================================  =====  =====
   ``SWITCH``      what changes                                                                                              setup  hold
   ==============  ========================================================================================================  =====  =====
   ``parasitics``  sign-off's ``SS.spef`` and ``FF.spef``, equal to ``6_final.spef`` but for the date line                   0.00   0.00
   ``libraries``   sign-off's copies of the sequential libraries, without the ``when`` of the clock gates' falling GCLK arc  0.00   0.00
   ``mode``        the SDC as written, without ``read_constraints``'s ``scan_en`` budget                                     0.00   0.00
   ``analysis``    propagated clocks, on-chip variation, recovery, removal and gating checks set explicitly                  0.00   0.00
   ``corners``     one corner a session, the register picked at that corner                                                  -2.39  -0.58
   ``reference``   both corners, the register held at sign-off's for the side's corner                                       -2.39  -0.58
   ``all``         the first five together                                                                                   -2.39  -0.58
   ==============  ========================================================================================================  =====  =====

.. table:: The 20 worst setup endpoints at SS and hold endpoints at FF of sign-off (ps)

   ===========  ===========================================  ===========  ========  ====  ==========  ==========
   check        endpoint                                     from         sign-off  flow  difference  SWITCH=all
   ===========  ===========================================  ===========  ========  ====  ==========  ==========
   setup at SS  u_ingress.capture[26]_reg/D                  eq_i[26]     4.00      6.38  +2.39       4.00
   setup at SS  u_ingress.capture[25]_reg/D                  eq_i[25]     4.02      6.40  +2.39       4.02
   setup at SS  u_ingress.capture[71]_reg/D                  eq_i[71]     4.21      6.60  +2.39       4.21
   setup at SS  d1_llr[219]_reg/D                            register     4.44      4.44  0.00        4.44
   setup at SS  u_ingress.capture[232]_reg/D                 eq_sinr[40]  4.82      7.21  +2.39       4.82
   setup at SS  u_ingress.capture[124]_reg/D                 eq_q[28]     4.86      7.25  +2.39       4.86
   setup at SS  d1_llr[171]_reg/D                            register     5.13      5.13  0.00        5.13
   setup at SS  u_ingress.capture[235]_reg/D                 eq_sinr[43]  5.37      7.76  +2.39       5.37
   setup at SS  u_ingress.capture[220]_reg/D                 eq_sinr[28]  5.71      8.09  +2.39       5.71
   setup at SS  u_ingress.capture[53]_reg/D                  eq_i[53]     5.76      8.15  +2.39       5.76
   setup at SS  d1_llr[120]_reg/D                            register     6.10      6.10  0.00        6.10
   setup at SS  u_ingress.capture[120]_reg/D                 eq_q[24]     6.19      8.57  +2.39       6.19
   setup at SS  u_ingress.capture[238]_reg/D                 eq_sinr[46]  6.19      8.58  +2.39       6.19
   setup at SS  u_ingress.capture[119]_reg/D                 eq_q[23]     6.20      8.59  +2.39       6.20
   setup at SS  u_ingress.capture[111]_reg/D                 eq_q[15]     6.25      8.63  +2.39       6.25
   setup at SS  u_ingress.capture[125]_reg/D                 eq_q[29]     6.29      8.68  +2.39       6.29
   setup at SS  u_ingress.capture[106]_reg/D                 eq_q[10]     6.66      9.05  +2.39       6.66
   setup at SS  u_ingress.capture[103]_reg/D                 eq_q[7]      6.85      9.24  +2.39       6.85
   setup at SS  u_ingress.capture[251]_reg/D                 eq_sinr[59]  6.86      9.24  +2.39       6.86
   setup at SS  d1_llr[72]_reg/D                             register     6.86      6.86  0.00        6.86
   hold at FF   u_ingress.capture[228]_reg/D                 eq_sinr[36]  1.20      1.78  +0.58       1.20
   hold at FF   ptrs[0]_reg/SI                               register     2.71      2.71  0.00        2.71
   hold at FF   u_ingress.capture[240]_reg/D                 eq_sinr[48]  4.03      4.61  +0.58       4.03
   hold at FF   count_count[2]_reg/SI                        register     4.31      4.31  0.00        4.31
   hold at FF   u_ingress.capture[193]_reg/D                 eq_sinr[1]   4.87      5.45  +0.58       4.87
   hold at FF   ptrs[4]_reg/SI                               register     5.30      5.30  0.00        5.30
   hold at FF   u_ingress.capture[155]_reg/D                 eq_q[59]     5.82      6.40  +0.58       5.82
   hold at FF   u_output.skid_count[1]_reg/D                 cw_ready     6.10      6.68  +0.58       6.10
   hold at FF   u_distribute.symbol_count[11]_reg/SI         register     6.11      6.11  0.00        6.11
   hold at FF   u_ingress.capture[182]_reg/D                 eq_q[86]     6.13      6.71  +0.58       6.13
   hold at FF   u_ingress.capture[223]_reg/SI                register     6.26      6.26  0.00        6.26
   hold at FF   u_ingress.capture[190]_reg/D                 eq_q[94]     6.31      6.89  +0.58       6.31
   hold at FF   u_ingress.capture[189]_reg/D                 eq_q[93]     6.37      6.95  +0.58       6.37
   hold at FF   u_ingress.capture[218]_reg/SI                register     6.62      6.62  0.00        6.62
   hold at FF   u_ingress.capture[114]_reg/D                 eq_q[18]     6.64      7.22  +0.58       6.64
   hold at FF   u_ingress.capture[123]_reg/SI                register     6.67      6.67  0.00        6.67
   hold at FF   u_ingress.capture[17]_reg/D                  eq_i[17]     6.68      7.26  +0.58       6.68
   hold at FF   u_count_records.g_entry[0].entry[12]_reg/SI  register     6.83      6.83  0.00        6.83
   hold at FF   u_count_records.write_pointer[2]_reg/SI      register     6.86      6.86  0.00        6.86
   hold at FF   u_ingress.capture[249]_reg/D                 eq_sinr[57]  6.92      7.50  +0.58       6.92
   ===========  ===========================================  ===========  ========  ====  ==========  ==========

ECO margins
-----------

The flow reads parasitics and constraints in sign-off's order, so no flow error remains among these
factors. The difference left comes from timing both corners in one session. The final stage and the
ECO would match sign-off on port paths only by timing each corner in a session of its own, a flow change
that was not made.

The ECO decides its swaps in its own session, which picks ``u_ingress.capture[211]_reg`` on the filled
database before any swap (the script with ``DB=build/dmp_top/6_3_fill.odb`` and
``SPEF=build/dmp_top/6_4_eco_before.spef``). Held at that register (``REFERENCE``), the final database
reads the port paths 0.74 ps better in setup and 1.22 ps better in hold than sign-off, and its hold at
FF, 2.41 ps, is the ECO's closing figure (2.4 ps in ``6_4_eco_timing.txt``). The present margins cover
that pick, with 0.26 ps left of the 1-ps ``eco_setup_margin_ps`` and 0.78 ps of the 2-ps
``eco_hold_swap_margin_ps``. The pick is made afresh on every database, and the final stage's pick by the
same rule read setup 2.39 ps better. Taking the larger measured difference of the two picks, rounded up
to a whole picosecond, ``eco_setup_margin_ps`` should be raised to 3 ps, and ``eco_hold_swap_margin_ps``
stays at 2 ps. Neither is a bound. At SS 1,271 registers of ``clk`` lie within 1 ps of the mean, with
early-to-late spreads of 59.84 to 67.96 ps, so a pick among them could start the setup budget up to
4.8 ps before sign-off's register does. The 844 at FF (37.47 to 41.10 ps) could start the hold budget up
to 2.3 ps after it.

Not run
-------

The margin was not changed, and neither the ECO nor the final stage was run again. TT, the shift mode
and endpoints beyond the 40 were not compared, except for the worst slack of each corner. The lane level
and the stages before routing were not measured. Sign-off's wrappers of the SDC commands were not
reproduced, and sign-off times with one thread where the script used three. The script's checks were
seen to fail on a missing sign-off folder, a facts file cut to 10 slack lines, an unknown factor and a
child session without its SPEF (paths shortened):

.. code-block:: text

   Error: timing_correlation.tcl, 57 no file .../missing_signoff/timing/func/SS/sta.tsv
   Error: timing_correlation.tcl, 104 .../short_signoff/timing/func/SS/sta.tsv holds 10 setup endpoints, fewer than 20
   Error: timing_correlation.tcl, 34 unknown factor derates
   Error: timing_correlation.tcl, 129 the setup session failed, see .../bad_child_setup.log
