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

# Writes the earliest and latest clock arrival over all register clock
# pins, macros included, for each corner.
proc report_clock_spread {stage corners report} {
  set channel [open $report a]
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -scenes $corner]
    }
    set text [sta::capture_report_clock_latency {*}$options]
    regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text -> early late
    set line [format "%-8s %-3s clock insertion %6.1f to %6.1f ps, leaf spread %5.1f ps" \
      $stage $corner $early $late [expr {$late - $early}]]
    puts $line
    puts $channel $line
  }
  close $channel
}

proc sta::capture_report_clock_latency {args} {
  set file [file join [pwd] [format ".latency_%d.txt" [pid]]]
  report_clock_latency {*}$args -digits 1 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

# Writes the cell count and area of hold buffers, found by the resizer's
# instance prefix, against all standard cell area.
proc report_hold_share {stage prefix report} {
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
    if {[string match $prefix* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set line [format "%-8s hold buffers %d, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
    $stage $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
  return [expr {100.0 * $hold_area / $cell_area}]
}
