source flow/openroad.tcl
read_views SS
read_db $out/6_1_global_route.odb
set_layers
set block [ord::get_db_block]

detailed_route -droute_end_iter $route_end_iteration -output_drc $out/reports/6_2_route_drc.rpt -verbose 1

source flow/route_repair.tcl
set round [route_repair $out/reports/6_2_route_drc.rpt]

check_antennas -report_file $out/reports/6_2_route_antennas.txt

set file [open $out/reports/6_2_route_drc.txt w]
puts $file "violations after routing: [drt::detailed_route_num_drvs]"
puts $file "repair rounds: $round"
close $file

global_connect
write_db $out/6_2_route.odb
