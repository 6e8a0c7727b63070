# ============================================================================
# abstract.tcl
# Partition LEF and timing model from the placed lane
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)

source $flow_dir/$level/setup.tcl
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/checks.tcl

read_db $build_dir/3_place.odb
set_parasitics_model

# write_timing_model counts the clock port's driving cell into every arc, so
# the SDC is read with clk left out of each set_driving_cell.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set kept {}
  foreach port $ports {
    if {[get_full_name $port] ne "clk"} {
      lappend kept $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
read_constraints $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

estimate_parasitics -placement
write_timing_model -library_name ${design}_place_SS -cell_name $design $build_dir/${design}_place_SS.lib
write_abstract_lef -bloat_occupied_layers $build_dir/${design}_place.lef
