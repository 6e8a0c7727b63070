# ============================================================================
# cts.tcl
# Clock tree at SS with the macros on the register tree
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set corners   SS

source $flow_dir/lib/stage.tcl

read_db $build_dir/3_place.odb
read_corner_views $corners
set_estimate_rc
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set figures $build_dir/reports/4_cts_figures.txt
file delete $figures

# ----------------------------------------------------------------------------
# Root gate under the tap
# ----------------------------------------------------------------------------

# The tap pin lies over the RAM band, so the gate goes in the first row clear
# of the macro and its halo, straight above the pin.
set gate [$block findInst $root_gate]
set tap_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set tap_x [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
set gate_y [expr {([$tap_box yMin] + [$tap_box yMax]) / 2}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= $tap_x && $tap_x <= [$box xMax] &&
      [$box yMin] <= $gate_y && $gate_y <= [$box yMax]} {
    set gate_y [expr {[$box yMax] + round($macro_halo * $dbu)}]
  }
}

set gate_row ""
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y >= $gate_y && ($gate_row eq "" || $row_y < [[$gate_row getBBox] yMin])} {
    set gate_row $row
  }
}
set site_width [[$gate_row getSite] getWidth]
set row_x [[$gate_row getBBox] xMin]
set gate_x [expr {$row_x + $site_width * round(($tap_x - [[$gate getMaster] getWidth] / 2 - $row_x) / double($site_width))}]
$gate setOrient [$gate_row getOrient]
$gate setLocation $gate_x [[$gate_row getBBox] yMin]
$gate setPlacementStatus FIRM
puts [format "root gate %s at %.3f %.3f" $root_gate [expr {$gate_x / double($dbu)}] \
  [expr {[[$gate_row getBBox] yMin] / double($dbu)}]]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

set macro_clocks [detach_macro_clocks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $sink_cluster \
  -sink_clustering_max_diameter $sink_diameter -repair_clock_nets

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

set tree_masters [lsort -unique [concat $root_buffer $clock_buffers $macro_leaf_buffer [dict keys $pad_cells]]]
attach_macro_clocks $macro_clocks $tree_masters 0

detailed_placement

set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_register_arrivals built $corners $figures

# ----------------------------------------------------------------------------
# Tap net straight to the root gate
# ----------------------------------------------------------------------------

# The tree builder puts a root buffer and one more level between the tap pin
# and the root gate, which stands 18 um from the pin, and so adds 50 ps of
# insertion to every register. Both are removed.
set tap_net [[$block findBTerm clk] getNet]
while {[[$gate findITerm CLK] getNet] ne $tap_net} {
  bypass_buffer [net_driver [[$gate findITerm CLK] getNet]]
}

# Mean late arrival over every register and SRAM clock pin
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# ----------------------------------------------------------------------------
# Register groups balanced to the mean
# ----------------------------------------------------------------------------

# The tree builder clocks each gate at an estimate of its subtree's delay,
# and pads the root gate's own registers and the ungated branch with delay
# buffers to its deepest branch. On the first full pass the gated groups'
# means spread over 31 ps and the SRAM pins arrived up to 20 ps after their
# registers. The root gate's own 1,310 registers spread over 35 ps by
# themselves, so groups of more than split_limit registers are split at
# the branch buffers above their leaves. Every group (each gate's or
# branch's, and each SRAM leaf's) is brought to the latest of them that has
# no pads.
estimate_parasitics -placement
lassign [split_groups [list $gate] $split_limit] groups split
report_groups built $groups $figures
set target [balance_target $groups $split]
balance_groups tree $groups $target $figures $split


# Legalization moves the pads, so the groups are balanced once more on the
# legal places.
detailed_placement
estimate_parasitics -placement
balance_groups legal $groups $target $figures $split
report_groups balanced $groups $figures

# The reset synchronizer is ungated and reached through a chain of delay
# buffers from the tap net, which now arrives late by the same amount.
# Chain buffers are removed from the tap end while the synchronizer stays
# more than half a buffer behind the mean register arrival.
set ungated_registers {}
foreach pin [all_registers -clock_pins] {
  set frontier [[sta::sta_to_db_pin $pin] getNet]
  while {$frontier ne $tap_net && $frontier ne "NULL"} {
    set driver [net_driver $frontier]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $tree_masters} {
      break
    }
    set frontier [[$driver findITerm A] getNet]
  }
  if {$frontier eq $tap_net} {
    lappend ungated_registers $pin
  }
}

while {1} {
  estimate_parasitics -placement
  set mean [mean_register_arrival]
  set latest 0.0
  foreach pin $ungated_registers {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set chain ""
  foreach load [$tap_net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && $inst ne $gate && [[$inst getMaster] getName] in $tree_masters} {
      set chain $inst
    }
  }
  puts [format "ungated registers %.1f ps against a mean of %.1f ps" $latest $mean]
  if {$chain eq "" || $latest - $mean < $chain_step / 2.0} {
    break
  }
  bypass_buffer $chain
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build_dir/4_1_tree.odb
report_cts -out_file $build_dir/reports/4_cts_tree.txt
report_register_arrivals tree $corners $figures
report_corner_slack tree $corners $figures
