# Channels and pitch of the tile row
# Argument: the stripe's final database.

set channel_limit_um 12.0
set pitch_um 100.0
set tiles_expected 8

set path [lindex $::env(REPORT_ARGS) 0]
puts "channels: reading $path"
if {$path eq "" || ![file exists $path]} {
    puts "channels: FAIL: no database '$path'"
    exit 1
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the tiles, west to east
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tdcr_tile"} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != $tiles_expected} {
    puts "channels: FAIL: [llength $tiles] instances of tdcr_tile, not $tiles_expected"
    exit 1
}

# Each tile may sit half an M5 track off the 100 um grid, because its pins
# must land on the stripe's M5 tracks.
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] origin count step
set pitch_tolerance [expr {double($step) / $dbu / 2}]

# measure each neighbour pair
set failed 0
set widest 0.0
set first [[[lindex $tiles 0] getBBox] xMin]
for {set index 1} {$index < [llength $tiles]} {incr index} {
    set west [lindex $tiles [expr {$index - 1}]]
    set east [lindex $tiles $index]
    set channel [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    set pitch [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMin]) / $dbu}]
    set offset [expr {double([[$east getBBox] xMin] - $first) / $dbu - $index * $pitch_um}]
    set row_offset [expr {double([[$east getBBox] yMin] - [[$west getBBox] yMin]) / $dbu}]
    set ok [expr {$channel > 0 && $channel <= $channel_limit_um && abs($offset) <= $pitch_tolerance
                && abs($pitch - $pitch_um) <= 2 * $pitch_tolerance && $row_offset == 0}]
    puts [format "channels: %s to %s: channel %.3f um, pitch %.3f um, %+.3f um from the %.0f um grid, %+.3f um off the row: %s" \
        [string map {\\ {}} [$west getName]] [string map {\\ {}} [$east getName]] $channel $pitch $offset $pitch_um $row_offset [expr {$ok ? "PASS" : "FAIL"}]]
    set widest [expr {max($widest, $channel)}]
    if {!$ok} { incr failed }
}

puts [format "channels: widest channel %.3f um (at most %.0f um), pitch %.0f um within %.3f um" \
    $widest $channel_limit_um $pitch_um $pitch_tolerance]
if {$failed} {
    puts "channels: FAIL ($failed of [expr {[llength $tiles] - 1}] pairs)"
    exit 1
}
puts "channels: PASS"
