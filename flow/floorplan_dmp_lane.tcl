# outline from the target utilization
set srams {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set sram_width [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]
set core_area [expr {($macro_area + $cell_area_um2) / $target_utilization}]

# (width - 2m) (aspect width - 2m) = core area
set m $core_margin_um
set a $aspect_ratio
set width [expr {(2 * $m * (1 + $a) + sqrt(4 * $m * $m * (1 + $a) ** 2 - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
set die_width [expr {round($width / $die_step_x_um) * $die_step_x_um}]
set die_height [expr {round($a * $width / $die_step_y_um) * $die_step_y_um}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $track_script

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]

# srams
# one row along the outer edge, in two pairs whose pin edges face a shared channel. mirrored copies
# put their pins on the east edge. no SRAM is flipped in y, so the read data pins, at the foot of the
# pin edge, stay nearest the logic strip.
if {[llength $srams] != 4} {
  error "expected four $sram_master, found [llength $srams]"
}
set srams [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $srams]
set channel [expr {($core_width - 4 * $sram_width - $sram_gap_center_um) / 2}]
# the fakeram pins sit on the M4 track grid when the macro's origin is on the 48 nm pitch
set sram_y [expr {floor(($core_ury - $sram_height) / 0.048) * 0.048}]
set pair_x [list $core_llx [expr {$core_llx + 2 * $sram_width + $channel + $sram_gap_center_um}]]
set slot 0
set sram_pair {}
set channels {}
foreach inst $srams {
  set pair [expr {$slot / 2}]
  set pair_start [lindex $pair_x $pair]
  if {$slot % 2 == 0} {
    set x $pair_start
    set orient MY
  } else {
    set x [expr {$pair_start + $sram_width + $channel}]
    set orient R0
  }
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
  dict set sram_pair [$inst getName] $pair
  if {$slot % 2 == 0} {
    dict set channels $pair [expr {$x + $sram_width}]
  } else {
    dict lappend channels $pair $x
  }
  incr slot
}
check_macros

# channel buffers
# a net that reaches both channels would be routed straight across the SRAMs, where M2 and M4 have no
# room. each channel gets its own buffer, which global placement puts at the channel's mouth, so the
# route between the two stays in the logic strip.
set split 0
foreach net [$block getNets] {
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $sram_pair $name] || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if {![sta::is_clock $pin]} {
      dict lappend loads [dict get $sram_pair $name] $pin
    }
  }
  if {[dict size $loads] < 2} {
    continue
  }
  dict for {pair pins} $loads {
    insert_buffer -buffer_cell [cell_name BUFx4 [lindex $vt_flavours 0]] -net [$net getName] \
      -load_pins $pins -buffer_name channel${pair}_buffer_$split -net_name channel${pair}_net_$split
  }
  incr split
}
foreach inst [$block getInsts] {
  if {[string match channel*_buffer_* [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}

# rows and taps
# the channels carry the SRAM wiring only, so their rows go. a buffer placed there by repair, on a
# net's Steiner tree, could again drive pins in the other channel.
cut_rows -halo_width_x $sram_halo_um -halo_width_y $sram_halo_um
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {pair span} $channels {
    lassign $span left right
    if {[$box xMin] >= $left * $dbu && [$box xMax] <= $right * $dbu && [$box yMin] >= $sram_y * $dbu} {
      odb::dbRow_destroy $row
      break
    }
  }
}
tapcell -distance 25 -halo_width_x $sram_halo_um -halo_width_y $sram_halo_um \
  -tapcell_master [cell_name TAPCELL [lindex $vt_flavours 0]] \
  -endcap_master [cell_name TAPCELL [lindex $vt_flavours 0]]

# pin spans
# the tap pin sits at the middle of the spine edge, with the input groups to its west and the output
# groups to its east. the side pins stay within the logic strip.
set middle [expr {$die_width / 2}]
set strip_top [expr {$sram_y - $sram_halo_um}]
set pin_spans [list \
  inputs [list $core_llx [expr {$middle - 2.0}]] \
  tap [list $middle $middle] \
  outputs [list [expr {$middle + 2.0}] $core_urx] \
  side [list [expr {$core_lly + [lindex $side_pin_band 0] * ($strip_top - $core_lly)}] \
             [expr {$core_lly + [lindex $side_pin_band 1] * ($strip_top - $core_lly)}]]]

set floorplan_notes [list \
  [format "macro area: %.1f um2" $macro_area] \
  [format "cell area budget: %.1f um2" $cell_area_um2] \
  [format "utilization at budget: %.1f%%" [expr {100 * ($macro_area + $cell_area_um2) / ($core_width * ($core_ury - $core_lly))}]] \
  [format "sram channels: %.2f um" $channel] \
  "sram nets split by channel: $split"]
