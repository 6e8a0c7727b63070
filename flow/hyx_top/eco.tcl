# ============================================================================
# eco.tcl
# Top slew and hold repair on the routed database
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set step      [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set eco_in    [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
set eco_out   [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_2_eco"}]
set corners   {SS FF}

source $flow_dir/lib/stage.tcl

set figures $build_dir/reports/5_2_eco_figures.txt

# The tree's padding and the repairs before routing work on estimates, which
# read the H-tree 138 ps slower at SS than extraction and the register tree
# slower still (top-route-1). Hold is therefore repaired here on the
# extracted wires. The margin covers the reroute that follows each repair,
# which moved hold by up to 5.6 ps (a second round repaired to +3 ps at FF
# and read -2.6 ps after its reroute, top-eco-3). At 10 ps, as in the lane,
# the top's hold buffers took 10.18% of its cell area, over the 10% limit
# (top-eco-1).
set hold_margin_eco  5
set setup_margin_eco 5
set clock_slew_eco   60
# Setup uncertainty of clk in the SDCs, and what the setup repair adds to
# it at the lanes' clk pins (see the repair below)
set clock_uncertainty_setup 30
set lane_capture_margin     20
set clock_split_buffer BUFx8_ASAP7_75t_L

# The pads' delays in pad_cells were taken on placement estimates in front
# of a BUFx12. On the extracted wires at SS the pads of top-trial-2 read, as
# the mean of their cells' own delays: BUFx6f 19.0 ps (17 cells), BUFx3
# 21.0 (30), BUFx12 24.3 (159), BUFx4 27.5 (8). Counted at their nominal
# delays, the first round moved the lanes 61.1 ps where it asked 35.5 ps,
# and the scan output of lane 2 read -30.5 ps after the second round. The
# balance here counts the measured delays. The first pad in front of the
# H-tree root also takes the trunk's long wire, which read 43.2 ps for a
# BUFx12, so root_pad_extra ps more are kept against the port slack and
# the insertion limit.
set eco_pad_cells {
  BUFx6f_ASAP7_75t_L  19.0
  BUFx3_ASAP7_75t_L   21.0
  BUFx12_ASAP7_75t_L  24.3
  BUFx4_ASAP7_75t_L   27.5
}
set root_pad_extra   19.0
# Most that the balance may bring the latest flop to, below the insertion
# limit of 595 ps, for the reroute and the hold stage
set insertion_limit  595.0
set insertion_margin 15.0
set insertion_max    [expr {$insertion_limit - $insertion_margin}]

# ----------------------------------------------------------------------------
# Extraction before and after the repair
# ----------------------------------------------------------------------------

# The extractor rewrites every wire that it reads and drops the router's
# patches, so each database is extracted in a session of its own that writes
# nothing but the SPEF and its figures. ECO_IN names the database.
if {$step eq "extract"} {
  if {$eco_in eq "5_route"} {
    file delete $figures
  }
  read_db $build_dir/$eco_in.odb
  extract_routed $build_dir/$eco_in.spef

  read_top_views $corners
  read_constraints_routed $build_dir/$eco_in.spef
  report_corner_slack $eco_in $corners $figures
  report_link_hold $eco_in $corners $figures
  report_violations $eco_in $hold_margin_eco $figures
  report_hold_share $eco_in $figures $hold_share_max
  exit
}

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
set dbu [$block getDbUnitsPerMicron]

# Masters and places before the repair, to find the cells it added or resized
set cells_before [cell_places]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaves over the clock slew limit
# ----------------------------------------------------------------------------

# The tree builder gave the ungated registers of the core branch leaf nets
# 55 um long, whose far sinks (the register file's synchronizers) read up to
# 76 ps of slew at TT against the 60 ps limit (top-signoff-2). The split
# comes ahead of the balance, which then sees the new arrivals: split after
# it, the far sinks of the port registers' leaves arrived 25 to 30 ps after
# the rest (top-trial-1).
set split_before [lmap inst [$block getInsts] {expr {[string match clkbuf_split_* [$inst getName]] ? [$inst getName] : [continue]}}]
puts "clock leaves split: [split_clock_leaves $clock_slew_eco $clock_split_buffer]"

# A split buffer behind the leaf's driver adds a stage: on the release 1.1
# lanes the eight far sinks of one port-register leaf then arrived at up
# to 602.2 ps at SS after the hold stage, over the 595 ps limit, since the
# balance reads the new net without wires (top-trial-5). Where the leaf's
# driver is a buffer, the split buffer takes its input from that buffer's
# input instead, in parallel with it, so that the far sinks keep the
# leaf's number of stages. Behind a gate or an inverter the split stays a
# stage.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_split_* $name] || $name in $split_before} {
    continue
  }
  set input [$inst findITerm A]
  set leaf_driver [net_driver [$input getNet]]
  set driver_master [[$leaf_driver getMaster] getName]
  if {![string match BUF* $driver_master]} {
    puts "split $name stays behind $driver_master [$leaf_driver getName]"
    continue
  }
  set upstream [[$leaf_driver findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  puts "split $name in parallel with [$leaf_driver getName], from [$upstream getName]"
}

# ----------------------------------------------------------------------------
# Register groups and lanes balanced on the extracted wires
# ----------------------------------------------------------------------------

# The tree stage pads the groups on placement estimates, which read the
# H-tree 47 ps slower than extraction at SS while the register tree came out
# as estimated (top-route-5). The first round therefore shifts the groups
# and the lanes again on the extracted wires, by pads of the tree stage's
# cells, to the target with the narrowest spread. The moved clock nets
# carry no parasitics until the reroute, so a second balance left hold
# misses of up to 25 ps behind its repair (top-eco-6), and the second round
# only repairs. The session's late arrivals are those of SS, the slower
# corner.
set core [$block findInst htree_core]
set root [$block findInst htree_root]
set tree_masters [lsort -unique [concat $tree_root $clock_buffers $macro_leaf_buffer [dict keys $pad_cells]]]
set pad_prefix  htree_pad_$eco_out
if {$eco_in eq "5_route"} {
  set pad_cells $eco_pad_cells
  set port_margin [expr {$port_margin + $root_pad_extra}]
  # The bound counts the lanes' latest register behind a driven clk pin:
  # on the ideal edge's figure the first release 1.1 build moved the lanes
  # to the bound and left a lane register at 598.4 ps (make figures).
  lassign [lane_arrivals SS] tap_low tap_high tap_mean insertion_low insertion_high insertion_mean \
    driven_low driven_high
  set lane_shift_max [expr {max(0.0, min($lane_shift_max,
    $insertion_limit - $insertion_margin - $root_pad_extra - $tap_high - $driven_high))}]
  puts [format "balance: lanes' latest flop %.1f ps driven (%.1f ps on an ideal edge), so they may move at most %+.1f ps" \
    [expr {$tap_high + $driven_high}] [expr {$tap_high + $insertion_high}] $lane_shift_max]
  lassign [split_groups [list $core] $split_limit] groups split
  balance_tree $groups $split $figures
}

# ----------------------------------------------------------------------------
# Hold buffers of the earlier stages
# ----------------------------------------------------------------------------

# The tree and route stages repaired hold against the unbalanced tree, and
# about 3,500 of the 4,500 hold buffers sat on scan paths between groups
# (top-eco-5). The first round takes every hold buffer out, so that the
# repair below adds only those that the balanced tree needs.
if {$eco_in eq "5_route"} {
  set hold_buffers [lmap inst [$block getInsts] {expr {[is_hold_buffer $inst] ? $inst : [continue]}}]
  foreach buffer $hold_buffers {
    bypass_buffer $buffer
  }
  puts "hold buffers taken out: [llength $hold_buffers]"
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# The wires of the reroute below differ from the estimates of the cells that
# the repair adds or moves, and a first round left 6 pins up to 11% over
# the slew limit (top-eco-2). Slew and capacitance are therefore repaired
# with a 20% margin.
repair_design -slew_margin 20 -cap_margin 20

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

# The routed top missed setup by up to 29 ps at SS on the block buffer's
# swap select into the rescan compare (top-route-2), with the register
# tree's extracted skew against it. Setup is repaired first, so that the
# hold repair then keeps it.
#
# The lane's views leave out the OCV on the lane's own clock and data paths
# behind its pins, which flat timing counts: on the first release 1.1 build
# the path from scan_in[44] into u_lane2, with a sharp slew at the pin,
# read +50.5 ps in the top's sign-off and +35.47 ps flat. The repair
# therefore takes paths captured in the lanes with lane_capture_margin ps
# more setup uncertainty at the lanes' clk pins.
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == hyx_lane" *] -filter "name == clk"]
set_clock_uncertainty -setup [expr {$clock_uncertainty_setup + $lane_capture_margin}] $lane_clock_pins
repair_timing -setup -setup_margin $setup_margin_eco -repair_tns 100 -max_passes 20
unset_clock_uncertainty -setup $lane_clock_pins

# ----------------------------------------------------------------------------
# Hold at SS and FF
# ----------------------------------------------------------------------------

# Scan shift holds scan_en at 1 where the functional SDC holds it at 0. The
# case is lifted for the repair, so that chain paths are padded for both.
#
# Flat timing read the lanes' clock-to-output about 10% earlier than their
# views at both corners (u_lane1/seq_data[56] 200 ps against 220 ps at FF,
# top-eco-5), since a view holds one arc for early and late paths. The hold
# repair takes the lanes' arcs with that much more early derate than the SDC.
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
set lane_cells [get_lib_cells */hyx_lane]
set_timing_derate -early 0.85 -cell_delay $lane_cells
repair_timing -hold -hold_margin $hold_margin_eco -max_buffer_percent 20
set_timing_derate -early 0.95 -cell_delay $lane_cells
set_dont_use $hold_cells

# A share over the specification's limit is written to the figures and
# judged by scripts/figures.tcl (hold_buffer_share), which fails on it. The
# stage goes on, so that the routed top reaches sign-off with the miss on
# record: on the denser grid the tree and route stages had already placed
# 10.4% before this repair (top-eco-5).
set hold_share [report_hold_share ${eco_out}_repair $figures $hold_share_max]
if {$hold_share > $hold_share_max} {
  set line [format "%-8s hold buffers take %.2f%% of cell area, over the %.1f%% limit" \
    ${eco_out}_repair $hold_share $hold_share_max]
  puts "WARNING: $line"
  set channel [open $figures a]
  puts $channel $line
  close $channel
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

legalize_changed $cells_before

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# As in the lane's ECO, every signal wire is removed and all nets are routed
# again on their guides, since a route of the touched nets alone stopped on
# pins far from any change (DRT-1231). The H-tree keeps the M6 and M7 guides
# of its own pass.
global_route -end_incremental
remove_signal_wires
detailed_route -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1

write_db $build_dir/$eco_out.odb
