# ============================================================================
# report.tcl
# Timing and utilization summaries
# ============================================================================

# Writes WNS, TNS and the worst paths with their logic depth.
proc report_stage_timing {stage report path_count} {
  set channel [open $report w]
  set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]

  # Path objects last only until the next search, so this one comes last.
  set paths [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack]
  set wns [get_property [lindex $paths 0] slack]
  puts $channel [format "%s setup WNS %.1f ps TNS %.1f ps, %d failing endpoints" $stage $wns $tns $failing]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $stage $wns $tns $failing]

  puts $channel [format "\n%-8s %-6s %-60s %s" slack levels startpoint endpoint]
  foreach path $paths {
    set instances {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell ni $instances} {
        lappend instances $cell
      }
    }
    puts $channel [format "%-8.1f %-6d %-60s %s" [get_property $path slack] \
      [expr {[llength $instances] - 1}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $channel

  report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $report
}

# Writes the share of cells per threshold voltage flavour.
proc report_vt_share {report} {
  set counts [dict create L 0 SL 0 other 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
    incr total
  }
  set channel [open $report w]
  dict for {vt count} $counts {
    puts $channel [format "%-6s %7d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $channel
  puts [format "cells: %d, SLVT share %.1f%%" $total [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
}
