# ============================================================================
# stage.tcl
# Settings and procedures of the stages after placement
# ============================================================================

# A stage script sets flow_dir, build_dir and level, then sources this file.
# The level's setup.tcl and clock.tcl hold its settings. A level's own
# corners.tcl sources the library's and adds its block views; its own
# figures.tcl and tree.tcl add the procedures that only it uses.
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
if {[file exists $flow_dir/$level/corners.tcl]} {
  source $flow_dir/$level/corners.tcl
} else {
  source $flow_dir/lib/corners.tcl
}
if {[file exists $flow_dir/$level/figures.tcl]} {
  source $flow_dir/$level/figures.tcl
}
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/figures.tcl
source $flow_dir/lib/routed.tcl
source $flow_dir/lib/tree.tcl
if {[file exists $flow_dir/$level/tree.tcl]} {
  source $flow_dir/$level/tree.tcl
}

# ----------------------------------------------------------------------------
# Repair steps that both levels take
# ----------------------------------------------------------------------------

# Hold repair with the delay cells (hold_cells) freed for it alone
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20
  set_dont_use $::hold_cells
}

# Legalization of the whole placement with the level's options
proc legalize_placement {} {
  detailed_placement {*}$::legalize_options
  check_placement -verbose
  global_connect
}
