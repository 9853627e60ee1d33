# the top's fixed routes for its clock path, from the clk port to the lanes' clk pins
# the layer rule that scripts/check_htree_layers.tcl applies (stack_faults)
source flow/htree_stack.tcl

# the detailed router gives the tree no precedence over the spine's signal and local clock nets, which
# take about half of the M6 tracks along the tree's line. on top-rtl-16 it moved htree_level_1 onto M2
# to M4 for about 50 um beside the east half buffer (4.0 kOhm from the centre against 2.4 kOhm to the
# west half), although its guides were on M6. so the nets from the clk port to the lanes' clk pins are
# routed here alone, once placement is final, and their wires are written back as fixed. the later
# routers then keep them, and route every other net around them.
proc clock_path_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string match htree_* $name] || [string match tap_delay_net_* $name] || $name eq "clk"} {
      lappend nets $net
    }
  }
  return $nets
}

# a wire as a list of operations, each {kind value...}, in the order of its encoding
proc wire_ops {net wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode {
      0 {lappend ops [list path [$decoder getLayer]]}
      4 {lappend ops [list point {*}[lrange [$decoder getPoint] 0 1]]}
      5 {lappend ops [list point {*}[lrange [$decoder getPoint_ext] 0 2]]}
      6 {lappend ops [list via [$decoder getVia]]}
      7 {lappend ops [list tech_via [$decoder getTechVia]]}
      8 {
        set index [$decoder getJunctionId]
        lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      9 {lappend ops [list iterm [$decoder getITerm]]}
      10 {lappend ops [list bterm [$decoder getBTerm]]}
      11 {lappend ops [list rule [$decoder getRule]]}
      default {error "[$net getName]: wire opcode $opcode, which the copy does not take"}
    }
  }
  return $ops
}

# a net's wire made anew from operations, every path of it fixed
proc put_wire {net ops} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set layer ""
  set rule ""
  foreach op $ops {
    set args [lrange $op 1 end]
    switch -- [lindex $op 0] {
      path {
        set layer [lindex $args 0]
        set rule ""
        set started 0
      }
      rule {set rule [lindex $args 0]}
      point {
        if {!$started} {
          if {$rule ne ""} {
            $encoder newPath $layer FIXED $rule
          } else {
            $encoder newPath $layer FIXED
          }
          set started 1
        }
        $encoder addPoint {*}$args
      }
      via {$encoder addVia {*}$args}
      tech_via {$encoder addTechVia {*}$args}
      rect {$encoder addRect {*}$args}
      iterm {$encoder addITerm {*}$args}
      bterm {$encoder addBTerm {*}$args}
    }
  }
  $encoder end
  $net setWireType FIXED
}

# the same wire, every path of it fixed
proc fix_wire {net} {
  put_wire $net [wire_ops $net [$net getWire]]
}

proc found {object what} {
  if {$object eq "NULL" || $object eq ""} {
    error "the stage's database has no $what"
  }
  return $object
}

# a wire's operations, read from another database, with its objects found by name in block
proc ops_into {ops block} {
  set tech [$block getTech]
  set mapped {}
  foreach op $ops {
    set value [lindex $op 1]
    switch -- [lindex $op 0] {
      path {set op [list path [found [$tech findLayer [$value getName]] "layer [$value getName]"]]}
      via {set op [list via [found [$block findVia [$value getName]] "via [$value getName]"]]}
      tech_via {set op [list tech_via [found [$tech findVia [$value getName]] "via [$value getName]"]]}
      iterm {
        set inst [found [$block findInst [[$value getInst] getName]] "instance [[$value getInst] getName]"]
        set op [list iterm [found [$inst findITerm [[$value getMTerm] getName]] "pin [$inst getName]/[[$value getMTerm] getName]"]]
      }
      bterm {set op [list bterm [found [$block findBTerm [$value getName]] "port [$value getName]"]]}
      rule {
        set name [[$value getNonDefaultRule] getName]
        set ndr [$block findNonDefaultRule $name]
        if {$ndr eq "NULL"} {
          set ndr [found [$tech findNonDefaultRule $name] "wire rule $name"]
        }
        set layer [found [$tech findLayer [[$value getLayer] getName]] "layer [[$value getLayer] getName]"]
        set op [list rule [found [$ndr getLayerRule $layer] "wire rule $name on [$layer getName]"]]
      }
    }
    lappend mapped $op
  }
  return $mapped
}

# the parts of a box {x0 y0 x1 y1} that lie outside every window, as boxes
proc box_minus {box windows} {
  if {![llength $windows]} {
    return [list $box]
  }
  lassign $box x0 y0 x1 y1
  set rest [lrange $windows 1 end]
  lassign [lindex $windows 0] wx0 wy0 wx1 wy1
  if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} {
    return [box_minus $box $rest]
  }
  set parts {}
  foreach part [list \
      [list $x0 $y0 $wx0 $y1] [list $wx1 $y0 $x1 $y1] \
      [list [expr {max($x0, $wx0)}] $y0 [expr {min($x1, $wx1)}] $wy0] \
      [list [expr {max($x0, $wx0)}] $wy1 [expr {min($x1, $wx1)}] $y1]] {
    lassign $part px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} {
      lappend parts {*}[box_minus $part $rest]
    }
  }
  return $parts
}

# obstructions on every routing layer below the tree's over the boxes (the fenced nets' guides on the
# tree's layers), but for the windows about the pins. on build21 the router changed M6 tracks by two M5
# jogs (0.32 and 0.13 um) away from any pin, where a jog on M7 was as short; with the layers below
# closed there, the via stacks at the pins are the only way down. the obstructions are removed once the
# nets are routed.
proc fence_below_tree {boxes windows} {
  global htree_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set lowest [tcl::mathfunc::min {*}[lmap name $htree_layers {[$tech findLayer $name] getRoutingLevel}]]
  set below {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] < $lowest} {
      lappend below $layer
    }
  }
  set parts {}
  foreach box $boxes {
    foreach part [box_minus $box $windows] {
      if {$part ni $parts} {
        lappend parts $part
      }
    }
  }
  set obstructions {}
  foreach part $parts {
    foreach layer $below {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$part]
    }
  }
  puts [format "fence below the tree: %d boxes on %s, %d pin windows" [llength $parts] [join [lmap layer $below {$layer getName}] /] [llength $windows]]
  return $obstructions
}

# the windows of reach (dbu) about a net's pins, each as {cell box}, where cell is the pin's instance or
# the port's name
proc pin_windows {net reach} {
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [$iterm getInst] [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend windows [list [$bterm getName] [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]]
    }
  }
  return $windows
}

proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# the passes of the clock path's route. a window of the fence is open to every net routed in its pass,
# and a net may leave its layers only in its own pins' stacks, so a net that runs over another net's pin
# (htree_level_1 over the column nodes 1 and 2) must not be routed with that window open. a fenced net
# whose guides (corridors, net -> boxes) cross the window of another net's pin, on a cell that it does
# not connect, is routed in a pass before that net, with that window closed. nets that cross each
# other's windows both ways share a pass. returns the passes in order, each a list of nets.
proc route_passes {nets corridors reach} {
  set count [llength $nets]
  for {set i 0} {$i < $count} {incr i} {
    set net [lindex $nets $i]
    dict set cells $i [lmap iterm [$net getITerms] {$iterm getInst}]
    dict set windows $i [pin_windows $net $reach]
  }
  # before i j: net i's corridors cross a window of net j on a cell that net i does not connect
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
      set reach_of($i,$j) [expr {$i == $j}]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set net [lindex $nets $i]
    if {![dict exists $corridors $net]} {
      continue
    }
    for {set j 0} {$j < $count} {incr j} {
      if {$i == $j} {
        continue
      }
      foreach window [dict get $windows $j] {
        lassign $window cell box
        if {$cell in [dict get $cells $i]} {
          continue
        }
        set meets 0
        foreach corridor [dict get $corridors $net] {
          if {[boxes_meet $corridor $box]} {
            set meets 1
            break
          }
        }
        if {$meets} {
          set reach_of($i,$j) 1
          puts "clock route order: [$net getName] crosses a pin window of [[lindex $nets $j] getName]"
          break
        }
      }
    }
  }
  # reachability (Warshall), then each net's pass: one after the latest pass of any net that must come
  # before it and does not lie on a cycle with it
  for {set k 0} {$k < $count} {incr k} {
    for {set i 0} {$i < $count} {incr i} {
      if {!$reach_of($i,$k)} {
        continue
      }
      for {set j 0} {$j < $count} {incr j} {
        if {$reach_of($k,$j)} {
          set reach_of($i,$j) 1
        }
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set pass($i) 0
  }
  for {set round 0} {$round <= $count} {incr round} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      for {set j 0} {$j < $count} {incr j} {
        if {$reach_of($i,$j) && !$reach_of($j,$i) && $pass($j) <= $pass($i)} {
          set pass($j) [expr {$pass($i) + 1}]
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  set passes {}
  for {set p 0} {$p < $count} {incr p} {
    set members {}
    for {set i 0} {$i < $count} {incr i} {
      if {$pass($i) == $p} {
        lappend members [lindex $nets $i]
      }
    }
    if {[llength $members]} {
      lappend passes $members
    }
  }
  return $passes
}

# a net's guides, taken off it, and put back
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  $net clearGuides
  return $guides
}

proc give_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

# the last net before a lane's clk pin (the tap buffer's or its delay chain's), which the global router
# takes as a leaf net on the signal layers: build24's ran 1.6 to 2.5 um on M2 to M5 from the tap's
# chain to the lane's M5 pin, 2 um away behind the lane's halo, and build24p's tree stage stopped on 1.11 um
# of M5 on a tap buffer's own net. each gets guides on the tree's layers over the straight line
# between its pins, with a stack on every layer from each pin's own up, so that the fence below the
# tree covers the hop too.
proc is_lane_hop {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc lane_hop_guides {net reach_um} {
  global htree_layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set top [tcl::mathfunc::max {*}[lmap name $htree_layers {[$tech findLayer $name] getRoutingLevel}]]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
      dict set layers [$layer getRoutingLevel] $layer
    }
  }
  $net clearGuides
  set span {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    # the pin's lowest layer, where its shapes lie
    set lowest $top
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set lowest [expr {min($lowest, [$layer getRoutingLevel])}]
        }
      }
    }
    for {set level $lowest} {$level <= $top} {incr level} {
      set layer [dict get $layers $level]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$pin] 0
    }
    if {![llength $span]} {
      set span $pin
    } else {
      lassign $span x0 y0 x1 y1
      lassign $pin px0 py0 px1 py1
      set span [list [expr {min($x0, $px0)}] [expr {min($y0, $py0)}] [expr {max($x1, $px1)}] [expr {max($y1, $py1)}]]
    }
  }
  foreach name $htree_layers {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$span] 0
  }
}

proc route_clock_fixed {report} {
  global clock_route_end_iteration htree_layers
  # the final placement before the clock routes, a start for probes of them
  write_db [file join [file dirname [file dirname $report]] 5_2_cts_unrouted.odb]
  set nets [clock_path_nets]
  global_route -allow_congestion
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && $net ni $nets} {
      $net clearGuides
    }
  }
  set hops 0
  foreach net $nets {
    if {[is_lane_hop $net]} {
      # the stacks' guides close about the pins: with 0.5 um, on a probe of build24's tree stage the
      # stack of tap_delay_u_lane7_0's output stood 0.475 um beside its pin, 0.501 um of M4 away
      lane_hop_guides $net 0.3
      incr hops
    }
  }
  puts "lane hops: $hops nets to the lanes' clk pins on guides of their own"
  # the fenced nets' corridors: the H-tree's and the hops' guides on the tree's layers
  set corridors {}
  foreach net $nets {
    if {[string match htree_* [$net getName]] || [is_lane_hop $net]} {
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in $htree_layers} {
          set box [$guide getBox]
          dict lappend corridors $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set boxes {}
  dict for {net list} $corridors {
    foreach box $list {
      if {$box ni $boxes} {
        lappend boxes $box
      }
    }
  }
  # the windows stay inside the layer rule's 0.5 um: with windows of 0.5 um, one hop's stack on the
  # tree stage of a probe on build24 escaped 0.475 um from its pin on M4, in a piece of 0.501 um
  set reach [expr {round(0.45 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set passes [route_passes $nets $corridors $reach]
  # each pass runs in an openroad process of its own, since the detailed router reads a block's
  # obstructions only at its first run in a process (io::Parser::updateDesign, which later runs call,
  # reads instances and nets alone), and each pass needs a fence of its own. the passes hand on
  # databases, and the routed wires are copied back into this one.
  set dir [file dirname [file dirname $report]]
  set plan [file join $dir 5_2_cts_clock_route_plan.tcl]
  set channel [open $plan w]
  puts $channel "# the passes of the clock path's route, written by route_clock_fixed (flow/clock_routes_dmp_top.tcl)"
  puts $channel [list set clock_route_passes [lmap pass $passes {lmap net $pass {$net getName}}]]
  puts $channel [list set clock_route_boxes $boxes]
  puts $channel [list set clock_route_reach $reach]
  close $channel
  set input [file join $dir 5_2_cts_clock_route_0.odb]
  write_db $input
  set last [expr {[llength $passes] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set output [file join $dir 5_2_cts_clock_route_[expr {$index + 1}].odb]
    set ::env(CLOCK_ROUTE_PLAN) $plan
    set ::env(CLOCK_ROUTE_PASS) $index
    set ::env(CLOCK_ROUTE_IN) $input
    set ::env(CLOCK_ROUTE_OUT) $output
    set ::env(CLOCK_ROUTE_DRC) [expr {$index == $last ? $report : "[file rootname $report]_pass[expr {$index + 1}].rpt"}]
    file delete $output
    exec openroad -no_init -exit flow/clock_route_pass.tcl >@ stdout 2>@ stderr
    if {![file exists $output]} {
      error "clock route pass [expr {$index + 1}] wrote no database"
    }
    set input $output
  }
  # the routed wires, read from the last pass's database
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $input
  set routed_block [[$routed_db getChip] getBlock]
  set block [ord::get_db_block]
  foreach net $nets {
    set source [found [$routed_block findNet [$net getName]] "net [$net getName] in $input"]
    if {[$source getWire] eq "NULL"} {
      error "[$net getName] was not routed"
    }
    put_wire $net [ops_into [wire_ops $source [$source getWire]] $block]
  }
  odb::dbDatabase_destroy $routed_db
  # the same rule on the copies
  foreach net $nets {
    clock_route_faults $net
  }
  # the wires end on the pins of the cells as they stand now, so those cells keep their places and
  # orientations from here on. the delay buffers on these nets are placed, not fixed, and the global
  # route stage's legalization would put a mirrored one back in its row's orientation, off the wire's
  # end, and its net would lose the wire
  set held 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr held
      }
    }
  }
  puts "clock route cells held: $held placed cells on the clock path's nets set firm"
  # the other nets' guides are gone, and the global route stage routes them afresh
  return [llength $nets]
}

# stops on a piece of a clock-path net that breaks the layer rule of scripts/check_htree_layers.tcl,
# on every net that the check reads and on the hops
proc clock_route_faults {net} {
  if {![regexp {^(htree_|tap_delay_net_)} [$net getName]] && ![is_lane_hop $net]} {
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach piece [stack_faults $net] {
    lassign $piece kind layer x0 y0 x1 y1 length
    error [format "[$net getName] left the tree's layers outside its pins' via stacks: %.2f um on %s from (%.2f, %.2f) to (%.2f, %.2f) um" \
      [expr {$length / double($dbu)}] $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]]
  }
}

# one pass of the clock path's route, in the process that flow/clock_route_pass.tcl starts: the nets of
# the pass routed with those of the passes before it in place, the fence open only at their pins'
# windows, then checked and fixed. every clock-path net keeps its guides.
proc route_clock_pass {index drc} {
  global clock_route_end_iteration clock_route_passes clock_route_boxes clock_route_reach
  set block [ord::get_db_block]
  set pass [lmap name [lindex $clock_route_passes $index] {found [$block findNet $name] "net $name"}]
  set routed [lmap name [concat {*}[lrange $clock_route_passes 0 [expr {$index - 1}]]] {found [$block findNet $name] "net $name"}]
  puts "clock route pass [expr {$index + 1}] of [llength $clock_route_passes]: [join [lmap net $pass {$net getName}] {, }]"
  set nets [clock_path_nets]
  set guides {}
  foreach net $nets {
    dict set guides $net [take_guides $net]
  }
  foreach net [concat $routed $pass] {
    give_guides $net [dict get $guides $net]
  }
  set windows {}
  foreach net [concat $routed $pass] {
    lappend windows {*}[lmap window [pin_windows $net $clock_route_reach] {lindex $window 1}]
  }
  set fence [fence_below_tree $clock_route_boxes $windows]
  detailed_route -droute_end_iter $clock_route_end_iteration -output_drc $drc -verbose 1
  foreach obstruction $fence {
    odb::dbObstruction_destroy $obstruction
  }
  if {[drt::detailed_route_num_drvs]} {
    error "the clock path's own routes have [drt::detailed_route_num_drvs] violations in pass [expr {$index + 1}] ($drc)"
  }
  foreach net $pass {
    if {[$net getWire] eq "NULL"} {
      error "[$net getName] was not routed"
    }
    clock_route_faults $net
    fix_wire $net
  }
  foreach net $nets {
    $net clearGuides
    give_guides $net [dict get $guides $net]
  }
}
