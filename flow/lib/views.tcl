# ============================================================================
# views.tcl
# Partition timing view for one corner, and LEF
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set corner    $::env(CORNER)

source $flow_dir/$level/setup.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/figures.tcl

read_db $build_dir/6_final.odb
read_corner_views $corner

# The extractor annotates the database, not the timer, so its SPEF is read
# back before any arc is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final_$corner.spef
read_spef $build_dir/6_final_$corner.spef

# ----------------------------------------------------------------------------
# Constraints without a driver on the clock port
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc, which
# the top's own tree then counts a second time. The SDC's drivers are kept
# on every other input, and those of the clock ports are set after the
# model is written, for the driven register arrivals below.
set clock_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  set dropped {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    } else {
      lappend dropped $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  if {[llength $dropped] > 0} {
    lappend ::clock_drivers [list {*}[lrange $args 0 end-1] $dropped]
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

report_corner_slack final $corner $build_dir/reports/6_final_figures.txt
report_register_arrivals final $corner $build_dir/reports/6_final_figures.txt
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# The register arrivals once more, behind the SDC's driving cell on the
# clock port ("driven"), as the project's figures measure them: on the
# release 1.1 lane the latest register read 337.7 ps behind an ideal edge
# and 356.4 ps behind the SDC's BUFx4, and the top's balance, which bounded
# the lanes' move by the first, left a lane register at 598.4 ps.
if {[llength $clock_drivers] == 0} {
  error "views: the SDC sets no driving cell on a clock port"
}
foreach driver $clock_drivers {
  set_driving_cell {*}$driver
}
report_register_arrivals driven $corner $build_dir/reports/6_final_figures.txt
