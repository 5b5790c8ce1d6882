# Stripe pin placement

source $::env(STRIPE_FLOW)/setup.tcl
read_stage 2_2_tiles

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pin_depth 0.2

# Put each pixel pin straight above the tile pin it feeds
# The pin takes the x of the tile's own M5 pin, which is on track because
# the tiles are.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tdcr_tile"} continue
  foreach iterm [$inst getITerms] {
    if {![string match px_* [[$iterm getMTerm] getName]]} continue
    set ports [[$iterm getNet] getBTerms]
    if {[llength $ports] != 1} {
      error "stripe: [$inst getName]/[[$iterm getMTerm] getName] does not reach exactly one stripe port"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [[lindex $ports 0] getName] -layer M5 \
      -location [list $x $die_height] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    incr placed
  }
}
puts "stripe: placed $placed pixel pins on the north edge"

# Stack the other ports on the east edge, south to north
# The core clock and the time base enter at the spine, the link ports
# face the spine head's FIFOs above them.
set east {}
foreach pattern {core_clk core_rst_n tb_shot tb_frame scan_en test_mode scan_in[*] scan_out[*]
                 link_clk link_rst_n olink_ready olink_valid olink_data[*]
                 dlink_ready dlink_valid dlink_data[*]} {
  set group {}
  foreach port [get_ports $pattern] {
    lappend group [get_full_name $port]
  }
  lappend east {*}[lsort -dictionary $group]
}
set track 0.048
set low 2.0
set pitch [expr {floor(($die_height - 2 * $low) / [llength $east] / $track) * $track}]
if {$pitch < 4 * $track} {
  error "stripe: [llength $east] east pins leave a pitch of $pitch um"
}
set y [expr {0.012 + ceil($low / $track) * $track}]
foreach name $east {
  place_pin -pin_name $name -layer M4 \
    -location [list $die_width $y] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts [format "stripe: placed %d pins on the east edge at a pitch of %.3f um" [llength $east] $pitch]

# Stop on a port left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "stripe: port [$bterm getName] has no pin"
  }
}
write_stage 2_3_pins
