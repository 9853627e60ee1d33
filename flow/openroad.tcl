source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

proc read_views {corner} {
  global tech_lef vt_flavours macro_masters
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $vt_flavours] [macro_lefs $macro_masters] [block_lefs]] {
    read_lef $lef
  }
  foreach lib [concat [cell_libs $vt_flavours $corner] [macro_libs $macro_masters] [block_libs $corner]] {
    read_liberty $lib
  }
}

proc block_lefs {} {
  global block_views
  if {![info exists block_views]} {
    return {}
  }
  return [glob $block_views/*.lef]
}

proc block_libs {corner} {
  global block_views
  if {![info exists block_views]} {
    return {}
  }
  return [glob $block_views/*_$corner.lib]
}

# an SDC name that matches nothing is an error here, where sta would only warn.
proc read_constraints {mode} {
  global design
  set sdc constraints/$design.$mode.sdc
  utl::redirectStringBegin
  set failed [catch {uplevel #0 [list source $sdc]} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "$sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
  if {$unmatched} {
    error "$sdc: $unmatched names match nothing"
  }

  # the flow times scan_en in func too, where sign-off holds it low. its tree then gets built and the
  # shift paths get hold repair. four main periods are allowed, since only the shift mode needs it.
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_en]
    set_max_delay [expr {4 * [get_property [get_clocks clk] period]}] -from [get_ports scan_en]
    # scan_mode is left free for the same reason: in shift it takes the reset pins past their
    # synchronizers to the registers, and those paths need hold repair too (hold/shift/FF -1.9 ps from
    # rst_n on top-rtl-18, which the flow had not timed)
    if {[llength [get_ports -quiet scan_mode]]} {
      unset_case_analysis [get_ports scan_mode]
      # scan_mode's own changes are not timed: it changes only with both clocks stopped (the interface's
      # Test controls), and sign-off holds it constant in both modes. timed, its path to the ring reset
      # registers read -390.2 ps at the tree stage of build22, the worst path in its report.
      set_false_path -from [get_ports scan_mode]
    }
  }

  # the views and the hand-off are written without the level's own margins
  if {$mode eq "func" && [info exists ::eq_setup_margin_ps] && !([info exists ::timing_view] && $::timing_view)} {
    equalizer_margins
  }
}

# a block's mean insertion of a clock and its register count at the corner (slow or fast), as the views
# stage measured them on the routed block
proc view_insertion {corner {clock clk}} {
  global block_views block_master
  set file $block_views/${block_master}_[dict get {slow SS fast FF} $corner].insertion
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  foreach line $lines {
    lassign $line name time registers
    if {$name eq $clock} {
      return [list $time $registers]
    }
  }
  error "$file gives no insertion for $clock"
}

# flat timing and the chip count the equalizer budget from the mean clock arrival over the registers of
# both levels, but this session holds the lanes as timing models and the SDC's reference is a register
# near the mean of the top's own. the lanes' registers are taken at their clk pins' arrival plus the
# insertion of the views and eq_lane_insertion_extra_ps. where the mean of both levels then lies later
# at SS or earlier at FF, the equalizer inputs lose as much, and the margins come on top.
proc equalizer_margins {} {
  global eq_input_delay_ps eq_setup_margin_ps eq_hold_margin_ps eq_lane_insertion_extra_ps block_master
  set shift {slow 0.0 fast 0.0}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lassign [::clock_arrival::measure clk] name pins means
    set lanes [get_cells -filter "ref_name == $block_master" *]
    foreach corner {slow fast} {
      if {![dict exists $means $corner]} {
        continue
      }
      lassign [view_insertion $corner] insertion registers
      set insertion [expr {$insertion + [dict get $eq_lane_insertion_extra_ps [dict get {slow SS fast FF} $corner]]}]
      set top_mean [expr {[dict get $means $corner] * 1e12}]
      set total [expr {$top_mean * [dict size $pins]}]
      foreach lane $lanes {
        set vertex [lindex [[get_pins [get_full_name $lane]/clk] vertices] 0]
        set total [expr {$total + ([dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12 + $insertion) * $registers}]
      }
      set both [expr {$total / ([dict size $pins] + [llength $lanes] * $registers)}]
      dict set shift $corner [expr {$both - $top_mean}]
    }
  }
  set setup_delay [expr {$eq_input_delay_ps + max(0.0, [dict get $shift slow]) + $eq_setup_margin_ps}]
  set hold_delay [expr {min(0.0, [dict get $shift fast]) - $eq_hold_margin_ps}]
  set inputs [get_ports {eq_valid eq_i* eq_q* eq_sinr* eq_desc*}]
  set_input_delay {*}$::clk_outside -max $setup_delay -add_delay $inputs
  set_input_delay {*}$::clk_outside -min $hold_delay -add_delay $inputs
  puts [format "equalizer inputs: the mean over both levels %+.1f ps from the top's at SS and %+.1f ps at FF, input delay %.1f ps max and %.1f ps min" \
    [dict get $shift slow] [dict get $shift fast] $setup_delay $hold_delay]
}

# endpoints named in unstitched_outputs are passed over until the scan chains are stitched, since a
# lane's chain output has no timing arc before then.
proc check_constrained {} {
  global unstitched_outputs
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set faults {}
  foreach line [split $log "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} {
      continue
    }
    set passed 0
    foreach pattern $unstitched_outputs {
      if {[string match $pattern $name]} {
        set passed 1
      }
    }
    if {!$passed} {
      lappend faults $name
    }
  }
  if {[llength $faults]} {
    error "check_setup found unconstrained or unclocked logic: [lrange $faults 0 9]"
  }
}

# optimize_mirroring takes the nets of equal box size in the order of their addresses in memory, and
# which of two cells on one net is flipped first decides whether the second is flipped, so its result
# changed with the length of the build path. mirror_cells makes the same greedy flips in an order set
# by the design alone: nets by descending box size, then by name.
proc mirror_cells {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set box [$net getTermBBox]
    set net_box($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set ignored($name) [expr {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100}]
    if {!$ignored($name)} {
      lappend nets [list [expr {[$box dx] + [$box dy]}] $name $net]
    }
  }
  set nets [lsort -integer -decreasing -index 0 [lsort -index 1 $nets]]

  # candidates: cells with a pin on the edge of a net's box
  set candidates {}
  foreach entry $nets {
    lassign $entry size name net
    lassign $net_box($name) x_min y_min x_max y_max
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isCore] || [$inst isFixed] || [info exists seen([$inst getName])]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max)} {
        set seen([$inst getName]) 1
        lappend candidates $inst
      }
    }
  }

  # flip each where the boxes of its nets do not grow
  set flipped_orient {R0 MY MY R0 MX R180 R180 MX}
  set flipped 0
  foreach inst $candidates {
    set inst_nets {}
    set before 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && !$ignored([$net getName])} {
        lappend inst_nets $net
        lassign $net_box([$net getName]) x_min y_min x_max y_max
        incr before [expr {$x_max - $x_min + $y_max - $y_min}]
      }
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flipped_orient $orient]
    set after 0
    set boxes {}
    foreach net $inst_nets {
      set box [$net getTermBBox]
      lappend boxes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr after [expr {[$box dx] + [$box dy]}]
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      array set net_box $boxes
      incr flipped
    }
  }
  puts "mirror_cells: $flipped of [llength $candidates] candidates flipped"
}

proc set_layers {} {
  global min_route_layer max_route_layer min_clock_layer route_adjustment rc_script
  source $rc_script
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
}

proc report_timing_summary {file} {
  set channel [open $file w]
  foreach {label value} [list \
      "worst setup slack (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
      "total negative setup slack (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
      "setup endpoints failing" [sta::endpoint_violation_count max]] {
    puts $channel "$label: $value"
  }
  close $channel
}

proc report_vt_mix {file} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      dict incr counts $tag
      incr total
    }
  }
  set channel [open $file w]
  dict for {tag count} $counts {
    puts $channel [format "%-4s %6d cells %5.1f%%" [dict get {L LVT R RVT SL SLVT} $tag] $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $channel
}

proc report_utilization {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set channel [open $file w]
  puts $channel [format "core area: %.1f um2" $core_area]
  puts $channel [format "macro area: %.1f um2" $macros]
  puts $channel [format "cell area: %.1f um2" $cells]
  puts $channel [format "utilization: %.1f%%" [expr {100 * ($macros + $cells) / $core_area}]]
  close $channel
}

# macros must lie fixed inside the core, on the manufacturing grid and apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join [lsort -unique $faults] {; }]"
  }
}

# every supply pin must be on a net after cells are added, and each supply net whole. the grid check
# reaches every placed cell, so it waits for legal placement.
proc check_supplies {report_prefix {grid 1}} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are unconnected, such as [lrange $loose 0 4]"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file ${report_prefix}_$net.rpt
    }
  }
}
