# Stripe power grid

source $::env(STRIPE_FLOW)/setup.tcl
read_stage 2_3_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array of the package
# Bumps stand at 25 + 50 i um in both directions, VDD where i + j is even.
# Under each bump column run four M9 straps, VDD, VSS, VDD, VSS at 4 um
# pitch, so every 16 um landing covers two straps of its own rail. M8 does
# the same under each bump row.
set bump_pitch 50.0
set bump_origin 25.0
set top_width 1.6
set top_pitch 4.0

# Repeat the groups midway between bump rows and columns as well. With
# groups at the bump pitch alone, the tiles' 150 mW left 14.5 mV (2.07%)
# on VSS in the stripe, most of it in the M8 and M9 spread to the bumps
# (0.4 ohm per square) and in the M7 runs of up to 25 um to the next M8
# group. Halving the group pitch halves the first and quarters the second.
set group_pitch [expr {$bump_pitch / 2.0}]

# Standard cell rails in the spine, the pixel band and the spine head
define_pdn_grid -name stripe -voltage_domains CORE
add_pdn_stripe -grid stripe -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stripe -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps over the whole stripe
# A pair every 10 um lands on each tile M6 strap at least every 10 um,
# within the 20 um that the tile's own drop budget assumes.
set m7_width 0.544
set m7_pitch 10.0
add_pdn_stripe -grid stripe -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset [expr {$m7_pitch / 4.0}] \
  -extend_to_boundary

# M8 and M9 under the bumps and between them
# pdngen counts an offset from the core edge to the strap's centre.
foreach {layer origin} [list M8 $core_y M9 $core_x] {
  foreach side {-6.0 2.0} {
    set offset [expr {$bump_origin + $side - $origin}]
    add_pdn_stripe -grid stripe -layer $layer -width $top_width -pitch $group_pitch \
      -spacing [expr {$top_pitch - $top_width}] -offset $offset -starts_with POWER \
      -extend_to_boundary
  }
}

# Connect the layers
add_pdn_connect -grid stripe -layers {M1 M2}
# Spread the V6 cuts of the rail stacks to the deck's 45 nm spacing
add_pdn_connect -grid stripe -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid stripe -layers {M7 M8}
# Spread the V8 cuts, as the kit's rule deck asks
add_pdn_connect -grid stripe -layers {M8 M9} -cut_pitch 0.114

# Tile landings
# The tiles' supply pins are their M6 straps. Spread the V6 cuts to the
# deck's 45 nm spacing.
define_pdn_grid -name tiles -macro -cells tdcr_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
write_stage 2_4_pdn
