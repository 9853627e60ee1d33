source flow/openroad.tcl
source flow/pins.tcl

# the abstract's obstructions are the routed shapes, grown and merged, so the lane's own wire from a pin
# lies over the pin and blocks the access that the top's router needs. the part of an obstruction that
# lies on a pin of the same layer is cut away: that metal is the pin's net, and the GDS labels the whole
# pin shape. the merge also bridges a pin's end to the block's inner obstruction with a strip in line
# with the pin and at its width, over a track that holds no metal there (the strip at ring_in_data[0]
# ran 0.5 um from the pin's end to the next shape). the top's router read that strip as another net's
# metal at the pin's line end (end-of-line keep-out, 300 faults that detailed routing left in
# top-rtl-14b), so the strip is cut back to the nearest routed, special or macro metal on the track.
proc rect_minus {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut a0 b0 a1 b1
  if {$a0 >= $x1 || $x0 >= $a1 || $b0 >= $y1 || $y0 >= $b1} {
    return [list $rect]
  }
  set pieces {}
  if {$x0 < $a0} {
    lappend pieces [list $x0 $y0 $a0 $y1]
  }
  if {$a1 < $x1} {
    lappend pieces [list $a1 $y0 $x1 $y1]
  }
  set left [expr {max($x0, $a0)}]
  set right [expr {min($x1, $a1)}]
  if {$y0 < $b0} {
    lappend pieces [list $left $y0 $right $b0]
  }
  if {$b1 < $y1} {
    lappend pieces [list $left $b1 $right $y1]
  }
  return $pieces
}

# cuts each obstruction on a signal pin's layer by the pins, and an obstruction in line with a pin and at
# its width by the empty track beyond the pin's end (pin_end_cuts)
proc clip_pin_wires {lef cuts} {
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel

  # signal pin shapes by layer
  set section ""
  set layer ""
  set pins {}
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line]} {
      set section pin
    } elseif {$section eq "pin" && [regexp {^\s+USE (POWER|GROUND)} $line]} {
      set section supply
    } elseif {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {[regexp {^  END } $line]} {
      set section ""
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$section eq "pin" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend pins $layer [list $x0 $y0 $x1 $y1]
    }
  }

  set out {}
  set section ""
  set clipped 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {[regexp {^  END } $line]} {
      set section ""
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$section eq "obs" && [dict exists $pins $layer] && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
      set pieces [list [list $x0 $y0 $x1 $y1]]
      foreach pin [dict get $pins $layer] {
        set pieces [concat {*}[lmap piece $pieces {rect_minus $piece $pin}]]
      }
      foreach cut $cuts {
        lassign $cut cut_layer c0 d0 c1 d1 across
        if {$cut_layer ne $layer} {
          continue
        }
        set track [expr {$across == 1 ? [list $d0 $d1] : [list $c0 $c1]}]
        set kept {}
        foreach piece $pieces {
          set width [expr {$across == 1 ? [list [lindex $piece 1] [lindex $piece 3]] : [list [lindex $piece 0] [lindex $piece 2]]}]
          if {[lindex $width 0] == [lindex $track 0] && [lindex $width 1] == [lindex $track 1]} {
            lappend kept {*}[rect_minus $piece [list $c0 $d0 $c1 $d1]]
          } else {
            lappend kept $piece
          }
        }
        set pieces $kept
      }
      if {$pieces ne [list [list $x0 $y0 $x1 $y1]]} {
        incr clipped
        foreach piece $pieces {
          lappend out "${indent}RECT  [join $piece { }] ;"
        }
        continue
      }
    }
    lappend out $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "clip_pin_wires: $clipped obstruction shapes cut back from the pins and by [llength $cuts] empty tracks beyond them"
}
set corner $::env(CORNER)
read_views $corner
read_db $out/$::env(VIEW_SOURCE).odb

# without port drivers, and with the routed block's own tree and wires
set timing_view 1
set ::clock_tree_built 1
read_constraints func
read_spef $out/$::env(VIEW_SOURCE).spef

file mkdir $out/views
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib

# each clock's mean insertion over the block's registers, which the level above balances its own to
set channel [open $out/views/${design}_$corner.insertion w]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {[dict size $means] != 1} {
    error "$name: no mean insertion at $corner"
  }
  puts $channel [format "%s %.1f %d" $name [expr {[lindex [dict values $means] 0] * 1e12}] [dict size $pins]]
}
close $channel
if {$corner eq "SS"} {
  set cuts [pin_end_cuts]
  write_abstract_lef $out/views/$design.lef
  clip_pin_wires $out/views/$design.lef $cuts
}
