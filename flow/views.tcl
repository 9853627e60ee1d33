source flow/openroad.tcl
set corner $::env(CORNER)
read_views $corner
read_db $out/$::env(VIEW_SOURCE).odb

# without port drivers
set timing_view 1
read_constraints func
set_layers
estimate_parasitics -placement

file mkdir $out/views
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $out/views/$design.lef
}
