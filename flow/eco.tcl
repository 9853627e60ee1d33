source flow/openroad.tcl
source flow/corners.tcl
read_corners
read_db $out/6_3_fill.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the last violations, mended on the routed database by threshold swaps
# each swap takes a cell to a faster flavour of the same size, whose layout has the same outline and
# pins, so that no wire changes. timing is read on parasitics extracted from the routed wires, as at
# the final stage. a setup swap that breaks hold anywhere is undone. extraction reorders the wires in
# the database, which left stubs of a few nm that the GDS lost (lane-rtl-15), so this session only
# writes the list of swaps, and flow/eco_apply.tcl applies it to the filled database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_4_eco_before.spef
# parasitics before the SDC, so that the port budgets count from the register nearest the mean on the
# routed wires (flow/final.tcl), and again after it
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_4_eco_before.spef
}
set ::clock_tree_built 1
read_constraints func
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_4_eco_before.spef
}

set originals {}
foreach inst [$block getInsts] {
  lappend originals [$inst getName] [[$inst getMaster] getName]
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set log {}

# the next faster (step 1) or slower (step -1) flavour of a cell, or "" where there is none that the
# level uses or it has no twin of its size
proc flavour_twin {inst step} {
  global vt_flavours db
  set master [$inst getMaster]
  set name [$master getName]
  set order {RVT LVT SLVT}
  foreach flavour $order {
    set tag _ASAP7_75t_[vt_tag $flavour]
    if {[string match *$tag $name]} {
      set next [lindex $order [expr {[lsearch $order $flavour] + $step}]]
      if {$next eq "" || $next ni $vt_flavours} {
        return ""
      }
      set other [$db findMaster [string range $name 0 end-[string length $tag]]_ASAP7_75t_[vt_tag $next]]
      if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
      }
      return $other
    }
  }
  return ""
}

proc faster_master {inst} {
  return [flavour_twin $inst 1]
}

proc slower_master {inst} {
  return [flavour_twin $inst -1]
}

proc swap {inst master} {
  set old [$inst getMaster]
  $inst swapMaster $master
  return $old
}

# the cells' final masters, for the session that applies them
proc final_masters {} {
  set masters {}
  foreach {name original} $::originals {
    if {[dict exists $::resized $name]} {
      continue
    }
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getName] ne $original} {
      lappend masters $name [[$inst getMaster] getName]
    }
  }
  return $masters
}

# for each path, its cells that may swap (no register, no block), each with its delay on the path
proc path_cells {path_ends} {
  set path_candidates {}
  foreach path_end $path_ends {
    set candidates {}
    set previous_arrival 0.0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && [string match *dbITerm* $db_pin] && [$db_pin isOutputSignal]} {
        set inst [$db_pin getInst]
        if {![[$inst getMaster] isBlock] && ![string match SDF* [[$inst getMaster] getName]]} {
          lappend candidates [list [expr {$arrival - $previous_arrival}] $inst]
        }
      }
      set previous_arrival $arrival
    }
    lappend path_candidates $candidates
  }
  return $path_candidates
}

proc worst_hold {} {
  return [sta::worst_slack_scene $::fast min]
}

# whether the last swap broke the floor that the hold or setup swaps keep
proc hold_broken {} {
  return [expr {[worst_hold] < $::hold_floor}]
}

proc setup_broken {} {
  return [expr {[sta::time_sta_ui [sta::worst_slack_scene $::slow max]] < $::setup_floor}]
}

# one swap a path: of its cells, taken by delay in the given order, the first that has a twin by the
# proc pick and whose swap the proc broken accepts; returns whether any cell changed
proc swap_one_a_path {path_candidates order pick broken label} {
  set changed 0
  foreach candidates $path_candidates {
    foreach candidate [lsort -real $order -index 0 $candidates] {
      set inst [lindex $candidate 1]
      set master [$pick $inst]
      if {$master eq ""} {
        continue
      }
      set old [swap $inst $master]
      if {[$broken]} {
        $inst swapMaster $old
        continue
      }
      lappend ::log [format "%s: %s %s to %s" $label [$inst getName] [$old getName] [$master getName]]
      set changed 1
      break
    }
  }
  return $changed
}

# each pin over the session's slew limit, as {pin slew driver}, the driver being the instance that
# drives the pin's net, or "" for a port
proc slew_violations {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set found {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> pin_name limit slew slack]} {
      continue
    }
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]]] {
      if {[get_property $other direction] eq "output"} {
        set driver [[sta::sta_to_db_pin $other] getInst]
      }
    }
    lappend found [list $pin_name $slew $driver]
  }
  return $found
}

# slew: the driver of each pin over the ECO's own limit, a little under Liberty's, goes one flavour
# faster. the limit is set in this session only.
set_max_transition $eco_max_slew_ps [current_design]
for {set round 0} {$round < 3} {incr round} {
  set swapped 0
  foreach violation [slew_violations] {
    lassign $violation pin_name slew driver
    if {$driver eq ""} {
      continue
    }
    set master [faster_master $driver]
    if {$master ne ""} {
      set old [swap $driver $master]
      lappend log "slew: [$driver getName] [$old getName] to [$master getName] for $pin_name ($slew)"
      incr swapped
    }
  }
  if {!$swapped} {
    break
  }
}

# slew, where a faster flavour was not enough: a buffer or inverter driving a pin still over the ECO's
# limit takes the next larger drive of its kind and flavour, one step at a time, until the pin is under
# the limit, or else the largest that the level uses. a larger cell has another outline and pins, so it
# is no threshold swap: flow/eco_apply.tcl resizes it on the routed database, puts it in a legal place
# and routes the nets on its pins again.
proc larger_masters {inst} {
  global db place_dont_use
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x([0-9]+)([a-z]*)(_ASAP7_75t_.*)$} $name -> kind size variant tag]} {
    return {}
  }
  set larger {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp "^${kind}x(\[0-9\]+)(\[a-z\]*)${tag}\$" $other -> other_size]} {
        continue
      }
      set used 1
      foreach pattern $place_dont_use {
        if {[string match $pattern $other]} {
          set used 0
        }
      }
      if {$used && $other_size > $size && ![dict exists $larger $other]} {
        dict set larger $other [list $other_size [$master getWidth] $master]
      }
    }
  }
  # by drive, then by width (BUFx4 before BUFx4f)
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict values $larger]]] {lindex $entry 2}]
}
set resized {}
foreach violation [slew_violations] {
  lassign $violation pin_name slew driver
  # fixed cells keep their outlines
  if {$driver eq "" || [$driver getPlacementStatus] ne "PLACED" || [dict exists $resized [$driver getName]]} {
    continue
  }
  set original [$driver getMaster]
  set hold_before [worst_hold]
  foreach master [larger_masters $driver] {
    $driver swapMaster $master
    if {[get_property [get_pins $pin_name] slew_max] <= [sta::time_sta_ui [expr {$eco_max_slew_ps * 1e-12}]]} {
      break
    }
  }
  if {[$driver getMaster] ne $original && [worst_hold] < min(0.0, $hold_before)} {
    lappend log "slew: [$driver getName] left as [$original getName] for $pin_name, since a larger drive breaks hold"
    $driver swapMaster $original
  }
  if {[$driver getMaster] ne $original} {
    dict set resized [$driver getName] 1
    lappend log [format "slew: %s resized from %s to %s for %s (%s, now %.2f)" [$driver getName] [$original getName] \
      [[$driver getMaster] getName] $pin_name $slew [get_property [get_pins $pin_name] slew_max]]
  }
}

# setup: along each path that misses the margin at the slow corner, the cell with the longest delay
# that has a faster twin goes one flavour faster, while hold stays met everywhere
set hold_floor [expr {min(0.0, [worst_hold])}]
for {set round 0} {$round < $eco_setup_rounds} {incr round} {
  set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$eco_setup_margin_ps * 1e-12}]]]
  if {![llength $path_ends]} {
    break
  }
  # every path's cells are read before the first swap, since a swap leaves the paths found before it
  # dangling (the top's stage aborted in sta::Path::prevArc, run top-rtl-9)
  set changed [swap_one_a_path [path_cells $path_ends] -decreasing faster_master hold_broken setup]
  if {!$changed} {
    break
  }
}

# port registers: one that arrives more than the margin after the mean of its clock's registers gets
# the leaf buffer that clocks it one flavour faster, while hold stays met. one that arrives more than the
# margin before the mean gets it one flavour slower, while hold and setup keep their floors: the
# equalizer's capture registers are clocked early on purpose (flow/cts_dmp_top.tcl), and on build24's
# global routes the earliest of them lay 39.1 ps before the mean at SS.
set port_registers {}
set port_pins {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path_end endpoint]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path_end startpoint]
}
foreach pin $port_pins {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL" && [string match *dbITerm* $db_pin]} {
    dict set port_registers [[$db_pin getInst] getName] 1
  }
}
foreach round {1 2 3} {
  set changed 0
  foreach clock_name {clk ring_clk} {
    lassign [::clock_arrival::measure $clock_name] name pins means
    if {![dict exists $means slow]} {
      continue
    }
    set mean [dict get $means slow]
    set period [get_property [get_clocks $clock_name] period]
    set limit [expr {min($eco_port_skew_pct / 100.0 * [sta::time_ui_sta $period], $eco_port_skew_ps * 1e-12)}]
    dict for {pin corners} $pins {
      set db_pin [sta::sta_to_db_pin $pin]
      set inst [$db_pin getInst]
      set offset [expr {[dict get $corners slow] - $mean}]
      if {![dict exists $port_registers [$inst getName]] || abs($offset) <= $limit} {
        continue
      }
      set leaf NULL
      foreach iterm [[$db_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [$iterm getInst]
        }
      }
      if {$leaf eq "NULL"} {
        continue
      }
      set master [expr {$offset > 0 ? [faster_master $leaf] : [slower_master $leaf]}]
      if {$master eq ""} {
        continue
      }
      set setup_before [sta::worst_slack_scene $slow max]
      set old [swap $leaf $master]
      if {[worst_hold] < $hold_floor || $offset < 0 && [sta::worst_slack_scene $slow max] < min(0.0, $setup_before)} {
        $leaf swapMaster $old
        continue
      }
      lappend log [format "port skew: %s %s to %s for %s (%.1f ps %s the mean)" [$leaf getName] [$old getName] \
        [$master getName] [$inst getName] [expr {abs($offset) * 1e12}] [expr {$offset > 0 ? "after" : "before"}]]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# clock trim, where the level asks for it: the clk tree's cells on the way to its extreme sinks go one
# flavour faster or slower, so that the top's own registers lie within eco_trim_skew_ps and the lanes'
# clk pins within eco_trim_tap_ps of each other at the slow corner (the taps at the fast corner too).
# each swap keeps the cell's outline and pins, so no wire changes. a candidate stays only where it
# lowers the excess over those limits and keeps the setup and hold floors; the best one of a round
# stays. on top-rtl-15 the routed tree put one staging entry's gated branch 19 ps after every other
# branch (551.8 ps at SS) and the taps of one half of the H-tree 20 ps after the other's.
if {[info exists eco_trim_skew_ps]} {
  # the clock cell that drives a pin's net, or NULL at the port
  proc trim_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
    return NULL
  }
  proc trim_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
  }
  # every sink's clock cells, from its leaf up to the root
  set trim_paths {}
  set trim_taps {}
  proc trim_walk {sink iterm} {
    set cells {}
    set inst [trim_driver $iterm]
    while {$inst ne "NULL" && [llength $cells] < 64} {
      lappend cells $inst
      set input [trim_input $inst]
      if {$input eq "NULL"} {
        break
      }
      set inst [trim_driver $input]
    }
    dict set ::trim_paths $sink $cells
  }
  set trim_registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  dict for {pin corners} $trim_registers {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      trim_walk [sta::get_full_name $pin] $iterm
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      set name "[$inst getName]/clk"
      lappend trim_taps $name
      trim_walk $name $iterm
    }
  }

  # arrivals at the slow corner of the top's registers and at both corners of the taps, in ps
  proc trim_measure {} {
    set registers {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      dict set registers [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
    }
    set taps {}
    foreach name $::trim_taps {
      set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
      foreach corner {slow fast} {
        dict set taps $corner $name [expr {[dict get $found clk $corner] * 1e12}]
      }
    }
    return [list $registers $taps]
  }
  proc extremes {times} {
    set low ""
    set high ""
    dict for {name time} $times {
      if {$low eq "" || $time < [lindex $low 1]} {
        set low [list $name $time]
      }
      if {$high eq "" || $time > [lindex $high 1]} {
        set high [list $name $time]
      }
    }
    return [list $low $high]
  }
  # the excess over the limits, and the spreads that break ties
  proc trim_score {measured} {
    lassign $measured registers taps
    set spreads {}
    lassign [extremes $registers] low high
    lappend spreads [expr {[lindex $high 1] - [lindex $low 1]}]
    foreach corner {slow fast} {
      lassign [extremes [dict get $taps $corner]] low high
      lappend spreads [expr {[lindex $high 1] - [lindex $low 1]}]
    }
    lassign $spreads skew tap_slow tap_fast
    set excess [expr {max(0.0, $skew - $::eco_trim_skew_ps) + max(0.0, $tap_slow - $::eco_trim_tap_ps) \
      + max(0.0, $tap_fast - $::eco_trim_tap_ps)}]
    return [list $excess [expr {$skew + $tap_slow + $tap_fast}] $skew $tap_slow $tap_fast]
  }
  proc score_text {score} {
    lassign $score excess total skew tap_slow tap_fast
    return [format "excess %.1f ps: registers %.1f ps, taps %.1f ps at SS and %.1f ps at FF" $excess $skew $tap_slow $tap_fast]
  }

  # the candidates: the cells on the way to the latest and the earliest register and tap, a late sink's
  # one flavour faster and an early sink's one flavour slower
  proc trim_candidates {measured} {
    lassign $measured registers taps
    set found {}
    lassign [extremes $registers] low high
    lassign [extremes [dict get $taps slow]] tap_low tap_high
    foreach {end step} [list $high 1 $low -1 $tap_high 1 $tap_low -1] {
      set sink [lindex $end 0]
      foreach inst [dict get $::trim_paths $sink] {
        set master [flavour_twin $inst $step]
        if {$master ne ""} {
          dict set found [$inst getName] [list $inst $master]
        }
      }
    }
    return [dict values $found]
  }

  set hold_floor [expr {min(0.0, [worst_hold])}]
  set setup_floor [expr {min([sta::time_sta_ui [expr {$eco_setup_margin_ps * 1e-12}]], \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]])}]
  set measured [trim_measure]
  set score [trim_score $measured]
  lappend log "clock trim: before, [score_text $score]"
  puts [lindex $log end]
  for {set round 0} {$round < $eco_trim_rounds && [lindex $score 0] > 0} {incr round} {
    set best ""
    foreach candidate [trim_candidates $measured] {
      lassign $candidate inst master
      set old [swap $inst $master]
      if {![setup_broken] && ![hold_broken]} {
        set trial [trim_measure]
        set trial_score [trim_score $trial]
        if {[lindex $trial_score 0] < [lindex $score 0] - 0.05 || \
            ([lindex $trial_score 0] <= [lindex $score 0] && [lindex $trial_score 1] < [lindex $score 1] - 0.05)} {
          if {$best eq "" || [lindex $trial_score 0] < [lindex $best 3 0] || \
              ([lindex $trial_score 0] == [lindex $best 3 0] && [lindex $trial_score 1] < [lindex $best 3 1])} {
            set best [list $inst $master $old $trial_score $trial]
          }
        }
      }
      $inst swapMaster $old
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst master old score measured
    swap $inst $master
    lappend log [format "clock trim: %s %s to %s, %s" [$inst getName] [$old getName] [$master getName] [score_text $score]]
    puts [lindex $log end]
  }
  lappend log "clock trim: after, [score_text $score]"
}

# hold by swaps, where the level asks for it: along each path under the margin at the fast corner, one
# data cell (no register, no block) with a slower twin of its size goes one flavour slower, the one
# with the shortest delay first, while the worst setup slack at the slow corner stays at the ECO's setup
# margin or where it was. a slower cell only adds delay, so no hold path gets worse.
if {[info exists eco_hold_swap_margin_ps]} {
  set hold_swap_margin [sta::time_sta_ui [expr {$eco_hold_swap_margin_ps * 1e-12}]]
  set setup_floor [expr {min([sta::time_sta_ui [expr {$eco_setup_margin_ps * 1e-12}]], \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]])}]
  for {set round 0} {$round < $eco_hold_swap_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_swap_margin]
    if {![llength $path_ends]} {
      break
    }
    # the paths' cells are read before the first swap, as for setup above
    set changed [swap_one_a_path [path_cells $path_ends] -increasing slower_master setup_broken hold]
    puts "hold swaps, round $round: [llength $path_ends] paths under the margin"
    if {!$changed} {
      break
    }
  }
}

# hold by the launching register, where the level asks for it: a path still under the hold margin at
# the fast corner, whose data cells have no slower twin left, gets its launching register one flavour
# slower, for a longer clock-to-output. the swap also changes that register's own setup and hold times,
# so it stays only while the worst setup slack at the slow corner keeps its floor and the hold slack at
# the register's own inputs stays at the margin or where it was. top-rtl-15's one hold miss (-1.1 ps at
# FF, a scan path whose two hold buffers were already of the slowest flavour) is such a path.
proc register_hold_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 1e30 : $worst}]
}

if {[info exists eco_hold_swap_margin_ps] && [info exists eco_hold_register_swaps] && $eco_hold_register_swaps} {
  set path_ends [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_swap_margin]
  set launchers {}
  foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set db_pin [sta::sta_to_db_pin $start]
    if {$db_pin eq "NULL" || ![string match *dbITerm* $db_pin]} {
      continue
    }
    set inst [$db_pin getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set launchers [$inst getName] [list $inst [get_full_name [get_property $path_end endpoint]]]
  }
  dict for {name entry} $launchers {
    lassign $entry inst endpoint
    set master [slower_master $inst]
    if {$master eq ""} {
      lappend log "hold: launching register $name has no slower twin, for $endpoint"
      continue
    }
    set before_own [register_hold_slack $inst]
    set before_end [get_property [get_pins $endpoint] slack_min]
    set old [swap $inst $master]
    set after_own [register_hold_slack $inst]
    set after_end [get_property [get_pins $endpoint] slack_min]
    if {[setup_broken] || $after_own < min($before_own, $hold_swap_margin) || $after_end <= $before_end} {
      $inst swapMaster $old
      lappend log [format "hold: launching register %s left as %s for %s (its inputs' hold %.1f ps, the endpoint's %.1f ps once swapped)" \
        $name [$old getName] $endpoint $after_own $after_end]
      continue
    }
    lappend log [format "hold: launching register %s %s to %s for %s, %.1f to %.1f ps (its inputs' hold %.1f to %.1f ps)" \
      $name [$old getName] [$master getName] $endpoint $before_end $after_end $before_own $after_own]
  }
}

# hold: a register input still under the margin at either corner gets a delay cell in front of its pin,
# the first of eco_hold_cells that meets the margin and keeps the setup margin at SS. the cells go in
# here only to be measured, with no wire on their nets: flow/eco_apply.tcl inserts them on the routed
# database and routes those nets. global route's hold repair reads estimated wires, and the routed ones
# took some equalizer inputs to -31.1 ps at FF (top-rtl-11), with over 100 ps of setup left at SS.
set holds {}
if {[info exists eco_hold_cells]} {
  # in the user's time unit, which find_timing_paths and get_property use
  set hold_margin [sta::time_sta_ui [expr {$eco_hold_margin_ps * 1e-12}]]
  set setup_floor [sta::time_sta_ui [expr {$eco_setup_margin_ps * 1e-12}]]
  set masters [lmap cell $eco_hold_cells {$db findMaster [cell_name $cell [lindex $vt_flavours 0]]}]
  set endpoints {}
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
      dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
    }
  }
  set index 0
  for {set round 0} {$round < $eco_hold_rounds && [dict size $endpoints]} {incr round} {
  set next {}
  foreach name [dict keys $endpoints] {
    # output ports and the lanes' pins stay as they are
    if {[catch {get_pins $name} pin] || ![llength $pin]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    incr index
    set buffer_name eco_hold_$index
    insert_buffer -buffer_cell [lindex [get_lib_cells [[lindex $masters 0] getName]] 0] -load_pins [list $pin] \
      -buffer_name $buffer_name -net_name eco_hold_net_$index \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    # insert_buffer may add a number to the names that it is given, so the cell is found as the pin's driver
    set buffer ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set chosen ""
    foreach master $masters {
      $buffer swapMaster $master
      if {[get_property $pin slack_max] < $setup_floor} {
        break
      }
      set chosen $master
      if {[get_property $pin slack_min] >= $hold_margin} {
        break
      }
    }
    if {$chosen eq ""} {
      remove_buffers [list [$buffer getName]]
      lappend log "hold: $name left as it is, no delay cell keeps its setup"
      continue
    }
    $buffer swapMaster $chosen
    lappend holds $name [$chosen getName]
    lappend log [format "hold: %s for %s, now %.1f ps (setup %.1f ps)" [$chosen getName] $name \
      [get_property $pin slack_min] [get_property $pin slack_max]]
    if {[get_property $pin slack_min] < $hold_margin} {
      dict set next $name 1
    }
  }
  set endpoints $next
  }
}

# reports
set file [open $out/reports/6_4_eco.txt w]
puts $file "swaps: [llength $log]"
puts $file [join $log "\n"]
close $file
report_corner_summary $out/reports/6_4_eco_timing.txt
report_check_types -max_slew -max_capacitance -violators > $out/reports/6_4_eco_electrical.txt
puts [join $log "\n"]

set file [open $out/6_4_eco_swaps.tcl w]
puts $file "# written by flow/eco.tcl: instance and new master of each threshold swap"
puts $file "set swaps [list [final_masters]]"
puts $file "# instance and new master of each cell resized for slew, whose nets are routed again"
puts $file "set resizes [list [concat {*}[lmap name [dict keys $resized] {list $name [[[$block findInst $name] getMaster] getName]}]]]"
puts $file "# endpoint pin and master of each delay cell"
puts $file "set holds [list $holds]"
close $file
