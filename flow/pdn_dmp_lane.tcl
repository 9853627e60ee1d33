# rails and straps
# the straps cross every SRAM's M4 supply bars and are the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width_um -spacing $strap_spacing_um \
  -pitch $strap_pitch_um -offset $strap_offset_um
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# srams
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_master \
  -halo [lrepeat 4 $sram_halo_um]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]
