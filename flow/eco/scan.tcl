# Scan flip-flops of the new registers

source $::env(ECO_FLOW)/setup.tcl
read_stage 2_patch
set db [ord::get_db]
set block [ord::get_db_block]

# Read the start's chains
set chains {}
set stream [open $::env(ECO_START_CHAINS)]
foreach line [split [string trimright [read $stream] "\n"] "\n"] {
  if {![regexp {^([0-9]+) (\S+)$} $line -> chain name]} {
    error "eco: unparsed line in $::env(ECO_START_CHAINS): $line"
  }
  if {[$block findInst $name] eq "NULL"} {
    error "eco: chain $chain lists $name, which the database lacks"
  }
  dict lappend chains $chain $name
}
puts "eco: [dict size $chains] chains read from $::env(ECO_START_CHAINS)"

# The flip-flop whose output reaches a scan input, through buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# Check that each chain runs through its flip-flops in the listed order
proc check_chains {chains} {
  set block [ord::get_db_block]
  dict for {chain names} $chains {
    set previous NULL
    foreach name $names {
      set source [scan_source [[$block findInst $name] findITerm SI]]
      if {$source ne $previous} {
        set expected [expr {$previous eq "NULL" ? "a scan port" : [$previous getName]}]
        set found [expr {$source eq "NULL" ? "no flip-flop" : [$source getName]}]
        error "eco: chain $chain reaches $name from $found, not from $expected"
      }
      set previous [$block findInst $name]
    }
  }
}
check_chains $chains
puts "eco: the start's chains run as listed"

# Find the decoder's chain
# The new registers join the chain that holds most of the decoder's
# flip-flops, between the last two of them that follow each other there,
# so that both scan nets that change stay in the spine head.
set best_count 0
dict for {chain names} $chains {
  set count [llength [lsearch -all -glob $names u_decoder/*]]
  if {$count > $best_count} {
    set best_count $count
    set decoder_chain $chain
  }
}
if {!$best_count} {
  error "eco: no chain holds a decoder flip-flop"
}
set names [dict get $chains $decoder_chain]
set positions {}
for {set index 0} {$index < [llength $names] - 1} {incr index} {
  if {[string match u_decoder/* [lindex $names $index]] && [string match u_decoder/* [lindex $names [expr {$index + 1}]]]} {
    lappend positions $index
  }
}
if {![llength $positions]} {
  error "eco: no two decoder flip-flops follow each other on chain $decoder_chain"
}
set anchor [$block findInst [lindex $names [lindex $positions end]]]
set follower [$block findInst [lindex $names [expr {[lindex $positions end] + 1}]]]
puts "eco: chain $decoder_chain holds $best_count decoder flip-flops; new ones follow [$anchor getName]"

# Swap every new flip-flop for its scan twin
# As in the stripe's scan stage, each is built again under its own name on
# its own nets, and keeps its place and fence. Its scan enable is the
# anchor's, a branch of the scan enable's buffer tree in the spine head.
set scan_enable [[$anchor findITerm SE] getNet]
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LRS]+)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "eco: no scan twin for $name ($master_name)"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  lappend swapped $scan_flop
}
puts "eco: swapped [llength $swapped] flip-flops for SDFH"

# Stop on a register without a scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    error "eco: [$inst getName] ($master) has no scan twin"
  }
}

# Stitch the new flip-flops between the anchor and its follower
# SDFH has only QN, so every new stage inverts the shifted data, as the
# others do. The follower's scan input keeps its buffers.
set order [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $swapped]
set follower_input [$follower findITerm SI]
set previous [$follower_input getNet]
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
if {[llength $order]} {
  $follower_input disconnect
  $follower_input connect $previous
}
set position [expr {[lindex $positions end] + 1}]
dict set chains $decoder_chain [linsert $names $position {*}[lmap inst $order {$inst getName}]]
check_chains $chains
puts "eco: chain $decoder_chain: [llength $order] new flip-flops stitched after [$anchor getName], before [$follower getName]"

# Write the chain report again
set stream [open $build/scan_chains.txt w]
dict for {chain names} $chains {
  foreach name $names {
    puts $stream "$chain $name"
  }
  puts "eco: chain $chain: [llength $names] stripe flip-flops"
}
close $stream
puts "eco: wrote $build/scan_chains.txt"
write_stage 3_scan
