# ============================================================================
# tree.tcl
# Top tree balance against the lanes and the ports
# ============================================================================

# Worst setup slack of the paths out of the lanes and into them that end or
# start outside every lane: the ports and the top's own registers. Links
# from lane to lane keep their slack when all lanes move together.
proc lane_port_slack {} {
  set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == hyx_lane" *]]
  set registers [get_cells [all_registers -edge_triggered -cells] -filter "ref_name != hyx_lane"]
  set register_pins [get_pins -of_objects $registers -filter "direction == input"]
  set outside_ends   [concat [all_outputs] $register_pins]
  set outside_starts [concat [all_inputs] $register_pins]
  set slacks {}
  foreach direction {output input} {
    set through [get_pins $lane_pins -filter "direction == $direction"]
    if {$direction eq "output"} {
      set paths [find_timing_paths -path_delay max -through $through -to $outside_ends -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay max -from $outside_starts -through $through -group_path_count 1]
    }
    lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
  }
  return $slacks
}

# Pads a driver's registers can lose: those in front of a branch or SRAM
# leaf buffer or the root, and those behind a gate
proc own_pads {driver} {
  if {[is_macro_leaf $driver] || $driver in $::branch_drivers || $driver eq $::root} {
    set pads [input_pads $driver]
  } else {
    set pads [group_pads [group_loads $driver]]
  }
  return [lmap pad $pads {expr {[dict exists $::pad_cells [[$pad getMaster] getName]] ? $pad : [continue]}}]
}

# Moves a driver's registers by shift ps at SS on the nominal pad delays:
# later by pads from pad_cells, earlier by taking out or swapping its own
# pads. Returns the shift that the pads give.
proc shift_driver {driver shift} {
  set smallest [tcl::mathfunc::min {*}[lmap {master delay} $::pad_cells {set delay}]]
  set tolerance [expr {$smallest / 2.0}]
  set before [expr {[is_macro_leaf $driver] || $driver in $::branch_drivers || $driver eq $::root}]
  set done 0.0
  while {$shift - $done > $tolerance} {
    lassign [pad_choice [expr {$shift - $done}] $tolerance] master delay
    set loads [expr {$before ? [list [clock_input $driver]] : [group_loads $driver]}]
    pad_loads $loads 1 $driver $master
    set done [expr {$done + $delay}]
  }
  while {$done - $shift > $tolerance} {
    set choice [pad_cut [own_pads $driver] [expr {$done - $shift}] $tolerance]
    if {$choice eq ""} {
      break
    }
    lassign $choice pad master gain
    if {$master eq ""} {
      bypass_pad $pad
    } else {
      $pad swapMaster [[ord::get_db] findMaster $master]
    }
    set done [expr {$done - $gain}]
  }
  return $done
}

# Shifts each register group, and the lanes behind the root, to the target
# that leaves the narrowest spread over the top's registers and the lanes'
# registers together, on the arrivals of the session (extracted wires),
# among the targets that keep every register within insertion_max ps. A
# group can move earlier only by the pads of its own. The port budgets
# count from the mean of the top's registers, so a shift of the lanes
# against that mean is held within the setup slack of the paths between the
# lanes and the ports, less port_margin. The shifts are made by pads of
# their nominal delay at SS, in one pass, since a moved clock net has no
# parasitics until it is routed again.
proc balance_tree {groups fixed report} {
  set entries {}
  foreach group $groups figure [group_figures $groups] {
    set driver [lindex $group 0]
    if {$figure eq "" || $driver in $fixed} {
      continue
    }
    set removable [tcl::mathop::+ 0.0 {*}[lmap pad [own_pads $driver] {pad_nominal $pad}]]
    lappend entries [list $driver {*}$figure $removable]
  }
  set total_weight [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 4}]]

  # The lanes' registers are placed behind their taps as the views session
  # measures them with the lane's clk pin driven, which make figures checks.
  lassign [lane_arrivals SS] tap_low tap_high tap_mean insertion_low insertion_high insertion_mean \
    driven_low driven_high
  set lane_low  [expr {$tap_low + $driven_low}]
  set lane_high [expr {$tap_high + $driven_high}]
  set root_removable [tcl::mathop::+ 0.0 {*}[lmap pad [own_pads $::root] {pad_nominal $pad}]]
  lassign [lane_port_slack] output_slack input_slack
  set output_room [expr {$output_slack - $::port_margin}]
  set input_room  [expr {$input_slack - $::port_margin}]

  set means [lmap entry $entries {lindex $entry 1}]
  set first [expr {int([tcl::mathfunc::min {*}$means]) - 25}]
  set last  [expr {int([tcl::mathfunc::max {*}$means]) + 25}]
  set best ""
  for {set lane_shift [expr {-2.0 * floor($root_removable / 2.0)}]} {$lane_shift <= $::lane_shift_max} \
      {set lane_shift [expr {$lane_shift + 2.0}]} {
    for {set candidate $first} {$candidate <= $last} {incr candidate} {
      set top_low  ""
      set top_high ""
      set moved 0.0
      set work [expr {abs($lane_shift)}]
      set shifts {}
      foreach entry $entries {
        lassign $entry driver mean earliest latest weight removable
        set shift [expr {max(-$removable, [group_target $driver $candidate] - $mean)}]
        lappend shifts $shift
        if {![is_macro_leaf $driver]} {
          set top_low  [expr {$top_low eq "" ? $earliest + $shift : min($top_low, $earliest + $shift)}]
          set top_high [expr {$top_high eq "" ? $latest + $shift : max($top_high, $latest + $shift)}]
        }
        set moved [expr {$moved + $weight * $shift}]
        set work [expr {$work + abs($shift)}]
      }
      set mean_shift [expr {$moved / $total_weight}]
      if {$lane_shift - $mean_shift > $output_room || $mean_shift - $lane_shift > $input_room} {
        continue
      }
      set spread [expr {max($top_high, $lane_high + $lane_shift) - min($top_low, $lane_low + $lane_shift)}]
      set top_spread [expr {$top_high - $top_low}]
      set fits [expr {max($top_high, $lane_high + $lane_shift) <= $::insertion_max}]
      if {$best eq "" || ($fits && !$best_fits) || ($fits == $best_fits && ($spread < $best_spread - 0.5 ||
          ($spread < $best_spread + 0.5 && ($top_spread < $best_top - 0.5 ||
          ($top_spread < $best_top + 0.5 && $work < $best_work)))))} {
        set best $candidate
        set best_fits $fits
        set best_spread $spread
        set best_top $top_spread
        set best_work $work
        set best_shifts [concat $shifts $lane_shift]
        set best_offset [expr {$lane_shift - $mean_shift}]
      }
    }
  }
  set registers [lmap entry $entries {expr {[is_macro_leaf [lindex $entry 0]] ? [continue] : $entry}}]
  set old_low  [expr {min($lane_low, [tcl::mathfunc::min {*}[lmap entry $registers {lindex $entry 2}]])}]
  set old_high [expr {max($lane_high, [tcl::mathfunc::max {*}[lmap entry $registers {lindex $entry 3}]])}]
  if {$best eq ""} {
    set best_shifts [lrepeat [expr {[llength $entries] + 1}] 0.0]
    set best_spread [expr {$old_high - $old_low}]
    set best_top 0.0
    set best_offset 0.0
  }

  set moved 0
  foreach driver [concat [lmap entry $entries {lindex $entry 0}] [list $::root]] shift $best_shifts {
    set done [shift_driver $driver $shift]
    if {$done != 0.0} {
      incr moved
      puts [format "balance: %-36s %+6.1f ps asked, %+6.1f ps in pads" [$driver getName] $shift $done]
    }
  }
  set line [format "balance  SS  spread %.1f ps (top registers %.1f ps) expected from %.1f ps, lanes %+.1f ps against the register mean (port slack out %.1f, in %.1f ps), %s %.0f ps, %d drivers moved" \
    $best_spread $best_top [expr {$old_high - $old_low}] $best_offset $output_slack $input_slack \
    [expr {$best ne "" && $best_fits ? "every register within" : "registers over"}] $::insertion_max $moved]
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
}
