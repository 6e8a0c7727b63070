# ============================================================================
# pins.tcl
# Ordered pin rows that step around power straps
# ============================================================================

# Places the pins of names along one edge of the die (or across its centre), one every step microns
# on the layer's track grid, starting at start and moving by direction (+1
# or -1). A position whose pin would touch a supply wire of the same layer
# is skipped, so pins can sit between the straps that end at the edge.
proc place_pin_row {names edge layer start step direction} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_width  [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set depth 0.48
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  # A pin keeps one full track from a strap edge. The layers' spacing comes
  # from tables that getSpacing does not read, so it cannot serve here.
  set clearance [expr {[$tech_layer getPitch] / double($dbu) + $width / 2.0}]

  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} {
          continue
        }
        if {$edge in {north south centre}} {
          lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        } else {
          lappend blocked [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
  }

  set position $start
  foreach name $names {
    while {1} {
      set clear 1
      foreach span $blocked {
        lassign $span low high
        if {$position > $low - $clearance && $position < $high + $clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
      set position [expr {$position + $direction * $step}]
    }
    switch $edge {
      north {set location [list $position [expr {$die_height - $depth / 2.0}]]; set size [list $width $depth]}
      south {set location [list $position [expr {$depth / 2.0}]]; set size [list $width $depth]}
      east  {set location [list [expr {$die_width - $depth / 2.0}] $position]; set size [list $depth $width]}
      west  {set location [list [expr {$depth / 2.0}] $position]; set size [list $depth $width]}
      centre {set location [list $position [expr {$die_height / 2.0}]]; set size [list $width [expr {2 * $depth}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    set position [expr {$position + $direction * $step}]
  }
  return $position
}

# Returns the bit names of a bus port from bit 0 upwards.
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Interleaves two equal lists, so that matching bits of two buses sit side by
# side.
proc interleave {first second} {
  set result {}
  foreach a $first b $second {
    lappend result $a $b
  }
  return $result
}
