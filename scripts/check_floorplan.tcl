# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets held against a placed level
# ============================================================================

set level  $::env(CHECK_LEVEL)
set database $::env(CHECK_DESIGN)
set growth [expr {[info exists ::env(CHECK_GROWTH)] ? $::env(CHECK_GROWTH) : 1.0}]
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set ::env(THREADS) 1

source $flow_dir/$level/setup.tcl
source $flow_dir/lib/platform.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_range {0.52 0.56}
set chain_limit       500
set top_signal_layer  [dict get {hyx_lane M5 hyx_top M7} $level]
set top_supply_layer  [dict get {hyx_lane M5 hyx_top M9} $level]

set pin_sides [dict get {
  hyx_lane {
    east   {seg_* seq_* clk_en rst_n lane_busy}
    north  {link_in_* link_out_* scan_*}
    centre {clk}
  }
  hyx_top {
    west   {s_axis_*}
    east   {m_seq_*}
    south  {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* scan_* rst_n clk}
  }
} $level]

set orientations [dict get {
  hyx_lane {
    u_window/g_macro*0* MY
    u_window/g_macro*1* R0
    u_seqbuf/g_macro*0* MY
    u_seqbuf/g_macro*1* R0
    u_hash/g_table*0*   MY
    u_hash/g_table*1*   R0
  }
  hyx_top {
    u_lane0 R0
    u_lane1 MX
    u_lane2 R180
    u_lane3 MY
  }
} $level]

set chain_counts [dict get {hyx_lane {clk 16} hyx_top {clk 12 hclk 2}} $level]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set failures 0
proc verdict {ok item text} {
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The 52 to 56% band is the partitions' own. The top's core is mostly lanes,
# so its figure is printed only.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area * $growth + $macro_area) / $core_area}]
set summary [format "%.1f%% expected routed (cells %.0f um2 x %.2f, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $growth $macro_area $core_area]
if {$level eq "hyx_lane"} {
  lassign $utilization_range low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    "$summary, target [expr {round(100 * $low)}] to [expr {round(100 * $high)}]%"
  set die [$block getDieArea]
  lassign $lane_outline outline_width outline_height
  verdict [expr {abs([um [$die dx]] - $outline_width) < 0.001 && abs([um [$die dy]] - $outline_height) < 0.001}] outline \
    [format "die %.3f x %.3f um, set at %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $outline_width $outline_height]
} else {
  puts "INFO utilization: $summary"
}

# ----------------------------------------------------------------------------
# Macro keep-outs and orientations
# ----------------------------------------------------------------------------

set halo [expr {round(($macro_halo - 0.01) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set intruders 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$r xMax] &&
        [$r yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$r yMax]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] keepout "[$inst getName]: $intruders rows within the $macro_halo um halo"

  set expected ""
  dict for {pattern orient} $orientations {
    if {[string match $pattern [$inst getName]]} {
      set expected $orient
    }
  }
  if {$expected ne ""} {
    verdict [expr {[$inst getOrient] eq $expected}] orientation \
      "[$inst getName] is [$inst getOrient], designed $expected"
  }
}
dict for {pattern orient} $orientations {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set found 1
    }
  }
  verdict $found orientation "a macro matches $pattern"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {abs($x - [$die xCenter]) < 2000 && abs($y - [$die yCenter]) < 2000} {return centre}
  return inside
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set side [pin_side $bterm]
  if {$side ne $wanted} {
    lappend misplaced "$name on $side, wanted $wanted"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
        lappend misplaced "$name on [[$box getTechLayer] getName], above $top_signal_layer"
      }
    }
  }
  incr checked
}
set detail [expr {[llength $misplaced] > 0 ? ", [join [lrange $misplaced 0 9] {; }]" : ""}]
verdict [expr {[llength $misplaced] == 0}] pins "$checked pins checked$detail"

if {$level eq "hyx_top"} {
  set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set offset [um [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - [$die xCenter])}]]
  verdict [expr {$offset < 2.0}] pins [format "clk is %.2f um from the south midpoint" $offset]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

verdict [expr {$max_layer eq $top_signal_layer}] layers "flow routes signals up to $max_layer, target $top_signal_layer"
set supply_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
        incr high_shapes
      }
    }
  }
}
verdict [expr {$high_shapes == 0}] layers "$high_shapes supply shapes above $top_supply_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set domain_of [dict create]
dict for {clock count} $chain_counts {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

# Follows a chain from one net to the next scan input or to its scan_out
# port, through the buffers and inverters that repair may have added.
proc next_link {net index seen} {
  set frontier [list $net]
  set visited [dict create]
  set reached_port 0
  while {[llength $frontier] > 0} {
    set next_frontier {}
    foreach current $frontier {
      if {[dict exists $visited [$current getName]]} {
        continue
      }
      dict set visited [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          set reached_port 1
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && ![dict exists $seen [$inst getName]]} {
          return [list flop $inst]
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_frontier $output
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return [expr {$reached_port ? {port {}} : {none {}}}]
}

set own_chains {}
foreach {clock range} $scan_domains {
  lassign $range first last
  for {set index $first} {$index <= $last} {incr index} {
    lappend own_chains $index
  }
}

# At the top, the other chains pass straight to a lane's scan ports.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || $index in $own_chains} {
    continue
  }
  set to_lane 0
  set frontier [list [$bterm getNet]]
  while {[llength $frontier] > 0 && !$to_lane} {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "hyx_lane" && [string match scan_in* [[$iterm getMTerm] getName]]} {
          set to_lane 1
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend next_frontier [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  verdict $to_lane scan "scan_in\[$index\] reaches a lane"
}

set chains_by_domain [dict create]
foreach index $own_chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domains [dict create]
  set last ""
  set ended 0
  set seen [dict create]
  while {1} {
    lassign [next_link $net $index $seen] kind inst
    if {$kind ne "flop"} {
      set ended [expr {$kind eq "port"}]
      break
    }
    dict set seen [$inst getName] 1
    incr length
    set last [$inst getName]
    if {[dict exists $domain_of $last]} {
      dict set domains [dict get $domain_of $last] 1
    } else {
      dict set domains unclocked 1
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$length == 0} {
    verdict 0 scan "chain $index is not stitched"
    continue
  }
  set domain_list [dict keys $domains]
  verdict [expr {$ended && $length <= $chain_limit && [llength $domain_list] == 1 && ![regexp {/stage1\$} $last]}] scan \
    "chain $index: $length flops, domains $domain_list, reaches scan_out $ended, last $last"
  dict lappend chains_by_domain [lindex $domain_list 0] $index
}
dict for {clock count} $chain_counts {
  set found [expr {[dict exists $chains_by_domain $clock] ? [llength [dict get $chains_by_domain $clock]] : 0}]
  verdict [expr {$found == $count}] scan "$found chains in $clock, designed $count"
}
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {incr swapped}
  if {[string match DFF* $name]} {incr plain}
}
verdict [expr {$plain == 0}] scan "$swapped scan flops, $plain flops without scan"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
