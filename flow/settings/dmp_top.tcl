set design dmp_top
set macro_masters {}
set black_boxes {dmp_lane}
# kit macros inside the black boxes, read only so that the RTL elaborates
set black_box_macros {fakeram_256x128}
set block_master dmp_lane
set block_views [file dirname $::env(BUILD_DIR)]/dmp_lane/views

# synthesis
set vt_flavours {LVT RVT SLVT}
set synth_period_ps 813.8
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
# the platform's list, plus DFFHQx4, which has no scan twin
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
# repair may size the scan flops once they are in
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

# floorplan
set spine_height_um 40.0
set lane_channel_um 10.0
set edge_margin_um 2.16
set lane_halo_um 1.0
# the reset synchronizers' own stages stay off the chains
set scan_exclude {u_main_reset.u_stages.* u_main_reset.pin_synced_n* u_ring_reset.u_stages.* u_ring_reset.pin_synced_n*}
set scan_chains {clk 2 ring_clk 1}
set unstitched_outputs {scan_out*}

# pins, in order south to north on the side edges and west to east on the south edge
set pin_layers {west {M4 M6} east {M4 M6} south {M5 M7}}
set pin_length_um 0.6
set pin_groups {
  west spine {eq_valid eq_ready eq_desc* eq_sinr* eq_i* eq_q*}
  east spine {cw_valid cw_ready cw_count* cw_qm* cw_context* cw_first cw_last cw_codeword_first cw_codeword_last cw_llr*}
  south ring {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
  south tap {clk}
  south reset {rst_n}
  south scan {scan_en scan_mode scan_in* scan_out*}
}

# power grid
set rail_width_um 0.018
set strap_layer M5
set strap_width_um 0.12
set strap_spacing_um 0.072
set strap_pitch_um 5.4
set strap_offset_um 0.3
# M8 and M9 lines may be at most 2 um wide. the M9 pitch carries the lanes' current to the bump rows
# (VDD 2.01% at a 10 um pitch, 1.66% at 5 um, with M8 at 10 um, in probes on top-rtl-11's database). M8 keeps a wide
# pitch: each of its lines adds via stacks from M5 whose M6 landings block tracks, and at a 10 um pitch
# global route took long nets in the spine onto M2 and M3 (setup -393 ps at SS before repair, against
# -87 ps at 20 um, in probes on top-rtl-12a's clock-tree database).
set mesh_width_um 2.0
set mesh_spacing_um 0.4
set m8_pitch_um 20.0
set m9_pitch_um 5.0
# via stacks from M5 to M8 keep to this many rows of cuts: with 8 the M6 landing is 600 nm tall, under
# the 640 nm of M6.W.2 and not an even multiple of the 32 nm minimum width (M6.W.3)
set stack_max_rows 8
# the core straps' keep-out above and below a lane, inside the rows' cut at lane_halo_um
set lane_pdn_halo_y_um 0.5
# the M6 straps across each lane's middle, and the M7 straps beside each of its pin pairs. M6 and M7 may
# be at most 640 nm wide, and 544 nm is the widest M7 in the technology's width table.
set lane_m6_width_um 0.6
set lane_m6_spacing_um 0.072
set lane_m7_width_um 0.544
set lane_m7_gap_um 0.2

# placement
set min_route_layer M2
set max_route_layer M7
# the global router keeps clock nets that drive only buffers (the H-tree and the upper levels of the
# local trees) on M6 and M7
set min_clock_layer M6
set route_adjustment 0.25
# the flow's own timing adds these margins to the equalizer budget (the SDC's 530 ps), at SS for setup
# and FF for hold, and counts it from the mean over both levels' registers, as flat timing does. they
# cover the spread between builds of the same inputs and the flow's error against flat timing
# (runs/ingress_capture.rst).
set eq_input_delay_ps 530
set eq_setup_margin_ps 10
set eq_hold_margin_ps 4
# the lanes' registers arrive this much later in flat timing than the lanes' clk pins plus the views'
# insertion, which times the pin without a driver (top-rtl-16 and top-rtl-17 on lane-rtl-17)
set eq_lane_insertion_extra_ps {SS 6.4 FF 2.4}
set place_density 0.60
# global placement's density penalty grows more slowly while the wire length rises, scaled by this
# reference. the tool's 446,000 um is this design's own wire length, which left the brake too weak: the
# spine's clusters dissolved into the filler cells below an overflow of about 0.16 (top-rtl-15, and
# the build with the scan pins on the south edge). at 100,000 um both placements end at the default
# overflow with their clusters (runs/top_gpl_brake.rst).
set place_reference_hpwl_um 100000
set max_fanout 24
set legalize_reach_um {60 60}
set setup_margin_ps 0
# the lanes alone fill about 82% of the core
set repair_max_utilization 98

# scan
set scan_column_um 6.0
# both chains of clk span the spine from lane 7's scan outputs at its west end
set scan_split height
set scan_tail_exclude {*stage_first*}
# the top's own segment of each chain follows the lanes', so that the lanes' scan inputs stay as in the RTL
set scan_chain_start {u_lane7 scan_out}

# clock tree
# the H-tree's buffers, its tap buffers at the lanes' clk pins, and the delay buffers ahead of each
# column's local tree. a column whose registers lie within half a step of the lanes' stops; the
# matching takes at most the given rounds of one buffer each.
set htree_buffer BUFx16f
set htree_tap_buffer BUFx12f
set htree_delay_buffer BUFx4
set htree_delay_step_ps 14
set htree_delay_rounds 6
# the top's registers in one window at SS: branches of the local trees that lie before the window get
# delay buffers that bring them to its middle. its end is this percentile of the arrivals. the chains
# are corrected by their measured delay in at most the given rounds.
set branch_window_ps 50
set branch_window_percentile 98
set branch_rounds 2
# the tree's layers, with this multiple of the default spacing. the width stays at the default, since
# the width table of M6 and M7 has nothing between 32 and 160 nm. at double width the M6 landing between
# a pin's via stack and a vertical M7 run kept a step, which these layers forbid (RECTONLY), and the
# detailed router cleared it by moving three vertical runs of the tree to M3 (build19)
set htree_layers {M6 M7}
set htree_spacing_factor 2
# the root sits this far into the core from the south edge, and the tap buffers this far into the spine
set htree_root_offset_um 1.0
set htree_tap_offset_um 2.0
# the clock path's own detailed route, before the wires are fixed, takes at most this many iterations
set clock_route_end_iteration 16
# the local trees' own buffers, by the tree builder
set clock_buffers {BUFx4 BUFx8 BUFx12}
set clock_root_buffer BUFx12
# a ring clock leaf buffer further than this from the middle of its registers moves there
set ring_leaf_reach_um 10.0
# the lanes' ring tree: its buffers, its tap buffers, and its line this far above the H-tree's on the
# spine. the tap chains take at most the given rounds, and a spread of the lanes' ring_clk pins over
# the limit at SS or FF stops the stage.
set ring_tree_buffer BUFx16f
set ring_tap_buffer BUFx12f
set ring_tree_offset_um 1.08
set ring_tap_rounds 3
set ring_spread_limit_ps 10
# the equalizer's capture registers hang on a local tree of their own, whose mean comes this much before
# the mean of the top's registers at SS: the earlier clock stands in for hold buffers at the ports, whose delay grows
# from FF to SS more than the tree's (flow/cts_dmp_top.tcl). the stage stops if one of them lies further
# than the limit from the mean of the top's registers at SS or FF, under the port registers' 40.7 ps
# (5% of the period), with room for the routed tree.
set ingress_registers {u_ingress.capture*}
set ingress_lead_ps 30
set ingress_early_limit_ps 37
set ingress_root_offset_um 4.0
set ingress_skew_limit_ps 38
set clock_wire_layer M6
set cts_setup_margin_ps 20
set cts_hold_margin_ps 10
# percent below the slew and capacitance limits that repair aims for after the tree
set slew_margin_pct 10
set hold_delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# global route
# the router's capacity reduction, as placement's
set route_layer_adjustment 0.25
# layer assignment by wire resistance: long nets across the spine go higher than M4
set route_resistance_aware 1
# whether slew and capacitance are repaired on the routed wires
set route_repair_design 1
set route_setup_margin_ps 10
set route_hold_margin_ps 10
# the wire estimates that hold repair at global route reads: placement's, since the router's detours on
# short nets near the ports do not survive detailed routing
set route_hold_parasitics placement
# endpoints that hold repair and the setup repair after it leave under the hold margin get this buffer
# (the second flavour's) in front of their pins, where their setup slack at SS keeps its SS delay and
# the given setup margin, in up to this many passes a round
set route_hold_buffer BUFx2
set route_hold_buffer_delay_ps 30
set route_hold_setup_margin_ps 2
set route_hold_passes 3

# detailed route
set route_end_iteration 64
# rounds in which the nets that the router left in violation are routed again
set route_repair_rounds 3

# finishing
set fill_masters {FILLER FILLERxp5}
set gds_allow_empty {fakeram.*}

# eco
# threshold swaps on the routed database: drivers of pins whose slew exceeds this limit (Liberty's is
# 320 ps), and cells on paths with less setup slack than the margin, while hold stays met. with both
# corners loaded, one register is the port budgets' reference at SS and FF, where sign-off picks one at
# each corner. on top-rtl-16 that put the equalizer inputs up to 2.39 ps of setup and 1.22 ps of hold
# better in this stage or the final one than in sign-off, and the margins cover it
# (runs/timing_correlation.rst).
set eco_max_slew_ps 310
set eco_setup_margin_ps 3
set eco_setup_rounds 20
# port registers later than the mean of their clock's registers by more than this share of the period
# or this time, whichever is less, get a faster leaf buffer (the limit is 5% of the period)
set eco_port_skew_pct 4.5
set eco_port_skew_ps 36
# paths under this hold margin at FF get data cells one flavour slower, in up to this many rounds of one
# cell a path
set eco_hold_swap_margin_ps 2
set eco_hold_swap_rounds 4
# a path still under that margin whose data cells have no slower twin gets its launching register one
# flavour slower
set eco_hold_register_swaps 1
# clock trim: the clk tree's cells on the way to the extreme sinks change flavour until the top's own
# registers lie within this window and the lanes' clk pins within this spread at SS (and FF), in up to
# this many rounds of one swap. the targets are 100 ps of skew over both levels and 20 ps of tap spread;
# the lanes' registers lay inside the top's window on top-rtl-15 (466.6 to 531.2 ps at SS, flat)
set eco_trim_skew_ps 92
set eco_trim_tap_ps 16
set eco_trim_rounds 16
