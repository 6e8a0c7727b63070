# ============================================================================
# eco.tcl
# Lane hold and slew repair on the routed database
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set step      [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set corners   {SS FF}

source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/figures.tcl

set figures $build_dir/reports/5_2_eco_figures.txt

# ----------------------------------------------------------------------------
# Parasitics and figures
# ----------------------------------------------------------------------------

# ASAP7 has one extraction rule set, so both corners read the same SPEF. The
# SDC picks its reference register from the arrivals, which need the wires,
# and a set_load in it reaches the timer only once the SPEF is read again.
proc read_constraints_routed {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Writes, for each corner, the endpoints that miss hold, those inside the
# ECO's hold margin, and the pins over their slew or capacitance limit.
proc report_violations {stage margin report} {
  set channel [open $report a]
  foreach corner $::corners {
    set counts {}
    foreach slack [list 0 $margin] {
      lappend counts [llength [find_timing_paths -path_delay min -slack_max $slack \
        -group_path_count 1000000 -endpoint_path_count 1 -scenes $corner]]
    }
    foreach check {-max_slew -max_capacitance} {
      tee -variable text -quiet [list report_check_types $check -violators -scenes $corner]
      lappend counts [regexp -all -line {\(VIOLATED\)$} $text]
    }
    set line [format "%-8s %-3s hold misses %4d, under %g ps %5d   slew over %3d   capacitance over %3d" \
      $stage $corner [lindex $counts 0] $margin [lindex $counts 1] [lindex $counts 2] [lindex $counts 3]]
    puts $line
    puts $channel $line
  }
  close $channel
}

# Hold buffers against the plan and the specification
proc report_hold_buffers {stage report} {
  set share [report_hold_share $stage hold $report]
  set line [format "%-8s hold buffers %.2f%% of cell area in all (plan %.1f%%, limit %.1f%%)" \
    $stage $share $::hold_share_plan $::hold_share_max]
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
  return $share
}

# The flat timing of both levels reads hold inside the lane a few ps worse
# than the lane alone, so the ECO repairs to a margin of 10 ps.
set hold_margin_eco 10
set hold_share_plan 5.0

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
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$stage.spef

  read_corner_views $corners
  read_constraints_routed $build_dir/$stage.spef
  report_corner_slack $stage $corners $figures
  report_violations $stage $hold_margin_eco $figures
  report_hold_buffers $stage $figures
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

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# Masters and places before the repair, to find the cells it added or resized
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_place $inst]
}

global_route -start_incremental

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
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_eco -max_buffer_percent 20
set_dont_use $hold_cells

set hold_share [report_hold_buffers eco $figures]
if {$hold_share > $hold_share_max} {
  error [format "hold buffers take %.2f%% of cell area, over %.1f%%" $hold_share $hold_share_max]
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_place $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# With only the touched nets unrouted, the detailed router stopped twice in
# its third iteration with DRT-1231 (a pin without an access point), each
# time on the scan input of a flop far from every change. Every signal wire
# is therefore removed and all nets are routed again on their guides, which
# takes longer but has routed clean.
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $build_dir/reports/5_2_eco_drc.rpt -verbose 1

write_db $build_dir/5_2_eco.odb
