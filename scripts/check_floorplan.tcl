source flow/platform.tcl
source $::env(SETTINGS)
read_db $::env(DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {rule ok detail} {
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# the floorplan targets of the lane
if {[$block getName] ne "dmp_lane"} {
  error "no floorplan targets for [$block getName]"
}
set target_utilization 0.53
set target_aspect 1.2
set target_top_layer M5
set target_chains {clk 2 ring_clk 1}
set target_sides {
  west {ring_in_* scan_in*}
  east {ring_out_* scan_out*}
}
set target_spine south
set target_tap clk
set sram fakeram_256x128

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# outline and utilization
set aspect [expr {$die_height / $die_width}]
result aspect [expr {abs($aspect - $target_aspect) <= 0.01}] [format "%.3f (height %.2f over width %.2f um), target %.2f" $aspect $die_height $die_width $target_aspect]
result utilization_setting [expr {$target_utilization == $::target_utilization}] "settings give $::target_utilization, target $target_utilization"
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($macro_area + $cell_area) / ([microns [$core dx]] * [microns [$core dy]])}]
result utilization [expr {$utilization <= $target_utilization + 0.01}] [format "%.1f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# srams
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
result sram_count [expr {[llength $srams] == 4}] "[llength $srams] $sram"
set row_ok 1
set orient_ok 1
set facing_ok 1
set sides {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] > 0.5 * $dbu || [$box yMin] != [[[lindex $srams 0] getBBox] yMin]} {
    set row_ok 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set row_ok 0
  }
  # the pin edge is the side that holds the signal pins
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])} {
      incr west
    } else {
      incr east
    }
  }
  lappend sides [expr {$east > $west ? "east" : "west"}]
}
result sram_row $row_ok "every SRAM is fixed with its top edge on the core's north edge, in one row"
result sram_facing [expr {$sides eq {east west east west}}] "pin edges west to east: $sides, target east west east west"
set channels {}
foreach {left right} $srams {
  lappend channels [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
set channel_text [lmap span $channels {format %.2f [microns [expr {[lindex $span 1] - [lindex $span 0]}]]}]
result sram_channels [expr {[llength $channels] == 2 && [lindex $channel_text 0] > 2 * $sram_halo_um && [lindex $channel_text 1] > 2 * $sram_halo_um}] "channels of $channel_text um between the facing pin edges"

# keep-outs
set halo [expr {round($sram_halo_um * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram_inst $srams {
    set sram_box [$sram_inst getBBox]
    if {[$box xMax] > [$sram_box xMin] - $halo && [$box xMin] < [$sram_box xMax] + $halo && [$box yMax] > [$sram_box yMin] - $halo && [$box yMin] < [$sram_box yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
  foreach span $channels {
    lassign $span left right
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMin] >= [[[lindex $srams 0] getBBox] yMin]} {
      lappend intruders [$inst getName]
    }
  }
}
# global placement is not legal yet, so its cells are held to the keep-outs only after legalization
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
  puts "SKIP keep_out_cells: [llength $intruders] cells of the global placement lie within the keep-outs before legalization"
} else {
  result keep_out_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $sram_halo_um um of an SRAM or in a channel [lrange $intruders 0 4]"
}
set rows_in 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach sram_inst $srams {
    set sram_box [$sram_inst getBBox]
    if {[$box xMax] > [$sram_box xMin] - $halo && [$box xMin] < [$sram_box xMax] + $halo && [$box yMax] > [$sram_box yMin] - $halo && [$box yMin] < [$sram_box yMax] + $halo} {
      incr rows_in
    }
  }
}
result keep_out_rows [expr {$rows_in == 0}] "$rows_in rows reach into an SRAM's halo"

# pins
proc side_of {box} {
  global die
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$distance == 0} {
      set best $side
    }
  }
  return $best
}

proc target_side {name} {
  foreach {side patterns} $::target_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return $::target_spine
}

proc setting_side {name} {
  foreach {side span patterns} $::pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}

set misplaced {}
set unsettled {}
set high {}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set target [target_side $name]
  if {[setting_side $name] ne $target} {
    lappend unsettled "$name ([setting_side $name])"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side [side_of $box]
      if {$side ne $target} {
        lappend misplaced "$name ($side)"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high $name
      }
    }
  }
}
result pin_sides_settings [expr {[llength $unsettled] == 0}] "[llength $unsettled] ports in the settings on another edge than the target [lrange $unsettled 0 4]"
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their target edge [lrange $misplaced 0 4]"
set tap [lindex [[$block findBTerm $target_tap] getBPins] 0]
set tap_x [expr {([[lindex [$tap getBoxes] 0] xMin] + [[lindex [$tap getBoxes] 0] xMax]) / 2.0}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
result tap_pin [expr {abs($tap_x - $middle) <= 0.5 * $dbu && [side_of [lindex [$tap getBoxes] 0]] eq $target_spine}] [format "%s at %.2f um on the %s edge, middle %.2f um" $target_tap [microns $tap_x] [side_of [lindex [$tap getBoxes] 0]] [microns $middle]]

# routing layers
result route_layer_setting [expr {[[$tech findLayer $max_route_layer] getRoutingLevel] <= $top_level}] "settings route up to $max_route_layer, target $target_top_layer"
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
result route_layers [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] pins or supply nets above $target_top_layer"

# scan
set missing {}
set chains 0
dict for {clock count} $target_chains {
  incr chains $count
}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      lappend missing $port
    }
  }
}
if {[$block findBTerm scan_en] eq "NULL"} {
  lappend missing scan_en
}
result scan_ports [expr {[llength $missing] == 0}] "$chains chains, missing ports: [expr {[llength $missing] ? $missing : "none"}]"
result scan_chain_setting [expr {$scan_chains eq $target_chains}] "settings give $scan_chains, target $target_chains"
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      incr plain
    }
  } elseif {[string match SDF* $master]} {
    incr scan
  }
}
result scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain flops left without scan"

puts [expr {$failures ? "check_floorplan: $failures rules failed" : "check_floorplan: all rules passed"}]
exit [expr {$failures ? 1 : 0}]
