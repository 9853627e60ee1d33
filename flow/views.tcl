source flow/openroad.tcl
set corner $::env(CORNER)
read_views $corner
read_db $out/$::env(VIEW_SOURCE).odb

# without port drivers, and with the routed block's own tree and wires
set timing_view 1
set ::clock_tree_built 1
read_constraints func
read_spef $out/$::env(VIEW_SOURCE).spef

file mkdir $out/views
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $out/views/$design.lef
}
