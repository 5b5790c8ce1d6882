# Stripe scan flip-flops

source $::env(STRIPE_FLOW)/setup.tcl

# Read the netlist
read_stripe_views
read_verilog $build/1_synth.v
link_design tdcr_stripe

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flip-flop for its scan twin
# SDFH has two pins more than DFFHQN, which swapMaster refuses, so each
# flip-flop is built again under its own name on its own nets. Its scan
# input stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LRS]+)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "stripe: no scan twin for $name ($master_name)"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "stripe: swapped $swapped flip-flops for SDFH"

# Stop on a register without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "tdcr_tile" || ![$master isSequential]} continue
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "stripe: [$inst getName] ([$master getName]) has no scan twin"
  }
}
write_stage 2_0_scan
