# two hold cells in front of scan flops' D pins of the database in memory, named as global route's endpoint
# buffers and the ECO's delay cells are. the limit is put at half the smaller cell's share below the figure
# with both, so check_targets must fail hold_buffers when it counts both and would pass if it missed either.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [census $block]
puts [format "case: %d hold buffers, %.1f um2 of %.1f um2, before the added cells" \
  [dict get $before hold] [dict get $before hold_area] [dict get $before area]]

set flops {}
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm D] getNet] ne "NULL"} {
    lappend flops $inst
  }
  if {[llength $flops] == 2} {
    break
  }
}
if {[llength $flops] < 2} {
  error "fewer than two scan flops with a connected D pin"
}

set added_area 0.0
set smallest_area {}
foreach flop $flops {buffer_name net_name master_name} {
  hold_endpoint_1_1 hold_endpoint_net_1_1 BUFx2_ASAP7_75t_R
  eco_hold_1 eco_hold_net_1 HB1xp67_ASAP7_75t_R
} {
  set master [[ord::get_db] findMaster $master_name]
  set data [$flop findITerm D]
  set source_net [$data getNet]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set buffered_net [odb::dbNet_create $block $net_name]
  $data disconnect
  $data connect $buffered_net
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $buffered_net
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  puts "case: $buffer_name ($master_name) in front of [$flop getName]/D"

  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set added_area [expr {$added_area + $area}]
  if {$smallest_area eq "" || $area < $smallest_area} {
    set smallest_area $area
  }
}

set hold_area_max_pct [format %.4f [expr {100.0 * ([dict get $before hold_area] + $added_area - $smallest_area / 2) \
  / ([dict get $before area] + $added_area)}]]
