source flow/openroad.tcl
source flow/corners.tcl
read_corners
read_db $out/5_1_scan.odb
read_constraints func
set_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells $place_dont_use]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flavour [lindex $vt_flavours 0]

# the level's own tree
source flow/cts_$design.tcl
global_connect

# the tree builder gives each tree's root net a rule of its own (CTS_NDR_*) with twice the layer's
# spacing on every layer. below the clock layers such a net has only the via stacks down to its pins,
# which the router leaves closer than that to the M1 and M2 rails: read again from the routed database,
# they count as violations that the router cannot mend, so that no later detailed_route on it (the ECO's)
# ends clean. the rules keep twice the spacing on the clock layers, and the layer's own below them.
set clock_level [[[ord::get_db_tech] findLayer $min_clock_layer] getRoutingLevel]
set root_rules 0
foreach rule [$block getNonDefaultRules] {
  if {![string match CTS_NDR_* [$rule getName]]} {
    continue
  }
  incr root_rules
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $clock_level} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
puts "tree root rules: $root_rules, at the layers' own spacing below $min_clock_layer"

# timing with the tree
# the wires are estimated before the SDC is read, since its port budgets count from the register nearest
# the mean clock arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
report_corner_summary $out/reports/5_2_cts_before_repair.txt
report_clock_skew > $out/reports/5_2_cts_skew.txt

# repair at both corners
# slew and capacitance first, with a margin, since a slew 2% over its limit reached sign-off
# (lane-rtl-12, one pin)
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $cts_setup_margin_ps -max_utilization $repair_max_utilization
# hold repair may use the delay cells, which give more delay for their area than a buffer
unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells {cell_name $cell [lindex $vt_flavours 0]}]]
repair_timing -hold -hold_margin $cts_hold_margin_ps -max_utilization $repair_max_utilization

# legalize
detailed_placement -max_displacement $legalize_reach_um
mirror_cells
check_placement -verbose

# a level's fixed clock routes, on the final placement
if {[llength [info procs route_clock_fixed]]} {
  puts "clock routes fixed: [route_clock_fixed $out/reports/5_2_cts_clock_routes_drc.rpt] nets"
}

# reports
estimate_parasitics -placement
report_corner_summary $out/reports/5_2_cts_timing.txt
report_clock_skew >> $out/reports/5_2_cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 > $out/reports/5_2_cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 >> $out/reports/5_2_cts_paths.txt
report_utilization $out/reports/5_2_cts_utilization.txt
report_vt_mix $out/reports/5_2_cts_vt.txt
report_hold_buffers $out/reports/5_2_cts_hold_buffers.txt
global_connect
check_supplies $out/reports/5_2_cts
write_db $out/5_2_cts.odb
