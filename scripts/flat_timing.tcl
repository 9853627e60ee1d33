source flow/platform.tcl
suppress_msg 1212

set mode $::env(MODE)
set corner $::env(CORNER)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flat_timing"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

# views of each level
# signoff's export is taken where it has both netlist and parasitics, the flow's final views otherwise
proc level_views {name corner} {
  set signoff build/signoff/$name
  if {[file exists $signoff/layout/final.v] && [file exists $signoff/parasitics/$corner.spef]} {
    return [list $signoff/layout/final.v $signoff/parasitics/$corner.spef]
  }
  return [list build/$name/6_final.v build/$name/6_final.spef]
}

proc override {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $value
}

lassign [level_views dmp_top $corner] top_netlist top_spef
lassign [level_views dmp_lane $corner] lane_netlist lane_spef
set top_netlist [override TOP_NETLIST $top_netlist]
set top_spef [override TOP_SPEF $top_spef]
set lane_netlist [override LANE_NETLIST $lane_netlist]
set lane_spef [override LANE_SPEF $lane_spef]

set missing {}
foreach file [list $top_netlist $lane_netlist] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  foreach figure {setup hold clock} {
    puts "NOT-RUN flat_${figure}_${mode}_$corner: no netlist [join $missing {, }]"
  }
  exit 1
}
set unextracted {}
foreach file [list $top_spef $lane_spef] {
  if {![file exists $file]} {
    lappend unextracted $file
  }
}

# link the lanes as netlists
foreach lib [concat [cell_libs {LVT RVT SLVT} $corner] [macro_libs fakeram_256x128]] {
  read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design dmp_top

if {[llength $unextracted] == 0} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  set parasitics "extracted parasitics"
} else {
  set parasitics "no parasitics"
}

set ::clock_tree_built 1
source constraints/dmp_top.$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRA_SDC)]} {
  source $::env(EXTRA_SDC)
}
report_parasitic_annotation

# slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1

# clock to every main-domain flop of both levels
set flops 0
set lane_flops {}
foreach lane $lanes {
  dict set lane_flops $lane 0
}
set earliest {}
set latest {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] ref_name] eq "fakeram_256x128"} {
    continue
  }
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    continue
  }
  incr flops
  if {[regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} {
    dict incr lane_flops $lane
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
    set earliest [list [get_full_name $pin] $arrival]
  }
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list [get_full_name $pin] $arrival]
  }
}

file mkdir $out
set channel [open $out/${mode}_$corner.txt w]
puts $channel "top_netlist $top_netlist"
puts $channel "lane_netlist $lane_netlist"
puts $channel "parasitics $parasitics"
puts $channel [format "setup_wns %.1f\nsetup_tns %.1f\nhold_wns %.1f\nhold_tns %.1f" $setup_wns $setup_tns $hold_wns $hold_tns]
if {$flops} {
  puts $channel [format "clock_flops %d\nclock_insertion %.1f\nclock_skew %.1f\nclock_latest %s\nclock_earliest %s" $flops \
    [lindex $latest 1] [expr {[lindex $latest 1] - [lindex $earliest 1]}] [lindex $latest 0] [lindex $earliest 0]]
}
close $channel

# verdict
# a lane linked as a stub or as its timing model adds no flop of its own
set failed 0
set unlinked [dict keys [dict filter $lane_flops value 0]]
if {[llength $unlinked]} {
  puts "FAIL flat_link_${mode}_$corner: no clk flops inside [join $unlinked {, }], so those lanes are not linked as netlists"
  incr failed
} else {
  puts "PASS flat_link_${mode}_$corner: [join [lmap {lane count} $lane_flops {format "%s %d" $lane $count}] {, }] clk flops"
}
set state [expr {[llength $unextracted] ? "NOT-RUN" : ""}]
foreach {figure wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  set line [format "flat_%s_%s_%s: WNS %.1f ps, TNS %.1f ps, %s" $figure $mode $corner $wns $tns $parasitics]
  if {$state ne ""} {
    puts "$state $line, missing [join $unextracted {, }]"
  } elseif {$wns < 0} {
    puts "FAIL $line"
    incr failed
  } else {
    puts "PASS $line"
  }
}
if {$flops == 0} {
  puts "NOT-RUN flat_clock_${mode}_$corner: the clock reaches no flop"
} else {
  puts [format "%s flat_clock_%s_%s: insertion %.1f ps at %s, skew %.1f ps from %.1f ps at %s, %d flops, %s" \
    [expr {$state ne "" ? "$state" : "INFO"}] $mode $corner [lindex $latest 1] [lindex $latest 0] \
    [expr {[lindex $latest 1] - [lindex $earliest 1]}] [lindex $earliest 1] [lindex $earliest 0] $flops $parasitics]
}
exit [expr {$failed || $state ne "" || $flops == 0 ? 1 : 0}]
