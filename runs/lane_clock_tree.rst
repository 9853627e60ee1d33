Lane: scan chains, clock tree and global route
==============================================

Runs ``lane-rtl-3`` to ``lane-rtl-8`` took the placed lane of ``lane-rtl-2`` through the new stages
``5_1_scan``, ``5_2_cts`` and ``6_1_global_route``. Placement is unchanged, and reran to the same
figures (+82.1 ps) when its stamps were cut at the new settings sections.

Scan chains
-----------

Every one of the 2,484 flops went on a chain, by its traced clock, with no change between the runs:

.. code-block:: text

   chain 0: clk, 1201 flops, load_state\[3\]_reg to u_gold.g_entry\[1\].running_state\[26\]_reg, 2797 um between flops, inverting
   chain 1: clk, 1201 flops, u_gold.g_entry\[7\].running_state\[15\]_reg to word_data\[116\]_reg, 2851 um between flops, inverting
   chain 2: ring_clk, 82 flops, u_stop.stop_data\[1\]_reg to ring_out_data\[12\]_reg, 212 um between flops, not inverting

Since SDFH has only QN, a bit shifted in at ``scan_in[0]`` or ``scan_in[1]`` leaves ``scan_out`` inverted
and one shifted through chain 2 leaves it true.

SRAM clocks on a gated branch
-----------------------------

The SRAM clock pins are taken off the clock net before the tree is built and hung on the register
tree after it. In ``lane-rtl-3`` each SRAM went to the nearest leaf buffer of any branch, which put SRAM
0 behind the clock gate of a Gold generator entry:

.. code-block:: text

   u_bank.g_sram\[0\].u_sram.u_ram clock from clknet_0_u_gold.g_entry\[7\].running_clock, leaf clkbuf_3_5__f_u_gold.g_entry\[7\].running_clock at 101.8 um

That gates the SRAM with an unrelated enable, a functional fault that timing does not show. In
``lane-rtl-4`` the leaves were limited to branches with no clock gate, and SRAM 3 then landed on the
``ring_clk`` tree. The flow now traces every leaf back to its port and takes only leaves of the port
that fed the SRAM before the tree was built.

The SRAM's clock pin lies at its far end, 83.6 um above the last row, so the buffer at the channel's
mouth drives about 85 um of wire into 25 fF. With a ``BUFx4`` the pin saw 194.7 ps of slew and 85.0 ps of
wire delay at the fast corner, against the fakeram's limit of 227 ps. The buffer is now a ``BUFx16f``
and the net has a rule of twice the width and spacing on M2 to M5. The estimate from the global route
does not show the wider wire (188 ps of slew at the slow corner in ``lane-rtl-8``). That figure is
judged on the extracted layout.

Hold buffers
------------

With a hold margin of 10 ps after the tree, hold repair added buffers on 1,128 scan inputs, where a
flop's QN meets the next flop's SI. A typical one had 23.4 ps of slack with its buffer, or 8.9 ps
without it. A margin of 5 ps after the tree and at the global route brought the hold buffers from 9.8%
to 8.1% of the cell area, against the specification's 10%.

Repair at the global route
--------------------------

One round of setup and hold repair in ``lane-rtl-6`` left setup failing after the hold buffers were
rerouted:

.. code-block:: text

   Startpoint: u_bank.half_valid_reg
   Endpoint: u_bank.g_sram[1].u_sram.u_ram
   1087.1 ^ u_bank.g_sram[1].u_sram.u_ram/wd_in[3] (fakeram_256x128)
                             -13.4   slack (VIOLATED)

The bank's half-word select fans out through a chain of ``BUFx2`` to every write data pin, and the
SRAM's 50 ps of hold puts up to five hold buffers on the same pins. The stage now runs two rounds of
setup, hold and setup repair, each closed by the incremental global route, with setup and hold margins
of 15 and 5 ps.

=========================  ===========  ===========  ===========  ===========
figure                     lane-rtl-3   lane-rtl-5   lane-rtl-6   lane-rtl-8
=========================  ===========  ===========  ===========  ===========
SRAM clock tap             gated leaf   clk leaf     clk leaf     clk leaf
hold margin, tree/route    10/5 ps      10/5 ps      5/5 ps       5/5 ps
repair rounds at route     1            1            1            2
setup slack, slow          +6.2 ps      +4.8 ps      -13.4 ps     +19.2 ps
hold slack, fast           -5.9 ps      -7.7 ps      -3.8 ps      +3.0 ps
hold endpoints failing     1            29           22           0
hold buffers               2,619        2,860        2,198        2,333
hold buffer area           9.1%         9.8%         7.7%         8.1%
overflow                   0            0            0            0
utilization                51.9%        not read     51.7%        51.8%
=========================  ===========  ===========  ===========  ===========

All figures are from the global route's estimate, at SS and FF with 5% derates and the fakeram's
typical view derated by 10%. Flops of ``clk`` arrive between 204 and 244 ps at the slow corner and
between 114 and 142 ps at the fast one (``lane-rtl-3``), and those of ``ring_clk`` within 5 ps.

Open
----

In ``lane-rtl-8`` the SRAMs' clock arrives at 355 to 365 ps at the slow corner, about 80 ps after
their flops, which costs the read path and adds hold buffers at the SRAM inputs.

Routed lane and sign-off
------------------------

``lane-rtl-8`` routed with no violation left by the router and was streamed to GDS. Its extracted
timing gave -7.3 ps of setup (``u_bank.half_valid_reg`` to SRAM 1 ``wd_in[3]``) and -4.3 ps of hold at 11
SRAM inputs. ``signoff run signoff/dmp_lane.toml`` on it gave SIGNOFF FAIL, with gatesim (an assertion in
``dmp_drain.sv`` line 241 fires at time 0 from random starts, on the synthesized and the final netlist),
crossings (the snapshot entries, since mended), slack (the two above, and shift setup from ``scan_en``
held to the crossing bound, since mended in the SDC) and record (no row in the sign-off table) failing.
DRC, LVS, routing, clocks, electrical, IR and power passed.

``lane-rtl-9`` moves each SRAM's clock buffer up its branch to the net whose slow-corner arrival is
closest to the mean of its flops (2.3 to 15.3 ps off), which brought the hold buffers to 7.4% and the
extracted timing to +25.7 ps of setup and -0.3 ps of hold (one SRAM input). Sign-off was not run on it,
and its views were not written.
