source flow/openroad.tcl
read_views SS
read_db $out/6_3_fill.odb
set block [ord::get_db_block]
set db [ord::get_db]

# each {instance master} pair's instance takes that master
proc swap_masters {pairs} {
  global block db
  foreach {name master_name} $pairs {
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "no instance $name or master $master_name to swap"
    }
    $inst swapMaster $master
  }
}

# the swaps that flow/eco.tcl chose, on the filled database as routed
source $out/6_4_eco_swaps.tcl
swap_masters $swaps
puts "applied [expr {[llength $swaps] / 2}] swaps"

# the nets whose routed wire has a segment on M1 or M2, or a via to either, within reach of one of the
# boxes (each {xmin ymin xmax ymax} in dbu). fixed wires are left out, since no router moves them.
proc nets_over {boxes reach} {
  set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
  set vias [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
  set grown [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
  }]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getWireType] eq "FIXED"} {
      continue
    }
    $decoder begin $wire
    set level 0
    set last ""
    set hit 0
    while {!$hit && [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set piece ""
      if {$opcode in $paths} {
        set level [[$decoder getLayer] getRoutingLevel]
        set last ""
      } elseif {$opcode in $points} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$level <= 2} {
          set piece [expr {$last eq "" ? [concat $point $point] : [concat $last $point]}]
        }
        set last $point
      } elseif {$opcode in $vias && $last ne ""} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        if {min($bottom, $top) <= 2} {
          set piece [concat $last $last]
        }
        set level [expr {$level == $bottom ? $top : $bottom}]
      }
      if {$piece ne ""} {
        lassign $piece ax ay bx by
        foreach box $grown {
          lassign $box x0 y0 x1 y1
          if {min($ax, $bx) <= $x1 && max($ax, $bx) >= $x0 && min($ay, $by) <= $y1 && max($ay, $by) >= $y0} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# cells resized for slew, and delay cells
# each delay cell goes in front of its endpoint pin, in the order that flow/eco.tcl chose them, so that
# a second cell for one pin goes between the first and the pin. only the resized and the new cells move
# into legal places. the nets on their pins are routed again, and so is every net whose wire on M1 or M2
# passes over one of them where it now stands, since such a wire meets the cell's pins; every other wire
# stays in place.
if {![info exists resizes]} {
  set resizes {}
}
if {[info exists holds] && [llength $holds] || [llength $resizes]} {
  set_layers
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  swap_masters $resizes
  set moved {}
  foreach {name master_name} $resizes {
    dict set moved $name 1
  }
  set index 0
  foreach {pin_name master_name} $holds {
    set pin [get_pins $pin_name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    incr index
    insert_buffer -buffer_cell [lindex [get_lib_cells $master_name] 0] -load_pins [list $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set new_insts {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [dict exists $moved [$inst getName]]} {
      lappend new_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $legalize_reach_um
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set crossed 0
  set boxes [lmap inst $new_insts {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  foreach net [nets_over $boxes [[[ord::get_db_tech] findLayer M2] getPitch]] {
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] $net
      incr crossed
    }
  }
  puts "nets over the changed cells routed again: $crossed"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $route_end_iteration -output_drc $out/reports/6_4_eco_drc.rpt -verbose 1
  source flow/route_repair.tcl
  set round [route_repair $out/reports/6_4_eco_drc.rpt]
  set file [open $out/reports/6_4_eco_route.txt w]
  puts $file "cells resized for slew: [dict size $moved]"
  puts $file "delay cells: [expr {[llength $new_insts] - [dict size $moved]}]"
  puts $file "nets routed again: [dict size $touched], of which $crossed pass over the changed cells"
  puts $file "violations after routing: [drt::detailed_route_num_drvs]"
  puts $file "repair rounds: $round"
  close $file
  check_antennas -report_file $out/reports/6_4_eco_antennas.txt

  set fillers {}
  foreach flavour $vt_flavours {
    foreach master $fill_masters {
      lappend fillers [cell_name $master $flavour]
    }
  }
  filler_placement $fillers
  check_placement -verbose
  puts "resized [dict size $moved] cells, inserted [expr {[llength $new_insts] - [dict size $moved]}] delay cells and routed [dict size $touched] nets again"
}

global_connect
check_supplies $out/reports/6_4_eco
write_db $out/6_4_eco.odb
