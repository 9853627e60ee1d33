set design dmp_lane
set sram_master fakeram_256x128
set macro_masters [list $sram_master]
set black_boxes {}
set black_box_macros {}

# synthesis
set vt_flavours {LVT RVT SLVT}
set synth_period_ps 813.8
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
# the platform's list, plus DFFHQx4, which has no scan twin
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# repair may size the scan flops once they are in
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

# floorplan
set target_utilization 0.53
set aspect_ratio 1.2
# placed cell area behind the outline: the routed lane-rtl-9 after scan insertion and repair, fixed at RTL freeze
set cell_area_um2 2093
set core_margin_um 1.08
set die_step_x_um 0.432
set die_step_y_um 0.54
set sram_halo_um 2.0
set sram_gap_center_um 0.0
set scan_exclude {}
set scan_chains {clk 2 ring_clk 1}
set unstitched_outputs {}

# pins, in order west to east on the spine edge and south to north on the side edges
set pin_layers {south M5 west M4 east M4}
set pin_groups {
  south inputs {re_valid re_i* re_q* re_sinr* re_qm* re_context* re_restart re_symbol_end gold_valid gold_context* gold_state* rst_n scan_en}
  south tap {clk}
  south outputs {ring_clk ring_rst_n word_valid word_data* bank_ready word_credit}
  west side {ring_in_valid ring_in_data* scan_in*}
  east side {ring_out_valid ring_out_data* scan_out*}
}
set side_pin_band {0.15 0.85}
# a pin reaches 0.8 um into the block, so that the top's router lands on it clear of the end-of-line
# keep-out at the lane's own wire, which the abstract keeps as an obstruction from the pin's inner end.
# at 1 um the M5 pins came within 57 nm of the M5 straps' ends, under the 72 nm that a wide strap needs.
set pin_length_um 0.8

# power grid
set pdn_pin_layer M5
set rail_width_um 0.018
set strap_layer M5
set strap_width_um 0.12
set strap_spacing_um 0.072
set strap_pitch_um 5.4
set strap_offset_um 0.3

# placement
set min_route_layer M2
set max_route_layer M5
set min_clock_layer M4
set route_adjustment 0.25
set place_density 0.62
set max_fanout 24
set legalize_reach_um {60 100}
set setup_margin_ps 0
set repair_max_utilization 80

# scan
set scan_column_um 6.0
set scan_split width
set scan_tail_exclude {*stage_first*}

# clock tree
set clock_buffers {BUFx4 BUFx8 BUFx12}
set clock_root_buffer BUFx12
set sram_clock_buffer BUFx16f
set sram_clock_wire_factor 2
set sram_clock_buffer_inset_um 2.0
set clock_wire_layer M5
set cts_setup_margin_ps 30
set cts_hold_margin_ps 10
# percent below the slew and capacitance limits that repair aims for after the tree
set slew_margin_pct 10
set hold_delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# global route
# the router's capacity reduction: at 0.25 one gcell beside the bank's clock trees kept an overflow of 1
# after the repairs (lane-rtl-14)
set route_layer_adjustment 0.20
# whether slew and capacitance are repaired on the routed wires
set route_repair_design 0
set route_setup_margin_ps 15
set route_hold_margin_ps 10

# detailed route
set route_end_iteration 64
# rounds in which the nets that the router left in violation are routed again
set route_repair_rounds 3

# finishing
set fill_masters {FILLER FILLERxp5}
set gds_allow_empty {fakeram.*}

# eco
# threshold swaps on the routed database: drivers of pins whose slew exceeds this limit (Liberty's is
# 320 ps), and cells on paths with less setup slack than the margin, while hold stays met
set eco_max_slew_ps 310
set eco_setup_margin_ps 3
set eco_setup_rounds 20
# port registers later than the mean of their clock's registers by more than this share of the period
# or this time, whichever is less, get a faster leaf buffer (the limit is 5% of the period)
set eco_port_skew_pct 4.5
set eco_port_skew_ps 36
