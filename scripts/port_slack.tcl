source flow/platform.tcl
suppress_msg 1212

proc setting {name value} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $value
}

set level [setting LEVEL dmp_lane]
set mode [setting MODE func]
set corner [setting CORNER SS]
set view [setting LANE_VIEW netlist]
set out [setting OUT build/port_slack]
set tag [expr {$view eq "liberty" ? "${level}_liberty" : $level}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
if {$level ni {dmp_lane dmp_top} || $view ni {netlist liberty}} {
  error "no port groups for level $level with lanes as $view"
}

# port groups
set groups(dmp_lane) {
  re_ {re_*}
  gold_ {gold_*}
  word_credit {word_credit}
  word_ {word_valid word_data*}
  bank_ready {bank_ready}
  rst_n {rst_n}
  ring_in {ring_in_* ring_rst_n scan_in[2]}
  ring_out {ring_out_* scan_out[2]}
  scan_in {scan_in[0] scan_in[1] scan_en}
  scan_out {scan_out[0] scan_out[1]}
}
set groups(dmp_top) {
  eq_in {eq_valid eq_i* eq_q* eq_sinr* eq_desc*}
  eq_ready {eq_ready}
  cw_ready {cw_ready}
  cw_out {cw_valid cw_llr* cw_count* cw_qm* cw_context* cw_first cw_last cw_codeword_*}
  ring_in {ring_in_*}
  ring_out {ring_out_*}
  rst_n {rst_n}
  ring_rst_n {ring_rst_n}
  scan_in {scan_in* scan_en scan_mode}
  scan_out {scan_out*}
}
if {[info exists ::env(PORT_GROUPS)]} {
  source $::env(PORT_GROUPS)
}

# views
set top_netlist [setting TOP_NETLIST build/signoff/dmp_top/layout/final.v]
set top_db [setting TOP_DB build/signoff/dmp_top/layout/final.odb]
set top_spef [setting TOP_SPEF build/signoff/dmp_top/parasitics/$corner.spef]
set lane_netlist [setting LANE_NETLIST build/signoff/dmp_lane/layout/final.v]
set lane_spef [setting LANE_SPEF build/signoff/dmp_lane/parasitics/$corner.spef]
set lane_lib [setting LANE_LIB build/dmp_lane/views/dmp_lane_$corner.lib]
set lane_ports $out/dmp_lane_${mode}_ports.txt
if {$level eq "dmp_lane"} {
  set files [list $lane_netlist $lane_spef]
} elseif {$view eq "netlist"} {
  set files [list $top_netlist $top_spef $lane_netlist $lane_spef $lane_ports]
} else {
  set files [list $top_db $top_spef $lane_lib]
}
foreach file $files {
  if {![file exists $file]} {
    puts "NOT-RUN port_slack_${tag}_${mode}_$corner: no $file"
    exit 1
  }
}

foreach lib [concat [cell_libs {LVT RVT SLVT} $corner] [macro_libs fakeram_256x128]] {
  read_liberty $lib
}
if {$level eq "dmp_lane"} {
  read_verilog $lane_netlist
  link_design dmp_lane
  read_spef $lane_spef
} elseif {$view eq "netlist"} {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design dmp_top
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
} else {
  # the lanes as their timing views, as the top's sign-off reads them, which needs openroad's database
  if {[info commands ::ord::get_db] eq ""} {
    error "lanes as liberty views need openroad"
  }
  read_liberty $lane_lib
  read_db $top_db
  read_spef $top_spef
}

set ::clock_tree_built 1
source constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
# a case that changes the constraints, to see the check fail
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "applying $::env(CASE)"
  source $::env(CASE)
}

# outside budgets as the constraints hold them, per port and clock, and the hold figures: the time
# before the mean arrival from which an input may change, or after it until which an output holds,
# which is the minimum delay with its sign turned
file mkdir $out
set sdc_file $out/${tag}_${mode}_$corner.sdc
write_sdc -digits 3 $sdc_file
set budget {}
set hold_figure {}
set channel [open $sdc_file]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(.+)\}\]$} $line -> delay clock rest port]} {
    continue
  }
  # write_sdc leaves out -min and -max where the two are equal
  if {[string match *-max* $rest] || ![string match *-min* $rest]} {
    dict set budget $port $clock $delay
  }
  if {[string match *-min* $rest] || ![string match *-max* $rest]} {
    dict set hold_figure $port $clock [format %.3f [expr {0.0 - $delay}]]
  }
}
close $channel
file delete $sdc_file

proc group_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
      error "port pattern $pattern matches no port of $::level"
    }
    lappend ports {*}$found
  }
  return $ports
}

proc group_budget {names} {
  set pairs {}
  foreach name $names {
    if {[dict exists $::budget $name]} {
      dict for {clock delay} [dict get $::budget $name] {
        set pair "$clock $delay"
        if {[dict exists $::hold_figure $name $clock]} {
          append pair " hold [dict get $::hold_figure $name $clock]"
        }
        lappend pairs $pair
      }
    }
  }
  return [join [lsort -unique $pairs] ", "]
}

proc worst {side ports direction} {
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  set found ""
  foreach end [find_timing_paths -path_delay $side $key $ports -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

proc number {value} {
  return [string is double -strict $value]
}

set failed 0
set report {}
proc outcome {ok line} {
  lappend ::report $line
  if {$ok} {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr ::failed
  }
}

# slack per group at the level's own ports
set grouped {}
foreach {name patterns} $groups($level) {
  set ports [group_ports $patterns]
  set names [lmap port $ports {get_full_name $port}]
  lappend grouped {*}$names
  set directions [lsort -unique [lmap port $ports {get_property $port direction}]]
  set figures {}
  set ok 1
  set untimed 0
  foreach side {max min} {
    set paths {}
    foreach direction $directions {
      set subset {}
      foreach port $ports {
        if {[get_property $port direction] eq $direction} {
          lappend subset $port
        }
      }
      set path [worst $side $subset $direction]
      if {$path ne "" && ($paths eq "" || [lindex $path 0] < [lindex $paths 0])} {
        set paths $path
      }
    }
    if {$paths eq ""} {
      lappend figures "[dict get {max setup min hold} $side] not timed"
      incr untimed
      continue
    }
    lassign $paths slack from to
    lappend figures [format "%s %.1f ps (%s to %s)" [dict get {max setup min hold} $side] $slack $from $to]
    if {$slack < 0} {
      set ok 0
    }
  }
  if {$untimed == 2} {
    set ok 0
  }
  outcome $ok [format "port_slack_%s_%s_%s %s: %s ports, %s, outside %s, %s" $tag $mode $corner $name \
    [llength $ports] [join $directions ", "] [group_budget $names] [join $figures ", "]]
}
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set ungrouped {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni [concat $grouped $clock_ports] && [get_property $port direction] in {input output}} {
    lappend ungrouped $name
  }
}
if {[llength $ungrouped]} {
  outcome 0 "port_slack_${tag}_${mode}_${corner} groups: [join $ungrouped {, }] in no group"
}

# mean clock arrival, midway between early and late, over the registers of each part, SRAMs aside
set means {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set sums {}
  dict for {pin corners} $pins {
    if {[get_property [$pin instance] ref_name] eq "fakeram_256x128"} {
      continue
    }
    set time [sta::time_sta_ui [lindex $corners 1]]
    set part $level
    regexp {^(u_lane\d+)/} [get_full_name $pin] -> part
    foreach key [list all $part] {
      dict incr sums $key,count
      dict set sums $key,sum [expr {[dict exists $sums $key,sum] ? [dict get $sums $key,sum] + $time : $time}]
    }
  }
  foreach part [concat all $level $lanes] {
    if {[dict exists $sums $part,count]} {
      set mean [expr {[dict get $sums $part,sum] / [dict get $sums $part,count]}]
      dict set means $clock $part $mean
      lappend report [format "mean_arrival %s %s: %.1f ps over %d registers" $clock $part $mean [dict get $sums $part,count]]
    }
  }
}

# lane ports from outside: time left against the lane's budget, from the mean arrival at that lane's registers
proc leaf_pins {port} {
  set direction [get_property $port direction]
  set pins {}
  foreach net [get_nets -quiet [get_full_name $port]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq ($direction eq "input" ? "input" : "output")} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}

if {$level eq "dmp_lane"} {
  set channel [open $lane_ports w]
  foreach {name patterns} $groups(dmp_lane) {
    foreach port [group_ports $patterns] {
      set port_name [get_full_name $port]
      if {![dict exists $budget $port_name]} {
        continue
      }
      dict for {clock delay} [dict get $budget $port_name] {
        if {![dict exists $hold_figure $port_name $clock]} {
          error "$port_name has a maximum delay against $clock and no minimum"
        }
        set period [get_property [get_clocks $clock] period]
        puts $channel [list $name $port_name [get_property $port direction] $clock $delay \
          [dict get $hold_figure $port_name $clock] $period [leaf_pins $port]]
      }
    }
  }
  close $channel
} elseif {$view eq "netlist"} {
  # a lane pin wired to the top's own ports shares their budget and is left to the top's groups
  proc at_top_port {pin direction} {
    if {$direction eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      if {![string match */* [get_full_name $end]]} {
        return 1
      }
    }
    return 0
  }

  set outside {}
  set at_ports {}
  set seen {}
  set channel [open $lane_ports]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name port direction clock delay figure period leaves
    foreach lane $lanes {
      if {![dict exists $means $clock $lane]} {
        continue
      }
      set mean [dict get $means $clock $lane]
      foreach leaf $leaves {
        set pin [get_pins -quiet $lane/$leaf]
        if {[llength $pin] == 0} {
          error "$lane/$leaf is not in the flat netlist"
        }
        if {[at_top_port $pin $direction]} {
          dict lappend at_ports $name $lane/$port
          continue
        }
        dict set seen $name $clock "$delay hold $figure"
        # inputs are taken at the first cell inside the lane, outputs at the lane's last cell. hold is
        # counted from the lane's hold figure, before the mean for an input and after it for an output.
        foreach edge {rise fall} {
          set late [get_property $pin arrival_max_$edge]
          set early [get_property $pin arrival_min_$edge]
          if {$direction eq "input"} {
            set setup [expr {[number $late] ? $mean + $delay - $late : ""}]
            set hold [expr {[number $early] ? $early - ($mean - $figure) : ""}]
          } else {
            set setup_slack [get_property $pin slack_max_$edge]
            set hold_slack [get_property $pin slack_min_$edge]
            set setup [expr {[number $late] && [number $setup_slack] ? $late + $setup_slack - ($mean + $period - $delay) : ""}]
            set hold [expr {[number $early] && [number $hold_slack] ? ($mean + $figure) - ($early - $hold_slack) : ""}]
          }
          foreach side {setup hold} {
            set value [set $side]
            if {$value eq ""} {
              continue
            }
            if {![dict exists $outside $name $clock $side] || $value < [lindex [dict get $outside $name $clock $side] 0]} {
              dict set outside $name $clock $side [list $value $lane/$port]
            }
          }
        }
      }
    }
  }
  close $channel
  foreach {name patterns} $groups(dmp_lane) {
    if {![dict exists $seen $name]} {
      outcome 0 "outside_${mode}_$corner $name: no lane port of the group is timed from outside"
      continue
    }
    # a group on two clocks is reported for each
    set parts {}
    set ok 1
    foreach clock [lsort [dict keys [dict get $seen $name]]] {
      set figures [list "$clock budget [dict get $seen $name $clock]"]
      foreach side {setup hold} {
        if {![dict exists $outside $name $clock $side]} {
          lappend figures "$side not timed"
          set ok 0
          continue
        }
        lassign [dict get $outside $name $clock $side] value where
        lappend figures [format "%s %.1f ps at %s" $side $value $where]
        if {$value < 0} {
          set ok 0
        }
      }
      lappend parts [join $figures ", "]
    }
    set shared ""
    if {[dict exists $at_ports $name]} {
      set shared "; [llength [lsort -unique [dict get $at_ports $name]]] pins left to the top's ports"
    }
    outcome $ok "outside_${mode}_$corner $name: [join $parts {; }]$shared"
  }
}

set channel [open $out/${tag}_${mode}_$corner.txt w]
puts $channel [join $report \n]
close $channel
exit [expr {$failed ? 1 : 0}]
