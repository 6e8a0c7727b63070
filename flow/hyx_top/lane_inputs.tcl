# ============================================================================
# lane_inputs.tcl
# Setup into the lanes' scan inputs, an ECO on the routed top
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set eco_in    $::env(ECO_IN)
set eco_out   $::env(ECO_OUT)
set corners   {SS FF}

source $flow_dir/lib/stage.tcl
source $flow_dir/hyx_top/tree_spacing.tcl

set figures $build_dir/reports/${eco_out}_figures.txt

# The paths from the top's scan inputs into the lanes are the top's worst
# since the repair stage put the lane SDC's driving cell beside each lane
# scan input (lane_in_<N>, repair_steps.tcl) and the balance brought the
# lanes' latest register within 580 ps by their driven arrivals. On the
# second release 1.1 build the last delay-cell stage left them at -2.6 ps
# at SS through the lanes' views, and flat timing, which counts the OCV on
# the lanes' own paths behind their pins, reads those paths about 15 ps
# lower (section 4.2 of the release record). This stage, on the last
# delay-cell stage's database:
#
# - puts the lane SDC's driving cell beside each lane scan input that no
#   lane_in cell drives and that reads over lane_in_slew ps of slew, so
#   that the view holds there, with a repeater halfway along the wire in
#   front of it where the pin read over lane_repeat_slew ps (see below);
# - takes out each lane_in cell on such a path whose input already reads
#   under lane_in_slew ps at SS: the wire's own driver then stands near
#   the pin (the repairs after the lane_in cell placed one there), the
#   view's sharp slew still holds at the pin, and the second cell only
#   adds its delay (23 to 35 ps at SS on that build);
# - puts a repeater halfway along the wire in front of each other lane_in
#   cell on such a path, whose input reads 220 to 270 ps of slew there;
# - resizes the cells of those paths, without new buffers, so that the
#   routed wires stay as extracted, with the ECO's extra uncertainty at
#   the lanes' clk pins (lane_capture_margin, as in eco.tcl);
# - routes the nets that it touched alone, as the last delay-cell stage
#   does.
set lane_in_slew        60.0
set lane_repeater       BUFx12f_ASAP7_75t_L
set lane_repeat_slew   150.0
set lane_input_max_layer M5
set clock_uncertainty_setup 30
set lane_capture_margin     20
set setup_margin_lanes       5

# ----------------------------------------------------------------------------
# Room beside the H-tree on a database (tree_spacing.tcl)
# ----------------------------------------------------------------------------

# ECO_STEP=tree_spacing reads ECO_OUT's database and fails on every wire
# that runs beside the H-tree's M6 or M7 wires nearer than the table's
# spacing (check_tree_spacing, tree_spacing.tcl). The stage runs the same
# check on its own result before it writes it.

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "tree_spacing"} {
  read_db $build_dir/$eco_out.odb
  check_tree_spacing $eco_out
  exit
}

# ----------------------------------------------------------------------------
# Extraction of the result
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  read_db $build_dir/$eco_out.odb
  extract_routed $build_dir/$eco_out.spef
  read_top_views $corners
  read_constraints_routed $build_dir/$eco_out.spef
  report_corner_slack $eco_out $corners $figures
  report_link_hold $eco_out $corners $figures
  report_hold_share $eco_out $figures $hold_share_max
  report_violations $eco_out 3 $figures
  exit
}

file delete $figures

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

read_db $build_dir/$eco_in.odb
read_top_views $corners
set_estimate_rc
read_constraints_routed $build_dir/$eco_in.spef
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]
set block [ord::get_db_block]
set cells_before [cell_places]
global_route -start_incremental

set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == hyx_lane" *] -filter "name == clk"]
set_clock_uncertainty -setup [expr {$clock_uncertainty_setup + $lane_capture_margin}] $lane_clock_pins

# Worst setup slack at SS through a pin, in ps
proc setup_slack_at {pin} {
  set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc slew_at {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  return $slew
}

set lines {}
set bypassed 0
set repeated 0
set added 0
set bypassed_nets {}
set dbu [$block getDbUnitsPerMicron]

# A lane scan input that no lane_in cell drives and that reads over
# lane_in_slew ps of slew at SS gets one beside its pin: the rounds' setup
# repairs take buffers off critical paths, and on the second release 1.1
# build scan_in[35] reached u_lane2's pin straight from a BUFx16f 28 fF
# of wire away, where the lane's delay cell then took 232 ps, and flat
# timing read -1.31 ps on a path that the view passed.
# A repeater halfway along the wire in front of a lane_in cell; returns
# its place in um.
set repeated_cells {}
proc repeat_in_front {inst} {
  set input_net [[$inst findITerm A] getNet]
  set driver [driver_pin $input_net]
  lassign [$driver getAvgXY] found dx dy
  lassign [[$inst findITerm A] getAvgXY] found lx ly
  set location [list [expr {($dx + $lx) / 2.0 / $::dbu}] [expr {($dy + $ly) / 2.0 / $::dbu}]]
  set repeater lane_repeat_$::repeated
  insert_buffer -buffer_cell [lindex [get_lib_cells */$::lane_repeater] 0] \
    -load_pins [get_pins [$inst getName]/A] -location $location -buffer_name $repeater -net_name ${repeater}_net
  lappend ::bypassed_nets $input_net
  lappend ::repeated_cells [$inst getName]
  incr ::repeated
  return $location
}

# Where the pin read over lane_repeat_slew ps, the wire in front of the new
# cell is long, and the cell would take that slew itself: on the same
# build, a BUFx4 put alone beside u_lane2/scan_in[3] (285.4 ps) took
# 195.9 ps from a BUFx16f 33.5 fF of wire away, and the path read -26.9 ps
# through the view (release-top-build-12). Such a cell gets a repeater
# halfway along that wire at once, since the session's estimate of the
# changed net does not show it.
set lane_input_cell [lindex [get_lib_cells */$lane_input_buffer] 0]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == hyx_lane" *] -filter "direction == input"] {
  set pin_name [get_full_name $pin]
  if {![string match */scan_in* $pin_name]} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [driver_pin $net]
  if {$driver ne "NULL" && [regexp {^lane_in_} [[$driver getInst] getName]]} {
    continue
  }
  set slew [slew_at $pin]
  if {$slew < $lane_in_slew} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set name lane_in_eco_$added
  insert_buffer -buffer_cell $lane_input_cell -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
  incr added
  set line [format "lane input %-22s slew %5.1f ps: %s beside the pin" $pin_name $slew $lane_input_buffer]
  if {$slew >= $lane_repeat_slew} {
    set cell [[driver_pin [[sta::sta_to_db_pin $pin] getNet]] getInst]
    append line [format ", %s at (%.1f, %.1f) um" $lane_repeater {*}[repeat_in_front $cell]]
  }
  puts $line
  lappend lines $line
}
foreach inst [$block getInsts] {
  if {![regexp {^lane_in_(eco_)?\d+$} [$inst getName]] || [$inst getName] in $repeated_cells} {
    continue
  }
  set name [$inst getName]
  set output [get_pins $name/Y]
  set slack [setup_slack_at $output]
  if {$slack eq "" || $slack >= $setup_margin_lanes} {
    continue
  }
  set slew [slew_at [get_pins $name/A]]
  if {$slew >= $lane_in_slew} {
    set line [format "lane input %-16s slack %6.1f ps, input slew %5.1f ps: %s at (%.1f, %.1f) um" \
      $name $slack $slew $lane_repeater {*}[repeat_in_front $inst]]
  } else {
    lappend bypassed_nets [[$inst findITerm A] getNet]
    bypass_buffer $inst
    incr bypassed
    set line [format "lane input %-16s slack %6.1f ps, input slew %5.1f ps: taken out" $name $slack $slew]
  }
  puts $line
  lappend lines $line
}

# A bypassed cell's input net keeps its extracted wire, which ends beside
# the lane pin that it now drives, until it is routed again.
repair_timing -setup -setup_margin $setup_margin_lanes -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -repair_tns 100 -max_passes 20
unset_clock_uncertainty -setup $lane_clock_pins

# ----------------------------------------------------------------------------
# Legalization and routing of the touched nets
# ----------------------------------------------------------------------------

legalize_changed $cells_before

set touched 0
foreach net $bypassed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_place [$iterm getInst]]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
      break
    }
  }
}
# The nets that the stage routes alone take their guides below the
# H-tree's M6 and M7 spine: on release-top-build-13 a repeater's net
# routed on M6 beside htree_root_net broke its spacing five times in
# sign-off (top-signoff-19), as the touched nets of the first delay-cell
# stage once did (top-hold-1). The detailed router keeps every layer, since
# the lanes' pins on M5 are reached from M6 (DRT-0073 on u_lane*/clk with
# M5 as its top layer, release-top-build-14).
# The guides alone did not keep a net off M6 beside the spine: on
# release-top-build-15 the repeater net lane_repeat_5_net7708 ran on M6
# 64 nm below htree_root_net, where the tech's spacing table asks 72 nm
# beside its 96 nm wire (top-signoff-20). The detailed router reads the
# H-tree rule's 64 nm there, so the stage bars that track with thin
# obstructions along the tree's M6 and M7 wires while it routes, and
# checks the result (tree_spacing.tcl).
set_routing_layers -signal $min_layer-$lane_input_max_layer -clock [join $clock_layers -]
global_route -end_incremental
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]
set keepout [tree_keepout_create]
detailed_route -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1
tree_keepout_destroy $keepout
check_tree_spacing $eco_out

set channel [open $figures a]
foreach line $lines {
  puts $channel $line
}
puts $channel [format "%-8s lane inputs: %d lane_in cells added, %d taken out, %d repeaters, %d nets routed again" \
  $eco_out $added $bypassed $repeated $touched]
close $channel
write_db $build_dir/$eco_out.odb
