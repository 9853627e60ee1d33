Flow checks on bad inputs
=========================

Each check that the flow makes of its own was run once on a deliberately wrong input, on the lane
RTL's databases, to see it stop the flow. The wrong inputs were scratch copies and are
not kept, except the settings case, which ``make check-floorplan-case`` runs.

==========================  =======================================  ==================================================
check                       wrong input                              what stopped the run
==========================  =======================================  ==================================================
names that match nothing    SDC with ``no_such_port`` in a           ``[WARNING STA-0366] port 'no_such_port' not
                            ``get_ports`` list                       found.`` then ``1 names match nothing``
unconstrained endpoints     SDC without the word outputs' delays     ``check_setup found unconstrained or unclocked
                                                                     logic: bank_ready {word_data[0]} ...``
illegal macro placement     SRAM 1 moved to (10, 40) um, fixed       ``illegal macro placement: ... overlaps ...``
                            SRAM 1 moved to (30, 60.001) um, placed  ``... is not fixed; ... leaves the core``
unconnected supply pin      one cell's VDD pin disconnected          ``1 supply pins are unconnected, such as
                                                                     _10646_/VDD``
supply net not whole        channel buffers left at their insertion  ``[ERROR PSM-0069] Check connectivity failed on
                            point, off the rows                      VDD.``
pin sides                   settings with the ring input on the      ``FAIL pin_sides_settings: 17 ports in the settings
                            east edge                                on another edge than the target``
keep-outs                   the global placement, before             429 cells within 2 um of an SRAM or in a channel
                            legalization
==========================  =======================================  ==================================================

The last two rows are rules of ``scripts/check_floorplan.tcl``. Its keep-out rule is skipped, with its count printed, when CI runs the check on the global
placement.
