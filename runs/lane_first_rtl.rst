Lane: first placement of the lane RTL
=====================================

Run ``lane-rtl-1`` was the first one on the lane RTL (11,581 cells after synthesis, 2,484 flops). Two
faults came out of it.

Supply pins of repair cells
---------------------------

The supply check added to the placement stages read the placed database and found the buffers of
repair and of timing-driven placement off the supply nets:

.. code-block:: text

   2238 supply pins are unconnected, such as place1152/VDD place1152/VSS place1150/VDD ...

Both placement stages now run ``global_connect`` before the check and before the database is written.

Scan enable tree
----------------

The flow leaves ``scan_en`` free in func, where sign-off holds it low, so that its tree is built and
the shift paths get hold repair. Timed against the crossing bound of 813.8 ps, repair built a chain
of seven ``BUFx2`` that became the worst path of the lane and hid the functional ones:

.. code-block:: text

   Startpoint: scan_en (input port clocked by ring_clk)
   Endpoint: u_gold.g_entry[7].start_state[10]_reg
     729.8   data arrival time
   u_gold.g_entry[7].start_state[10]_reg/SE (SDFHx1_ASAP7_75t_L)  730.92  729.82    1.10 (MET)

The flow now bounds paths from ``scan_en`` by four main periods (3,255 ps), which only the flow reads.
The tree is still a chain and is left to the shift mode, at 10 ns.

=========================  ===========  ===========
figure                     lane-rtl-1   lane-rtl-2
=========================  ===========  ===========
worst setup slack          +1.1 ps      +82.1 ps
worst path                 scan_en      SRAM address
utilization                49.9%        49.9%
SLVT share of cells        5.5%         6.8%
global route overflow      0            0
=========================  ===========  ===========

Worst paths
-----------

All figures are at SS with 5% derates and 25 ps of setup uncertainty, before the clock tree, with the
fakeram's typical view derated by 10%. The worst clk paths run from ``u_bank.half_valid_reg`` to the
address pins of all four SRAMs (``addr_in[5]`` of SRAM 0 at +82.1 ps, 656.7 ps of arrival), through the
bank select and about 80 um of wire up the channel to pins near the SRAM's far end. A crossing also
shows ``snapshot_completed_reg`` (clk) driving ``u_stop.ring_conflicts[*]_reg`` (ring_clk) through
four gates, at +436.8 ps against its bound.

``signoff run signoff/dmp_lane.toml --early build/dmp_lane/4_place.odb`` on the database of the last run
listed here gave SIGNOFF PARTIAL, with lock, placement (taps only), exceptions, constrained and sdc
passed.

Not run: clock tree, hold, routing.
