# ============================================================================
# scan.tcl
# Scan flop swap, clock gate test enable and chain stitching
# ============================================================================

# Replaces every DFFHQNx<n> by the SDFHx<n> of the same threshold voltage,
# under the same name and on the same nets, and ties its scan enable to the
# scan_en port. The two masters differ in pin count, so swapMaster refuses.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# Moves the test enable of every clock gate that synthesis tied low onto the
# scan_en port, so that shift clocks every register.
proc connect_gate_enables {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
      continue
    }
    if {$net ne "NULL"} {
      set driver_tie 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set driver_tie 1
        }
      }
      if {!$driver_tie} {
        error "scan: [$inst getName]/SE is driven by logic, not a tie"
      }
      $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr moved
  }
  puts "scan: $moved clock gate test enables moved to scan_en"
}

# Removes clock gates whose enable synthesis reduced to a tie-high and moves
# their registers onto the ungated clock. OpenSTA passes no edge through an
# ICG with ENA held at 1, so those registers would otherwise go untimed.
proc remove_constant_gates {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [[$inst findITerm ENA] getNet]
    set tied 0
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$gated getITerms] {
      $iterm disconnect
      $iterm connect $clock
    }
    odb::dbNet_destroy $gated
    if {[llength [$enable getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$enable getITerms] 0] getInst]
      odb::dbNet_destroy $enable
    }
    incr removed
  }
  puts "scan: $removed clock gates with a constant enable removed"
}

# Orders one group as a serpentine over strips of the given height.
proc serpentine {flops strip} {
  set ordered {}
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {int(floor([lindex $flop 2] / $strip))}] $flop
  }
  set forward 1
  foreach key [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 1 [dict get $strips $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Clock group of a flop before the tree is built: the gate or port that
# drives its clock net
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc pin_centre {block name} {
  set dbu [$block getDbUnitsPerMicron]
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {flop point} {
  return [expr {hypot([lindex $flop 1] - [lindex $point 0], [lindex $flop 2] - [lindex $point 1])}]
}

# Orders a list of {inst x y group} by clock group, so that a chain passes
# from one group to another as seldom as its length allows. Each hold
# check between consecutive flops of different groups sees the difference
# of their means, which the tree only bounds by the leaf spread. Groups
# follow a serpentine over their centres, and each group's flops a
# serpentine of rows, started at the end nearer the previous flop.
proc order_by_group {flops} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [lindex $flop 3] $flop
  }
  set centres {}
  foreach group [dict keys $members] {
    set group_flops [dict get $members $group]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $group_flops {lindex $flop 1}]] / [llength $group_flops]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $group_flops {lindex $flop 2}]] / [llength $group_flops]}]
    lappend centres [list $group $x $y]
  }
  set ys [lmap centre $centres {lindex $centre 2}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
  set strip [expr {$height / max(1, round(sqrt([llength $centres] / 2.0)))}]

  set ordered {}
  foreach centre [serpentine $centres $strip] {
    set group_order [serpentine [dict get $members [lindex $centre 0]] 2.16]
    if {[llength $ordered] > 0} {
      set last [lrange [lindex $ordered end] 1 2]
      if {[distance [lindex $group_order end] $last] < [distance [lindex $group_order 0] $last]} {
        set group_order [lreverse $group_order]
      }
    }
    lappend ordered {*}$group_order
  }
  return $ordered
}

# Stitches the scan flops of each clock domain into chains, ordered by clock
# group and cut into chains of about equal length. Each chain ends at the
# flop nearest its scan_out pin, so that the port path holds no long wire,
# and starts at whichever end of its cut lies nearer its scan_in pin.
# domains is a list of clock name and {first last} scan port index pairs.
# The chains are written to report, one line per chain.
proc stitch_scan_chains {domains limit report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report w]
  set total 0

  foreach {clock range} $domains {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [clock_group $inst]]
    }
    # Over-long chains are still stitched, so that shift can be simulated,
    # and check_floorplan fails them.
    if {[llength $flops] > $count * $limit} {
      puts "scan: [llength $flops] $clock flops need more than $count chains of $limit"
    }

    # Chain ends beside the scan_out pins. A synchronizer's first stage must
    # not end a chain, since its output would then reach a port while it
    # may be metastable. hyx_sync names that register stage1.
    set ends {}
    for {set index $first} {$index <= $last} {incr index} {
      set pin [pin_centre $block "scan_out\[$index\]"]
      set nearest ""
      foreach flop $flops {
        if {[regexp {/stage1\$} [[lindex $flop 0] getName]]} {
          continue
        }
        set gap [distance $flop $pin]
        if {$nearest eq "" || $gap < $nearest_gap} {
          set nearest $flop
          set nearest_gap $gap
        }
      }
      lappend ends $nearest
      set flops [lsearch -all -inline -not -exact $flops $nearest]
    }

    set ordered [order_by_group $flops]
    set size [expr {double([llength $ordered]) / $count}]
    set crossings 0
    for {set index $first} {$index <= $last} {incr index} {
      set cut_first [expr {round(($index - $first) * $size)}]
      set cut_last [expr {round(($index - $first + 1) * $size) - 1}]
      set cut [lrange $ordered $cut_first $cut_last]
      set scan_in [pin_centre $block "scan_in\[$index\]"]
      if {[distance [lindex $cut end] $scan_in] < [distance [lindex $cut 0] $scan_in]} {
        set cut [lreverse $cut]
      }
      lappend cut [lindex $ends [expr {$index - $first}]]
      for {set link 1} {$link < [llength $cut]} {incr link} {
        if {[lindex $cut $link 3] ne [lindex $cut [expr {$link - 1}] 3]} {
          incr crossings
        }
      }
      set chain [lmap flop $cut {lindex $flop 0}]

      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
      }
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }

      # The RTL ties each scan output low through a buffer, which now takes
      # the chain's last output instead.
      set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
      set port_buffer {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set port_buffer [$iterm getInst]
        }
      }
      if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        error "scan: scan_out\[$index\] is not driven by a tie buffer"
      }
      set buffer_input [$port_buffer findITerm A]
      $buffer_input disconnect
      $buffer_input connect $previous

      puts $channel "$index $clock [llength $chain] [lmap inst $chain {$inst getName}]"
      incr total [llength $chain]
    }
    puts "scan: $clock chains $first to $last cross between clock groups $crossings times"
  }
  close $channel
  puts "scan: $total flops stitched"
}
