# one scan flop has its scan enable tied low, so the chain is whole in the netlist but drops a bit in shift
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set victim [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$victim findITerm SE] disconnect
[$victim findITerm SE] connect $low
puts "scan enable of [$victim getName] tied low"
