source flow/openroad.tcl
read_views SS
read_db $out/2_floorplan.odb
read_constraints $::env(MODE)
check_constrained
report_clock_properties
