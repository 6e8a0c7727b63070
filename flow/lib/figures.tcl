# ============================================================================
# figures.tcl
# Slack, clock and area figures after each stage
# ============================================================================

# Writes setup and hold WNS and TNS for each loaded corner, one line each,
# and prints them.
proc report_corner_slack {stage corners report} {
  set channel [open $report a]
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -scene $corner]
    }
    set line [format "%-8s %-3s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f ps" $stage $corner \
      [sta::worst_slack {*}$options -max] [sta::total_negative_slack {*}$options -max] \
      [sta::worst_slack {*}$options -min] [sta::total_negative_slack {*}$options -min]]
    puts $line
    puts $channel $line
  }
  close $channel
}

# Writes the mean, earliest and latest late clock arrival over all register
# clock pins, and the same over the SRAM clock pins, whose leaves lead the
# registers. The session must hold one corner alone.
proc report_register_arrivals {stage corner report} {
  set total 0.0
  set count 0
  set earliest ""
  set latest ""
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros $arrival
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  set lines [list [format "%-8s %-3s clock arrival mean %6.1f, %6.1f to %6.1f ps, leaf spread %5.1f ps over %d pins" \
    $stage $corner [expr {$total / $count}] $earliest $latest [expr {$latest - $earliest}] $count]]
  if {[llength $macros] > 0} {
    lappend lines [format "%-8s %-3s SRAM clock pins %6.1f to %6.1f ps over %d pins" \
      $stage $corner [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] [llength $macros]]
  }
  set channel [open $report a]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}

# Hold buffers: the resizer names its buffers and delay cells hold<N>, with
# the module path in front inside a module, and the delay-cell stage
# (hold.tcl) names its cells hold_fix_<N>. The top's register file has
# registers of its own named hold_*, which a plain prefix would count.
proc is_hold_buffer {inst} {
  return [expr {[regexp {(^|/)(hold|hold_fix_)\d+$} [$inst getName]] &&
                [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

# Writes the cell count and area of hold buffers against all standard cell
# area, with the limit where one is given, and returns the share.
proc report_hold_share {stage report {limit ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_buffer $inst]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  set line [format "%-8s hold buffers %d, %.1f um2 of %.1f um2 cell area (%.2f%%%s)" \
    $stage $hold_count $hold_area $cell_area $share [expr {$limit eq "" ? "" : [format ", limit %.1f%%" $limit]}]]
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
  return $share
}
