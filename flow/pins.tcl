# pin geometry of a routed block: its pins' shapes against its own wires, for the final stage and the
# views
# a net's routed shapes on one layer in database units, {x0 y0 x1 y1} each: the wire segments and the
# pads of its vias on that layer
proc net_layer_shapes {net layer} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {![odb::dbShape_isVia $shape]} {
        if {[[odb::dbShape_getTechLayer $shape] getName] eq $layer} {
          lappend shapes [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
            [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
        }
        continue
      }
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      # the via's boxes count from its origin: the shape's corner less the boxes' lowest corner
      set boxes [$via getBoxes]
      set dx [expr {[odb::dbShape_xMin $shape] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
      set dy [expr {[odb::dbShape_yMin $shape] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
      foreach box $boxes {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend shapes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $item
  return $shapes
}

# the side of the die that a pin shape touches, as the inward direction: +x, -x, +y or -y, or "" for a
# pin off the edge
proc pin_inward {rect} {
  set die [[ord::get_db_block] getDieArea]
  lassign $rect x0 y0 x1 y1
  if {$x0 == [$die xMin]} {
    return +x
  } elseif {$x1 == [$die xMax]} {
    return -x
  } elseif {$y0 == [$die yMin]} {
    return +y
  } elseif {$y1 == [$die yMax]} {
    return -y
  }
  return ""
}

# a pin takes in the block's own wire that runs on from it in line and at its width, up to where that
# wire turns or ends, at both levels, since each is read as a block by the level above. the top's router
# reads a lane pin's inner end as a line end, and the abstract's obstruction that went on from there in
# line gave end-of-line keep-out faults that detailed routing cannot remove (M4 and M5: 252 in
# top-rtl-7, 300 in top-rtl-14b). the pin's shape is then the metal that the GDS labels, and no
# obstruction abuts its end.
proc extend_pins_over_wires {} {
  set block [ord::get_db_block]
  set extended {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set grew 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set inward [pin_inward $rect]
        if {$inward eq ""} {
          error "extend_pins_over_wires: [$bterm getName] has a shape off the die's edge"
        }
        # along: the coordinate index that the wire runs in; across: the one that it keeps
        lassign [expr {[string index $inward 1] eq "x" ? {0 1} : {1 0}}] along across
        set shapes [net_layer_shapes [$bterm getNet] [$layer getName]]
        set changed 1
        while {$changed} {
          set changed 0
          foreach shape $shapes {
            set in_line [expr {[lindex $shape $across] == [lindex $rect $across] \
              && [lindex $shape [expr {$across + 2}]] == [lindex $rect [expr {$across + 2}]]}]
            set touches [expr {[lindex $shape $along] <= [lindex $rect [expr {$along + 2}]] \
              && [lindex $shape [expr {$along + 2}]] >= [lindex $rect $along]}]
            if {!$in_line || !$touches} {
              continue
            }
            set low [expr {min([lindex $shape $along], [lindex $rect $along])}]
            set high [expr {max([lindex $shape [expr {$along + 2}]], [lindex $rect [expr {$along + 2}]])}]
            if {$low < [lindex $rect $along] || $high > [lindex $rect [expr {$along + 2}]]} {
              lset rect $along $low
              lset rect [expr {$along + 2}] $high
              set changed 1
              set grew 1
            }
          }
        }
        lappend boxes [list $layer $rect]
      }
      if {$grew} {
        lappend extended [list $bterm $bpin $boxes]
      }
    }
  }
  foreach item $extended {
    lassign $item bterm bpin boxes
    set status [$bpin getPlacementStatus]
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer rect
      odb::dbBox_create $pin $layer {*}$rect
    }
    $pin setPlacementStatus $status
    odb::dbBPin_destroy $bpin
  }
  puts "extend_pins_over_wires: [llength $extended] pins take in their wire"
}
# the empty stretch of track beyond each signal pin's inner end, up to the nearest metal on the pin's
# layer that crosses the track, as {layer x0 y0 x1 y1 across} in microns; across is the index of the
# coordinate that the track keeps
proc pin_end_cuts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend pins [list $layer $rect [pin_inward $rect]]
        dict set layers $layer {}
      }
    }
  }
  # metal on the pins' layers: every net's routed shapes, the grid's shapes, the macros' outlines
  foreach net [$block getNets] {
    foreach layer [dict keys $layers] {
      dict lappend layers $layer {*}[net_layer_shapes $net $layer]
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set boxes [$via getBoxes]
          set dx [expr {[$sbox xMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
          set dy [expr {[$sbox yMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
          foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [dict exists $layers [$layer getName]]} {
              dict lappend layers [$layer getName] [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
          }
        } elseif {[dict exists $layers [[$sbox getTechLayer] getName]]} {
          dict lappend layers [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach layer [dict keys $layers] {
        dict lappend layers $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set die [$block getDieArea]
  set cuts {}
  foreach pin $pins {
    lassign $pin layer rect inward
    if {$inward eq ""} {
      error "pin_end_cuts: a pin shape on $layer at $rect is off the die's edge"
    }
    lassign [expr {[string index $inward 1] eq "x" ? {0 1} : {1 0}}] along across
    set low [lindex $rect $across]
    set high [lindex $rect [expr {$across + 2}]]
    if {[string index $inward 0] eq "+"} {
      set end [lindex $rect [expr {$along + 2}]]
      set reach [expr {$along == 0 ? [$die xMax] : [$die yMax]}]
      foreach shape [dict get $layers $layer] {
        if {[lindex $shape $across] < $high && [lindex $shape [expr {$across + 2}]] > $low \
            && [lindex $shape [expr {$along + 2}]] > $end} {
          set reach [expr {min($reach, max([lindex $shape $along], $end))}]
        }
      }
      set span [list $end $reach]
    } else {
      set end [lindex $rect $along]
      set reach [expr {$along == 0 ? [$die xMin] : [$die yMin]}]
      foreach shape [dict get $layers $layer] {
        if {[lindex $shape $across] < $high && [lindex $shape [expr {$across + 2}]] > $low \
            && [lindex $shape $along] < $end} {
          set reach [expr {max($reach, min([lindex $shape [expr {$along + 2}]], $end))}]
        }
      }
      set span [list $reach $end]
    }
    if {[lindex $span 0] < [lindex $span 1]} {
      set cut [lrepeat 4 0]
      lset cut $along [lindex $span 0]
      lset cut [expr {$along + 2}] [lindex $span 1]
      lset cut $across $low
      lset cut [expr {$across + 2}] $high
      lappend cuts [list $layer {*}[lmap value $cut {expr {$value / double($dbu)}}] $across]
    }
  }
  return $cuts
}
