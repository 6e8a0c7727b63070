# ============================================================================
# checks.tcl
# Constraint, macro and supply checks that stop the flow
# ============================================================================

# Reads an SDC and stops on any object that matches nothing, which OpenSTA
# reports only as a warning.
proc read_constraints {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  puts -nonewline $messages
  set misses [regexp -all -line {(not found|no valid objects)} $messages]
  if {$misses > 0} {
    error "constraints: $misses SDC references in $sdc match nothing"
  }
}

# Stops on unconstrained endpoints, unclocked registers, loops and the other
# items of check_setup.
proc check_constraints {report} {
  tee -variable messages -quiet {check_setup -verbose}
  set channel [open $report w]
  puts $channel $messages
  close $channel
  set findings [string trim $messages]
  if {$findings ne ""} {
    puts $findings
    error "constraints: check_setup reports problems, see $report"
  }
}

# Every macro is fixed, inside the core, on the manufacturing grid and clear
# of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid < 1} {
    set grid 1
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] &&
          [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        lappend faults "[$a getName] overlaps [$b getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macros: $fault"
  }
  if {[llength $faults] > 0} {
    error "macros: [llength $faults] illegal macro placements"
  }
  puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance is on a supply net, and each supply net
# forms one connected grid that reaches its pins. Before legalization only
# fixed instances can touch the rails, so mode floorplan leaves the rest out.
proc check_supplies {nets {mode placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supplies: $open unconnected supply pins"
  }
  foreach net $nets {
    set options {}
    if {$mode eq "floorplan"} {
      set options -floorplanning
    }
    if {[catch {check_power_grid -net $net {*}$options} result]} {
      error "supplies: $net fails check_power_grid: $result"
    }
  }
  puts "supplies: [join $nets {, }] connected"
}
