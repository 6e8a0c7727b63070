# ============================================================================
# eco.tcl
# Lane hold and slew repair on the routed database
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set step      [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set corners   {SS FF}

source $flow_dir/lib/stage.tcl

set figures $build_dir/reports/5_2_eco_figures.txt

# The flat timing of both levels reads hold inside the lane a few ps worse
# than the lane alone, so the ECO repairs to a margin of 10 ps.
set hold_margin_eco 10

# ----------------------------------------------------------------------------
# Extraction before and after the repair
# ----------------------------------------------------------------------------

# The extractor rewrites every wire that it reads and drops the router's
# patches, so each database is extracted in a session of its own that writes
# nothing but the SPEF and its figures.
if {$step in {before after}} {
  set stage [dict get {before 5_route after 5_2_eco} $step]
  if {$step eq "before"} {
    file delete $figures
  }
  read_db $build_dir/$stage.odb
  extract_routed $build_dir/$stage.spef

  read_corner_views $corners
  read_constraints_routed $build_dir/$stage.spef
  report_corner_slack $stage $corners $figures
  report_violations $stage $hold_margin_eco $figures
  report_hold_share $stage $figures $hold_share_max
  exit
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

read_db $build_dir/5_route.odb
read_corner_views $corners
set_estimate_rc
read_constraints_routed $build_dir/5_route.spef
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]

set block [ord::get_db_block]

# Masters and places before the repair, to find the cells it added or resized
set cells_before [cell_places]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaves over the clock slew limit
# ----------------------------------------------------------------------------

# One leaf of the first release 1.1 build reached an upsized flop
# (u_match/stage_start[26], SDFHx2) 73.3 ps of slew at SS and 63.1 ps at TT,
# against the sign-off's 60 ps at TT. Clock nets with a register sink over
# 60 ps at SS, which is slower than TT, are split as at the top.
set clock_slew_eco     60
set clock_split_buffer BUFx8_ASAP7_75t_L
puts "clock leaves split: [split_clock_leaves $clock_slew_eco $clock_split_buffer]"

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

repair_design

# ----------------------------------------------------------------------------
# Hold at SS and FF
# ----------------------------------------------------------------------------

# Scan shift holds scan_en at 1 where the functional SDC holds it at 0. The
# case is lifted for the repair, so that chain paths are padded for both.
unset_case_analysis [get_ports scan_en]
repair_hold $hold_margin_eco

set hold_share [report_hold_share eco $figures $hold_share_max]
if {$hold_share > $hold_share_max} {
  error [format "hold buffers take %.2f%% of cell area, over %.1f%%" $hold_share $hold_share_max]
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

legalize_changed $cells_before

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# With only the touched nets unrouted, the detailed router stopped twice in
# its third iteration with DRT-1231 (a pin without an access point), each
# time on the scan input of a flop far from every change. Every signal wire
# is therefore removed and all nets are routed again on their guides, which
# takes longer but has routed clean.
global_route -end_incremental
remove_signal_wires
detailed_route -output_drc $build_dir/reports/5_2_eco_drc.rpt -verbose 1

write_db $build_dir/5_2_eco.odb
