source flow/openroad.tcl
read_views SS
read_db $out/4_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock of each scan flop
# the clock pin is traced back through clock gates and buffers to the port that feeds it
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni [dict keys $scan_chains]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend flops_of $port $inst
}

# where chain number index starts and ends: a block's scan output where scan_chain_start names one and a
# block's scan input where scan_chain_end names one, else the scan ports
proc chain_end_location {index} {
  global block scan_chain_end
  if {[info exists scan_chain_end]} {
    lassign $scan_chain_end end_inst end_pin
    return [centre [[$block findInst $end_inst] findITerm "$end_pin\[$index\]"]]
  }
  return [centre [lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0]]
}

proc chain_start_location {index} {
  global block scan_chain_start
  lassign $scan_chain_start start_inst start_pin
  return [centre [[$block findInst $start_inst] findITerm "$start_pin\[$index\]"]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# chains by location
# a clock with two chains is split at the median of scan_split (width or height). within a chain the
# flops are taken column by column, up one and down the next.
set column_width [expr {round($scan_column_um * $dbu)}]
set core_left [[$block getCoreArea] xMin]
set split_index [dict get {width 1 height 2} $scan_split]
set chains {}
dict for {clock count} $scan_chains {
  set flops [lsort -integer -index $split_index [lmap inst [dict get $flops_of $clock] {list $inst {*}[centre $inst]}]]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set members {}
    foreach entry [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      lassign $entry inst x y
      set column [expr {($x - $core_left) / $column_width}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend members [list $inst $column $key]
    }
    set members [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $members]] {lindex $entry 0}]
    # a chain behind a block's scan output starts next to it, because that output has half a functional
    # period outside the block, where the top's own scan_out ports are timed in shift only. any other
    # chain runs towards the pin that it ends on.
    set index [expr {[llength $chains] / 2}]
    set first [centre [lindex $members 0]]
    set last [centre [lindex $members end]]
    if {[info exists scan_chain_start]} {
      set start [chain_start_location $index]
      set reverse [expr {[distance $last $start] < [distance $first $start]}]
    } else {
      set end [chain_end_location $index]
      set reverse [expr {[distance $first $end] < [distance $last $end]}]
    }
    if {$reverse} {
      set members [lreverse $members]
    }
    lappend chains $clock $members
  }
}

# a synchronizer's first stage must not end a chain, where it would drive the scan output port
set ordered {}
foreach {clock flops} $chains {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set excluded 0
    foreach pattern $scan_tail_exclude {
      if {[string match $pattern [[lindex $flops $index] getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      break
    }
  }
  if {$index < 0} {
    error "every flop of a $clock chain is a synchronizer stage"
  }
  if {$index != $last} {
    set tail [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $tail]]
  }
  lappend ordered $clock $flops
}

# stitch
# SDFH has QN only, so each flop's SI takes the previous flop's QN and the data inverts at every stage.
# a chain starts on a buffer at its scan_in pin or, where scan_chain_start names a block's scan output,
# behind the blocks' own chains, which the RTL links from scan_in to scan_out. it ends on the scan_out
# port, or on a block's scan input where scan_chain_end names one.

# a net left with no load loses its driver, and so on up while the drivers are buffers
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set buffer_master [$db findMaster [cell_name BUFx2 [lindex $vt_flavours 0]]]
set report {}
set chain 0
foreach {clock flops} $ordered {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }

  if {[info exists scan_chain_start]} {
    lassign $scan_chain_start start_inst start_pin
    set start_iterm [[$block findInst $start_inst] findITerm "$start_pin\[$chain\]"]
    if {$start_iterm eq "NULL" || [$start_iterm getNet] eq "NULL"} {
      error "chain $chain has no start pin $start_inst/$start_pin\[$chain\]"
    }
    set head [$start_iterm getNet]
    set chain_start "$start_inst/$start_pin\[$chain\]"
  } else {
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set head [odb::dbNet_create $block scan_head_$chain]
    [$buffer findITerm A] connect [$in_bterm getNet]
    [$buffer findITerm Y] connect $head
    # at the pin, drawn into the core
    set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
      [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setPlacementStatus PLACED
    set chain_start "scan_in\[$chain\]"
  }

  set previous $head
  set length 0
  set last_position {}
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    set position [centre $flop]
    if {[llength $last_position]} {
      set length [expr {$length + abs([lindex $position 0] - [lindex $last_position 0]) + abs([lindex $position 1] - [lindex $last_position 1])}]
    }
    set last_position $position
  }

  if {[info exists scan_chain_end]} {
    lassign $scan_chain_end end_inst end_pin
    set end_iterm [[$block findInst $end_inst] findITerm "$end_pin\[$chain\]"]
    if {$end_iterm eq "NULL"} {
      error "chain $chain has no end pin $end_inst/$end_pin\[$chain\]"
    }
    set old_net [$end_iterm getNet]
    $end_iterm disconnect
    $end_iterm connect $previous
    remove_unloaded $old_net
    set chain_end "$end_inst/$end_pin\[$chain\]"
  } else {
    set out_driver NULL
    foreach iterm [[$out_bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_driver [$iterm getInst]
      }
    }
    if {$out_driver ne "NULL" && [[$out_driver getMaster] isBlock]} {
      # the port hangs on the block's output that starts the chain
      $out_bterm disconnect
      $out_bterm connect $previous
    } elseif {$out_driver eq "NULL" || [$out_driver findITerm A] eq "NULL"} {
      error "scan_out\[$chain\] has no buffer to take the chain"
    } else {
      set tie_net [[$out_driver findITerm A] getNet]
      [$out_driver findITerm A] disconnect
      [$out_driver findITerm A] connect $previous
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    set chain_end "scan_out\[$chain\]"
  }

  lappend report [format "chain %d: %s, %d flops, %s to %s, from %s to %s, %.0f um between flops, %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName] $chain_start $chain_end [expr {$length / double($dbu)}] \
    [expr {[llength $flops] % 2 ? "inverting" : "not inverting"}]]
  incr chain
}

# legalize the pin buffers
detailed_placement -max_displacement $legalize_reach_um
check_placement -verbose

set file [open $out/reports/5_1_scan.txt w]
puts $file [join $report "\n"]
close $file
puts [join $report "\n"]

global_connect
check_supplies $out/reports/5_1_scan
write_db $out/5_1_scan.odb
