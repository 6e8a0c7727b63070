# ============================================================================
# routed.tcl
# Routed database extraction, reading, figures, legalization and rerouting
# ============================================================================

# Extracts the wires of the database loaded and writes them to spef where
# one is named. The extractor rewrites every wire that it reads and drops
# the router's patches, so a stage extracts in a session of its own that
# writes no database. The platform gives M8 and M9 no resistance, so the
# top's values are set for them.
proc extract_routed {spef} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  if {$spef ne ""} {
    write_spef $spef
  }
}

# ASAP7 has one extraction rule set, so every corner loaded reads the same
# SPEF. The SDC picks its reference registers from the arrivals, which need
# the wires, so the SPEF is read before the SDC and again after it. A session
# with one corner loaded takes the SPEF without a corner name (STA-0107).
proc read_spef_corners {spef} {
  if {[llength $::corners] == 1} {
    read_spef $spef
    return
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc read_constraints_routed {spef} {
  read_spef_corners $spef
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  read_spef_corners $spef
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

# Writes, for each corner, the endpoints that miss hold, those inside the
# ECO's hold margin, and the pins over their slew or capacitance limit.
proc report_violations {stage margin report} {
  set channel [open $report a]
  foreach corner $::corners {
    set counts {}
    foreach slack [list 0 $margin] {
      lappend counts [llength [find_timing_paths -path_delay min -slack_max $slack \
        -group_path_count 1000000 -endpoint_path_count 1 -scenes $corner]]
    }
    foreach check {-max_slew -max_capacitance} {
      tee -variable text -quiet [list report_check_types $check -violators -scenes $corner]
      lappend counts [regexp -all -line {\(VIOLATED\)$} $text]
    }
    set line [format "%-8s %-3s hold misses %4d, under %g ps %5d   slew over %3d   capacitance over %3d" \
      $stage $corner [lindex $counts 0] $margin [lindex $counts 1] [lindex $counts 2] [lindex $counts 3]]
    puts $line
    puts $channel $line
  }
  close $channel
}

# Removes the wires of every signal net, so that all are routed again on
# their guides. Routing the touched nets alone after a repair stopped on
# pins far from any change (DRT-1231, lane ECO and lane-hold-1). Returns
# the number of nets.
proc remove_signal_wires {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}
