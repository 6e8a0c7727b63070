# ============================================================================
# repair_steps.tcl
# Top buffers beside the lane pins and repeaters in front of the ports
# ============================================================================

# The placer puts a lane output's first buffer anywhere in the box of its
# net: one stood 150 um from its pin, and the lane's output then drove
# 27.5 fF (scan_out of lane 3 missed setup by 29 ps, top-cts-2). Each lane
# output whose nearest load in the top is more than edge_reach um away
# therefore gets a buffer on the row point nearest to its pin. Links from
# lane to lane keep their direct wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_boxes [lmap row [$block getRows] {$row getBBox}]
proc nearest_row_point {x y} {
  set best ""
  foreach box $::row_boxes {
    set px [expr {max([$box xMin], min($x, [$box xMax]))}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}
set edge_buffer [lindex [get_lib_cells */$lane_output_buffer] 0]
set edge_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set nearest [expr {$nearest eq "" ? $distance : min($nearest, $distance)}]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set nearest [expr {$nearest eq "" ? $distance : min($nearest, $distance)}]
    }
    if {$nearest eq "" || $nearest < $edge_reach * $dbu} {
      continue
    }
    lassign [nearest_row_point $pin_x $pin_y] x y
    set name [format "lane_out_%d" $edge_count]
    insert_buffer -buffer_cell $edge_buffer -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    incr edge_count
  }
}
puts "lane output buffers beside the pins: $edge_count"

# ----------------------------------------------------------------------------
# Buffers beside the lane scan input pins
# ----------------------------------------------------------------------------

# The lane's views are written with its SDC's driving cell, a BUFx4, at
# every input, so they time each input at that cell's slew. Right behind
# the lane's scan inputs stand the delay cells of the lane's own hold
# repair, whose delay grows with the slew at the pin. On the first release
# 1.1 build every lane scan input was driven from 30 to 222 um away in the
# top (median 170 um), u_lane3/scan_in[8] read 188 ps of slew at SS, and
# flat timing gave the path from scan_in[56] through it 62 ps less setup
# slack than the top's sign-off through the view (-12.89 against +49.6 ps).
# Each lane scan input whose driver lies more than edge_reach um away
# therefore gets the lane SDC's driving cell on the row point nearest to
# its pin, so that the view's slew holds, and the top times the wire in
# front of that cell.
set lane_input_cell [lindex [get_lib_cells */$lane_input_buffer] 0]
set lane_input_count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == hyx_lane" *] -filter "direction == input"] {
  if {![string match */scan_in* [get_full_name $pin]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set driver [driver_pin $net]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } elseif {[llength [$net getBTerms]] > 0} {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  } else {
    continue
  }
  if {abs($x - $pin_x) + abs($y - $pin_y) < $edge_reach * $dbu} {
    continue
  }
  lassign [nearest_row_point $pin_x $pin_y] x y
  set name [format "lane_in_%d" $lane_input_count]
  insert_buffer -buffer_cell $lane_input_cell -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  incr lane_input_count
}
puts "lane scan input buffers beside the pins: $lane_input_count"

# ----------------------------------------------------------------------------
# Repeaters in front of the output ports
# ----------------------------------------------------------------------------

# The lanes' scan outputs cross 150 um or more of the top to the south
# edge, and the placement's repair left wires of that length between two
# buffers: u_lane2/scan_out[10] to scan_out[42] took 156 ps on one 157 um
# wire from a BUFx5 at SS (top-trial-2, 5_route). Those paths set how late
# the lanes' clock may arrive against the top's registers. Each two-pin net
# on the buffer chain in front of an output port whose ends lie more than
# 1.5 port_repeat_step um apart gets repeaters every port_repeat_step um on
# the line between its ends, each on the row point nearest to its place.
proc pin_point {iterm_or_bterm} {
  if {[string match "*dbBTerm*" $iterm_or_bterm]} {
    return [lrange [$iterm_or_bterm getFirstPinLocation] 1 2]
  }
  return [lrange [$iterm_or_bterm getAvgXY] 1 2]
}

proc repeat_net {net step_dbu} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set sinks [concat $sinks [$net getBTerms]]
  if {$driver eq "" || [llength $sinks] != 1} {
    return 0
  }
  lassign [pin_point $driver] ax ay
  lassign [pin_point [lindex $sinks 0]] bx by
  set distance [expr {abs($bx - $ax) + abs($by - $ay)}]
  set count [expr {int(floor(double($distance) / $step_dbu))}]
  if {$distance < 1.5 * $step_dbu || $count < 1} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # Where the line crosses a part without rows, such as the SRAMs south of
  # the centre, points that snap to one row point take one repeater.
  set current $net
  set placed 0
  set last ""
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / ($count + 1)}]
    set point [nearest_row_point [expr {int($ax + $fraction * ($bx - $ax))}] \
      [expr {int($ay + $fraction * ($by - $ay))}]]
    lassign $point x y
    if {$last ne "" && abs($x - [lindex $last 0]) + abs($y - [lindex $last 1]) < $step_dbu / 2} {
      continue
    }
    set last $point
    incr placed
    set name [format "port_repeat_%d" $::port_repeat_count]
    incr ::port_repeat_count
    insert_buffer -buffer_cell $::port_repeat_cell -net [get_nets [$current getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer adds a number to the given names; the sink's net is the
    # new buffer's output.
    set current [[lindex $sinks 0] getNet]
  }
  return $placed
}

set port_repeat_cell [lindex [get_lib_cells */$port_repeater] 0]
set port_repeat_count 0
set repeated_nets 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  # Back from the port along the chain of buffers of one load each
  set net [$bterm getNet]
  set chain {}
  while {$net ne "NULL" && [llength $chain] < 16} {
    lappend chain $net
    set driver [driver_pin $net]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
  }
  foreach net $chain {
    if {[repeat_net $net [expr {$port_repeat_step * $dbu}]] > 0} {
      incr repeated_nets
    }
  }
}
puts "port repeaters: $port_repeat_count on $repeated_nets nets"
