# Stripe floorplan check

if {![info exists ::env(STRIPE_CHECK_ODB)] || ![file exists $::env(STRIPE_CHECK_ODB)]} {
  puts "FAIL: no placed stripe database given in STRIPE_CHECK_ODB"
  exit 1
}
read_db $::env(STRIPE_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# Trace a tile pin back through its port buffer, and the delay chain
# behind it, to the stripe port: at most four single-input cells
proc port_of {iterm {depth 4}} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[llength [$net getBTerms]] == 1} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  if {$depth == 0} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inputs [lmap pin [[$driver getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] == 1} {
      return [port_of [lindex $inputs 0] [expr {$depth - 1}]]
    }
  }
  return ""
}

puts "checking [file tail $::env(STRIPE_CHECK_ODB)]"

# Tiles: count, orientation, order and pitch
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdcr_tile"} {
    lappend tiles [list [lindex [$inst getLocation] 0] $inst]
  }
}
set tiles [lmap tile [lsort -integer -index 0 $tiles] {lindex $tile 1}]
check {[llength $tiles] == 8} "eight tiles placed ([llength $tiles] found)"

set m5 [$tech findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_step
set first_x [lindex [[lindex $tiles 0] getLocation] 0]
set tile_y [lindex [[lindex $tiles 0] getLocation] 1]
set column 0
set previous ""
foreach inst $tiles {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  check {[$inst getOrient] eq "R0"} "$name is R0 ([$inst getOrient])"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$inst getPlacementStatus])"
  check {$y == $tile_y} "$name sits in the tile row"
  set port [port_of [$inst findITerm {px_hit[0]}]]
  check {$port eq "px_hit\[[expr {128 * $column}]\]"} "$name serves stripe pixels from [expr {128 * $column}] (px_hit\[0\] from $port)"

  # Every tile origin is on the 1.728 um grid of the M5 and M7 tracks and
  # the sites, so every copy's pins and landings meet the same tracks.
  set steps [expr {$x / (1.728 * $dbu)}]
  check {abs($steps - round($steps)) < 1e-6} [format "%s at %.3f um, %.3f steps of 1.728 um" $name [um $x] $steps]
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {(([$box xMin] + [$box xMax]) / 2 - $m5_origin) % $m5_step != 0} {
      incr off_track
    }
  }
  check {!$off_track} "$name has its signal pins on the stripe's M5 tracks ($off_track off)"
  if {$previous ne ""} {
    set channel [expr {$x - [[$previous getBBox] xMax]}]
    check {$channel > 0 && $channel <= 12 * $dbu} [format "channel west of %s is %.3f um" $name [um $channel]]
  }
  set previous $inst
  incr column
}

# Pins: pixels on the north edge straight above their tile pins,
# everything else on the east edge, no pin above M7
set north 0
set east 0
set misplaced {}
set tile_pin_x {}
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    if {[string match px_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      dict set tile_pin_x [port_of $iterm] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > 7} {
    lappend misplaced "$name on [$layer getName]"
  } elseif {[string match px_* $name]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] == [$die yMax] && [dict exists $tile_pin_x $name] && [dict get $tile_pin_x $name] == $x} {
      incr north
    } else {
      lappend misplaced "$name not above its tile pin"
    }
  } elseif {[$box xMax] == [$die xMax]} {
    incr east
  } else {
    lappend misplaced "$name not on the east edge"
  }
}
check {$north == 4096} "$north of 4096 pixel pins on the north edge above their tile pins"
check {$east > 0 && ![llength $misplaced]} "$east other pins on the east edge, [llength $misplaced] pins misplaced [lrange $misplaced 0 4]"

# Routing layers: signals up to M7, supply alone on M8 and M9
set max_layer [$block getMaxRoutingLayer]
check {$max_layer == [[$tech findLayer M7] getRoutingLevel]} "signal routing stops at M7 (level $max_layer)"
set foreign {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {!$supply && [[$box getTechLayer] getRoutingLevel] > 7} {
        lappend foreign [$net getName]
      }
    }
  }
}
check {![llength $foreign]} "no signal wire above M7 [lrange $foreign 0 4]"

# Bumps: VDD at the bump 25 um in from the lower-left corner, every 16 um
# landing inside the die, M9 strips of its own rail alone that span the
# landing from edge to edge, cut down onto at least two M8 straps of its rail
set landings {}
set m9_straps {}
set cuts {}
foreach rail {VDD VSS} {
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getTopLayer] getName] eq "M9"} { dict lappend cuts $rail [$box getViaXY] }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M9"} continue
      set shape [list $rail [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getDY] == 16 * $dbu} {
        lappend landings $shape
      } else {
        lappend m9_straps $shape
      }
    }
  }
}
set bumps 0
set wrong {}
set columns 0
for {set column 0} {25 + 50 * $column - 8 < [um [$die xMax]]} {incr column} {
  incr columns
  for {set row 0} {25 + 50 * $row - 8 < [um [$die yMax]]} {incr row} {
    set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {(25 + 50 * $column) * $dbu}]
    set y [expr {(25 + 50 * $row) * $dbu}]
    set half [expr {8 * $dbu}]
    if {$x + $half > [$die xMax] || $y + $half > [$die yMax]} {
      lappend wrong "$rail landing at [um $x] [um $y] overhangs the die"
      continue
    }
    set own 0
    set west ""
    set east ""
    foreach landing $landings {
      lassign $landing landing_rail llx lly urx ury
      if {$lly != $y - $half || $llx < $x - $half || $urx > $x + $half} continue
      if {$landing_rail ne $rail} {
        lappend wrong "$rail landing at [um $x] [um $y] has a $landing_rail strip"
        continue
      }
      incr own
      if {$west eq "" || $llx < $west} { set west $llx }
      if {$east eq "" || $urx > $east} { set east $urx }
    }
    if {$own > 0 && ($west != $x - $half || $east != $x + $half)} {
      lappend wrong "$rail landing at [um $x] [um $y] spans [um $west] to [um $east]"
    }
    foreach strap $m9_straps {
      lassign $strap strap_rail llx lly urx ury
      if {$llx < $x + $half && $urx > $x - $half && $lly < $y + $half && $ury > $y - $half} {
        lappend wrong "$rail landing at [um $x] [um $y] lies over a $strap_rail M9 strap"
      }
    }
    set fed 0
    foreach cut [expr {[dict exists $cuts $rail] ? [dict get $cuts $rail] : {}}] {
      lassign $cut cut_x cut_y
      if {abs($cut_x - $x) < $half && abs($cut_y - $y) < $half} { incr fed }
    }
    if {$own < 2 || $fed < 2} {
      lappend wrong "$rail bump at [um $x] [um $y]: $own landing strips of its rail, $fed cuts"
    }
    incr bumps
  }
}
check {$bumps > 0 && ![llength $wrong]} "$bumps bump landings inside the die, each of its own rail alone and cut down to it [lrange $wrong 0 3]"

# The spine head, east of the last tile, has a bump column over it.
set head_west [[[lindex $tiles end] getBBox] xMax]
set head_columns 0
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {(25 + 50 * $column) * $dbu}]
  if {$x > $head_west && $x + 8 * $dbu <= [$die xMax]} { incr head_columns }
}
check {$head_columns > 0} [format "%d bump columns over the spine head east of %.3f um" $head_columns [um $head_west]]

# Tile supply: every M6 strap of every tile reached from M7 at most 20 um apart
set landings {}
foreach rail {VDD VSS} {
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
      dict lappend landings $rail [$box getViaXY]
    }
  }
}
set unreached {}
set straps_seen 0
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unreached "[$inst getName]/[[$iterm getMTerm] getName] not on a supply net"
    }
  }
}
# Tiles are R0 (checked above), so a pin shape moves by the tile's origin.
# A strap may come as several shapes on the same y span, so they are
# merged first.
foreach inst $tiles {
  lassign [$inst getLocation] tile_x tile_y
  set spans {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set rail [$mterm getSigType]
    if {$rail ni {POWER GROUND}} continue
    set net_name [expr {$rail eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} continue
        set key [list $net_name [expr {[$geometry yMin] + $tile_y}] [expr {[$geometry yMax] + $tile_y}]]
        set low [expr {[$geometry xMin] + $tile_x}]
        set high [expr {[$geometry xMax] + $tile_x}]
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] old_low old_high
          set low [expr {min($low, $old_low)}]
          set high [expr {max($high, $old_high)}]
        }
        dict set spans $key [list $low $high]
      }
    }
  }
  dict for {key span} $spans {
    lassign $key net_name lly ury
    lassign $span llx urx
    incr straps_seen
    set xs {}
    foreach point [expr {[dict exists $landings $net_name] ? [dict get $landings $net_name] : {}}] {
      lassign $point px py
      if {$px >= $llx && $px <= $urx && $py >= $lly && $py <= $ury} {
        lappend xs $px
      }
    }
    set xs [lsort -integer [concat $llx $xs $urx]]
    set gap 0
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
      set gap [expr {max($gap, $b - $a)}]
    }
    if {[llength $xs] < 3 || $gap > 20 * $dbu} {
      lappend unreached [format "%s %s strap at y %.2f: %d landings, gap %.1f um" \
        [$inst getName] $net_name [um $lly] [expr {[llength $xs] - 2}] [um $gap]]
    }
  }
}
check {$straps_seen > 0 && ![llength $unreached]} "$straps_seen tile M6 straps reached from M7 at most 20 um apart [lrange $unreached 0 3]"

# Every tile gets the same M6 to M7 landings, relative to its origin, so
# that one tile analysis stands for all eight.
set patterns {}
foreach inst $tiles {
  lassign [$inst getLocation] tile_x tile_y
  set box [$inst getBBox]
  set pattern {}
  dict for {rail points} $landings {
    foreach point $points {
      lassign $point px py
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
      lappend pattern [list $rail [expr {$px - $tile_x}] [expr {$py - $tile_y}]]
    }
  }
  lappend patterns [lsort $pattern]
}
set differing [lmap pattern [lrange $patterns 1 end] inst [lrange $tiles 1 end] {
  expr {$pattern eq [lindex $patterns 0] ? [continue] : [$inst getName]}
}]
check {[llength [lindex $patterns 0]] > 0 && ![llength $differing]} \
  "every tile has the [llength [lindex $patterns 0]] M6 to M7 landings of the first, relative to its origin ([llength $differing] differ [lrange $differing 0 3])"

# Pixel band: only the pixel buffers, their delay chains, taps and fill
# above the tiles, west of the spine head. A band cell is a buffer whose input comes from a pixel
# port, straight or through at most three other band buffers, and which
# drives one pin.
set tile_top [[lindex $tiles 0] getBBox]
proc single_input {inst} {
  set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}
proc from_pixel_port {inst depth} {
  set input [single_input $inst]
  if {$input eq "" || [$input getNet] eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [$input getNet]
  set ports [$net getBTerms]
  if {[llength $ports]} {
    return [expr {[llength $ports] == 1 && [string match px_* [[lindex $ports 0] getName]]}]
  }
  if {$depth == 0} {
    return 0
  }
  set drivers [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
  return [expr {[llength $drivers] == 1 && [from_pixel_port [[lindex $drivers 0] getInst] [expr {$depth - 1}]]}]
}
set intruders {}
set chained 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "tdcr_tile" || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[[$inst getBBox] yMin] < [$tile_top yMax] || [[$inst getBBox] xMin] >= $head_west} continue
  set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  set fanout [expr {$output eq "" || [$output getNet] eq "NULL" ? 0 : [llength [[$output getNet] getITerms]] - 1}]
  if {![from_pixel_port $inst 3] || $fanout != 1} {
    lappend intruders [$inst getName]
  } elseif {![llength [[[single_input $inst] getNet] getBTerms]]} {
    incr chained
  }
}
check {![llength $intruders]} "the pixel band holds pixel buffers and $chained chained delay buffers alone ([llength $intruders] others [lrange $intruders 0 4])"

# Scan chains
# Each chain is traced back from its scan_out port through buffers, scan
# flip-flops (QN from SI) and tiles (scan_out[k] from scan_in[k]) to its
# scan_in port. Chains 0 to 7 must hold core registers and then chain k of
# tiles 0 to 7 in order, chain 8 the link registers alone.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The single signal input of a buffer, inverter or clock gate, or NULL
proc passing_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB|CLKBUF)} $master]} {
    return [lindex $inputs 0]
  }
  return NULL
}

# The port that clocks a flip-flop
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set input [passing_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# A synchroniser's first stage: a stage whose D no stage of its own
# synchroniser drives
proc first_stage {inst} {
  if {![regexp {^(.*sync)/stage} [$inst getName] -> owner]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set source [$driver getInst]
    if {[string match SDFH* [[$source getMaster] getName]]} {
      return [expr {![string match $owner/stage* [$source getName]]}]
    }
    set input [passing_input $source]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# Trace one chain; returns {elements problem}, elements from scan_in on
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set elements {}
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  for {set steps 0} {$steps < 200000} {incr steps} {
    if {$net eq "NULL"} {
      return [list $elements "an open scan net"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      if {[$bterm getName] ne "scan_in\[$chain\]"} {
        return [list $elements "reaches port [$bterm getName]"]
      }
      return [list [lreverse $elements] ""]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list $elements "a scan net without a driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {$master eq "tdcr_tile"} {
      if {![regexp {^scan_out\[([0-9]+)\]$} $pin -> index]} {
        return [list $elements "passes tile pin $pin"]
      }
      lappend elements [list tile $inst $index]
      set net [[$inst findITerm scan_in\[$index\]] getNet]
    } elseif {[string match SDFH* $master]} {
      lappend elements [list flop $inst]
      set net [[$inst findITerm SI] getNet]
    } else {
      set input [passing_input $inst]
      if {$input eq "NULL"} {
        return [list $elements "passes [$inst getName] ($master)"]
      }
      set net [$input getNet]
    }
  }
  return [list $elements "does not end"]
}

set chain_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
check {$chain_ports == 9} "nine scan inputs ($chain_ports found)"
set tile_column {}
set column 0
foreach inst $tiles {
  dict set tile_column [$inst getName] $column
  incr column
}
set stitched {}
for {set chain 0} {$chain < 9} {incr chain} {
  lassign [trace_chain $chain] elements problem
  if {$problem ne ""} {
    check 0 "scan chain $chain traces from scan_out\[$chain\] to scan_in\[$chain\] ($problem after [llength $elements] stages)"
    continue
  }
  set flops [lmap element $elements {expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}]
  set tiles_seen [lmap element $elements {
    expr {[lindex $element 0] eq "tile" ? "[dict get $tile_column [[lindex $element 1] getName]]:[lindex $element 2]" : [continue]}
  }]
  set first_tile [lsearch -index 0 $elements tile]
  set clocks [lsort -unique [lmap inst $flops {clock_source $inst}]]
  foreach inst $flops {
    dict set stitched [$inst getName] [expr {[dict exists $stitched [$inst getName]] ? [dict get $stitched [$inst getName]] + 1 : 1}]
  }
  if {$chain < 8} {
    set expected [lmap column {0 1 2 3 4 5 6 7} {string cat $column : $chain}]
    check {$tiles_seen eq $expected} "scan chain $chain passes chain $chain of tiles 0 to 7 in order ($tiles_seen)"
    check {[llength $flops] > 0 && $first_tile == [llength $flops]} "scan chain $chain holds [llength $flops] stripe flip-flops, all ahead of tile 0"
    check {$clocks eq "core_clk"} "scan chain $chain holds core_clk registers alone ($clocks)"
  } else {
    check {![llength $tiles_seen] && [llength $flops] > 0} "scan chain 8 holds [llength $flops] stripe flip-flops and no tile"
    check {$clocks eq "link_clk"} "scan chain 8 holds link_clk registers alone ($clocks)"
  }
  set last [lindex $flops end]
  check {$last eq "" || ![first_stage $last]} "scan chain $chain does not end its stripe part on a synchroniser's first stage ([expr {$last eq "" ? "none" : [$last getName]}])"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set twice [llength [lmap {name count} $stitched {expr {$count > 1 ? $name : [continue]}}]]
check {[dict size $stitched] == $scan_flops && !$twice} "every stripe scan flip-flop is on one chain ([dict size $stitched] of $scan_flops, $twice twice)"

if {$failures} {
  puts "stripe floorplan check: $failures failures"
  exit 1
}
puts "stripe floorplan check: passed"
