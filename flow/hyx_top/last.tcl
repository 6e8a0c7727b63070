# ============================================================================
# last.tcl
# Last cell swaps and delay cells on the routed top: clock pin slew, lane scan
# paths, setup and hold out of the lanes, an ECO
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

# On the release 1.2 build the lane-input stage's database read, on its
# own extraction, setup -4.2 ps at SS on scan_in[62] to u_lane3/scan_in[14]
# (the sign-off run read -3.56 ps) and 9.2 to 12.1 ps on four more lane
# scan inputs, which flat timing read 11 to 15 ps lower still; and the
# sign-off's clock slew check read 65.31 ps at TT (limit 60) on
# u_distributor/in_last and in_data[127], the far two of five registers
# that the ECO's clock split hung on clkbuf_split_0 (74.1 and 73.3 ps at
# SS). This stage, on the lane-input stage's extracted database:
#
# - swaps the buffer driving a register clock pin over clock_slew_ss ps at
#   SS for its SLVT twin and then stronger cells of its family, until the
#   pin is under that figure;
# - on each path into a lane scan input under 0 ps with the ECO rounds'
#   extra uncertainty at the lanes' clk pins, takes out buffers that stand
#   right behind another buffer and puts a repeater on the path's longest
#   wire (below);
# - swaps the cells of each endpoint's worst path under 0 ps with that
#   uncertainty, from the endpoint back, for their SLVT twins and then the
#   next two stronger cells of their family;
# - puts a delay cell in front of each top endpoint of a hold path from a
#   lane that reads under lane_out_hold_ff ps at FF or lane_out_hold_ss ps
#   at SS in the views (below).
#
# A swap stays only where it helps (a clock pin's slew falls, or the
# endpoint's slack rises by 0.5 ps or more) and leaves setup at SS at or
# above min(setup_margin, the worst before) on every other endpoint and
# hold at SS and FF at or above min(hold_margin, the worst before). The
# cells that changed are legalized, the nets on their pins routed again
# alone, with the H-tree kept clear as in the lane-input stage.
set clock_slew_ss  62.0
set setup_margin    0.0
set hold_margin     3.0
set input_max_layer M5
set clock_uncertainty_setup 30
set lane_capture_margin     20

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

proc worst_slack {kind corner {except ""}} {
  foreach path [find_timing_paths -path_delay $kind -group_path_count 2 -endpoint_path_count 1 \
      -sort_by_slack -scenes $corner] {
    if {[get_full_name [get_property $path endpoint]] ne $except} {
      return [get_property $path slack]
    }
  }
  return 1e9
}

proc hold_worst {} {
  return [expr {min([worst_slack min SS], [worst_slack min FF])}]
}

proc endpoint_setup {pin} {
  set paths [find_timing_paths -path_delay max -to $pin -scenes SS]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc pin_slew {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  return $slew
}

# Stronger cells of a master's family with the same Vt, smallest first
proc stronger_masters {master} {
  if {![regexp {^(.*x)(\d+)[a-z]*(_ASAP7_75t_[A-Z]+)$} $master -> head size tail]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[string first $head $name] != 0 || ![regexp "^(\\d+)\[a-z\]*$tail\$" \
          [string range $name [string length $head] end] -> other] || $other <= $size} {
        continue
      }
      set avoided 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
          set avoided 1
        }
      }
      if {!$avoided} {
        lappend found [list $other $name]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# The SLVT twin first, then the next two stronger cells of its family
proc swap_candidates {master} {
  set candidates {}
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> head]} {
    set twin ${head}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend candidates $twin
      set master $twin
    }
  }
  return [concat $candidates [lrange [stronger_masters $master] 0 1]]
}

set lines {}
set swaps 0

# ----------------------------------------------------------------------------
# Paths into the lanes' scan inputs
# ----------------------------------------------------------------------------

# Flat timing of the first sign-off run of that build read these paths 11 to
# 15 ps under the views (scan_in[62] to u_lane3: -14.56 ps flat, -3.56 ps in
# the view; scan_in[57]: -6.15 flat, +9.2 in the view), since the views leave
# out the OCV on the lanes' own paths behind their pins. They are timed here
# with the ECO rounds' extra uncertainty at the lanes' clk pins
# (lane_capture_margin, as eco.tcl and lane_inputs.tcl do), and each such
# path under 0 ps:
# - takes out each buffer that a buffer drives across a wire of under
#   bypass_wire_ps ps, so that the one before drives on (the lane-input
#   stage's repeaters stand right in front of lane_in cells on four of
#   them, and the repair stages left pairs of buffers 2 to 3 ps apart);
# - puts a repeater halfway along the wire of over repeat_wire_ps ps from a
#   buffer, the path's longest (71.4 ps in front of wire2805 on
#   scan_in[57]).
# The swaps below then work on the same paths with the same uncertainty.
set bypass_wire_ps  5.0
set repeat_wire_ps 40.0
set lane_repeater  BUFx12f_ASAP7_75t_SL

set bypassed_nets {}
set bypassed 0
set repeated 0
set dbu [$block getDbUnitsPerMicron]
proc is_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}
set lane_endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 \
    -endpoint_path_count 1 -scenes SS] {
  set name [get_full_name [get_property $path endpoint]]
  if {[string match u_lane*/scan_in* $name]} {
    lappend lane_endpoints $name
  }
}
foreach name $lane_endpoints {
  set pin [get_pins $name]
  set before [endpoint_setup $pin]
  set path [lindex [find_timing_paths -path_delay max -to $pin -scenes SS] 0]
  set previous ""
  set previous_inst NULL
  set bypass {}
  set longest 0.0
  set long_load ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set db_pin [sta::sta_to_db_pin $point_pin]
    set inst [expr {$db_pin eq "NULL" ? "NULL" : [$db_pin getInst]}]
    if {[get_property $point_pin direction] eq "input" && $previous ne "" && [is_buffer $previous_inst]} {
      set wire [expr {$arrival - $previous}]
      if {$wire < $bypass_wire_ps && [is_buffer $inst]} {
        lappend bypass $inst
      } elseif {$wire > $longest} {
        set longest $wire
        set long_load $db_pin
      }
    }
    if {[get_property $point_pin direction] eq "output"} {
      set previous_inst $inst
    }
    set previous $arrival
  }
  set changes {}
  foreach inst $bypass {
    lappend bypassed_nets [[$inst findITerm A] getNet]
    lappend changes "[$inst getName] taken out"
    bypass_buffer $inst
    incr bypassed
  }
  if {$longest > $repeat_wire_ps && $long_load ne ""} {
    set net [$long_load getNet]
    lassign [[driver_pin $net] getAvgXY] found dx dy
    lassign [$long_load getAvgXY] found lx ly
    set x [expr {($dx + $lx) / 2.0 / $dbu}]
    set y [expr {($dy + $ly) / 2.0 / $dbu}]
    set repeater last_repeat_$repeated
    insert_buffer -buffer_cell [lindex [get_lib_cells */$lane_repeater] 0] \
      -load_pins [get_pins [[$long_load getInst] getName]/[[$long_load getMTerm] getName]] \
      -location [list $x $y] -buffer_name $repeater -net_name ${repeater}_net
    lappend bypassed_nets $net
    lappend changes [format "%s at (%.1f, %.1f) um in front of %s (%.1f ps of wire)" $repeater $x $y \
      [[$long_load getInst] getName] $longest]
    incr repeated
  }
  set line [format "lane path %-28s %6.1f -> %6.1f ps at SS with %d ps at the lanes' clk: %s" $name $before \
    [endpoint_setup $pin] $lane_capture_margin [expr {[llength $changes] ? [join $changes ", "] : "no change"}]]
  puts $line
  lappend lines $line
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

set slow_drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock] || [pin_slew $pin] <= $clock_slew_ss} {
    continue
  }
  set driver [driver_pin [$db_pin getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts [format "clock slew %-44s %5.1f ps at SS: no buffer drives it" [get_full_name $pin] [pin_slew $pin]]
    continue
  }
  dict lappend slow_drivers [[$driver getInst] getName] [get_full_name $pin]
}
dict for {name pins} $slow_drivers {
  set inst [$block findInst $name]
  set worst_pin [lindex [lsort -real -decreasing [lmap pin $pins {pin_slew [get_pins $pin]}]] 0]
  set setup_floor [expr {min($setup_margin, [worst_slack max SS])}]
  set hold_floor [expr {min($hold_margin, [hold_worst])}]
  set before [[$inst getMaster] getName]
  set kept $before
  set slew $worst_pin
  foreach master [swap_candidates $before] {
    if {$slew <= $clock_slew_ss} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    set new_slew [lindex [lsort -real -decreasing [lmap pin $pins {pin_slew [get_pins $pin]}]] 0]
    if {$new_slew >= $slew || [worst_slack max SS] < $setup_floor || [hold_worst] < $hold_floor} {
      $inst swapMaster [[ord::get_db] findMaster $kept]
      break
    }
    set kept $master
    set slew $new_slew
  }
  if {$kept ne $before} {
    incr swaps
  }
  set line [format "clock slew %-24s %d pins, worst %5.1f -> %5.1f ps at SS: %s -> %s" $name [llength $pins] \
    $worst_pin $slew $before $kept]
  puts $line
  lappend lines $line
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

set setup_endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 \
    -endpoint_path_count 1 -scenes SS] {
  lappend setup_endpoints [get_full_name [get_property $path endpoint]]
}
foreach name $setup_endpoints {
  set port [get_ports -quiet $name]
  set pin [expr {[llength $port] ? $port : [get_pins $name]}]
  set setup_before [endpoint_setup $pin]
  set path [lindex [find_timing_paths -path_delay max -to $pin -scenes SS] 0]
  set drivers {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $point_pin]]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch] ||
        [[[sta::sta_to_db_pin $point_pin] getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set drivers [linsert $drivers 0 $inst]
  }
  set changed {}
  foreach inst $drivers {
    set slack [endpoint_setup $pin]
    if {$slack >= $setup_margin} {
      break
    }
    set other_floor [expr {min($setup_margin, [worst_slack max SS $name])}]
    set hold_floor [expr {min($hold_margin, [hold_worst])}]
    set before [[$inst getMaster] getName]
    set kept $before
    foreach master [swap_candidates $before] {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set new_slack [endpoint_setup $pin]
      if {$new_slack < $slack + 0.5 || [worst_slack max SS $name] < $other_floor || [hold_worst] < $hold_floor} {
        $inst swapMaster [[ord::get_db] findMaster $kept]
        break
      }
      set kept $master
      set slack $new_slack
    }
    if {$kept ne $before} {
      lappend changed "[$inst getName] $before -> $kept"
      incr swaps
    }
  }
  set line [format "setup %-44s %6.1f -> %6.1f ps at SS, hold worst %5.1f ps: %s" $name $setup_before \
    [endpoint_setup $pin] [hold_worst] [expr {[llength $changed] ? [join $changed ", "] : "no swap kept"}]]
  puts $line
  lappend lines $line
}

# ----------------------------------------------------------------------------
# Hold on the paths out of the lanes
# ----------------------------------------------------------------------------

# Flat timing of the sign-off run on the first version of this stage
# (top-signoff-24, flat-2) read hold from the lanes' outputs into the top's
# registers 36 ps (FF) to 67 ps (SS) under the views: -6.03 ps at FF and
# -6.16 ps at SS on the lanes' sequence outputs into u_stitch's stage1
# registers (the views read +30.2 and +60.9 ps there), and -3.20 ps at FF on
# u_lane0/lane_busy into u_power/lane_wake[0]. The views' clock-to-output
# arcs carry the lane SDC's output loads (set_load, 10 fF on these pins)
# beneath their load axis, so the top adds its own load to 10 fF: written
# without those loads, the arc of seq_data[58] at SS is 61 ps earlier
# (views-probe-1 in runs/runs.csv). Each top endpoint whose hold path from a
# lane reads under lane_out_hold_ff ps at FF or lane_out_hold_ss ps at SS in
# the views gets a delay cell in front of it, stepped up through hold_cells
# while it is under, as long as its setup at SS keeps lane_out_setup ps.
set lane_out_hold_ff 45.0
set lane_out_hold_ss 75.0
set lane_out_setup   50.0

proc lane_hold {pin corner} {
  set paths [find_timing_paths -path_delay min -from [get_cells u_lane*] -to $pin -scenes $corner]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
proc lane_hold_short {pin} {
  return [expr {[lane_hold $pin FF] < $::lane_out_hold_ff || [lane_hold $pin SS] < $::lane_out_hold_ss}]
}

unset_dont_use $hold_cells
set lane_hold_endpoints {}
foreach corner {FF SS} {
  set margin [expr {$corner eq "FF" ? $lane_out_hold_ff : $lane_out_hold_ss}]
  foreach path [find_timing_paths -path_delay min -from [get_cells u_lane*] -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1 -scenes $corner] {
    dict set lane_hold_endpoints [get_full_name [get_property $path endpoint]] 1
  }
}
set delayed 0
foreach name [dict keys $lane_hold_endpoints] {
  set pin [get_pins $name]
  set db_pin [sta::sta_to_db_pin $pin]
  set before_ff [lane_hold $pin FF]
  set before_ss [lane_hold $pin SS]
  lassign [$db_pin getAvgXY] found x y
  set cell last_hold_$delayed
  insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $hold_cells 0]] 0] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $cell -net_name ${cell}_net
  incr delayed
  # insert_buffer appends a number to the name that it is given
  set inst [[driver_pin [[sta::sta_to_db_pin $pin] getNet]] getInst]
  set kept [lindex $hold_cells 0]
  foreach master [lrange $hold_cells 1 end] {
    if {![lane_hold_short $pin]} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[endpoint_setup $pin] < $lane_out_setup} {
      $inst swapMaster [[ord::get_db] findMaster $kept]
      break
    }
    set kept $master
  }
  set line [format "lane hold %-44s FF %5.1f -> %5.1f, SS %5.1f -> %5.1f ps, setup %6.1f ps at SS: %s" $name \
    $before_ff [lane_hold $pin FF] $before_ss [lane_hold $pin SS] [endpoint_setup $pin] $kept]
  puts $line
  lappend lines $line
}
set_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Legalization and routing of the touched nets
# ----------------------------------------------------------------------------

unset_clock_uncertainty -setup $lane_clock_pins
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
set_routing_layers -signal $min_layer-$input_max_layer -clock [join $clock_layers -]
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
puts $channel [format "%-8s last swaps: %d cells swapped, %d buffers taken out, %d repeaters, %d lane-output delay cells, %d nets routed again" \
  $eco_out $swaps $bypassed $repeated $delayed $touched]
close $channel
write_db $build_dir/$eco_out.odb
