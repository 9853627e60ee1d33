Lane: cells in the SRAM channels
================================

With the channels under hard placement blockages, run ``lane-interim-2`` stopped in legalization:

.. code-block:: text

   Diamond Move Failure:            312
   [INFO DPL-0034] Detailed placement failed on the following 312 instances:
   [ERROR DPL-0036] Detailed placement failed.

Global placement honours blockages only as density, so cells that drive SRAM address and enable pins
(up to 84 um above the strip) had drifted into the channels and over the SRAMs, beyond the default
reach of 500 sites and 100 rows. With a longer reach, legalization passed but ``check_placement`` then
refused the taps and end caps that stood on the channel rows inside the blockages:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1248).
   [ERROR DPL-0033] detailed placement checks failed.

Fix
---

The floorplan removes the rows of both channels after the rows are cut around the SRAMs, in place
of the blockages, and detailed placement is given a reach of 60 um across and 100 um up or down.
Run ``lane-interim-3`` then legalized every cell with no overflow. Hold buffers for the SRAM inputs
will stand at the channel mouths, since no row is left beside the pins.
