# ============================================================================
# insertion.tcl
# Threshold-voltage swaps on the clock leaves over the insertion limit
# ============================================================================

# The delay-cell stage routes every signal net again, and the new wires
# beside the clock leaves move the registers' clock arrivals by about a ps
# through coupling. In top-hold-3 this took the u_power registers on one
# leaf to 595.26 ps at SS against the insertion limit of 595 ps (make
# figures), where top-hold-2 had 594.16 ps.
#
# This stage reads the routed and extracted database of that stage. Each
# register whose late clock arrival at SS lies over INSERTION_LIMIT less
# INSERTION_MARGIN names its leaf driver. That driver takes its SLVT twin,
# which has the same footprint and pins, so no wire changes and the
# extracted wires still hold. The swap is kept only where setup at SS stays
# at or above min(setup_floor, its worst before) and hold at SS and FF at or
# above min(hold_floor, its worst before), with scan_en free so that shift
# paths count too. The stage fails when a register stays over the limit.

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set eco_in    $::env(ECO_IN)
set eco_out   $::env(ECO_OUT)
set corners   {SS FF}

source $flow_dir/lib/stage.tcl

set limit  $::env(INSERTION_LIMIT)
set target [expr {$limit - $::env(INSERTION_MARGIN)}]
set setup_floor 5.0
set hold_floor  1.0

set figures $build_dir/reports/${eco_out}_figures.txt
file delete $figures

read_db $build_dir/$eco_in.odb
read_top_views $corners
read_constraints_routed $build_dir/$eco_in.spef
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

proc worst {kind corner} {
  return [sta::worst_slack -scene $corner $kind]
}

# Name, late clock arrival at SS and leaf driver of every clk flop clock pin
# outside the blocks, as make figures counts them
proc flop_arrivals {} {
  set found {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "insertion: no clock arrival at [get_full_name $pin]"
    }
    lappend found [list [get_full_name $pin] $arrival [net_driver [$iterm getNet]]]
  }
  return $found
}

proc late_registers {arrivals target} {
  return [lmap item $arrivals {expr {[lindex $item 1] > $target ? $item : [continue]}}]
}

set setup_before [worst -max SS]
set hold_before  [dict create SS [worst -min SS] FF [worst -min FF]]
set lines {}
set late [late_registers [flop_arrivals] $target]
puts "insertion: [llength $late] registers over $target ps at SS"

set drivers {}
foreach item $late {
  lassign $item name arrival driver
  if {$driver eq "NULL"} {
    error "insertion: the clock net of $name has no driver"
  }
  dict lappend drivers [$driver getName] [format "%s %.2f ps" $name $arrival]
}

set swapped 0
dict for {driver_name registers} $drivers {
  set inst [$block findInst $driver_name]
  set before [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $before {_ASAP7_75t_SL} twin]} {
    set line "insertion $driver_name $before: no SLVT twin, left ([join $registers {, }])"
    puts $line
    lappend lines $line
    continue
  }
  # The line gives the slacks with the twin in place, which decide the swap.
  $inst swapMaster [[ord::get_db] findMaster $twin]
  set setup_after [worst -max SS]
  set hold_after [dict create SS [worst -min SS] FF [worst -min FF]]
  set kept [expr {$setup_after >= min($setup_floor, $setup_before)}]
  foreach corner $corners {
    if {[dict get $hold_after $corner] < min($hold_floor, [dict get $hold_before $corner])} {
      set kept 0
    }
  }
  if {!$kept} {
    $inst swapMaster [[ord::get_db] findMaster $before]
  } else {
    incr swapped
  }
  set line [format "insertion %s %s -> %s %s: setup SS %.1f, hold SS %.1f, FF %.1f ps (%s)" $driver_name $before \
    $twin [expr {$kept ? "kept" : "undone"}] $setup_after [dict get $hold_after SS] [dict get $hold_after FF] \
    [join $registers ", "]]
  puts $line
  lappend lines $line
}

set arrivals [flop_arrivals]
set still [late_registers $arrivals $limit]
set channel [open $figures a]
foreach line $lines {
  puts $channel $line
}
set line [format "%-8s insertion: %d leaf drivers made SLVT, latest register %.2f ps at SS against %s ps" \
  $eco_out $swapped [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]] $limit]
puts $line
puts $channel $line
close $channel
report_corner_slack $eco_out $corners $figures

if {[llength $still]} {
  foreach item $still {
    puts "insertion: still over $limit ps: [lrange $item 0 1]"
  }
  error "insertion: [llength $still] registers stay over $limit ps"
}
write_db $build_dir/$eco_out.odb
