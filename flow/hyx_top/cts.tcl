# ============================================================================
# cts.tcl
# Top H-tree, register and hclk trees at SS
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set corners   SS

source $flow_dir/lib/stage.tcl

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

# The lanes are blocks too, so the SRAMs are found by master.
set macro_clocks [detach_macro_clocks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $macro_masters ? $inst : [continue]}
}]]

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

# Leaves of the tree that feeds the clock gates are passed over.
set tree_masters [concat $tree_root $clock_buffers]
attach_macro_clocks $macro_clocks $tree_masters 1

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
    lassign [pad_choice $remaining [expr {$smallest / 2.0}]] master nominal
    pad_loads [list $load] 1 $near $master
    set load [[$::block findInst [format "%s_%d" $::pad_prefix [expr {$::pad_count - 1}]]] findITerm A]
    set remaining [expr {$remaining - $nominal}]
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
    # The pad nearest the branch buffer is cut first. The branch buffer and
    # the trunk net are held against the repairs.
    set choice [pad_cut [lrange $core_pads 0 0] [expr {-$shift}] [expr {$smallest / 2.0}]]
    if {$choice eq ""} {
      break
    }
    lassign $choice pad master
    if {$master eq ""} {
      bypass_pad $pad
    } else {
      $pad swapMaster [[ord::get_db] findMaster $master]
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
