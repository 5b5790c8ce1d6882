# ECO session setup

source $::env(STRIPE_FLOW)/setup.tcl

# Open the database where the ECO starts, as a stage of the stripe
proc read_start {} {
  global build
  set stage_build $build
  set build [file dirname $::env(ECO_START)]
  read_stage [file rootname [file tail $::env(ECO_START)]]
  set build $stage_build
}

# Cells and nets of the start, from a database of its own
# Returns a dictionary of every cell's place, orientation and master, and
# one of every signal net's pins.
proc start_state {} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $::env(ECO_START)
  set block [[$database getChip] getBlock]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_state $net]
  }
  return [list $database $cells $nets]
}

proc cell_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [cell_state [$iterm getInst]]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# The cell that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Cells of the spine head's fence, as the spine stage names them
proc head_cell {name} {
  return [expr {[regexp {^u_(output_fifo|config_fifo|decoder|packer|tracker|timebase)/} $name]
                || [regexp {^g_pair\\\[[0-9]+\\\]\.u_merge/} $name]}]
}
