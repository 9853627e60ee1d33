set out $::env(OUT)
read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "applying $::env(CASE)"
  source $::env(CASE)
}

# chains of the blocks inside this level, from their own runs
set segments {}
if {[info exists ::env(BLOCK_CHAINS)]} {
  foreach {master file} $::env(BLOCK_CHAINS) {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^chain (\d+) length (\d+) inverting ([01])} $line -> chain length inverting]} {
        dict set segments $master $chain [list $length $inverting]
      }
    }
    close $channel
  }
}

# next step of a chain from a net
# buffers and inverters are followed, since hold repair and the pin buffers sit between the flops.
proc chain_sinks {net inverted depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm $inverted]
    } elseif {$depth < 16 && [regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set flip [expr {[string match *INV $kind] ? !$inverted : $inverted}]
        lappend found {*}[chain_sinks [$output getNet] $flip [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set faults {}
set summary {}
set traced 0
set chain 0
while {[set in_bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$in_bterm getNet]
  set inverted 0
  set length 0
  set own 0
  set own_inverted 0
  set last "scan_in\[$chain\]"
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set sinks [chain_sinks $net $inverted 0]
    if {[llength $sinks] != 1} {
      lappend faults "chain $chain has [llength $sinks] successors after $last"
      break
    }
    lassign [lindex $sinks 0] kind object inverted
    switch $kind {
      port {
        set end [$object getName]
      }
      flop {
        incr length
        incr own
        set own_inverted [expr {!$own_inverted}]
        set inverted [expr {!$inverted}]
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
        if {![dict exists $segments $master $index]} {
          lappend faults "chain $chain enters [$inst getName] chain $index, whose length is not given"
          break
        }
        lassign [dict get $segments $master $index] block_length block_inverted
        incr length $block_length
        set inverted [expr {$inverted ^ $block_inverted}]
        set last "[$inst getName]/scan_out\[$index\]"
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at $end"
  } elseif {$end ne ""} {
    lappend summary [list $chain $length $inverted $own $own_inverted]
    puts [format "chain %d: %d flops, %d of them in %s, %s" $chain $length $own $design [expr {$inverted ? "inverting" : "not inverting"}]]
  }
  incr traced $own
  incr chain
}

# every scan flop on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $traced} {
  lappend faults "$traced of $scan_flops scan flops of $design lie on the chains"
}

# the flow's own chain report
if {[info exists ::env(CHAIN_REPORT)] && [file exists $::env(CHAIN_REPORT)]} {
  set channel [open $::env(CHAIN_REPORT)]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^chain (\d+): \S+, (\d+) flops, .*, (inverting|not inverting)$} $line -> index count sense]} {
      continue
    }
    set entry [lsearch -inline -index 0 $summary $index]
    if {$entry eq ""} {
      continue
    }
    lassign $entry - - - own own_inverted
    if {$own != $count || $own_inverted != ($sense eq "inverting")} {
      lappend faults "chain $index has $own flops in $design, [expr {$own_inverted ? "inverting" : "not inverting"}], where the chain report gives $count, $sense"
    }
  }
  close $channel
}

file mkdir $out
set channel [open $out/chains.txt w]
foreach entry $summary {
  lassign $entry index length inverted
  puts $channel "chain $index length $length inverting $inverted"
}
close $channel

# netlist without physical cells
# fillers, tap cells and decaps have no signal pins but are most of the instances, so they are left out.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out/$design.v

foreach fault $faults {
  puts "FAIL chain structure: $fault"
}
exit [expr {[llength $faults] || [llength $summary] == 0 ? 1 : 0}]
