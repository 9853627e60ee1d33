# rails, straps and mesh
# M5 straps serve the rows of the spine and the channels. the M8 and M9 mesh covers the die and is the
# block's supply pin layer. M6 and M7 carry no straps, since they hold the signals and the H-tree.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width_um -spacing $strap_spacing_um \
  -pitch $strap_pitch_um -offset $strap_offset_um
add_pdn_stripe -grid core -layer M8 -width $mesh_width_um -spacing $mesh_spacing_um \
  -pitch $mesh_pitch_um -offset [expr {$mesh_pitch_um / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width_um -spacing $mesh_spacing_um \
  -pitch $mesh_pitch_um -offset [expr {$mesh_pitch_um / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
# the default via arrays break the V5 to V7 spacing rules in a stack, and V8 needs the wider pitch
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes
# each lane's supply pins are its M5 straps, which the mesh reaches by via stacks.
define_pdn_grid -name lanes -voltage_domains Core -macro -cells $block_master -halo [lrepeat 4 $lane_halo_um]
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078}
