# ============================================================================
# routed.tcl
# Routed database reading and ECO legalization
# ============================================================================

# ASAP7 has one extraction rule set, so both corners read the same SPEF. The
# SDC picks its reference registers from the arrivals, which need the wires,
# so the SPEF is read before the SDC and again after it.
proc read_constraints_routed {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# Master and place of every instance, to find the cells that a repair adds,
# moves or resizes
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [cell_place $inst]
  }
  return $places
}

# Legalizes the cells added, moved or resized since places were taken, with
# every other placed cell held where it stands.
proc legalize_changed {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [cell_place $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
