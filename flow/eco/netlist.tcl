# Flat connectivity of a synthesised netlist

source $::env(STRIPE_FLOW)/setup.tcl

# Link the netlist as the stripe flow links it
# The stripe's scan stage reads 1_synth.v the same way, so the flat
# instance and net names here are those of the routed database.
read_stripe_views
read_verilog $::env(ECO_NETLIST)
link_design tdcr_stripe
set block [ord::get_db_block]

# Write ports, cells and pins, one a line
set stream [open $::env(ECO_CONNECTIVITY) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $stream [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
}
set pins 0
foreach inst [$block getInsts] {
  puts $stream [join [list cell [$inst getName] [[$inst getMaster] getName]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    puts $stream [join [list pin [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] [$net getName]] "\t"]
    incr pins
  }
}
close $stream
puts "eco: [llength [$block getInsts]] cells, $pins pins and [llength [$block getBTerms]] ports of $::env(ECO_NETLIST) in $::env(ECO_CONNECTIVITY)"
