source flow/openroad.tcl
source flow/corners.tcl
suppress_message STA 1111
set script [file normalize [info script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file [setting DB $out/6_final.odb]
set flow_spef [setting SPEF $out/6_final.spef]
set signoff_dir [setting SIGNOFF_DIR build/signoff/$design]
set count [setting COUNT 20]
set sides [setting SIDES {setup hold}]
set label [setting LABEL flow]
set report [setting REPORT build/timing_correlation/$label.txt]
set forced [setting REFERENCE {}]
file mkdir [file dirname $report]
file delete $report [file rootname $report]_paths.txt

# factors taken as sign-off takes them; the rest stay as flow/final.tcl has them. all is sign-off's
# session, which leaves the reference register to its own pick.
set switched [setting SWITCH {}]
if {$switched eq "all"} {
  set switched {parasitics libraries mode analysis corners}
}
foreach factor $switched {
  if {$factor ni {parasitics libraries mode analysis corners reference}} {
    error "unknown factor $factor"
  }
}
foreach side $sides {
  if {$side ni {setup hold}} {
    error "unknown side $side"
  }
}
if {![string is integer -strict $count] || $count < 1} {
  error "COUNT $count is no endpoint count"
}
if {"reference" in $switched && [llength $forced]} {
  error "REFERENCE and SWITCH=reference both fix the reference register"
}

set side_corner {setup slow hold fast}
set side_role {setup max hold min}
set lib_corner {slow SS fast FF}
proc signoff_facts {side} {
  return $::signoff_dir/timing/func/[dict get $::lib_corner [dict get $::side_corner $side]]/sta.tsv
}
foreach file [concat [list $db_file] [lmap side $sides {signoff_facts $side}]] {
  if {![file exists $file]} {
    error "no file $file"
  }
}

# sign-off's facts: the worst slack of each endpoint, and its reference registers
proc read_facts {file side count} {
  set worst {}
  set nearest {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      slack {
        lassign [lrange $fields 1 5] role check port slack pin
        if {[llength $fields] < 6 || ![string is double -strict $slack]} {
          close $channel
          error "$file: unparsed line: $line"
        }
        if {$role ne [dict get $::side_role $side] || $check ni [list $side "output $side"]} {
          continue
        }
        set slack [expr {$slack * 1000.0}]
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
          dict set worst $pin $slack
        }
      }
      nearest {
        if {![regexp {^nearest\t([^,]+),(.+)$} $line -> clock pin]} {
          close $channel
          error "$file: unparsed line: $line"
        }
        dict set nearest $clock $pin
      }
    }
  }
  close $channel
  set ranked [lsort -real -stride 2 -index 1 $worst]
  if {[llength $ranked] < 2 * $count} {
    error "$file holds [expr {[llength $ranked] / 2}] $side endpoints, fewer than $count"
  }
  if {![dict exists $nearest clk]} {
    error "$file names no reference register of clk"
  }
  return [list [lrange $ranked 0 [expr {2 * $count - 1}]] $nearest]
}

set facts {}
foreach side $sides {
  dict set facts $side [read_facts [signoff_facts $side] $side $count]
}

# one corner or one reference register serves one side, so each side then gets its own session
if {[llength $sides] > 1 && ("corners" in $switched || "reference" in $switched)} {
  set parts {}
  foreach side $sides {
    set part [file rootname $report]_$side
    set ::env(SIDES) $side
    set ::env(SWITCH) $switched
    set ::env(REPORT) $part.txt
    if {[catch {exec openroad -threads $::env(THREADS) -no_init -exit $script >& $part.log}]} {
      error "the $side session failed, see $part.log"
    }
    lappend parts $part
  }
  foreach {suffix file} [list .txt $report _paths.txt [file rootname $report]_paths.txt] {
    set channel [open $file w]
    foreach part $parts {
      set part_channel [open $part$suffix]
      puts -nonewline $channel [read $part_channel]
      close $part_channel
    }
    close $channel
  }
  exit
}

# views
if {"libraries" in $switched} {
  # sign-off reads its own copy of a library that it has edited, such as the sequential ones, whose
  # clock gates lose the when condition on their GCLK arc
  rename cell_libs platform_cell_libs
  set library_copies {}
  proc cell_libs {flavours corner} {
    lmap file [platform_cell_libs $flavours $corner] {
      set copy $::signoff_dir/liberty$file
      if {[file exists $copy]} {
        lappend ::library_copies $copy
        set file $copy
      }
      set file
    }
  }
}
if {"corners" in $switched} {
  set corners [list [dict get $side_corner [lindex $sides 0]]]
  define_corners {*}$corners
  read_views [dict get $lib_corner $corners]
} else {
  set corners {slow fast}
  read_corners
}
if {"libraries" in $switched && ![llength $library_copies]} {
  error "no library copies under $signoff_dir/liberty"
}
read_db $db_file

# parasitics
proc spef_file {corner} {
  if {"parasitics" in $::switched} {
    return $::signoff_dir/parasitics/[dict get $::lib_corner $corner].spef
  }
  return $::flow_spef
}
foreach corner $corners {
  if {![file exists [spef_file $corner]]} {
    error "no parasitics [spef_file $corner]"
  }
}
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner [spef_file $corner]
  }
}

# reference register
# the port budgets count from the register that at_mean_arrival picks. each pick is noted, and a
# register given by REFERENCE ("clk PIN ring_clk PIN") or by sign-off's pick takes its place.
if {"reference" in $switched} {
  set forced [lindex [dict get $facts [lindex $sides 0]] 1]
}
set picked {}
proc hold_reference {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    return
  }
  catch {rename ::measured_arrival {}}
  rename ::at_mean_arrival ::measured_arrival
  proc ::at_mean_arrival {clock} {
    set words [measured_arrival $clock]
    if {[llength $words] == 4} {
      lappend ::picked $clock [get_full_name [lindex $words 3]]
    }
    if {[dict exists $::forced $clock]} {
      return [list -clock $clock -reference_pin [get_pins [dict get $::forced $clock]]]
    }
    return $words
  }
}
trace add execution source leave [list apply {{command args} {hold_reference [lindex $command end]}}]

# constraints, between two reads of the parasitics as in flow/final.tcl and sign-off
read_parasitics
set ::clock_tree_built 1
if {"mode" in $switched} {
  uplevel #0 [list source constraints/$design.func.sdc]
} else {
  read_constraints func
}
if {"analysis" in $switched} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
read_parasitics

# an endpoint is a register pin or an output port
proc endpoint {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  return $pin
}

# slack of an endpoint at its side's corner, in ps
proc slack {name side corner} {
  set worst ""
  foreach path_end [find_timing_paths -to [endpoint $name] -path_delay [dict get $::side_role $side] -corner $corner \
      -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path_end slack]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "$name has no $side path at $corner"
  }
  return $worst
}

set channel [open $report w]
set setup_text [expr {[llength $switched] ? "sign-off's $switched" : "as flow/final.tcl"}]
puts $channel "# $label: $setup_text, [file normalize $db_file], [spef_file [lindex $corners 0]], corners $corners"
if {"libraries" in $switched} {
  foreach copy [lsort -unique $library_copies] {
    puts $channel "library $copy"
  }
}
foreach {clock pin} $picked {
  set note [expr {[dict exists $forced $clock] ? ", held at [dict get $forced $clock]" : ""}]
  puts $channel "reference $clock $pin$note"
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $channel [format "worst %s setup %.2f hold %.2f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
set worst_ends {}
foreach side $sides {
  set corner [dict get $side_corner $side]
  lassign [dict get $facts $side] worst nearest
  dict for {clock pin} $nearest {
    puts $channel "signoff_reference $side $clock $pin"
  }
  foreach {name signoff_slack} $worst {
    set value [slack $name $side $corner]
    puts $channel [format "%s %s %.2f %.2f %.2f" $side $name $signoff_slack $value [expr {$value - $signoff_slack}]]
    if {![dict exists $worst_ends $side]} {
      dict set worst_ends $side $name
    }
  }
}

# reference registers
# the pick goes by the arrival midway between early and late, while the budgets count from the late
# arrival in setup and the early one in hold. the spread between them differs from register to
# register, so it is also given over every register within 1 ps of the mean.
proc early_late {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name corner edge
      if {$name eq $clock && $edge eq "rise"} {
        dict set found $corner $side [expr {$time * 1e12}]
      }
    }
  }
  return $found
}

foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set mean [expr {$mean * 1e12}]
    set spreads {}
    dict for {pin corner_times} $pins {
      if {abs([dict get $corner_times $corner] * 1e12 - $mean) > 1.0} {
        continue
      }
      set times [early_late $pin $clock]
      if {[dict exists $times $corner max]} {
        lappend spreads [expr {[dict get $times $corner max] - [dict get $times $corner min]}]
      }
    }
    set line [format "mean_arrival %s %s %.2f, %d registers within 1 ps" $clock $corner $mean [llength $spreads]]
    if {[llength $spreads]} {
      append line [format ", early to late %.2f to %.2f" [tcl::mathfunc::min {*}$spreads] [tcl::mathfunc::max {*}$spreads]]
    }
    puts $channel $line
  }

  set names {}
  foreach {picked_clock pin_name} $picked {
    if {$picked_clock eq $clock} {
      lappend names $pin_name
    }
  }
  foreach side $sides {
    set nearest [lindex [dict get $facts $side] 1]
    if {[dict exists $nearest $clock]} {
      lappend names [dict get $nearest $clock]
    }
  }
  if {[dict exists $forced $clock]} {
    lappend names [dict get $forced $clock]
  }
  foreach pin_name [lsort -unique $names] {
    set found ""
    dict for {pin corner_times} $pins {
      if {[get_full_name $pin] eq $pin_name} {
        set found $pin
        set arrivals $corner_times
      }
    }
    if {$found eq ""} {
      error "$pin_name is no register of $clock"
    }
    set times [early_late $found $clock]
    dict for {corner time} $arrivals {
      puts $channel [format "register_arrival %s %s %s midway %.2f early %.2f late %.2f" $clock $pin_name $corner \
        [expr {$time * 1e12}] [dict get $times $corner min] [dict get $times $corner max]]
    }
  }
}
close $channel

# the worst path of each side, in the tool's words
set paths [file rootname $report]_paths.txt
dict for {side name} $worst_ends {
  report_checks -to [endpoint $name] -path_delay [dict get $side_role $side] -corner [dict get $side_corner $side] \
    -format full_clock_expanded -digits 1 >> $paths
}
