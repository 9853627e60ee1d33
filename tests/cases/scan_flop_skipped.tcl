# one scan flop is bypassed and its scan input left open, so the chain is a flop short of the chain report
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set skipped [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 3}]]]
set skipped_input [[$skipped findITerm SI] getNet]
set successor NULL
foreach iterm [[[$skipped findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set successor $iterm
  }
}
if {$successor eq "NULL"} {
  error "[$skipped getName] drives no scan input directly"
}
$successor disconnect
$successor connect $skipped_input
[$skipped findITerm SI] disconnect
puts "[$skipped getName] bypassed, [[$successor getInst] getName] takes its scan input"
