# Budgie-TDCR tile global placement

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl
read_db $::env(TILE_BUILD)/2_4_pdn.odb
require_supplies

# constraints, with the shift paths timed at the functional clock
set ::tile_scan_free 1
read_constraints $::env(TILE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# routing layers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# port buffers
# Synthesis buffers go first, so that repair builds each tree for its
# placed loads.
remove_buffers
buffer_ports

# guide the units along the data flow
# Left alone, the placer packs the crossbar under the pixel port and pushes
# the counters aside, so each unit is held to a band for global placement.
# Every movable cell joins a band, because the placer cannot move free cells
# out of the bands' area.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]

# The movable instances whose names match any of the patterns.
proc unit_cells {patterns} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# The area of the instances.
proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return $area
}

# Hold the cells to boxes of the core.
proc hold_unit {name cells boxes} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    puts [format "Unit %s: %d cells, %.0f um2 of cells in %d boxes" $name [llength $cells] \
        [expr {[cell_area $cells] * 1e-6}] [llength $boxes]]
}

# collect the units, each cell in the first unit that claims it
# The ranker shares the counters' band, because its per-pixel compare slice
# reads all 1,280 count bits.
set pixel_buffers {}
foreach port [get_ports {px_hit* px_phase*}] {
    foreach iterm [[[$block findBTerm [get_name $port]] getNet] getITerms] {
        lappend pixel_buffers [$iterm getInst]
    }
}
set units [list \
    north    [concat [unit_cells {u_pixel_port/*}] $pixel_buffers] \
    counters [unit_cells {u_counters/* u_ranker/*}] \
    crossbar [unit_cells {u_crossbar/*}] \
    lanes    [unit_cells {g_lane*}] \
    south    [unit_cells {u_merge/* u_timebase/* u_config/address* u_config/data* u_config/write*}] \
    mask     [unit_cells {u_config/*}] \
    rest     [unit_cells *]]
set claimed {}
foreach {name cells} $units {
    dict set unit_cells $name [lmap inst $cells {
        if {[dict exists $claimed $inst]} continue
        dict set claimed $inst 1
        set inst
    }]
}

# The mask registers serve the counters and the ranker's pixel slice from
# the north band. The rest (reset register, test enable, south port buffers)
# stays beside the south pins.
dict lappend unit_cells north {*}[dict get $unit_cells mask]
dict lappend unit_cells south {*}[dict get $unit_cells rest]
set unit_cells [dict remove $unit_cells mask rest]
dict for {name cells} $unit_cells { dict set unit_area $name [cell_area $cells] }

# size the bands to one density
# The south unit takes the middle third of the bottom strip, and the lanes
# the band above it and both ends of the strip.
set density [expr {[tcl::mathop::+ {*}[dict values $unit_area]] / double([$core dx]) / [$core dy]}]
set south_width [expr {[$core dx] / 3 / [$site getWidth] * [$site getWidth]}]
set south_left [expr {([$core xMin] + [$core xMax] - $south_width) / 2}]
set south_right [expr {$south_left + $south_width}]
set strip_rows [expr {int(ceil([dict get $unit_area south] / $density / $south_width / $row_height))}]
set strip_top [expr {[$core yMin] + $strip_rows * $row_height}]

# split the lanes between the strip's ends and the band
# The placer spreads a region over the bounding box of its boxes, so a
# lanes region of three boxes piled lanes onto the south unit at full
# density. Each region is therefore one box, and whole lanes go to the ends
# of the strip, the first ones to the west and the last ones to the east.
set lane_cells [dict create]
foreach inst [dict get $unit_cells lanes] {
    regexp {^g_lane\\?\[(\d+)} [$inst getName] -> lane
    dict lappend lane_cells $lane $inst
}
set lane_count [dict size $lane_cells]
set lane_area [expr {[dict get $unit_area lanes] / $lane_count}]
set end_area [expr {($south_left - [$core xMin]) * ($strip_top - [$core yMin])}]
set end_lanes [expr {min(int($end_area * $density / $lane_area), ($lane_count - 1) / 2)}]
set ends {west {} east {} band {}}
dict for {lane cells} $lane_cells {
    if {$lane < $end_lanes} {
        dict lappend ends west {*}$cells
    } elseif {$lane >= $lane_count - $end_lanes} {
        dict lappend ends east {*}$cells
    } else {
        dict lappend ends band {*}$cells
    }
}
dict set unit_cells lanes [dict get $ends band]
dict set unit_area lanes [cell_area [dict get $ends band]]
puts [format "Lanes: %d at each end of the south strip, %d in the band." $end_lanes [expr {$lane_count - 2 * $end_lanes}]]

# hold the units from the north edge down
set top [$core yMax]
foreach name {north counters crossbar lanes} {
    if {$name eq "lanes"} {
        set bottom $strip_top
    } else {
        set area [expr {[dict get $unit_area $name] / $density}]
        set bottom [expr {$top - int(round($area / [$core dx] / $row_height)) * $row_height}]
    }
    hold_unit $name [dict get $unit_cells $name] [list [list [$core xMin] $bottom [$core xMax] $top]]
    set top $bottom
}
hold_unit south [dict get $unit_cells south] [list [list $south_left [$core yMin] $south_right $strip_top]]
if {$end_lanes > 0} {
    hold_unit lanes_west [dict get $ends west] [list [list [$core xMin] [$core yMin] $south_left $strip_top]]
    hold_unit lanes_east [dict get $ends east] [list [list $south_right [$core yMin] [$core xMax] $strip_top]]
}

# global placement
# The target density sits 8 points above the bands' own. The placer's
# own repair is undone (keep_resize_below_overflow 0), because its buffers
# would join no band.
puts [format "Band density %.3f." $density]
global_placement -timing_driven -routability_driven -density [expr {$density + 0.08}] \
    -keep_resize_below_overflow 0

# release the units
# The bands only steer global placement. Repair and legal placement then
# put new buffers where their nets need them.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

write_db $::env(TILE_BUILD)/3_1_global_place.odb
