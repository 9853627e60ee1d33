source flow/openroad.tcl

# the abstract gives a pin only its shape at the edge and the wire that goes on from it, on the same
# layer and overlapping it, as an obstruction. the top's router then reads the pin's inner end as a
# line end against another net's shape (252 M4 end-of-line keep-out faults at the lanes' side pins in
# top-rtl-7). an obstruction on the pin's layer that overlaps the pin, or a shape already taken into
# it, in line and at the same width, is the wire itself (a clean block has no overlap between nets), so
# it moves into the pin's port. supply pins are left as they are.
proc merge_pin_wires {lef} {
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  # obstructions by layer: line index and box
  set section ""
  set layer ""
  set obstructions {}
  set pins {}
  set index 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set section pin
    } elseif {$section eq "pin" && [regexp {^\s+USE (POWER|GROUND)} $line]} {
      # supply pins keep their own shapes: the rails' obstructions are not one wire
      set section supply
    } elseif {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {[regexp {^  END } $line]} {
      set section ""
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$section ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      if {$section eq "obs"} {
        dict lappend obstructions $layer [list $index $x0 $y0 $x1 $y1]
      } elseif {$section eq "pin"} {
        lappend pins [list $index $layer $x0 $y0 $x1 $y1]
      }
    }
    incr index
  }
  set moved {}
  set taken {}
  foreach pin $pins {
    lassign $pin pin_line layer x0 y0 x1 y1
    if {![dict exists $obstructions $layer]} {
      continue
    }
    set frontier [list [list $x0 $y0 $x1 $y1]]
    set added {}
    while {[llength $frontier]} {
      set next {}
      foreach box $frontier {
        lassign $box a0 b0 a1 b1
        foreach obstruction [dict get $obstructions $layer] {
          lassign $obstruction line c0 d0 c1 d1
          if {[dict exists $taken $line]} {
            continue
          }
          # the same wire goes on in line with the pin, at the pin's width. the abstract merges the shapes
          # of a region into one obstruction, which may also overlap a pin: such a region is left alone.
          set in_line [expr {($c0 == $a0 && $c1 == $a1) || ($d0 == $b0 && $d1 == $b1)}]
          if {$in_line && $c0 < $a1 && $a0 < $c1 && $d0 < $b1 && $b0 < $d1} {
            dict set taken $line 1
            lappend added [lindex $lines $line]
            lappend next [list $c0 $d0 $c1 $d1]
          }
        }
      }
      set frontier $next
    }
    if {[llength $added]} {
      dict set moved $pin_line $added
    }
  }
  set out {}
  set index 0
  foreach line $lines {
    if {![dict exists $taken $index]} {
      lappend out $line
    }
    if {[dict exists $moved $index]} {
      lappend out {*}[dict get $moved $index]
    }
    incr index
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "merge_pin_wires: [dict size $taken] obstruction shapes joined to [dict size $moved] pins"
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
if {$corner eq "SS"} {
  write_abstract_lef $out/views/$design.lef
  merge_pin_wires $out/views/$design.lef
}
