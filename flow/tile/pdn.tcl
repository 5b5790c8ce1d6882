# Budgie-TDCR tile power grid

source [file dirname [info script]]/libraries.tcl
read_db $::env(TILE_BUILD)/2_3_pins.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 track plan
# Every period of 84 M6 tracks (5.376 um) holds a strap pair on tracks 1 to
# 11 and leaves tracks 34 to 61 to the stripe, a third of all tracks in
# bands of 1.8 um. The phase of the periods is chosen so that the partial
# periods at the edges still leave at least a third.
set layer_m6 [$tech findLayer M6]
lassign [[$block findTrackGrid $layer_m6] getGridPatternY 0] m6_origin m6_tracks m6_step
set period_tracks 84
set reserved_first 34
set reserved_last 61
set lowest_phase [expr {int(ceil(double([$core yMin]) / $m6_step)) - 1}]
set best {}
for {set phase $lowest_phase} {$phase < $lowest_phase + $period_tracks} {incr phase} {
    set reserved 0
    for {set track 0} {$track < $m6_tracks} {incr track} {
        set position [expr {($track - $phase) % $period_tracks}]
        if {$position >= $reserved_first && $position <= $reserved_last} { incr reserved }
    }
    if {3 * $reserved >= $m6_tracks && ($best eq "" || $reserved < [lindex $best 1])} {
        set best [list $phase $reserved]
    }
}
if {$best eq ""} {
    utl::error FLW 4 "No phase of the M6 plan leaves a third of the tracks."
}
lassign $best phase reserved
puts [format "M6: %d of %d tracks reserved for the stripe (%.1f%%)." $reserved $m6_tracks [expr {100.0 * $reserved / $m6_tracks}]]

# rails and straps
# pdngen offsets a strap by its centre. The first strap covers tracks 1 to 5
# of its period and the second, 0.096 um above, tracks 7 to 11.
set strap_centre [expr {$m6_origin + ($phase + 3) * $m6_step}]
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 2.0
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$period_tracks * $m6_step * 1e-3}] \
    -offset [expr {($strap_centre - [$core yMin]) * 1e-3}] -starts_with POWER
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# reserve the stripe's M6 tracks
# Each band becomes an M6 routing blockage over the full width, flush with
# the wires of its outer tracks, so tile wires keep to the tracks between.
set half_width [expr {[$layer_m6 getWidth] / 2}]
set bands 0
for {set start [expr {($phase + $reserved_first) % $period_tracks - $period_tracks}]} {$start < $m6_tracks} {incr start $period_tracks} {
    set first [expr {max($start, 0)}]
    set last [expr {min($start + $reserved_last - $reserved_first, $m6_tracks - 1)}]
    if {$last < $first} continue
    odb::dbObstruction_create $block $layer_m6 [$die xMin] [expr {$m6_origin + $first * $m6_step - $half_width}] \
        [$die xMax] [expr {$m6_origin + $last * $m6_step + $half_width}]
    incr bands
}
puts "M6: $bands reserved bands."

write_db $::env(TILE_BUILD)/2_4_pdn.odb
