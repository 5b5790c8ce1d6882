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
# Bumps stand at 25 + 50 i um in both directions, VDD where i + j is even,
# each on a 16 um landing on M9. A landing must join its own rail alone, so
# M9 straps run only between the bump columns, and under each bump row run
# M8 straps of both rails, of which the landing is cut down onto its own.
# Each group holds VDD, VSS, VDD, VSS at 4 um pitch.
set bump_pitch 50.0
set bump_origin 25.0
set landing 16.0
set top_width 1.6
set top_pitch 4.0

# Repeat the M8 groups midway between bump rows as well, and put two M9
# groups between each pair of columns. With groups at the bump pitch alone,
# the tiles' 150 mW left 14.5 mV (2.07%) on VSS in the stripe, most of it
# in the M8 and M9 spread to the bumps and in the M7 runs to the next M8
# group.
set group_pitch [expr {$bump_pitch / 2.0}]
set m9_centres {17.5 32.5}

# Standard cell rails in the spine, the pixel band and the spine head
define_pdn_grid -name stripe -voltage_domains CORE
add_pdn_stripe -grid stripe -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stripe -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps over the whole stripe
# A pair lands on each tile M6 strap at most every 10 um, within the 20 um
# that the tile's own drop budget assumes. The pitch divides the tile pitch
# and the pairs keep one phase to each tile's origin, so every tile sees the
# same landing points and one tile analysis stands for all eight.
set tiles [lsort -real [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tdcr_tile"} continue
  expr {[lindex [$inst getLocation] 0] / double($dbu)}
}]]
set tile_pitch [expr {[lindex $tiles 1] - [lindex $tiles 0]}]
set m7_width 0.544
set m7_pitch [expr {$tile_pitch / ceil($tile_pitch / 10.0 - 1e-9)}]
set m7_phase 2.432
set m7_offset [expr {fmod([lindex $tiles 0] + $m7_phase - $core_x, $m7_pitch)}]
puts [format "stripe: M7 pairs every %.3f um, %.3f um into each tile" $m7_pitch $m7_phase]
add_pdn_stripe -grid stripe -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset $m7_offset \
  -extend_to_boundary

# M8 under and between the bump rows, M9 between the columns
# pdngen counts an offset from the core edge to the strap's centre.
foreach side {-6.0 2.0} {
  add_pdn_stripe -grid stripe -layer M8 -width $top_width -pitch $group_pitch \
    -spacing [expr {$top_pitch - $top_width}] -offset [expr {$bump_origin + $side - $core_y}] \
    -starts_with POWER -extend_to_boundary
  foreach centre $m9_centres {
    add_pdn_stripe -grid stripe -layer M9 -width $top_width -pitch $bump_pitch \
      -spacing [expr {$top_pitch - $top_width}] -offset [expr {$bump_origin + $centre + $side - $core_x}] \
      -starts_with POWER -extend_to_boundary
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

# Bump landings
# A landing is drawn as six 1.6 um M9 strips at a 2.88 um pitch across its
# 16 um square, because the kit's rule deck allows M9 no wider than 2 um
# (M9.W.5). The gaps of 1.28 um keep the 1 um spacing of wide M9. Each
# strip is cut down onto every M8 strap of its rail beneath it with the cut
# of the M9 straps' own crossings.
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set cut ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
    set cut $via
    break
  }
}
if {$cut eq ""} {
  error "stripe: pdngen made no M8 to M9 cut to repeat under the landings"
}
set strip_width 1.6
set strip_pitch 2.88
set strip_offsets {}
for {set strip 0} {$strip < 6} {incr strip} {
  lappend strip_offsets [expr {($strip - 2.5) * $strip_pitch}]
}
set die [$block getDieArea]
set half [expr {round($landing / 2.0 * $dbu)}]
set strip_half [expr {round($strip_width / 2.0 * $dbu)}]
set counts {VDD 0 VSS 0}
for {set i 0} {$bump_origin + $i * $bump_pitch + $landing / 2.0 <= [$die xMax] / double($dbu)} {incr i} {
  for {set j 0} {$bump_origin + $j * $bump_pitch + $landing / 2.0 <= [$die yMax] / double($dbu)} {incr j} {
    set rail [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set net [$block findNet $rail]
    set wire [lindex [$net getSWires] 0]
    set x [expr {round(($bump_origin + $i * $bump_pitch) * $dbu)}]
    set y [expr {round(($bump_origin + $j * $bump_pitch) * $dbu)}]

    # Find the M8 straps of the rail under the landing
    set centres {}
    foreach strap_wire [$net getSWires] {
      foreach box [$strap_wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} continue
        if {[$box yMin] < $y - $half || [$box yMax] > $y + $half} continue
        if {[$box xMin] > $x - $half || [$box xMax] < $x + $half} continue
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $centres] < 2} {
      error "stripe: the $rail landing at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um meets [llength $centres] M8 straps of its rail"
    }

    # Draw the strips and cut each onto those straps
    foreach offset $strip_offsets {
      set strip_x [expr {$x + round($offset * $dbu)}]
      odb::dbSBox_create $wire $m9 [expr {$strip_x - $strip_half}] [expr {$y - $half}] \
        [expr {$strip_x + $strip_half}] [expr {$y + $half}] STRIPE
      foreach centre $centres {
        odb::dbSBox_create $wire $cut $strip_x $centre STRIPE
      }
    }
    dict incr counts $rail
  }
}
puts "stripe: bump landings [dict get $counts VDD] VDD and [dict get $counts VSS] VSS"
write_stage 2_4_pdn
