source flow/openroad.tcl
read_views SS
read_db $out/3_pdn.odb
read_constraints func
set_max_fanout $max_fanout [current_design]
check_constrained
check_macros
set_layers
set_dont_use [get_lib_cells $place_dont_use]

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_timing_summary $out/reports/4_1_global_timing.txt
report_utilization $out/reports/4_1_global_utilization.txt
global_connect
check_supplies $out/reports/4_1_global 0
write_db $out/4_1_global.odb
