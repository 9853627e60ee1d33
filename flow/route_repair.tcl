# violations left by the router
# the nets named in the router's report lose their wires and are routed again, with every other net in
# place, for a few rounds
proc violation_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names [string map {\\ {}} $name]
      }
    }
  }
  close $channel
  return [lsort -unique $names]
}

# returns the number of rounds run
proc route_repair {report} {
  global route_end_iteration route_repair_rounds
  set block [ord::get_db_block]
  set round 0
  set previous [drt::detailed_route_num_drvs]
  while {$previous > 0 && $round < $route_repair_rounds} {
    incr round
    set names [violation_nets $report]
    if {![llength $names]} {
      break
    }
    puts "repair round $round: rerouting [join $names {, }]"
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file rename -force $report [file rootname $report]_$round.rpt
    detailed_route -droute_end_iter $route_end_iteration -output_drc $report -verbose 1
    # a round that does not lower the count ends the repair
    if {[drt::detailed_route_num_drvs] >= $previous} {
      break
    }
    set previous [drt::detailed_route_num_drvs]
  }
  return $round
}
