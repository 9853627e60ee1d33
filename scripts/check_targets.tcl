source flow/platform.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

set level $::env(LEVEL)
set db_file $::env(DB)
if {$level ni {dmp_lane dmp_top}} {
  error "no targets for level $level"
}

# the specification's targets
set slvt_max_pct 25.0
set hold_area_max_pct 10.0
set channel_max_um 10.0
set lane_utilization_pct 53.0
set lane_utilization_tolerance_pct 1.0
set insertion_max_ps 595.0
set skew_max_ps 100.0
set tap_spread_max_ps 20.0
set north_orient R0
set south_orient R180
if {[info exists ::env(LIMITS)]} {
  source $::env(LIMITS)
}

set allow_not_run [expr {[info exists ::env(ALLOW_NOT_RUN)] && $::env(ALLOW_NOT_RUN)}]
set failures 0
set missing 0

proc outcome {target ok figure} {
  if {$ok} {
    puts "PASS $target: $figure"
  } else {
    puts "FAIL $target: $figure"
    incr ::failures
  }
}

proc not_run {target reason} {
  puts "NOT-RUN $target: $reason"
  incr ::missing
}

proc optional_file {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# cell census of one block
# fill, tap, endcap and decap cells count in no figure, and blocks count only in the utilization.
proc counted_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# hold repair's own cells, by the names that the flow gives them: hold<N> from repair_timing -hold,
# hold_endpoint_* from global route's endpoint buffers and eco_hold_* from the ECO's delay cells.
# setup repair may resize them later, so the name counts and not the master.
proc hold_kind {name} {
  if {![regexp {^(eco_hold_|hold_endpoint_|hold)[0-9]} $name -> prefix]} {
    return ""
  }
  return [dict get {eco_hold_ eco hold_endpoint_ endpoint hold repair} $prefix]
}

proc census {block} {
  set dbu [$block getDbUnitsPerMicron]
  set result {cells 0 slvt 0 area 0.0 hold 0 hold_area 0.0 macro_area 0.0 placed_area 0.0 hold_kinds {repair 0 endpoint 0 eco 0}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict set result macro_area [expr {[dict get $result macro_area] + $area}]
      dict lappend result blocks [list [$inst getName] [$master getName]]
      continue
    }
    if {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      dict set result placed_area [expr {[dict get $result placed_area] + $area}]
    }
    if {![counted_cell $master]} {
      continue
    }
    dict incr result cells
    dict set result area [expr {[dict get $result area] + $area}]
    if {[string match *_SL [$master getName]]} {
      dict incr result slvt
    }
    set kind [hold_kind [$inst getName]]
    if {$kind ne ""} {
      dict incr result hold
      dict set result hold_area [expr {[dict get $result hold_area] + $area}]
      dict set result hold_kinds $kind [expr {[dict get $result hold_kinds $kind] + 1}]
    }
  }
  set core [$block getCoreArea]
  dict set result core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  return $result
}

# a clock tree stands once the clock port drives buffers or inverters alone
proc has_clock_tree {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  set sinks 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {$sinks > 0}]
}

proc read_lane_census {file} {
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $file
  set block [[$lane_db getChip] getBlock]
  set result [census $block]
  dict set result tree [has_clock_tree $block clk]
  odb::dbDatabase_destroy $lane_db
  return $result
}

proc report_verdict {} {
  global failures missing allow_not_run level
  set verdict [expr {$failures || ($missing && !$allow_not_run) ? "FAIL" : ($missing ? "INCOMPLETE" : "PASS")}]
  puts "check_targets $level: $verdict, $failures failed, $missing not run[expr {$missing && $allow_not_run ? " (allowed)" : ""}]"
  exit [expr {$verdict eq "FAIL" ? 1 : 0}]
}

# databases
if {![file exists $db_file]} {
  set targets {slvt hold_buffers lane_utilization clock_insertion clock_skew}
  if {$level eq "dmp_top"} {
    lappend targets hold_buffers_total lane_rows lane_channels tap_spread_SS tap_spread_FF
  }
  foreach target $targets {
    not_run $target "no database $db_file"
  }
  report_verdict
}
set lane_file [optional_file LANE_DB ""]
set lane {}
set lane_reason "no LANE_DB"
if {$level eq "dmp_top" && $lane_file ne ""} {
  if {[file exists $lane_file]} {
    set lane [read_lane_census $lane_file]
  } else {
    set lane_reason "no lane database $lane_file"
  }
}
read_db $db_file
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$db_file holds [$block getName], not $level"
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "applying $::env(CASE)"
  source $::env(CASE)
}
set dbu [$block getDbUnitsPerMicron]
set own [census $block]
set tree [has_clock_tree $block clk]
puts "database $db_file, level $level, [dict get $own cells] cells"

# slvt share
set slvt_figure [format "%.1f%% of %d cells (%d SLVT)" [expr {100.0 * [dict get $own slvt] / max([dict get $own cells], 1)}] [dict get $own cells] [dict get $own slvt]]
if {$level eq "dmp_lane"} {
  set share [expr {100.0 * [dict get $own slvt] / max([dict get $own cells], 1)}]
  outcome slvt [expr {$share <= $slvt_max_pct}] "$slvt_figure, limit $slvt_max_pct%"
} elseif {$lane eq ""} {
  not_run slvt "$lane_reason for the lanes' cells, top alone $slvt_figure"
} else {
  set copies [llength [lsearch -all -index 1 [dict get $own blocks] dmp_lane]]
  set cells [expr {[dict get $own cells] + $copies * [dict get $lane cells]}]
  set slvt [expr {[dict get $own slvt] + $copies * [dict get $lane slvt]}]
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  outcome slvt [expr {$share <= $slvt_max_pct}] [format "%.1f%% of %d cells (%d SLVT, top and %d lanes), limit %s%%" $share $cells $slvt $copies $slvt_max_pct]
}

# hold buffers
# every level is held to the limit alone, and the top also over both levels
proc hold_figure {counts} {
  set kinds [dict get $counts hold_kinds]
  return [format "%d hold buffers (%d from hold repair, %d endpoint, %d ECO), %.1f um2 of %.1f um2" [dict get $counts hold] \
    [dict get $kinds repair] [dict get $kinds endpoint] [dict get $kinds eco] [dict get $counts hold_area] [dict get $counts area]]
}
set hold_note ""
if {[dict get $own hold] == 0 && !$tree} {
  set hold_note ", database before hold repair"
}
set share [expr {100.0 * [dict get $own hold_area] / max([dict get $own area], 1e-9)}]
outcome hold_buffers [expr {$share < $hold_area_max_pct}] [format "%.1f%% of cell area, %s alone, %s%s, limit %s%%" $share $level [hold_figure $own] $hold_note $hold_area_max_pct]
if {$level eq "dmp_top" && $lane eq ""} {
  not_run hold_buffers_total "$lane_reason for the lanes' cells"
} elseif {$level eq "dmp_top"} {
  set copies [llength [lsearch -all -index 1 [dict get $own blocks] dmp_lane]]
  set hold_area [expr {[dict get $own hold_area] + $copies * [dict get $lane hold_area]}]
  set area [expr {[dict get $own area] + $copies * [dict get $lane area]}]
  set share [expr {100.0 * $hold_area / max($area, 1e-9)}]
  set lane_share [expr {100.0 * [dict get $lane hold_area] / max([dict get $lane area], 1e-9)}]
  set hold_note ""
  if {[dict get $lane hold] == 0 && ![dict get $lane tree]} {
    set hold_note ", lane database before hold repair"
  }
  outcome hold_buffers_total [expr {$share < $hold_area_max_pct}] [format "%.1f%% of cell area over the top and %d lanes, %.1f um2 of %.1f um2, each lane %.1f%%, %s%s, limit %s%%" \
    $share $copies $hold_area $area $lane_share [hold_figure $lane] $hold_note $hold_area_max_pct]
}

# lane utilization
# fill and decap are left out, so that the figure holds from placement to the final database
if {$level eq "dmp_lane"} {
  set utilization_source $own
} else {
  set utilization_source $lane
}
if {$utilization_source eq ""} {
  not_run lane_utilization $lane_reason
} else {
  set utilization [expr {100.0 * ([dict get $utilization_source macro_area] + [dict get $utilization_source placed_area]) / [dict get $utilization_source core_area]}]
  outcome lane_utilization [expr {abs($utilization - $lane_utilization_pct) <= $lane_utilization_tolerance_pct + 1e-9}] \
    [format "%.2f%% of a %.1f um2 core (%.1f um2 SRAMs, %.1f um2 cells), target %s +- %s%%" $utilization [dict get $utilization_source core_area] \
      [dict get $utilization_source macro_area] [dict get $utilization_source placed_area] $lane_utilization_pct $lane_utilization_tolerance_pct]
}

# lane rows and channels
if {$level eq "dmp_top"} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dmp_lane"} {
      lappend lanes $inst
    }
  }
  set placed {}
  foreach inst $lanes {
    if {[$inst isPlaced]} {
      lappend placed $inst
    }
  }
  if {[llength $lanes] == 0 || [llength $placed] != [llength $lanes]} {
    not_run lane_rows "[llength $placed] of [llength $lanes] lane instances placed"
    not_run lane_channels "[llength $placed] of [llength $lanes] lane instances placed"
  } else {
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set north {}
    set south {}
    foreach inst $lanes {
      set box [$inst getBBox]
      set entry [list $inst [$box xMin] [$box xMax] [$box yMin] [$inst getOrient]]
      if {([$box yMin] + [$box yMax]) / 2.0 > $middle} {
        lappend north $entry
      } else {
        lappend south $entry
      }
    }
    set north [lsort -integer -index 1 $north]
    set south [lsort -integer -index 1 $south]
    set faults {}
    if {[llength $north] != [llength $south]} {
      lappend faults "[llength $north] lanes north and [llength $south] south"
    }
    foreach {row orient entries} [list north $north_orient $north south $south_orient $south] {
      foreach entry $entries {
        if {[lindex $entry 4] ne $orient} {
          lappend faults "[[lindex $entry 0] getName] $row in [lindex $entry 4]"
        }
      }
      if {[llength [lsort -unique [lmap entry $entries {lindex $entry 3}]]] > 1} {
        lappend faults "$row row not on one line"
      }
    }
    set row_names [lmap entries [list $north $south] {join [lmap entry $entries {[lindex $entry 0] getName}] " "}]
    outcome lane_rows [expr {[llength $faults] == 0}] [format "north %s, south %s, target %s and %s%s" [lindex $row_names 0] [lindex $row_names 1] $north_orient $south_orient \
      [expr {[llength $faults] ? ": [join $faults {, }]" : ""}]]

    set channels {}
    foreach entries [list $north $south] {
      foreach left [lrange $entries 0 end-1] right [lrange $entries 1 end] {
        lappend channels [expr {([lindex $right 1] - [lindex $left 2]) / double($dbu)}]
      }
    }
    set widest [tcl::mathfunc::max {*}$channels]
    set narrowest [tcl::mathfunc::min {*}$channels]
    outcome lane_channels [expr {$widest <= $channel_max_um && $narrowest >= 0}] \
      [format "%d channels of %.3f to %.3f um, limit %s um" [llength $channels] $narrowest $widest $channel_max_um]
  }
}

# timing views of the level
set corners [expr {$level eq "dmp_top" ? {SS FF} : {SS}}]
set lane_views [optional_file LANE_VIEWS build/dmp_lane/views]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [cell_libs {LVT RVT SLVT} $corner] {
    read_liberty -corner $corner $lib
  }
  foreach lib [macro_libs fakeram_256x128] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "dmp_top" && $tree} {
    if {![file exists $lane_views/dmp_lane_$corner.lib]} {
      error "no lane timing view $lane_views/dmp_lane_$corner.lib"
    }
    read_liberty -corner $corner $lane_views/dmp_lane_$corner.lib
  }
}

# late arrival of the rising clock at each pin, by corner, in ps
proc rise_arrivals {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set late {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] || $clock ne "clk"} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $late $corner] || $time > [dict get $late $corner]} {
        dict set late $corner $time
      }
    }
    $paths finish
    dict for {corner time} $late {
      dict lappend found $corner [list [get_full_name $pin] $time]
    }
  }
  return $found
}

proc spread {entries} {
  set sorted [lsort -real -index 1 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

if {$tree} {
  set ::clock_tree_built 1
  set mode func
  source constraints/$level.sdc
  set_propagated_clock [all_clocks]
  set spef [file rootname $db_file].spef
  if {[file exists $spef]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    set parasitics "extracted parasitics"
  } else {
    source $rc_script
    estimate_parasitics -placement
    set parasitics "placement parasitics"
  }
}

# clock insertion and skew
if {$level eq "dmp_lane"} {
  if {!$tree} {
    not_run clock_insertion "no clock tree in $db_file"
    not_run clock_skew "no clock tree in $db_file"
  } else {
    set macro_masters [lsort -unique [lmap entry [dict get $own blocks] {lindex $entry 1}]]
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
      if {[get_property [$pin instance] ref_name] ni $macro_masters} {
        lappend pins $pin
      }
    }
    set arrivals [dict get [rise_arrivals $pins] SS]
    lassign [spread $arrivals] earliest latest
    outcome clock_insertion [expr {[lindex $latest 1] <= $insertion_max_ps}] \
      [format "%.1f ps at %s, %d clk flops at SS, lane alone, %s, limit %s ps" [lindex $latest 1] [lindex $latest 0] [llength $arrivals] $parasitics $insertion_max_ps]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    outcome clock_skew [expr {$skew <= $skew_max_ps}] \
      [format "%.1f ps, from %.1f ps at %s, lane alone, %s, limit %s ps" $skew [lindex $earliest 1] [lindex $earliest 0] $parasitics $skew_max_ps]
  }
} else {
  # flat_timing.tcl measures the clock to every flop of both levels
  set flat_report [optional_file FLAT_TIMING build/flat_timing/func_SS.txt]
  set figures {}
  if {[file exists $flat_report]} {
    set channel [open $flat_report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(clock_insertion|clock_skew|clock_flops|parasitics) (.*)$} $line -> key value]} {
        dict set figures $key $value
      }
    }
    close $channel
  }
  if {![dict exists $figures clock_insertion]} {
    not_run clock_insertion "no flat timing figures in $flat_report"
    not_run clock_skew "no flat timing figures in $flat_report"
  } elseif {[dict get $figures parasitics] ne "extracted parasitics"} {
    foreach target {clock_insertion clock_skew} {
      not_run $target [format "flat timing without extracted parasitics, %s ps (%s)" [dict get $figures $target] $flat_report]
    }
  } else {
    outcome clock_insertion [expr {[dict get $figures clock_insertion] <= $insertion_max_ps}] \
      [format "%.1f ps over %s clk flops of both levels at SS, flat timing with %s (%s), limit %s ps" [dict get $figures clock_insertion] \
        [dict get $figures clock_flops] [dict get $figures parasitics] $flat_report $insertion_max_ps]
    outcome clock_skew [expr {[dict get $figures clock_skew] <= $skew_max_ps}] \
      [format "%.1f ps over both levels at SS, flat timing (%s), limit %s ps" [dict get $figures clock_skew] $flat_report $skew_max_ps]
  }

  # tap arrivals at the lanes' clk pins
  if {!$tree} {
    foreach corner $corners {
      not_run tap_spread_$corner "no clock tree at the top of $db_file"
    }
  } else {
    set taps {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "dmp_lane"} {
        lappend taps [get_pins [$inst getName]/clk]
      }
    }
    set arrivals [rise_arrivals $taps]

    # every tap's arrival, for the hand-off's reports
    set tap_file [file join [file dirname $flat_report] tap_arrivals.txt]
    file mkdir [file dirname $tap_file]
    set channel [open $tap_file w]
    puts $channel "# written by scripts/check_targets.tcl from $db_file, $parasitics, clk rise at each lane clk pin"
    foreach corner $corners {
      if {![dict exists $arrivals $corner]} {
        continue
      }
      foreach entry [lsort -index 0 [dict get $arrivals $corner]] {
        puts $channel [format "%s %s %.1f" $corner {*}$entry]
      }
    }
    close $channel

    foreach corner $corners {
      if {![dict exists $arrivals $corner] || [llength [dict get $arrivals $corner]] != [llength $taps]} {
        not_run tap_spread_$corner "the clock reaches no lane clk pin at $corner"
        continue
      }
      lassign [spread [dict get $arrivals $corner]] earliest latest
      set tap_spread [expr {[lindex $latest 1] - [lindex $earliest 1]}]
      outcome tap_spread_$corner [expr {$tap_spread <= $tap_spread_max_ps}] \
        [format "%.1f ps over %d taps, %.1f ps at %s to %.1f ps at %s, %s, limit %s ps" $tap_spread [llength $taps] \
          [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0] $parasitics $tap_spread_max_ps]
    }
  }
}

report_verdict
