# SLVT share of each level
# Arguments: one or more final databases.

set limit_pct 25.0
set databases $::env(REPORT_ARGS)
if {![llength $databases]} {
    puts "slvt: FAIL: no database given"
    exit 1
}

set failed 0
set levels {}
foreach path $databases {
    puts "slvt: reading $path"
    if {![file exists $path]} {
        puts "slvt: FAIL: $path does not exist"
        incr failed
        continue
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        puts "slvt: FAIL: cannot read $path: $message"
        incr failed
        continue
    }
    set block [[$db getChip] getBlock]
    set level [$block getName]

    # count functional cells by threshold flavour
    # Taps, fill, decap and end caps carry no function, so they are left out
    # of both counts. A hardened block counts at its own level.
    set counts [dict create SL 0 L 0 R 0]
    set excluded [dict create taps 0 "fill and decap cells" 0 "end caps" 0]
    set blocks {}
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock]} {
            dict incr blocks [$master getName]
        } elseif {$type eq "CORE_WELLTAP"} {
            dict incr excluded taps
        } elseif {$type eq "CORE_SPACER"} {
            dict incr excluded "fill and decap cells"
        } elseif {[string match ENDCAP* $type]} {
            dict incr excluded "end caps"
        } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        } else {
            lappend unknown [$master getName]
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
    puts [format "slvt: %s: %d functional cells: %d SLVT, %d LVT, %d RVT" \
        $level $cells [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
    puts "slvt: $level: excluded [join [lmap {kind count} $excluded {format "%d %s" $count $kind}] {, }]"
    dict for {name count} $blocks {
        puts "slvt: $level: $count instances of the hardened block $name, counted at their own level"
    }

    # judge the level
    if {[llength $unknown]} {
        puts "slvt: $level: FAIL: [llength $unknown] cells of no known threshold flavour ([lrange [lsort -unique $unknown] 0 4])"
        incr failed
    } elseif {$cells == 0} {
        puts "slvt: $level: FAIL: no functional cell found"
        incr failed
    } elseif {$share <= $limit_pct} {
        puts [format "slvt: %s: PASS: %.2f%% SLVT (at most %.0f%%)" $level $share $limit_pct]
    } else {
        puts [format "slvt: %s: FAIL: %.2f%% SLVT (at most %.0f%%)" $level $share $limit_pct]
        incr failed
    }
    dict set levels $level [list $cells [dict get $counts SL] $blocks]
}

# report the share over the stripe with its tiles
if {[dict exists $levels tdcr_stripe] && [dict exists $levels tdcr_tile]} {
    lassign [dict get $levels tdcr_stripe] cells slvt blocks
    lassign [dict get $levels tdcr_tile] tile_cells tile_slvt
    set copies [expr {[dict exists $blocks tdcr_tile] ? [dict get $blocks tdcr_tile] : 0}]
    set all [expr {$cells + $copies * $tile_cells}]
    puts [format "slvt: stripe with %d tiles: %d functional cells, %.2f%% SLVT (for information)" \
        $copies $all [expr {100.0 * ($slvt + $copies * $tile_slvt) / $all}]]
}

if {$failed} {
    puts "slvt: FAIL ($failed)"
    exit 1
}
puts "slvt: PASS"
