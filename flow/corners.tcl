# slow and fast in one session, for the tree and the repairs after it. the fakeram's one view serves both.
proc read_corners {} {
  global tech_lef vt_flavours macro_masters
  define_corners slow fast
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $vt_flavours] [macro_lefs $macro_masters] [block_lefs]] {
    read_lef $lef
  }
  foreach {corner lib_corner} {slow SS fast FF} {
    foreach lib [concat [cell_libs $vt_flavours $lib_corner] [macro_libs $macro_masters] [block_libs $lib_corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc report_corner_summary {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s worst setup slack (ps): %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $channel [format "%s worst hold slack (ps): %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $channel [format "total negative setup slack (ps): %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $channel [format "total negative hold slack (ps): %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $channel "setup endpoints failing: [sta::endpoint_violation_count max]"
  puts $channel "hold endpoints failing: [sta::endpoint_violation_count min]"
  close $channel
}

# buffers that hold repair added, against the cell area without taps
proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set hold 0.0
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set hold [expr {$hold + $area}]
    }
  }
  set channel [open $file w]
  puts $channel [format "hold buffers: %d, %.1f um2, %.1f%% of cell area" $count $hold [expr {100 * $hold / max($cells, 1)}]]
  close $channel
}
