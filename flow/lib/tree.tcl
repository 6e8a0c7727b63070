# ============================================================================
# tree.tcl
# Clock tree edits of both levels: buffers, SRAM clock pins, register
# groups, arrivals and delay pads
# ============================================================================

# A level sets tree_clock, tree_masters (the tree builder's buffers and the
# SRAM leaf buffer), pad_cells and block before it uses these procedures,
# and macro_leaf_buffer and macro_halo for the SRAM clock pins.

# Moves the loads and ports of a buffer onto its input net and removes it.
proc bypass_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $buffer} {
      $load connect $input_net
    }
  }
  foreach bterm [$output_net getBTerms] {
    $bterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Removes a buffer whose loads or input net are held against the repairs,
# and holds them again.
proc bypass_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set loads [lmap load [[[$pad findITerm Y] getNet] getITerms] {
    expr {[$load isInputSignal] ? [$load getInst] : [continue]}
  }]
  set held [lmap inst $loads {$inst isDoNotTouch}]
  set net_held [$input_net isDoNotTouch]
  foreach inst $loads {
    $inst setDoNotTouch 0
  }
  $input_net setDoNotTouch 0
  bypass_buffer $pad
  foreach inst $loads fixed $held {
    $inst setDoNotTouch $fixed
  }
  $input_net setDoNotTouch $net_held
}

# The output pin of a net's driver, or NULL
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  set pin [driver_pin $net]
  return [expr {$pin eq "NULL" ? "NULL" : [$pin getInst]}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_macro_leaf {inst} {
  return [string match clkbuf_macro_* [$inst getName]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]]
}

# Delay pads: the project's own and the tree builder's delay buffers
proc is_pad {inst} {
  set name [$inst getName]
  return [expr {[string match htree_pad_* $name] || [string match tree_pad_* $name] ||
                [string match delaybuf_* $name]}]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own with its
# own insertion. Their clock pins are taken off the register clock nets
# before the tree is built: returns each pin with its net.
proc detach_macro_clocks {macros} {
  set clock_nets {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set clock_nets $net 1
    }
  }
  set macro_clocks {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets $net]} {
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  puts "macro clock pins off the tree: [llength $macro_clocks]"
  return $macro_clocks
}

# Each SRAM clock pin gets a leaf buffer of its own (macro_leaf_buffer),
# beside the macro's near edge, driven from the same net as the register
# leaf buffer nearest to the pin, so that it arrives with the registers. A
# pin hung straight on a register leaf net loads it with 25 fF and arrived
# about 100 ps after the registers on that leaf (lane). Leaves among the
# tree masters given are searched from the pin's old net down. With
# skip_gate_leaves, leaves that feed clock gates are passed over, since an
# SRAM hung there arrived 140 ps ahead of the registers (top).
proc attach_macro_clocks {macro_clocks tree_masters skip_gate_leaves} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro_leaf [[ord::get_db] findMaster $::macro_leaf_buffer]
  set index 0
  foreach entry $macro_clocks {
    lassign $entry iterm root_net
    set leaf_buffers {}
    set frontier [list $root_net]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isOutputSignal] || [[$load_inst getMaster] getName] ni $tree_masters} {
          continue
        }
        set output_net [[$load_inst findITerm Y] getNet]
        if {$output_net eq "NULL"} {
          continue
        }
        set drives_buffer 0
        set drives_gate 0
        foreach sink [$output_net getITerms] {
          if {![$sink isOutputSignal]} {
            set sink_master [[[$sink getInst] getMaster] getName]
            if {$sink_master in $tree_masters} {
              set drives_buffer 1
            } elseif {[string match ICG* $sink_master]} {
              set drives_gate 1
            }
          }
        }
        if {$drives_buffer} {
          lappend frontier $output_net
        } elseif {!($drives_gate && $skip_gate_leaves)} {
          lappend leaf_buffers $load_inst
        }
      }
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $buffer
        set nearest_distance $distance
      }
    }
    set parent_net [[$nearest findITerm A] getNet]

    set macro_box [[$iterm getInst] getBBox]
    set halo [expr {round(($::macro_halo + 1.0) * $dbu)}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set buffer_x [expr {[$macro_box xMin] - $halo - [$macro_leaf getWidth]}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + $halo}]
    }
    set name [format "clkbuf_macro_%d" $index]
    set buffer [odb::dbInst_create $block $macro_leaf $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    $buffer setLocation $buffer_x [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr index
    puts [format "%s/%s on %s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      $name [$parent_net getName]]
  }
}

# ----------------------------------------------------------------------------
# Clock leaves over the clock slew limit
# ----------------------------------------------------------------------------

# Each clock net with a register sink over limit ps of slew at the slowest
# corner loaded has its sinks beyond half its reach from the driver moved
# behind a new buffer of the given master at their centre. Returns the
# number of nets split.
proc split_clock_leaves {limit master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split_count 0
  set split_nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $limit} {
      set sta_net [get_nets -of_objects $pin]
      dict set split_nets [get_full_name $sta_net] $sta_net
    }
  }
  dict for {name sta_net} $split_nets {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set driver [driver_pin $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set reach 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $reach / 2.0} {
        lappend far $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
    set buffer_name [format "clkbuf_split_%d" $split_count]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins $far \
      -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr split_count
    puts [format "clock net %s: %d sinks beyond %.1f um moved behind %s" $name [llength $far] \
      [expr {$reach / 2.0 / $dbu}] $buffer_name]
  }
  foreach net [$block getNets] {
    if {[string match clkbuf_split_*_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  return $split_count
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A group is the registers that one gate, a root buffer or an SRAM leaf
# buffer reaches without another gate or SRAM leaf between. Its loads are
# the pins on the driver's output net that lead to no other gate. An SRAM
# leaf within a group moves with it.
proc group_loads {driver} {
  set loads {}
  foreach load [[[clock_output $driver] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set reaches_other 0
    set frontier [list [$load getInst]]
    while {[llength $frontier] > 0} {
      set inst [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[is_gate $inst]} {
        set reaches_other 1
        break
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach sink [[$output getNet] getITerms] {
          if {[$sink isInputSignal]} {
            lappend frontier [$sink getInst]
          }
        }
      }
    }
    if {!$reaches_other} {
      lappend loads $load
    }
  }
  return $loads
}

# A leaf buffer drives register clock pins and no tree buffer that does. A
# buffer that drives a register beside leaf buffers is a branch: on the
# first release 1.1 top, clkbuf_3_7_0_core_clk_regs drove one block buffer
# register beside nine leaves, and taken for a leaf it kept their 161
# registers out of the balance, 60 to 90 ps before the other groups.
proc is_leaf_buffer {inst} {
  if {![drives_registers $inst]} {
    return 0
  }
  foreach sink [[[clock_output $inst] getNet] getITerms] {
    set load [$sink getInst]
    if {[$sink isInputSignal] && [[$load getMaster] getName] in $::tree_masters && ![is_macro_leaf $load] &&
        [[clock_output $load] getNet] ne "NULL" && [drives_registers $load]} {
      return 0
    }
  }
  return 1
}

# Branch buffers below a root whose loads are all leaf buffers, without a
# gate between. The tree builder's dummy loads, which drive nothing, are
# passed over.
proc branch_buffers {root} {
  set branches {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [[clock_output $inst] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap sink [$net getITerms] {
      expr {[$sink isInputSignal] ? [$sink getInst] : [continue]}
    }]
    set buffers [lmap load $loads {
      expr {[[$load getMaster] getName] in $::tree_masters && ![is_macro_leaf $load] &&
            [[clock_output $load] getNet] ne "NULL" ? $load : [continue]}
    }]
    set leaves [lmap buffer $buffers {expr {[is_leaf_buffer $buffer] ? $buffer : [continue]}}]
    if {$inst ne $root && [llength $buffers] > 0 && [llength $leaves] == [llength $buffers]} {
      lappend branches $inst
    } else {
      lappend frontier {*}[lmap buffer $buffers {expr {$buffer in $leaves ? [continue] : $buffer}}]
    }
  }
  return $branches
}

proc drives_registers {inst} {
  set net [[clock_output $inst] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

set branch_drivers {}

# Groups of more than limit registers are split at their branch buffers:
# returns the groups with the branches among them, and the drivers of the
# split groups, which stay in the list but are left out of the balance.
proc split_groups {roots limit} {
  set groups [register_groups $roots]
  set split {}
  foreach group $groups figure [group_figures $groups] {
    if {$figure ne "" && [lindex $figure 3] > $limit} {
      lappend split [lindex $group 0]
    }
  }
  set ::branch_drivers [concat {*}[lmap driver $split {branch_buffers $driver}]]
  return [list [register_groups [concat $roots $::branch_drivers]] $split]
}

# Groups of the given roots, of every gate and of every SRAM leaf buffer
proc register_groups {roots} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {$inst in $roots || [is_gate $inst] || [is_macro_leaf $inst]} {
      set loads [group_loads $inst]
      if {[llength $loads] > 0} {
        lappend groups [list $inst $loads]
      }
    }
  }
  return $groups
}

# Late arrivals at the register and SRAM clock pins of the tree clock, by
# database pin.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock $::tree_clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals [sta::sta_to_db_pin $pin] $arrival
    }
  }
  return $arrivals
}

# Late arrivals at the register and SRAM clock pins behind loads
proc group_arrivals {loads registers} {
  set arrivals {}
  set frontier $loads
  while {[llength $frontier] > 0} {
    set iterm [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [[$inst getMaster] getName] in $::tree_masters && ![is_macro_leaf $inst]} {
      if {[$output getNet] ne "NULL"} {
        foreach sink [[$output getNet] getITerms] {
          if {[$sink isInputSignal]} {
            lappend frontier $sink
          }
        }
      }
    } elseif {[dict exists $registers $iterm]} {
      lappend arrivals [dict get $registers $iterm]
    }
  }
  return $arrivals
}

# Mean, earliest and latest arrival of each group, and its register count
proc group_figures {groups} {
  set figures {}
  set registers [register_arrivals]
  foreach group $groups {
    set driver [lindex $group 0]
    set arrivals [group_arrivals [group_loads $driver] $registers]
    if {[llength $arrivals] == 0} {
      lappend figures {}
      continue
    }
    lappend figures [list [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  return $figures
}

# Writes each group's arrivals, earliest mean first.
proc report_groups {stage groups report} {
  set lines {}
  foreach group $groups figure [group_figures $groups] {
    if {$figure eq ""} {
      continue
    }
    lassign $figure mean earliest latest count
    lappend lines [list $mean [format "%-8s group %-34s %4d pins, mean %6.1f, %6.1f to %6.1f ps" \
      $stage [[lindex $group 0] getName] $count $mean $earliest $latest]]
  }
  set channel [open $report a]
  foreach line [lsort -real -index 0 $lines] {
    puts $channel [lindex $line 1]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Delay pads
# ----------------------------------------------------------------------------

# Puts count pads of one master in front of loads, which share one net.
# Pads are numbered on from pad_count, under pad_prefix.
set pad_count  0
set pad_prefix tree_pad
proc pad_loads {loads count near {master_name ""}} {
  if {$master_name eq ""} {
    set master_name $::pad_buffer
  }
  set master [[ord::get_db] findMaster $master_name]
  lassign [$near getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set input_net [[lindex $loads 0] getNet]
    set pad [odb::dbInst_create $::block $master ${::pad_prefix}_$::pad_count]
    set pad_net [odb::dbNet_create $::block ${::pad_prefix}_${::pad_count}_net]
    $pad_net setSigType CLOCK
    set held [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    foreach load $loads {
      set inst [$load getInst]
      set fixed [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $load disconnect
      $load connect $pad_net
      $inst setDoNotTouch $fixed
    }
    [$pad findITerm A] connect $input_net
    $input_net setDoNotTouch $held
    [$pad findITerm Y] connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set loads [list [$pad findITerm A]]
    incr ::pad_count
  }
}

proc pad_nominal {pad} {
  return [dict get $::pad_cells [[$pad getMaster] getName]]
}

# The master from pad_cells whose delay comes nearest distance without
# passing it by more than tolerance, with that delay; empty where none fits
proc pad_choice {distance tolerance} {
  set choice {}
  foreach {master delay} $::pad_cells {
    if {$delay <= $distance + $tolerance && ($choice eq "" || $delay > [lindex $choice 1])} {
      set choice [list $master $delay]
    }
  }
  return $choice
}

# Of the given pads, the one whose swap for a faster master from pad_cells,
# or whose removal (an empty master), gains most without passing excess by
# more than tolerance: the pad, the master and the gain; empty where none
# fits
proc pad_cut {pads excess tolerance} {
  set choice {}
  foreach pad $pads {
    set now [pad_nominal $pad]
    foreach {master delay} [concat $::pad_cells [list "" 0.0]] {
      set gain [expr {$now - $delay}]
      if {$gain > 0 && $gain <= $excess + $tolerance && ($choice eq "" || $gain > [lindex $choice 2])} {
        set choice [list $pad $master $gain]
      }
    }
  }
  return $choice
}

# Delay pads in a chain straight in front of a group's loads, which can be
# taken out without moving any other group
proc group_pads {loads} {
  set pads {}
  if {[llength $loads] != 1} {
    return $pads
  }
  set inst [[lindex $loads 0] getInst]
  while {[is_pad $inst]} {
    lappend pads $inst
    set sinks [lmap sink [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$sink isInputSignal] ? $sink : [continue]}
    }]
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
  }
  return $pads
}

# Delay pads in a chain in front of an instance's clock input
proc input_pads {inst} {
  set pads {}
  set driver [net_driver [[clock_input $inst] getNet]]
  while {$driver ne "NULL" && [is_pad $driver]} {
    lappend pads $driver
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $pads
}

# Moves a gate's or SRAM leaf buffer's clock input one tree level up, onto
# the input net of the tree buffer that drives it. Returns 0 where the
# driver is no plain tree buffer, or drives other loads through a gate.
proc hoist_input {inst} {
  set input [clock_input $inst]
  set driver [net_driver [$input getNet]]
  if {$driver eq "NULL" || [is_gate $driver] || [is_pad $driver] ||
      [[$driver getMaster] getName] ni $::tree_masters} {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  if {$upper eq "NULL"} {
    return 0
  }
  set others [lmap sink [[$input getNet] getITerms] {
    expr {[$sink isInputSignal] && $sink ne $input ? $sink : [continue]}
  }]
  if {[llength $others] == 0} {
    bypass_buffer $driver
  } else {
    $input disconnect
    $input connect $upper
  }
  return 1
}

# ----------------------------------------------------------------------------
# Fine balance
# ----------------------------------------------------------------------------

# Groups behind a gate or a branch buffer without pads of their own can
# only move later, so the latest of them, less half the smallest pad, sets
# the target. Groups listed in fixed are passed over.
proc balance_target {groups {fixed {}}} {
  set smallest [tcl::mathfunc::min {*}[lmap {master delay} $::pad_cells {set delay}]]
  set target ""
  foreach group $groups figure [group_figures $groups] {
    set driver [lindex $group 0]
    if {$figure ne "" && $driver ni $fixed && ![is_macro_leaf $driver] &&
        [llength [group_pads [group_loads $driver]]] == 0} {
      set mean [lindex $figure 0]
      set target [expr {$target eq "" ? $mean : max($target, $mean)}]
    }
  }
  return [expr {$target - $smallest / 2.0}]
}

# Target of a group's mean arrival: an SRAM leaf's is macro_lead ps earlier
proc group_target {driver target} {
  return [expr {[is_macro_leaf $driver] ? $target - $::macro_lead : $target}]
}

# Brings each group's mean arrival to target within half the smallest pad.
# A late group loses its own pads or has one of them swapped for a faster
# pad, and an SRAM leaf's input is hoisted a level. A gate is never hoisted: its clock pin is a light load high in the
# tree, and hoisting gates loaded the upper nets until every group moved
# later (lane-cts-4 trial). An early group gets the pad from
# pad_cells, a list of master and nominal delay at the corner loaded, that
# comes nearest its distance without passing it by more than the
# tolerance. Each pass re-times the tree. Groups listed in fixed are left
# as they are.
proc balance_groups {stage groups target report {fixed {}}} {
  set smallest [tcl::mathfunc::min {*}[lmap {master delay} $::pad_cells {set delay}]]
  set tolerance [expr {$smallest / 2.0}]
  set added 0
  set removed 0
  set resized 0
  set hoisted 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set changes 0
    foreach group $groups figure [group_figures $groups] {
      set driver [lindex $group 0]
      if {$figure eq "" || $driver in $fixed} {
        continue
      }
      set loads [group_loads $driver]
      set distance [expr {[group_target $driver $target] - [lindex $figure 0]}]
      if {$distance < -$tolerance} {
        set before [expr {[is_macro_leaf $driver] || $driver in $::branch_drivers}]
        set pads [expr {$before ? [input_pads $driver] : [group_pads $loads]}]
        set choice [pad_cut $pads [expr {-$distance}] $tolerance]
        if {$choice ne ""} {
          lassign $choice pad master
          if {$master eq ""} {
            bypass_buffer $pad
            incr removed
          } else {
            $pad swapMaster [[ord::get_db] findMaster $master]
            incr resized
          }
          incr changes
        } elseif {[is_macro_leaf $driver] && [hoist_input $driver]} {
          incr hoisted
          incr changes
        }
      } elseif {$distance > $tolerance} {
        set choice [lindex [pad_choice $distance $tolerance] 0]
        if {$choice ne ""} {
          # An SRAM clock pin loads a pad with about 25 fF, and a branch
          # buffer's net spans its leaves, so their pads go in front of the
          # driver instead.
          if {[is_macro_leaf $driver] || $driver in $::branch_drivers} {
            set loads [list [clock_input $driver]]
          }
          pad_loads $loads 1 $driver $choice
          incr added
          incr changes
        }
      }
    }
    estimate_parasitics -placement
    if {$changes == 0} {
      break
    }
  }
  set figures_now [group_figures $groups]
  set low  [tcl::mathfunc::min {*}[lmap figure $figures_now {expr {$figure eq "" ? [continue] : [lindex $figure 1]}}]]
  set high [tcl::mathfunc::max {*}[lmap figure $figures_now {expr {$figure eq "" ? [continue] : [lindex $figure 2]}}]]
  set line [format "%-8s balance to %.1f ps: pads added %d, removed %d, resized %d, inputs hoisted %d, passes %d; groups %.1f to %.1f ps" \
    $stage $target $added $removed $resized $hoisted [expr {$pass + 1}] $low $high]
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
}
