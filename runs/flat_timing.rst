Flat timing over both levels (top-rtl-13c)
==========================================

The same run on ``top-rtl-15`` and ``lane-rtl-17`` is summarized in ``runs/top_rtl_15.rst``: the port
paths now meet at FF, and one path inside the top misses hold by 1.1 ps. On ``top-rtl-16`` every check
meets (``runs/top_rtl_16.rst``), and the worst ten paths of each check, mode and corner are kept in
``runs/flat_timing/top-rtl-16/``.

``scripts/flat_timing.tcl`` times the top and its eight lanes flat in ``sta``, one mode and corner a
session, with the lanes linked as their netlists and the lane's SPEF read into each lane instance.
``make flat-timing`` runs func and shift at SS and FF. The figures below come from the top's run
``top-rtl-13c`` and the lane's run ``lane-rtl-15``, with sign-off's exported netlists
(``build/signoff/LEVEL/layout/final.v``) and extracted parasitics at each corner, on 28,695 clk
registers (9,479 at the top, 2,402 in each lane). Each session writes to its output folder:

================================  ==========================================================
file                              content
================================  ==========================================================
``MODE_CORNER.txt``               slack and clock figures, read by ``check_targets.tcl``
``MODE_CORNER_setup.rpt``         worst ten setup paths of each path group, in full
``MODE_CORNER_hold.rpt``          worst ten hold paths of each path group, in full
``MODE_CORNER_*_summary.rpt``     the same paths as start, end and slack, worst first
``MODE_CORNER_clocks.txt``        clock arrivals of clk and ring_clk (below)
================================  ==========================================================

Slack
-----

.. list-table:: Flat timing, ``top-rtl-13c`` and ``lane-rtl-15``, extracted parasitics
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - +6.2 ps
     - 0
     - +15.2 ps
     - 0
   * - func
     - FF
     - +92.5 ps
     - 0
     - -17.1 ps
     - -636.3 ps
   * - shift
     - SS
     - +162.0 ps
     - 0
     - +6.1 ps
     - 0
   * - shift
     - FF
     - +465.3 ps
     - 0
     - -17.1 ps
     - -643.4 ps

Setup at SS, func. The worst path is the top's own. The next nine are the lanes' write data into their
SRAMs, the same path in every lane:

.. code-block:: text

   u_count_records.read_pointer[1]_reg/QN   u_drain.need[6]_reg/D                               6.24
   u_laneN/u_bank.head_reg/QN               u_laneN/u_bank.g_sram[3].u_sram.u_ram/wd_in[116]   12.99  (N = 0 to 7)
   u_lane0/u_bank.head_reg/QN               u_lane0/u_bank.g_sram[3].u_sram.u_ram/wd_in[52]    15.07

Setup at SS, shift. In shift both clocks run at 10 ns, and the worst ten are the configuration
crossing from ring_clk to clk, held to one main period by its bound:

.. code-block:: text

   apply_mask[2]_reg/QN   u_state_unit.select_cinit[24]_reg/D   161.98
   apply_mask[2]_reg/QN   u_state_unit.select_cinit[23]_reg/D   162.54
   apply_mask[2]_reg/QN   u_state_unit.select_cinit[26]_reg/D   163.38
   apply_mask[2]_reg/QN   u_state_unit.select_cinit[9]_reg/D    164.12
   apply_mask[2]_reg/QN   u_state_unit.select_cinit[27]_reg/D   166.55
   apply_mask[2]_reg/QN   u_state_unit.select_cinit[25]_reg/D   166.92
   apply_mask[2]_reg/QN   u_state_unit.select_cinit[19]_reg/D   171.09
   apply_mask[2]_reg/QN   u_state_unit.select_cinit[21]_reg/D   171.27
   apply_mask[2]_reg/QN   u_state_unit.select_cinit[20]_reg/D   171.96
   apply_mask[2]_reg/QN   u_state_unit.select_cinit[16]_reg/D   173.11

Hold at SS, func:

.. code-block:: text

   g_staging[6].u_staging.read_copy[2]_reg/QN   g_staging[6].u_staging.g_entry[3].entry[59]_reg/SI   15.17
   eq_q[52]                                     u_ingress.capture[148]_reg/D                          19.16
   u_lane3/ring_out_data[2]_reg/QN              u_lane3/u_stop.ring_conflicts[3]_reg/SI               20.75
   u_lane4/ring_out_data[2]_reg/QN              u_lane4/u_stop.ring_conflicts[3]_reg/SI               21.14
   eq_desc[0]                                   u_ingress.capture[256]_reg/D                          21.41
   u_lane3/u_stop.access_write_reg/QN           u_lane3/u_stop.ring_saturations[7]_reg/SI             21.70
   u_lane7/ring_out_data[2]_reg/QN              u_lane7/u_stop.ring_conflicts[3]_reg/SI               22.07
   u_lane4/u_stop.access_write_reg/QN           u_lane4/u_stop.ring_saturations[7]_reg/SI             22.10
   u_lane3/u_stop.stop_data[7]_reg/QN           u_lane3/u_stop.ring_conflicts[7]_reg/SI               22.34
   u_lane3/word_data[42]_reg/QN                 g_staging[3].u_staging.g_entry[0].entry[42]_reg/D     22.52

Hold at SS, shift. Here ``scan_en`` is timed and its scan-enable pins lead:

.. code-block:: text

   scan_en                                      u_start_records.g_entry[22].entry[1]_reg/SE           6.10
   scan_en                                      u_start_records.g_entry[31].entry[1]_reg/SE           9.78
   scan_en                                      u_start_records.g_entry[31].entry[2]_reg/SE          10.55
   scan_en                                      u_start_records.g_entry[20].entry[9]_reg/SE          11.51
   scan_en                                      u_start_records.g_entry[31].entry[9]_reg/SE          11.94
   scan_en                                      u_start_records.g_entry[30].entry[9]_reg/SE          12.04
   scan_en                                      u_start_records.g_entry[29].entry[9]_reg/SE          13.20
   g_staging[6].u_staging.read_copy[2]_reg/QN   g_staging[6].u_staging.g_entry[3].entry[59]_reg/SI   15.17
   scan_en                                      u_start_records.g_entry[17].entry[0]_reg/SE          15.76
   rst_n                                        lane_reset_n_reg/D                                   18.87

Hold at FF, the same ten in both modes, all ``ring_out_data`` outputs:

.. code-block:: text

   ring_out_data[9]_reg/QN    ring_out_data[9]    -17.12
   ring_out_data[13]_reg/QN   ring_out_data[13]   -16.63
   ring_out_data[14]_reg/QN   ring_out_data[14]   -16.57
   ring_out_data[5]_reg/QN    ring_out_data[5]    -16.43
   ring_out_data[11]_reg/QN   ring_out_data[11]   -16.38
   ring_out_data[1]_reg/QN    ring_out_data[1]    -16.28
   ring_out_data[15]_reg/QN   ring_out_data[15]   -15.54
   ring_out_data[12]_reg/QN   ring_out_data[12]   -15.35
   ring_out_data[0]_reg/QN    ring_out_data[0]    -15.30
   ring_out_data[2]_reg/QN    ring_out_data[2]    -15.22

On clk the worst hold paths at FF are the equalizer inputs (``eq_q[52]`` into
``u_ingress.capture[148]_reg/D`` at -9.59 ps, ``eq_desc[0]`` at -7.78 ps and ``eq_i[2]`` at -7.04 ps),
and in shift also ``rst_n`` into ``lane_reset_n_reg/D`` at -7.13 ps. Every hold miss is on a port budget.
Flat, the SDC's ``at_mean_arrival`` takes the mean over every register of both levels, where sign-off's
mean leaves the lanes' registers out. By the arrivals below, that moves the clk reference about 22 ps
earlier at SS (12 ps at FF), against the equalizer inputs, and the ring_clk reference about 77 ps later
at SS (56 ps at FF), against the ring outputs, because the lanes' ring_clk registers arrive about 147 ps
after the top's at SS.

Clock arrivals
--------------

The arrival is the latest rising arrival of the clock at a register's clock pin, with the late derate
(SRAMs aside). It is the same in both modes.

.. list-table:: Clock arrivals over both levels (``top-rtl-13c``, ``lane-rtl-15``)
   :header-rows: 1

   * - clock, corner
     - insertion (latest)
     - earliest
     - skew
     - mean, all
     - mean, top
     - mean, lanes
   * - clk, SS
     - 530.6 ps, ``d1_llr[51]_reg``
     - 427.6 ps, ``u_lane7/u_gold.read_code[2]_reg``
     - 102.9 ps
     - 469.0 ps
     - 490.9 ps
     - 458.2 ps
   * - clk, FF
     - 331.2 ps, ``u_drain.current_qm[0]_reg``
     - 266.5 ps, ``u_lane7/u_gold.read_code[2]_reg``
     - 64.7 ps
     - 294.3 ps
     - 306.4 ps
     - 288.4 ps
   * - ring_clk, SS
     - 477.8 ps, ``u_lane3/ring_reset_reg``
     - 272.8 ps, ``cinit[35]_reg``
     - 205.0 ps
     - 368.6 ps
     - 291.4 ps
     - 438.3 ps
   * - ring_clk, FF
     - 320.7 ps, ``u_lane3/ring_reset_reg``
     - 165.3 ps, ``u_top_stop.header_hop[2]_reg``
     - 155.4 ps
     - 236.6 ps
     - 180.1 ps
     - 287.6 ps

ring_clk reaches 1,249 registers (593 at the top, 82 in each lane). At clk the ten earliest registers at
SS are the Gold generators' read and state registers of ``u_lane7`` and ``u_lane0`` (427.6 to 427.9 ps),
the two lanes at the west end of the rows, and the ten latest are ``d1_llr`` registers
(530.4 to 530.6 ps), which the drain's slot gate clocks late. At FF the latest are ``u_drain`` and
``d1_llr`` registers (331.0 to 331.2 ps). On ring_clk the ten latest at both corners are ``u_lane3``'s
ring stop, and the earliest the top's ``cinit`` and ``u_top_stop`` registers.

.. code-block:: text

   clk at SS, 10-ps bins from 420 ps:  156 1595 3681 7514 3696 3020 3412 2626 1386 1129 420 60
   clk at FF, 10-ps bins from 260 ps:  269 3858 8530 7461 4339 2997 1172 69
   ring_clk at SS, from 270 ps:        175 150 80 106 82 0 0 0 0 0 0 0 0 30 215 83 0 117 47 82 82
   ring_clk at FF, from 160 ps:        146 157 196 94 0 0 0 0 0 0 206 122 0 130 66 131 1

The top's ring_clk registers fill the bins up to 320 ps at SS and 200 ps at FF, and the lanes' the bins
from 400 ps and 260 ps. The clk skew over both levels, 102.9 ps at SS, misses the specification's 100 ps
(the README's open items).

Checks
------

The verdict lines and the figures of ``MODE_CORNER.txt`` are unchanged by the new files: the four
summaries of this run equal those of the previous flat timing of ``top-rtl-13c`` byte for byte.
``make flat-timing`` exits non-zero on the FF hold misses. ``make flat-timing-case``, which links the
lanes as ports only, still fails as it should:

.. code-block:: text

   FAIL flat_link_func_SS: no clk flops inside u_lane0, u_lane1, u_lane2, u_lane3, u_lane4, u_lane5, u_lane6, u_lane7, so those lanes are not linked as netlists
