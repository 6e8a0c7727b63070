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

# Splits a list of {inst x y} into count groups of about equal size by
# cutting the longer side of their bounding box at the matching quantile.
proc split_by_location {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $flops]
  set first_count [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first_count) / $count)}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_by_location [lrange $sorted $cut end] [expr {$count - $first_count}]]]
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

# Stitches the scan flops of each clock domain into chains by location.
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
      lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    # Over-long chains are still stitched, so that shift can be simulated,
    # and check_floorplan fails them.
    if {[llength $flops] > $count * $limit} {
      puts "scan: [llength $flops] $clock flops need more than $count chains of $limit"
    }

    set index $first
    foreach group [split_by_location $flops $count] {
      set ordered [serpentine $group 2.16]

      # Each chain starts at whichever end lies nearer its scan_in pin.
      set pins [[$block findBTerm "scan_in\[$index\]"] getBPins]
      if {[llength $pins] > 0} {
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lassign [lindex $ordered 0] inst head_x head_y
        lassign [lindex $ordered end] inst tail_x tail_y
        if {hypot($tail_x - $pin_x, $tail_y - $pin_y) < hypot($head_x - $pin_x, $head_y - $pin_y)} {
          set ordered [lreverse $ordered]
        }
      }
      set chain [lmap flop $ordered {lindex $flop 0}]

      # A synchronizer's first stage must not end a chain, since its output
      # would then reach a port while it may be metastable. hyx_sync names
      # that register stage1.
      if {[regexp {/stage1\$} [[lindex $chain end] getName]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      }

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
      incr index
    }
  }
  close $channel
  puts "scan: $total flops stitched"
}
