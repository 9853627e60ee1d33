source flow/openroad.tcl
read_views SS
read_db $out/6_2_route.odb

# each threshold flavour has its own implant, so each gets its own filler cells
set fillers {}
foreach flavour $vt_flavours {
  foreach master $fill_masters {
    lappend fillers [cell_name $master $flavour]
  }
}
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies $out/reports/6_3_fill
write_db $out/6_3_fill.odb
