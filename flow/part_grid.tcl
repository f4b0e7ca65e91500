# rails and straps up to the M6 pins
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# At an offset of 0.27 um a strap's via to a macro's M4 supply stripe stood 34 nm from the end of a pin at the stripe's
# height, where the deck wants 40 (M4.S.2). At 0.378 um every such via stands at least 138 nm from the macros' pin ends.
add_pdn_stripe -grid core -layer M5 -width [lindex $m5_strap 0] -pitch [lindex $m5_strap 1] -offset 0.378
add_pdn_stripe -grid core -layer M6 -width [lindex $m6_strap 0] -pitch [lindex $m6_strap 1] -offset 0.27
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' supply pins run on M4 under the M5 straps
define_pdn_grid -name macros -macro -cells $macro_master -halo [lrange $macro_halo 0 1] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
