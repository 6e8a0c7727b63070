# ============================================================================
# route_steps.tcl
# Lane tap net guide over the RAM band
# ============================================================================

# The tap pin lies over the RAM band, whose M4 belongs to the macros, and the
# global router jogs the tap net on that M4 beside the pin. Its overflow is
# therefore allowed, and its guides are drawn after the repair.
set tap_net     [[[ord::get_db_block] findBTerm clk] getNet]
set guided_nets [list $tap_net]

# The global router leaves the tap pin on the macros' M4, and the detailed
# router then ends with shorts to the macro obstruction that no iteration
# clears. The tap net's guides are therefore drawn here: an M5 column from
# the pin up to the first gcell row clear of the macros, and M1 to M4 over
# the box that holds the column's top and every load of the net.
proc over_macro {x_low y_low x_high y_high} {
  foreach inst [[ord::get_db_block] getInsts] {
    set macro [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $x_low < [$macro xMax] && [$macro xMin] < $x_high &&
        $y_low < [$macro yMax] && [$macro yMin] < $y_high} {
      return 1
    }
  }
  return 0
}

# Returns the gcell lines either side of value.
proc gcell_span {lines value} {
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} {
      return [list $low $line]
    }
    set low $line
  }
  return [list $low $value]
}

proc draw_guides {} {
  set tap_net $::tap_net
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  [$block getGCellGrid]
  set rows  [$grid getGridY]

  set pin_box [[lindex [[$block findBTerm [$tap_net getName]] getBPins] 0] getBBox]
  lassign [gcell_span [$grid getGridX] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] column_low column_high
  lassign [gcell_span $rows [$pin_box yMin]] column_bottom row_high
  set column_top $row_high
  foreach {row_low row_high} [concat {*}[lmap low [lrange $rows 0 end-1] high [lrange $rows 1 end] {list $low $high}]] {
    if {$row_low < $column_bottom} {
      continue
    }
    set column_top $row_high
    if {![over_macro $column_low $row_low $column_high $row_high]} {
      break
    }
  }

  set x_low  $column_low
  set x_high $column_high
  set y_low  [expr {$column_top - ($column_high - $column_low)}]
  set y_high $column_top
  foreach iterm [$tap_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lassign [gcell_span [$grid getGridX] $x] cell_low cell_high
    lassign [gcell_span $rows $y] row_low row_high
    set x_low  [expr {min($x_low, $cell_low)}]
    set x_high [expr {max($x_high, $cell_high)}]
    set y_low  [expr {min($y_low, $row_low)}]
    set y_high [expr {max($y_high, $row_high)}]
  }

  $tap_net clearGuides
  set m4 [$tech findLayer M4]
  odb::dbGuide_create $tap_net [$tech findLayer M5] $m4 \
    [odb::new_Rect $column_low $column_bottom $column_high $column_top] 0
  foreach layer {M1 M2 M3 M4} {
    set tech_layer [$tech findLayer $layer]
    odb::dbGuide_create $tap_net $tech_layer $tech_layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "tap net guide: M5 from %.2f to %.2f um, loads in %.2f %.2f %.2f %.2f um" \
    [expr {$column_bottom / double($dbu)}] [expr {$column_top / double($dbu)}] \
    [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
    [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}]]
}
