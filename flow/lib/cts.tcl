# ============================================================================
# cts.tcl
# Clock tree at SS with the macros on the register tree
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set corners   SS

source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/figures.tcl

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

# The tree builder would give the SRAMs a macro tree of their own with its
# own insertion. Their clock pins are taken off before the tree is built and
# hung on the register tree afterwards.
set macro_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "macro clock pins off the tree: [llength $macro_clocks]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $sink_cluster \
  -sink_clustering_max_diameter $sink_diameter -balance_levels -repair_clock_nets

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each macro clock pin joins the leaf net of its own clock whose driving tree
# buffer is nearest to the pin.
set tree_masters [concat $root_buffer $clock_buffers]
foreach entry $macro_clocks {
  lassign $entry iterm root_net
  set leaves {}
  set frontier [list $root_net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set is_leaf 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] getName] in $tree_masters} {
        foreach output [$load_inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }

  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_spread tree $corners $figures
report_corner_slack tree $corners $figures
report_cts -out_file $build_dir/reports/4_cts_tree.txt
write_db $build_dir/4_1_tree.odb
