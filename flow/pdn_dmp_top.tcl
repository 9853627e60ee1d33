# rails, straps and mesh
# M5 straps serve the rows of the spine and the channels. the M8 and M9 mesh covers the die and is the
# block's supply pin layer. M6 and M7 carry no straps, since they hold the signals and the H-tree.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width_um -spacing $strap_spacing_um \
  -pitch $strap_pitch_um -offset $strap_offset_um

# the M8 lines run through the middle of each row of lanes. a lane's supply current enters its M5 pins
# at their middles in the static IR analysis, and with the nearest M8 line 9.4 um away the M5 pin
# alone dropped 53 mV (run top-rtl-9). so the pitch divides the distance between the rows' middles,
# and a VDD and VSS pair sits astride each middle.
proc lane_middles {} {
  global block_master
  set middles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      set box [$inst getBBox]
      lappend middles [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [lsort -real -unique $middles]
}
set middles [lane_middles]
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set m8_pitch $m8_pitch_um
if {[llength $middles] > 1} {
  set distance [expr {[lindex $middles end] - [lindex $middles 0]}]
  set m8_pitch [expr {$distance / max(1, round($distance / $m8_pitch_um))}]
}
# the offset places the first line's centre; its pair partner follows one width and spacing above
set m8_first [expr {[lindex $middles 0] - ($mesh_width_um + $mesh_spacing_um) / 2.0}]
set m8_offset [expr {fmod($m8_first - $core_bottom, $m8_pitch)}]
puts [format "M8 mesh: pitch %.4f um, first line centred at %.3f um, lane middles %s" $m8_pitch \
  [expr {$core_bottom + $m8_offset}] [join $middles " "]]
add_pdn_stripe -grid core -layer M8 -width $mesh_width_um -spacing $mesh_spacing_um \
  -pitch $m8_pitch -offset $m8_offset

# the bumps feed the M9 straps, and a lane's current runs along them to the nearest bump row
add_pdn_stripe -grid core -layer M9 -width $mesh_width_um -spacing $mesh_spacing_um \
  -pitch $m9_pitch_um -offset [expr {$m9_pitch_um / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
# the default via arrays break the V5 to V7 spacing rules in a stack, and V8 needs the wider pitch. the
# stack's M6 landing is as tall as its array, and M6 may be at most 640 nm wide across its direction
# (646 M6.W.2 markers with the full 1.6 um array, run top-rtl-9): the array keeps to a few rows.
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch {0.078 0.078} -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes
# each lane's supply pins are its M5 straps, and the static analysis draws a lane's current from each pin
# at its middle. across every lane's middle runs a set of four M6 straps, the nets in turn, so that each
# pin has its own net's M6 strap next to the middle. M7 straps beside each pin pair carry the current up
# to the M8 lines. with only the M5 to M8 stacks, each about 1 um from the middle, the drop at the lanes'
# pins was 20 mV (run top-rtl-11). those stacks stay wherever an M8 line crosses a pin.
proc lane_pin_boxes {orient} {
  global block_master
  set master [[ord::get_db] findMaster $block_master]
  set width [ord::dbu_to_microns [$master getWidth]]
  set boxes {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [ord::dbu_to_microns [$box xMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        if {$orient eq "R180"} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        lappend boxes [list $x0 $x1 $type]
      }
    }
  }
  return [lsort -real -index 0 $boxes]
}

proc lanes_by_orient {orient} {
  global block_master
  set patterns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $block_master && [$inst getOrient] eq $orient} {
      lappend patterns "^[$inst getName]\$"
    }
  }
  return $patterns
}

set lane_height [ord::dbu_to_microns [[[ord::get_db] findMaster $block_master] getHeight]]
foreach orient {R0 R180} {
  set instances [lanes_by_orient $orient]
  if {![llength $instances]} {
    continue
  }
  # the first pin pair, and the next pin of the first pin's net
  set boxes [lane_pin_boxes $orient]
  lassign [lindex $boxes 0] left_x0 left_x1 left_type
  lassign [lindex $boxes 1] right_x0 right_x1 right_type
  set pin_pitch [lindex [lsearch -all -inline -index 2 $boxes $left_type] 1 0]
  set pin_pitch [expr {$pin_pitch - $left_x0}]
  set m7_offset [expr {$left_x0 - $lane_m7_gap_um - $lane_m7_width_um / 2}]
  set m7_spacing [expr {$right_x1 - $left_x0 + 2 * $lane_m7_gap_um}]

  define_pdn_grid -name lanes_$orient -voltage_domains Core -macro -instances $instances \
    -halo [list $lane_halo_um $lane_pdn_halo_y_um $lane_halo_um $lane_pdn_halo_y_um]
  add_pdn_stripe -grid lanes_$orient -layer M6 -width $lane_m6_width_um -spacing $lane_m6_spacing_um \
    -pitch [expr {2 * ($lane_m6_width_um + $lane_m6_spacing_um)}] -number_of_straps 2 \
    -offset [expr {$lane_height / 2 - 1.5 * ($lane_m6_width_um + $lane_m6_spacing_um)}] -starts_with GROUND
  add_pdn_stripe -grid lanes_$orient -layer M7 -width $lane_m7_width_um -spacing $m7_spacing \
    -pitch $pin_pitch -offset $m7_offset -starts_with $left_type
  add_pdn_connect -grid lanes_$orient -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_max_rows
  add_pdn_connect -grid lanes_$orient -layers {M5 M6} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid lanes_$orient -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid lanes_$orient -layers {M7 M8} -cut_pitch {0.078 0.078}
}
