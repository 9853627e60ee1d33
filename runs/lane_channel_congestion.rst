Lane: write data across the SRAM channels
=========================================

Run ``lane-interim-1`` placed an interim lane RTL that had the final ports, four ``fakeram_256x128``
and a shared 128-bit write register. The RTL was not kept. Timing met at placement, but the
congestion estimate did not:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              265542         36831           13.87%             2 /  0 / 5916
   M4              259508         26603           10.25%             1 /  0 / 812
   Total          1110010        131906           11.88%             3 /  0 / 6728

Cause
-----

The overflow sat in global-routing cells over the SRAMs, with a capacity of zero. Every net there
was a write data bit, which reaches all four SRAMs and so both pin channels. Timing-driven placement
had put the bit's buffer high in the west channel (``place1070`` at 37.6, 118.5 um), and its Steiner
tree then ran straight east across two SRAMs, where M1 to M4 are obstructed and M5 is vertical.

Fix
---

The floorplan gives each channel its own buffer on every net that reaches SRAM pins in both channels
(125 nets with the lane RTL), so the route between the channels stays in the logic strip. The
channels were then blocked for placement (next record).

=====================  ===============  ===============
figure                 lane-interim-1   lane-interim-3
=====================  ===============  ===============
overflow, M2           5,916            0
overflow, M4           812              0
worst setup slack      +33.3 ps         +41.0 ps
=====================  ===============  ===============

Not checked: the channel buffers add one buffer delay to the write data path, which has room at
placement but was not timed with a clock tree.
