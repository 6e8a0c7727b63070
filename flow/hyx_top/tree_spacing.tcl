# ============================================================================
# tree_spacing.tcl
# Room beside the H-tree's wide wires on M6 and M7, for the top's ECO routes
# ============================================================================

# The H-tree's rule (clock.tcl, htree.tcl) gives its M6 and M7 wires three
# times the minimum width (96 nm) at twice the default spacing (64 nm). The
# tech LEF's spacing table on M6 and M7 asks 72 nm beside any wire wider
# than 33 nm, and the detailed router, which spaces other nets from a net
# with a rule by the rule's spacing, puts a 32 nm wire on the second track
# beside the tree, 64 nm from its edge. The sign-off's routing check reads
# the table there: on release-top-build-15 the lane-input stage's repeater
# net lane_repeat_5_net7708 ran on M6 64 nm below htree_root_net and gave
# four Metal_Spacing/M6 items (top-signoff-20). The full routes kept that
# track free; a stage that routes a few nets alone did not.
#
# tree_keepout_create puts a thin routing obstruction along each side of
# each H-tree wire on M6 and M7, from the table's spacing to 8 nm beyond
# it, over the wire's run, so that a wire on the track 64 nm away overlaps
# it and one on the next track (128 nm away) keeps 48 nm from it. Parts of
# a band nearer than the table's spacing to another H-tree wire on the same
# layer are cut out, so the tree itself never meets an obstruction. The
# stage removes the obstructions before it writes its database.
#
# tree_spacing_violations lists every wire of another net on M6 or M7 that
# runs beside an H-tree wire (a parallel run longer than zero) nearer than
# the table's spacing for the wider of the two. It reads the wires as
# stored; no H-tree wire on M6 or M7 at all is an error (the trunk runs on
# M5 from the bottom edge, with the default width).

set tree_keepout_band 8

# The M6 and M7 wires of the nets with the H-tree's rule, as
# {layer x_low y_low x_high y_high net} in database units
proc tree_wires {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $::tree_ndr]
  if {$rule eq "NULL"} {
    error "tree spacing: no rule $::tree_ndr in the block"
  }
  set wires {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      error "tree spacing: H-tree net [$net getName] has no wire"
    }
    foreach shape [wire_shapes $net [list $::horizontal_layer $::vertical_layer]] {
      lappend wires [concat $shape [list [$net getName]]]
    }
  }
  if {[llength $wires] == 0} {
    error "tree spacing: no net with the rule $::tree_ndr has a wire on $::horizontal_layer or $::vertical_layer"
  }
  return $wires
}

# The wire shapes (no vias) of a net on the given layers, as
# {layer x_low y_low x_high y_high}
proc wire_shapes {net layers} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$path_shape cget -layer] getName]
      if {$layer in $layers} {
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# The table's spacing on a layer beside a wire of the given width (database
# units), for any parallel run
proc table_spacing {layer width} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set spacing [$tech_layer getSpacing $width 0]
  if {$spacing <= 0} {
    error "tree spacing: no spacing on $layer for width $width"
  }
  return $spacing
}

# Rectangle a less rectangle b, as a list of rectangles {x_low y_low x_high y_high}
proc rect_minus {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $a]
  }
  set pieces {}
  if {$by0 > $ay0} {
    lappend pieces [list $ax0 $ay0 $ax1 $by0]
  }
  if {$by1 < $ay1} {
    lappend pieces [list $ax0 $by1 $ax1 $ay1]
  }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} {
    lappend pieces [list $ax0 $y0 $bx0 $y1]
  }
  if {$bx1 < $ax1} {
    lappend pieces [list $bx1 $y0 $ax1 $y1]
  }
  return $pieces
}

# Obstructions along the H-tree's M6 and M7 wires; returns them
proc tree_keepout_create {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wires [tree_wires]
  set obstructions {}
  set band $::tree_keepout_band
  foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1 name
    set horizontal [expr {$layer eq $::horizontal_layer}]
    set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    set spacing [table_spacing $layer $width]
    if {$horizontal} {
      set bands [list [list $x0 [expr {$y0 - $spacing - $band}] $x1 [expr {$y0 - $spacing}]] \
                      [list $x0 [expr {$y1 + $spacing}] $x1 [expr {$y1 + $spacing + $band}]]]
    } else {
      set bands [list [list [expr {$x0 - $spacing - $band}] $y0 [expr {$x0 - $spacing}] $y1] \
                      [list [expr {$x1 + $spacing}] $y0 [expr {$x1 + $spacing + $band}] $y1]]
    }
    foreach other $wires {
      lassign $other other_layer ox0 oy0 ox1 oy1
      if {$other_layer ne $layer} {
        continue
      }
      set keep [list [expr {$ox0 - $spacing}] [expr {$oy0 - $spacing}] [expr {$ox1 + $spacing}] [expr {$oy1 + $spacing}]]
      set cut {}
      foreach piece $bands {
        lappend cut {*}[rect_minus $piece $keep]
      }
      set bands $cut
    }
    foreach piece $bands {
      lassign $piece bx0 by0 bx1 by1
      if {$bx1 - $bx0 <= 0 || $by1 - $by0 <= 0} {
        continue
      }
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $bx0 $by0 $bx1 $by1]
    }
  }
  puts "tree keep-out: [llength $obstructions] obstructions beside [llength $wires] H-tree wires"
  return $obstructions
}

proc tree_keepout_destroy {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Wires of other nets beside the H-tree's M6 and M7 wires nearer than the
# table's spacing, as lines
proc tree_spacing_violations {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wires [tree_wires]
  set tree_names [lsort -unique [lmap wire $wires {lindex $wire 5}]]
  set lines {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net getName] in $tree_names || [$net isSpecial]} {
      continue
    }
    foreach shape [wire_shapes $net [list $::horizontal_layer $::vertical_layer]] {
      incr checked
      lassign $shape layer sx0 sy0 sx1 sy1
      foreach wire $wires {
        lassign $wire tree_layer tx0 ty0 tx1 ty1 tree_name
        if {$tree_layer ne $layer} {
          continue
        }
        set x_gap [expr {max($tx0 - $sx1, $sx0 - $tx1)}]
        set y_gap [expr {max($ty0 - $sy1, $sy0 - $ty1)}]
        # A parallel run: the projections overlap along one axis
        if {$x_gap < 0 && $y_gap >= 0} {
          set gap $y_gap
        } elseif {$y_gap < 0 && $x_gap >= 0} {
          set gap $x_gap
        } else {
          continue
        }
        set width [expr {max(min($tx1 - $tx0, $ty1 - $ty0), min($sx1 - $sx0, $sy1 - $sy0))}]
        set spacing [table_spacing $layer $width]
        if {$gap < $spacing} {
          lappend lines [format "%s: %s and %s %d nm apart (table %d nm) at (%.3f, %.3f) um" \
            $layer $tree_name [$net getName] [expr {$gap * 1000 / $dbu}] [expr {$spacing * 1000 / $dbu}] \
            [expr {($sx0 + $sx1) / 2.0 / $dbu}] [expr {($sy0 + $sy1) / 2.0 / $dbu}]]
        }
      }
    }
  }
  puts "tree spacing: $checked wires of other nets on $::horizontal_layer and $::vertical_layer read beside [llength $wires] H-tree wires"
  return $lines
}

# Prints each wire that tree_spacing_violations lists and stops the stage on
# any; the lane-input and last stages run it on their result before writing.
proc check_tree_spacing {where} {
  set lines [tree_spacing_violations]
  foreach line $lines {
    puts "tree spacing: $line"
  }
  if {[llength $lines] > 0} {
    error "tree spacing: $where has [llength $lines] wires beside the H-tree nearer than the table's spacing"
  }
  puts "tree spacing: $where has no wire beside the H-tree nearer than the table's spacing"
}
