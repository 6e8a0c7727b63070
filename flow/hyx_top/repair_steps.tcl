# ============================================================================
# repair_steps.tcl
# Top buffers beside the lane output pins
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
