# ============================================================================
# cts.tcl
# Top H-tree, register and hclk trees at SS
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set corners   SS

source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/corners.tcl
source $flow_dir/$level/figures.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/figures.tcl
source $flow_dir/lib/tree.tcl
source $flow_dir/$level/tree.tcl

read_db $build_dir/3_place.odb
read_top_views $corners
set_estimate_rc
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]

set figures $build_dir/reports/4_cts_figures.txt
file delete $figures

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------

source $flow_dir/$level/htree.tcl

# ----------------------------------------------------------------------------
# Branch clock gates beside the branch buffer
# ----------------------------------------------------------------------------

# The placer put the core clock gate at the south end of the vertical arm,
# by the register file, so that the register tree ran from the die centre to
# the south end and back up the arm (704 ps to the latest register). The
# branch gate with the widest fanout is therefore fixed beside the branch
# buffer. The others stay by the logic that drives their enables, since a
# gate moved away from it missed setup at its enable by 310 ps.
set branch_gate ""
foreach load [$core_net getITerms] {
  set gate [$load getInst]
  if {[$load isInputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
    set fanout [llength [[[$gate findITerm GCLK] getNet] getITerms]]
    if {$branch_gate eq "" || $fanout > $branch_fanout} {
      set branch_gate $gate
      set branch_fanout $fanout
    }
  }
}
lassign [$core getLocation] gate_x gate_y
place_fixed $branch_gate [expr {$gate_x - [[$branch_gate getMaster] getWidth] / 2}] $gate_y
lassign [$branch_gate getLocation] gate_x gate_y
puts [format "branch clock gate %s at %.3f %.3f um" [$branch_gate getName] [microns $gate_x] [microns $gate_y]]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own. Their
# clock pins are taken off before the tree is built and hung on the
# register tree afterwards.
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set clock_nets $net 1
  }
}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets $net]} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "macro clock pins off the tree: [llength $macro_clocks]"

# ----------------------------------------------------------------------------
# Register and hclk trees
# ----------------------------------------------------------------------------

# The tree clock is moved to the register branch buffer's output for the
# tree builder alone, which then balances the gated branches below it and
# leaves the H-tree above it as it stands. Given the branch and its gated
# nets by -clk_nets instead, it balanced no gated branch against another
# and the registers spread over 400 ps. Clocks on ports (hclk) get
# ordinary trees. The SDC is read again once the trees stand. The register
# tree gets no non-default rule: with the builder's rule on its root net,
# that net was the only overflow left outside the H-tree, with a usage of
# 200 against 21 in each of 9 gcells at the centre (top-grt-1).
set period [get_property [get_clocks $tree_clock] period]
create_clock -name $tree_clock -period $period [get_pins [$core getName]/Y]

clock_tree_synthesis -root_buf $tree_root -buf_list $clock_buffers -apply_ndr none \
  -sink_clustering_enable -sink_clustering_size $sink_cluster \
  -sink_clustering_max_diameter $sink_diameter

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a leaf buffer of its own, driven from the same net
# as the register leaf buffer nearest to the pin, so that it arrives with
# the registers. Leaves of the tree that feeds the clock gates are passed
# over, since an SRAM hung there arrived 140 ps ahead of the registers.
set tree_masters [concat $tree_root $clock_buffers]
set macro_leaf   [[ord::get_db] findMaster $macro_leaf_buffer]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root_net
  set leaf_buffers {}
  set frontier [list $root_net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isOutputSignal] || [[$load_inst getMaster] getName] ni $tree_masters} {
        continue
      }
      set output_net [[$load_inst findITerm Y] getNet]
      if {$output_net eq "NULL"} {
        continue
      }
      set drives_buffer 0
      set drives_gate 0
      foreach sink [$output_net getITerms] {
        if {![$sink isOutputSignal]} {
          set sink_master [[[$sink getInst] getMaster] getName]
          if {$sink_master in $tree_masters} {
            set drives_buffer 1
          } elseif {[string match ICG* $sink_master]} {
            set drives_gate 1
          }
        }
      }
      if {$drives_buffer} {
        lappend frontier $output_net
      } elseif {!$drives_gate} {
        lappend leaf_buffers $load_inst
      }
    }
  }

  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set parent_net [[$nearest findITerm A] getNet]

  set macro_box [[$iterm getInst] getBBox]
  set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $halo - [$macro_leaf getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $halo}]
  }
  set name [format "clkbuf_macro_%d" $index]
  set buffer [odb::dbInst_create $block $macro_leaf $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation $buffer_x [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr index
  puts [format "%s/%s on %s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $name [$parent_net getName]]
}

set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_tree_arrivals built $corners $figures

# ----------------------------------------------------------------------------
# Tree builder's buffers above the gates and its delay buffers
# ----------------------------------------------------------------------------

# The tree builder put two levels of buffers between the branch buffer and
# the branch gate beside it (50 ps), and padded every branch to the
# slowest gated one with delay buffers, which left the gated groups 120 ps
# apart. Both are removed, and the groups are padded again below.
while {[net_driver [[$branch_gate findITerm CLK] getNet]] ne $core} {
  bypass_buffer [net_driver [[$branch_gate findITerm CLK] getNet]]
}
set delay_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *delaybuf_*]
foreach name $delay_buffers {
  bypass_buffer [$block findInst $name]
}
puts "tree builder delay buffers removed: [llength $delay_buffers]"
estimate_parasitics -placement
report_tree_arrivals unpadded $corners $figures

# ----------------------------------------------------------------------------
# Register groups balanced to the latest gated group
# ----------------------------------------------------------------------------

# Each gate's group, the branch buffer's own and each SRAM leaf are
# brought to the latest gated group by pads from pad_cells, and legalized
# and balanced once more on their legal places. Groups of more than
# split_limit registers are balanced branch by branch.
set tree_masters [concat $tree_root $clock_buffers $macro_leaf_buffer [dict keys $pad_cells]]
lassign [split_groups [list $core] $split_limit] groups split
report_groups built $groups $figures
set target [balance_target $groups $split]
balance_groups tree $groups $target $figures $split
detailed_placement
estimate_parasitics -placement
balance_groups legal $groups $target $figures $split
report_groups balanced $groups $figures

# ----------------------------------------------------------------------------
# Registers against the lanes
# ----------------------------------------------------------------------------

# The registers' mean should meet the lanes' mean. The port budgets count
# from the registers' mean, so the registers can move against the lanes
# only within the setup slack of the paths between the lanes and the ports,
# less port_margin: later by the slack into the lanes, earlier by the slack
# out of them and the feed_repair that the setup repair after the tree is
# expected to regain on the scan feed-throughs. Pads go in front of the branch buffer to move the registers
# later, and in front of the H-tree root to move the lanes later.
proc pad_delay {load near delay} {
  set smallest [tcl::mathfunc::min {*}[lmap {master nominal} $::pad_cells {set nominal}]]
  set remaining $delay
  while {$remaining > $smallest / 2.0} {
    set choice ""
    foreach {master nominal} $::pad_cells {
      if {$nominal <= $remaining + $smallest / 2.0 && ($choice eq "" || $nominal > $choice_delay)} {
        set choice $master
        set choice_delay $nominal
      }
    }
    pad_loads [list $load] 1 $near $choice
    set load [[$::block findInst [format "%s_%d" $::pad_prefix [expr {$::pad_count - 1}]]] findITerm A]
    set remaining [expr {$remaining - $choice_delay}]
  }
}

# The pads in front of the branch buffer come out later than their nominal
# delay, so the offset is measured again after each step.
set smallest [tcl::mathfunc::min {*}[lmap {master nominal} $pad_cells {set nominal}]]
for {set pass 0} {$pass < 6} {incr pass} {
  set behind [report_tree_arrivals [expr {$pass ? "offset$pass" : "balance"}] $corners $figures]
  lassign [lane_port_slack] output_slack input_slack
  set shift [expr {max($port_margin - $feed_repair - $output_slack, min($behind, $input_slack - $port_margin))}]
  puts [format "registers %+.1f ps from the lanes; port slack out %.1f, in %.1f ps; registers move %+.1f ps" \
    [expr {-$behind}] $output_slack $input_slack $shift]
  if {abs($shift) <= $smallest / 2.0 || $pass == 5} {
    break
  }
  set core_pads [input_pads $core]
  if {$shift > 0} {
    pad_delay [$core findITerm A] $core $shift
  } elseif {[llength $core_pads] > 0} {
    set pad [lindex $core_pads 0]
    set now [dict get $pad_cells [[$pad getMaster] getName]]
    set choice ""
    foreach {master nominal} [concat $pad_cells [list - 0.0]] {
      set gain [expr {$now - $nominal}]
      if {$gain > 0 && $gain <= -$shift + $smallest / 2.0 && ($choice eq "" || $gain > $choice_gain)} {
        set choice $master
        set choice_gain $gain
      }
    }
    if {$choice eq ""} {
      break
    } elseif {$choice eq "-"} {
      # The branch buffer and the trunk net are held against the repairs.
      set trunk [[$pad findITerm A] getNet]
      set held [$trunk isDoNotTouch]
      $core setDoNotTouch 0
      $trunk setDoNotTouch 0
      bypass_buffer $pad
      $core setDoNotTouch 1
      $trunk setDoNotTouch $held
    } else {
      $pad swapMaster [[ord::get_db] findMaster $choice]
    }
  } else {
    pad_delay [$root findITerm A] $root [expr {-$shift}]
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Legalization, figures and database
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

read_constraints $::env(SDC)
estimate_parasitics -placement
write_db $build_dir/4_1_tree.odb
report_cts -out_file $build_dir/reports/4_cts_tree.txt
report_tree_arrivals tree $corners $figures
report_corner_slack tree $corners $figures
