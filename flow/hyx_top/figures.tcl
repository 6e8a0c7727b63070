# ============================================================================
# figures.tcl
# Tap, lane and register clock arrivals at the top
# ============================================================================

# The lane's own register arrivals from its clk pin at a corner, late and
# with the pin driven by the tree, as its views session reports them:
# earliest, latest and mean. The view's min_ and max_clock_tree_path read
# 250.4 and 315.7 ps at SS on release 1.0 where the registers lay at 278.3
# to 331.4 ps, since the early path is derated and reaches gates and SRAM
# clock pins as well.
proc lane_insertion {corner} {
  set report $::lane_views/reports/6_final_figures.txt
  if {![file exists $report]} {
    error "figures: no lane figures $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pattern [format {final\s+%s\s+clock arrival mean\s+([-0-9.]+),\s+([-0-9.]+) to\s+([-0-9.]+) ps} $corner]
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] == 0} {
    error "figures: no $corner register arrivals in $report"
  }
  lassign [lrange $found end-3 end] match mean low high
  return [list $low $high $mean]
}

# The lane's register arrivals from its clk pin at a corner behind the
# SDC's driving cell on that pin, as its views session reports them after
# writing the view, and as make figures measures the lane: earliest and
# latest. The tap buffer's slew reaches the lane's first clock cells, and
# the ideal edge of the view read 18.7 ps early on the release 1.1 lane.
proc lane_driven_insertion {corner} {
  set report $::lane_views/reports/6_final_figures.txt
  if {![file exists $report]} {
    error "figures: no lane figures $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pattern [format {driven\s+%s\s+clock arrival mean\s+([-0-9.]+),\s+([-0-9.]+) to\s+([-0-9.]+) ps} $corner]
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] == 0} {
    error "figures: no driven $corner register arrivals in $report"
  }
  lassign [lrange $found end-3 end] match mean low high
  return [list $low $high]
}

# Late rising arrivals at the lane taps, and the lane's own register
# arrivals: earliest, latest and mean tap, then earliest, latest and mean
# register behind its tap, then earliest and latest register behind its
# tap with the pin driven.
proc lane_arrivals {corner} {
  set taps {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == hyx_lane" *] -filter "name == clk"] {
    lappend taps [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] \
    [expr {[tcl::mathop::+ {*}$taps] / double([llength $taps])}] {*}[lane_insertion $corner] \
    {*}[lane_driven_insertion $corner]]
}

# Late rising arrivals at the lane taps and at the top's own register clock
# pins of the tree clock, with its SRAM clock pins on a line of their own,
# since their leaves lead the registers. Returns the lanes' mean less the
# registers' mean. The session must hold one corner alone.
proc report_tree_arrivals {stage corner report} {
  lassign [lane_arrivals $corner] tap_low tap_high tap_mean insertion_low insertion_high insertion
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $::tree_clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "hyx_lane"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  set lane_mean [expr {$tap_mean + $insertion}]
  set low  [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set lines [list \
    [format "%-8s %-3s taps %6.1f to %6.1f ps, spread %5.1f ps; lane registers %6.1f to %6.1f ps, lane mean %6.1f ps" \
      $stage $corner $tap_low $tap_high [expr {$tap_high - $tap_low}] $insertion_low $insertion_high $lane_mean] \
    [format "%-8s %-3s top registers mean %6.1f, %6.1f to %6.1f ps over %d pins, %+6.1f ps from the lanes" \
      $stage $corner $mean $low $high [llength $registers] [expr {$mean - $lane_mean}]]]
  if {[llength $macros] > 0} {
    lappend lines [format "%-8s %-3s SRAM clock pins %6.1f to %6.1f ps, %+6.1f ps from the registers' mean" \
      $stage $corner [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
      [expr {[tcl::mathop::+ {*}$macros] / double([llength $macros]) - $mean}]]
  }
  foreach clock [all_clocks] {
    if {[get_name $clock] eq $::tree_clock} {
      continue
    }
    set arrivals {}
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] > 0} {
      lappend lines [format "%-8s %-3s %s registers mean %6.1f, %6.1f to %6.1f ps over %d pins" \
        $stage $corner [get_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
  }
  set channel [open $report a]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
  return [expr {$lane_mean - $mean}]
}

# Worst hold slack of the paths that launch and capture on different
# branches of the tree: lane to lane links, lane sequence outputs into the
# top, and top registers into the lanes' segment and ready inputs.
proc report_link_hold {stage corners report} {
  set lanes [get_cells -filter "ref_name == hyx_lane" *]
  set groups [list \
    "lane links"      [list -to      [get_pins -of_objects $lanes -filter "name =~ link_in*"]] \
    "lane sequences"  [list -through [get_pins -of_objects $lanes -filter "name =~ seq_valid || name =~ seq_data*"]] \
    "top into lanes"  [list -to      [get_pins -of_objects $lanes -filter "name =~ seg_* || name == seq_ready"]]]
  set channel [open $report a]
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -scenes $corner]
    }
    foreach {name selection} $groups {
      set paths [find_timing_paths -path_delay min {*}$selection {*}$options -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      set line [format "%-8s %-3s hold WNS %7s ps on %s" $stage $corner $slack $name]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}
