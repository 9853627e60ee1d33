Lane: pins that take in their own wire (lane-rtl-17)
====================================================

``top-rtl-14b`` stalled in detailed routing on 300 end-of-line keep-out faults at the lanes' pins
(``runs/top_rtl_14.rst``). In ``lane-rtl-16``'s abstract, a strip of obstruction went on from each
pin's inner end, in line and at the pin's width, over a track that holds no metal there. The abstract
writer grows and merges the routed shapes, and the merge bridged each pin's wire to the inner
obstruction.

Fix
---

- The final stage gives each signal pin the block's own wire that runs on from it in line and at its
  width, up to where that wire turns or ends (``extend_pins_over_wires`` in ``flow/pins.tcl``). The
  GDS then labels the whole metal of the pin.
- The views stage cuts each bridging strip back to the nearest metal on the pin's track: routed wires
  and via pads of every net, the grid's shapes and the SRAM outlines (``pin_end_cuts``). Other
  obstructions stay as the abstract writer gave them.
- The procedures are in ``flow/pins.tcl``, which only the final and views stamps name, so the lane's
  earlier stages kept their stamps and ``lane-rtl-16``'s database up to ``6_4_eco.odb`` was reused.

Results
-------

``make lane`` at 8 threads on commit ``1409184``: only ``6_final`` and the views ran.

.. code-block:: text

   extend_pins_over_wires: 283 pins take in their wire
   clip_pin_wires: 108 obstruction shapes cut back from the pins and by 283 empty tracks beyond them

.. list-table::
   :header-rows: 1

   * - pin
     - ``lane-rtl-16``
     - ``lane-rtl-17``
   * - ``ring_in_data[0]`` (M4, west edge)
     - 0 to 0.800 um, obstruction from 0.800 to 1.328 um in line
     - 0 to 0.821 um, track free to the inner obstruction
   * - ``bank_ready`` (M5, spine edge)
     - 0 to 0.800 um
     - 0 to 1.187 um
   * - ``clk`` (M5, spine edge)
     - 0 to 0.800 um
     - 0 to 6.035 um

``signoff run signoff/dmp_lane.toml --record`` from the run's worktree: SIGNOFF PASS, 27 passed. The
lock check was not applicable there (no lock beside the worktree); ``signoff run --only lock`` from the
main checkout passed at both levels. The setup, hold, area, power and wire figures equal ``lane-rtl-16``'s (setup +14.6 ps, hold +5.5 ps, 2,084.4 um2, 35.2 mW,
129,019 um), since only pin shapes changed. ``make views-lane`` added no pin label to the GDS, and all
285 pins were labelled as in the abstract. The mean insertion files equal ``lane-rtl-16``'s (clk 190.6,
140.7 and 112.4 ps at SS, TT and FF).
