# ============================================================================
# figures.tcl
# Measured VT, hold, utilization, channel and clock figures
# ============================================================================

set level    $::env(FIGURES_LEVEL)
set database $::env(FIGURES_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# The specification's limits (percent, um, ps)
set slvt_share_max     32.0
set hold_share_max     10.0
set utilization_min    52.0
set utilization_max    56.0
set channel_max        12.0
set insertion_max     595.0
set tap_spread_max     15.0
set skew_max          100.0

# Leaf spread within a level, derived from the skew limit less the tap
# spread in the timing budget
set leaf_spread_max    85.0

# Planned, not a limit
set hold_share_plan     5.0

set tree_fanout_max   200

set failures {}

proc figure {name value unit {limit ""}} {
  puts [format "FIGURE %s %.2f %s" $name $value $unit]
  if {$limit eq ""} {
    return
  }
  lassign $limit low high
  if {$low ne "" && $value < $low} {
    lappend ::failures [format "%s %.2f %s is below its limit of %s %s" $name $value $unit $low $unit]
  }
  if {$high ne "" && $value > $high} {
    lappend ::failures [format "%s %.2f %s is above its limit of %s %s" $name $value $unit $high $unit]
  }
}

proc note {text} {
  puts "figures: note: $text"
}

if {![file exists $database]} {
  puts "figures: FAIL: missing database $database"
  exit 1
}
set_thread_count 4
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "figures: $level from $database"

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

proc physical_only {master} {
  expr {[$master isFiller] || [string match TAPCELL* [$master getName]] ||
        [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}
}

proc area_um2 {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

set cell_count  0
set slvt_count  0
set cell_area   0.0
set hold_count  0
set hold_area   0.0
set macro_area  0.0
set lane_boxes  [dict create]
set block_masters {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    if {[$master getName] ni $block_masters} {
      lappend block_masters [$master getName]
    }
    if {[regexp {^u_lane(\d)$} [$inst getName] -> lane]} {
      dict set lane_boxes $lane [$inst getBBox]
    }
    continue
  }
  if {[physical_only $master]} {
    continue
  }
  incr cell_count
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }

  # The resizer names the buffers and delay cells of hold repair hold<N>,
  # behind the module path when it places them inside a module, the
  # delay-cell stage (flow/lib/hold.tcl) names its cells hold_fix_<N>, and
  # the top's last stage (flow/hyx_top/last.tcl) its cells last_hold_<N>.
  if {[regexp {(^|/)(hold|hold_fix_|last_hold_)\d+$} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

if {$cell_count == 0} {
  puts "figures: FAIL: no standard cell in $database"
  exit 1
}

# ----------------------------------------------------------------------------
# Threshold voltage and hold buffers
# ----------------------------------------------------------------------------

figure slvt_share [expr {100.0 * $slvt_count / $cell_count}] % [list "" $slvt_share_max]
figure hold_buffer_share [expr {100.0 * $hold_area / $cell_area}] % [list "" $hold_share_max]
note [format "%d hold buffers, %.1f of %.1f um2, against a plan of %.0f%%" \
  $hold_count $hold_area $cell_area $hold_share_plan]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The target applies to the routed lane. Placed databases have yet to take
# the tree, repair and hold buffers, so their figure is only reported.
if {$level eq "hyx_lane" && $routed} {
  figure utilization $utilization % [list $utilization_min $utilization_max]
} else {
  figure utilization $utilization %
  if {$level eq "hyx_lane"} {
    note "database not routed, so the $utilization_min to $utilization_max% target is not applied"
  } else {
    note "the lane instances count as macros in the top's utilization"
  }
}

# ----------------------------------------------------------------------------
# Channels at the top
# ----------------------------------------------------------------------------

# Lanes 0 to 3 stand at south-west, north-west, north-east and south-east.
# The die margins are plain channels. The horizontal arm holds repeater and
# branch buffer rows, and is held to the plain channels' 12 um all the same.
if {$level eq "hyx_top"} {
  if {[dict size $lane_boxes] != 4} {
    puts "figures: FAIL: [dict size $lane_boxes] lane instances found, not 4"
    exit 1
  }
  foreach lane {0 1 2 3} {
    set box [dict get $lane_boxes $lane]
    foreach side {xMin yMin xMax yMax} {
      set lane_$side\($lane) [expr {[$box $side] / double($dbu)}]
    }
  }
  set die [$block getDieArea]
  set die_xmin [expr {[$die xMin] / double($dbu)}]
  set die_ymin [expr {[$die yMin] / double($dbu)}]
  set die_xmax [expr {[$die xMax] / double($dbu)}]
  set die_ymax [expr {[$die yMax] / double($dbu)}]

  set channel_limit [list "" $channel_max]
  figure channel_arm_west  [expr {$lane_yMin(1) - $lane_yMax(0)}] um $channel_limit
  figure channel_arm_east  [expr {$lane_yMin(2) - $lane_yMax(3)}] um $channel_limit
  figure channel_margin_west  [expr {min($lane_xMin(0), $lane_xMin(1)) - $die_xmin}] um $channel_limit
  figure channel_margin_east  [expr {$die_xmax - max($lane_xMax(2), $lane_xMax(3))}] um $channel_limit
  figure channel_margin_south [expr {min($lane_yMin(0), $lane_yMin(3)) - $die_ymin}] um $channel_limit
  figure channel_margin_north [expr {$die_ymax - max($lane_yMax(1), $lane_yMax(2))}] um $channel_limit
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A net of the clock network that still drives more than tree_fanout_max
# sinks means that no tree has been built on it.
proc widest_clock_net {} {
  set widest 0
  set visited [dict create]
  set frontier {}
  foreach port {clk hclk} {
    set bterm [$::block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend frontier [$bterm getNet]
    }
  }
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr sinks
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CKINV|INV|ICG|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $sinks)}]
  }
  return $widest
}

set widest [widest_clock_net]
if {$widest > $tree_fanout_max} {
  note "a clock net drives $widest sinks, so there is no clock tree and no clock figure"
} else {

  # Views and constraints at SS
  source $platform/liberty_suppressions.tcl
  set vts {}
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt] && $vt ni $vts} {
      lappend vts $vt
    }
  }
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
  }
  foreach master $block_masters {
    set views [concat [glob -nocomplain $lib_dir/$master.lib] \
      [glob -nocomplain build/$master/${master}_SS.lib build/$master/${master}_ss.lib]]
    if {[llength $views] == 0} {
      puts "figures: FAIL: no timing view of $master"
      exit 1
    }
    read_liberty [lindex $views 0]
  }
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
    read_spef $::env(FIGURES_SPEF)
    note "parasitics from $::env(FIGURES_SPEF)"
  } elseif {$routed} {
    # The extractor annotates the database and not the timer, so its SPEF
    # is read back. Without it the clock figures had no wire delay.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir build/checks
    set spef build/checks/figures_$level.spef
    write_spef $spef
    read_spef $spef
    note "parasitics extracted from the routed database"
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    note "parasitics estimated from placement"
  }

  # Late arrival at every clk flop clock pin, macros aside
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      puts "figures: FAIL: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "figures: FAIL: no flop clock pin"
    exit 1
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest   [lindex $arrivals end]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  figure insertion_max  $latest ps [list "" $insertion_max]
  figure insertion_min  $earliest ps
  figure insertion_mean [expr {$total / [llength $arrivals]}] ps
  figure leaf_spread    [expr {$latest - $earliest}] ps [list "" $leaf_spread_max]
  note "[llength $arrivals] clk flop clock pins at SS"

  # A lane flop is taken to arrive at its tap's arrival plus the lane's own
  # insertion, which was measured from an ideal edge at the lane's clk pin.
  # The flat run gives the exact figure.
  if {$level eq "hyx_top"} {
    set taps {}
    foreach lane {0 1 2 3} {
      set pin [get_pins u_lane$lane/clk]
      lappend taps [get_property $pin arrival_max_rise]
    }
    set taps [lsort -real $taps]
    figure tap_spread [expr {[lindex $taps end] - [lindex $taps 0]}] ps [list "" $tap_spread_max]

    set lane_figures build/checks/figures_hyx_lane.txt
    if {[info exists ::env(FIGURES_LANE)]} {
      set lane_figures $::env(FIGURES_LANE)
    }
    if {![file exists $lane_figures]} {
      puts "figures: FAIL: no lane figures in $lane_figures for the skew over both levels"
      exit 1
    }
    set channel [open $lane_figures]
    set text [read $channel]
    close $channel
    if {![regexp {FIGURE insertion_max\s+(\S+)} $text -> lane_latest] ||
        ![regexp {FIGURE insertion_min\s+(\S+)} $text -> lane_earliest]} {
      puts "figures: FAIL: $lane_figures holds no lane insertion"
      exit 1
    }
    set both_latest   [expr {max($latest, [lindex $taps end] + $lane_latest)}]
    set both_earliest [expr {min($earliest, [lindex $taps 0] + $lane_earliest)}]
    figure insertion_max_both_levels $both_latest ps [list "" $insertion_max]
    figure skew_both_levels [expr {$both_latest - $both_earliest}] ps [list "" $skew_max]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "figures: $failure"
}
if {[llength $failures] > 0} {
  puts "figures: FAIL"
  exit 1
}
puts "figures: PASS"
