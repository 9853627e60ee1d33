Own checks: targets, flat timing and scan shift
===============================================

The project's own checks cover what sign-off does not measure. ``scripts/check_targets.tcl`` holds a
database to the targets of cell mix, hold buffers, floorplan and clock. ``scripts/flat_timing.tcl``
times both levels flat, the lanes linked as their netlists. ``scripts/scan_shift.sh`` traces every
chain in a stitched database and shifts a pseudo-random pattern through it in Icarus with the ASAP7
cell models. Each was run on the databases that existed while the lane was being routed and the top
stood at placement, and each was run once on a bad input from ``tests/cases``.

Databases
---------

The lane's databases come from its first run to GDS. Its final database holds 14,926 counted cells
(2,484 scan flops) and its extracted SPEF. The top's database is its placement, 40,916 cells, without a
clock tree or stitched chains, so the top has no routed views yet.

Targets
-------

``check_targets.tcl`` prints one line per target. A target whose inputs are missing prints NOT-RUN,
which fails the check unless ``ALLOW_NOT_RUN=1`` is given. The figures follow these rules:

- Cells are every standard cell except fill, tap, endcap and decap cells. The SLVT share counts masters
  ending in ``_SL``. At the top the eight lanes' counts come from ``LANE_DB``.
- Hold buffers are the cells that hold repair inserts, as a share of cell area (see Hold buffers of every
  kind below). A database without a clock tree and without such buffers is reported as before hold repair.
- Lane utilization is SRAM and cell area over the core, fill and decap excluded, against 53% within one
  point.
- Insertion is the latest arrival of the rising clock at a clk flop (SRAMs excluded) at SS with the
  late derate and propagated clocks. Skew is the spread of those arrivals. At the lane they come from
  the lane's database and its SPEF, at the top from the flat timing of both levels.
- Tap spread is the spread of the clock arrivals at the eight lanes' ``clk`` pins, at SS and FF.

.. code-block:: text

   database build/dmp_lane/6_final.odb, level dmp_lane, 14926 cells
   PASS slvt: 6.0% of 14926 cells (901 SLVT), limit 25.0%
   PASS hold_buffers: 8.1% of cell area, 2333 hold buffers, 170.1 um2 of 2087.8 um2, limit 10.0%
   FAIL lane_utilization: 51.77% of a 14926.2 um2 core (5617.9 um2 SRAMs, 2109.5 um2 cells), target 53.0 +- 1.0%
   PASS clock_insertion: 262.7 ps at u_bank.half_valid_reg/CLK, 2402 clk flops at SS, lane alone, extracted parasitics, limit 595.0 ps
   PASS clock_skew: 52.7 ps, from 210.0 ps at u_gold.read_running[56]_reg/CLK, lane alone, extracted parasitics, limit 100.0 ps

The lane misses its utilization. The trial outline was sized for 2,300 um2 of cells, and the lane
places 2,110 um2. The outline must be recomputed from the placed area when the RTL is frozen, as the
specification requires. The flow's own report gives 73.9% on the final database because it counts the
fill. The figures move with hold repair. An earlier CTS database of the same lane had 2,834 hold
buffers, 9.7% of cell area, and 52.02% utilization, and the CTS database of this run 2,078 buffers
(7.3%) and 51.65%.

.. list-table:: Lane figures by stage of the same run
   :header-rows: 1

   * - stage
     - SLVT
     - hold buffers
     - utilization
     - insertion
     - skew
     - parasitics
   * - ``5_2_cts``
     - 6.1%
     - 7.3%
     - 51.65%
     - 273.6 ps
     - 55.2 ps
     - placement
   * - ``6_1_global_route``
     - 6.0%
     - 8.1%
     - 51.77%
     - 276.4 ps
     - 53.0 ps
     - placement
   * - ``6_final``
     - 6.0%
     - 8.1%
     - 51.77%
     - 262.7 ps
     - 52.7 ps
     - extracted

At the top, with ``LANE_DB`` set to the lane's final database, the check gives the following.

.. code-block:: text

   PASS slvt: 8.9% of 160324 cells (14309 SLVT, top and 8 lanes), limit 25.0%
   PASS hold_buffers: 5.9% of cell area, top 0 hold buffers, 0.0 um2 of 6494.6 um2, each of 8 lanes 2333 hold buffers, 170.1 um2 of 2087.8 um2, top before hold repair, limit 10.0%
   FAIL lane_utilization: 51.77% of a 14926.2 um2 core (5617.9 um2 SRAMs, 2109.5 um2 cells), target 53.0 +- 1.0%
   PASS lane_rows: north u_lane0 u_lane1 u_lane2 u_lane3, south u_lane7 u_lane6 u_lane5 u_lane4, target R0 and R180
   PASS lane_channels: 6 channels of 9.936 to 9.984 um, limit 10.0 um
   NOT-RUN clock_insertion: no flat timing figures in build/flat_timing/func_SS.txt
   NOT-RUN tap_spread_SS: no clock tree at the top of build/dmp_top/4_place.odb

The top's SLVT share alone is 17.4% (7,101 of 40,916 cells). The tap spread was run only with the tree
test forced on the placement, to exercise the measurement, and its figures mean nothing there.

Flat timing
-----------

``flat_timing.tcl`` runs in ``sta``, one mode and corner a session. It reads signoff's exported netlist
and parasitics of a level where both exist, and the flow's ``6_final.v`` and ``6_final.spef`` otherwise.
The lanes are linked as their netlists, and the lane's SPEF is read once for each lane instance with
``-path``. A lane linked as a stub or as its timing model adds no flop, so the check fails when a lane
instance holds no clk flop. The figures go to ``build/flat_timing/MODE_CORNER.txt``, from which the
top's clock targets are read.

For development it was run in both modes at both corners on netlists written from the top's placement
and the lane's CTS database, without parasitics. The lanes linked with 2,402 clk flops each, 28,623 in all. Every slack line
printed NOT-RUN, because the top has no clock tree yet and no SPEF exists. Its figures (setup WNS of
-2,259 ps in func at SS) come from the top's unbuffered clock net and say nothing of the design.
A separate session read the lane's final SPEF into all eight lane instances of that netlist with
``-path``. It read without error and left 42,647 drivers unannotated, which are the top's nets, and
1,793 partly annotated, which are the nets at the lane boundaries. How completely the top's SPEF joins
the lanes' at those pins is not known until the top is routed.

Scan shift
----------

``scan_shift.sh`` writes the netlist of a stitched database and traces each chain from its
``scan_in`` port through buffers, inverters and the ``SI`` to ``QN`` path of every scan flop to its
``scan_out`` port. A lane instance at the top counts with the length and sense of the lane's own
chain. The trace fails when a chain forks or breaks, when a scan flop is on no chain, or when a
level's count or sense differs from the flow's chain report. The bench then shifts 512 pseudo-random
bits into every chain and compares each output bit after the chain's length with the bit sent,
complemented where the chain has an odd number of inverting stages.

The kit ships RVT models only, so the script writes renamed LVT and SLVT copies into the build folder
at run time. It also drops their specify blocks, ties the delayed inputs of the timing checks to the
pins, and gives flop outputs 50 ps of delay. Without that delay a flop deeper in the zero-delay clock
tree captured its neighbour's new bit. The first runs showed every output unknown, until the delayed
inputs were tied.

On the lane's final database:

.. code-block:: text

   chain 0: 1201 flops, inverting, 512 bits compared, 0 wrong
   chain 1: 1201 flops, inverting, 512 bits compared, 0 wrong
   chain 2: 82 flops, not inverting, 512 bits compared, 0 wrong
   scan_shift: PASS, 0 of 3 chains failed

At the top the script refuses the placement, where the chains run through the lanes alone:

.. code-block:: text

   chain 0: 9608 flops, 0 of them in dmp_top, not inverting
   FAIL chain structure: 0 of 9996 scan flops of dmp_top lie on the chains

Floorplan of the top
--------------------

``scripts/check_floorplan.tcl`` holds the top to the specification's floorplan as well as the lane. The
edges and layers of the top's pins are a table in the script, not the flow's ``pin_groups``, so a
settings change that moves a port to another edge fails on the settings and on the database built from
them.

.. list-table:: Rules at the top
   :header-rows: 1

   * - rule
     - holds
   * - ``lane_rows``
     - four lanes in a row on one line on each side of the spine, north R0 and south R180, each lane's
       pin edge (the side with most of its pins) facing the spine, the spine's centre within 1 um of the
       die's middle and the two rows' columns within 0.5 um
   * - ``lane_channels``
     - six channels between lanes, 0 to 10 um
   * - ``keep_out_cells``, ``keep_out_rows``
     - no cell and no row within the lanes' 1-um halo
   * - ``pin_sides``, ``pin_sides_settings``
     - ``eq_`` on the west, ``cw_`` on the east, ``clk``, ``rst_n``, ``ring_`` and ``scan_`` on the
       south, in the database and in the settings
   * - ``pin_layers``, ``pin_layers_settings``
     - M4 and M6 on the west and east edges, M5 and M7 on the south edge
   * - ``pin_spans``
     - every ``eq_`` and ``cw_`` pin within the spine's height
   * - ``tap_pin``
     - ``clk`` within 0.5 um of the middle of the south edge

Routing layers, scan ports, chain settings and scan flops are checked as at the lane. The lane also
gained the two pin layer rules, and ``make check-floorplan-top`` runs the check on the top's placement.

.. list-table:: Top floorplan check
   :header-rows: 1

   * - database
     - result
   * - ``top-rtl-16`` (release 1.0), ``2_floorplan`` and ``4_place``
     - ``FAIL`` on ``pin_sides`` and ``pin_layers``: the three ``scan_in`` pins on the west edge and the
       three ``scan_out`` pins on the east edge. With release 1.0's settings ``pin_sides_settings`` fails
       on the same six ports.
   * - the top built from commit ``e4138dd``, ``2_floorplan`` and ``4_place``
     - all 15 rules pass, with a spine from 136.632 to 176.832 um and channels of 9.936 to 9.984 um
   * - ``lane-rtl-17``, ``2_floorplan`` and ``4_place``
     - all 19 rules pass

Hold buffers of every kind
--------------------------

Hold repair inserts cells under three names: ``hold<N>`` from ``repair_timing -hold`` after the clock
tree and at global route, ``hold_endpoint_*`` from global route's endpoint buffers at the top, and
``eco_hold_*`` from the ECO's delay cells, which neither level's settings use. ``check_targets.tcl``
counts all three by name, because setup repair resizes some of them later. The flow's own report counts
every instance whose name begins with ``hold``, so both give the same figures on every database below.
Every level is held to the limit alone, as a partition that misses it is not accepted, and at the top
``hold_buffers_total`` adds the share over the top and its eight lanes. Before, the check counted
``hold<N>`` alone and held the top only to the share over both levels, which release 1.0's top passed.

.. list-table:: Hold buffers before and after the change of rule
   :header-rows: 1

   * - run
     - level
     - before
     - after
   * - ``lane-rtl-17``
     - lane
     - 2,277, 166.0 of 2,084.4 um2, 8.0%
     - the same, all from hold repair
   * - ``top-rtl-16``
     - top alone
     - 12,004, 875.4 of 8,050.3 um2, 10.9% (not checked)
     - 12,022 with 18 endpoint buffers, 876.8 um2, 10.9%, ``FAIL``
   * - ``top-rtl-16``
     - top and 8 lanes
     - 8.9%
     - 2,204.7 of 24,725.8 um2, 8.9%
   * - ``top-rtl-17``
     - top alone
     - 9,754, 712.0 of 7,854.0 um2, 9.1% (not checked)
     - 9,804 with 50 endpoint buffers, 715.6 um2, 9.1%
   * - ``top-rtl-17``
     - top and 8 lanes
     - 8.3%
     - 2,043.6 of 24,529.6 um2, 8.3%

The checks ran on the final databases of run ``make-signoff-4b891ac`` and of ``top-rtl-17``, which
uses the same lane, with flat timing from the release run. ``top-rtl-17`` has no flat timing, so its
clock insertion and skew were not run.

Bad inputs
----------

The cases in ``tests/cases`` were run on the lane's final database and the top's placement. The
scan enable case ties the enable of ``u_gold.g_entry[3].start_state[39]_reg`` low, and the skipped
flop is ``u_gold.g_entry[0].running_state[57]_reg``.

==================================  ====================================  =====================================================
check                               bad input                             what it printed
==================================  ====================================  =====================================================
``check_targets.tcl``, lane         ``targets_tight.tcl`` as ``LIMITS``   ``FAIL`` on all five targets, exit 1
``check_targets.tcl``, top          ``targets_tight.tcl`` as ``LIMITS``   ``FAIL`` on slvt, hold_buffers, lane_utilization,
                                                                          lane_rows and lane_channels, exit 1
``check_targets.tcl``, top          no ``LANE_DB``, no tree               ``NOT-RUN`` on 7 targets, exit 1, and exit 0 with
                                                                          ``ALLOW_NOT_RUN=1``
``flat_timing.tcl``                 ``dmp_lane_ports_only.v`` as the      ``FAIL flat_link_func_SS: no clk flops inside u_lane0,
                                    lane netlist                          ..., u_lane7``
``scan_shift.sh``, simulation       ``scan_enable_tied.tcl``              ``chain 0: 1201 flops, inverting, 512 bits compared,
                                                                          512 wrong``
``scan_shift.sh``, trace            ``scan_flop_skipped.tcl``             ``chain 0 has 1200 flops in dmp_lane, not inverting,
                                                                          where the chain report gives 1201, inverting``
``check_floorplan.tcl``, top        ``scan_in_west_settings.tcl`` as      ``FAIL pin_sides_settings: 3 ports in the settings on
                                    ``SETTINGS``                          another edge than the target``
``check_floorplan.tcl``, top        ``scan_in_on_west_edge.tcl`` as       ``FAIL pin_sides: 1 pins off their target edge
                                    ``CASE``                              {scan_in[0] (west)}``
``check_targets.tcl``, lane         ``hold_endpoint_buffer.tcl`` as       ``FAIL hold_buffers: 8.5% of cell area, dmp_lane alone,
                                    ``CASE``                              2435 hold buffers (2433 from hold repair, 1 endpoint,
                                                                          1 ECO), 177.5 um2 of 2095.9 um2, limit 8.4672%``
==================================  ====================================  =====================================================

The two top floorplan cases ran on the placement of the top built from commit ``e4138dd``, whose own
check passes, and the hold case on the final database of ``build24``'s lane. The case adds an endpoint
buffer and a delay cell named as the ECO names its own (``eco_hold_1``). With the pattern of commit
``62aff5f``, which took no name of the ECO's, the case passes with ``0 ECO`` and the make target reports
the miss.

Not run
-------

Flat timing with extracted parasitics, and the top's insertion, skew and tap spread, wait for the routed
views of both levels. The scan shift of the top waits for its stitched database.
