source flow/openroad.tcl
source flow/corners.tcl
read_corners
read_db $out/6_4_eco.odb

# each pin takes in the block's own wire that runs on from it in line (flow/pins.tcl)
source flow/pins.tcl
extend_pins_over_wires

global_connect
check_supplies $out/reports/6_final
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# stream
# the layer file's LEF paths count from the DEF's folder. the fakeram ships no GDS and stays empty.
set lefs [concat [list $tech_lef] [cell_lefs $vt_flavours] [macro_lefs $macro_masters] [block_lefs]]
set gds_files {}
foreach flavour $vt_flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[vt_tag $flavour]_220121a.gds
}
if {[info exists block_views]} {
  lappend gds_files {*}[glob [file dirname $block_views]/6_final.gds]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $out/klayout.lyt --lef-files {*}$lefs --reference-dir $out
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=$design -rd in_def=$out/6_final.def -rd in_files=[join $gds_files " "] \
  -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# parasitics of the routed wires, read at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
# the parasitics go in before the SDC, whose port budgets count from the register nearest the mean
# clock arrival. picked on bare pins, that register was clocked 14 ps after the mean at SS and 12 ps at
# FF (top-rtl-13c). they are read again after the SDC, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}

# reports
report_corner_summary $out/reports/6_final_timing.txt
report_clock_skew > $out/reports/6_final_skew.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 > $out/reports/6_final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 >> $out/reports/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final_electrical.txt
report_utilization $out/reports/6_final_utilization.txt
report_vt_mix $out/reports/6_final_vt.txt
report_hold_buffers $out/reports/6_final_hold_buffers.txt
