source flow/openroad.tcl
read_views SS
read_db $out/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# grids of the level
source flow/pdn_$design.tcl

pdngen

check_supplies $out/reports/3_pdn

write_db $out/3_pdn.odb
