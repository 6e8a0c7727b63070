# ============================================================================
# hold.tcl
# Delay cells on the last hold misses
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
set level     $::env(LEVEL)
set eco_in    $::env(ECO_IN)
set eco_out   $::env(ECO_OUT)
set corners   {SS FF}

source $flow_dir/lib/stage.tcl

set figures $build_dir/reports/${eco_out}_figures.txt

# ----------------------------------------------------------------------------
# Extraction of the result
# ----------------------------------------------------------------------------

# HOLD_MARGIN raises the margin where every wire is routed again afterwards
# (HOLD_REROUTE=all), since a new route moves each endpoint by a few ps. The
# extraction session counts the endpoints under the same margin.
set hold_fix_margin  [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 3}]

# The extractor rewrites every wire that it reads, so the result is
# extracted in a session of its own that writes the SPEF and its figures.
if {[info exists ::env(HOLD_STEP)] && $::env(HOLD_STEP) eq "extract"} {
  read_db $build_dir/$eco_out.odb
  extract_routed $build_dir/$eco_out.spef
  $view_reader $corners
  read_constraints_routed $build_dir/$eco_out.spef
  report_corner_slack $eco_out $corners $figures
  report_hold_share $eco_out $figures $hold_share_max
  report_violations $eco_out $hold_fix_margin $figures
  exit
}

file delete $figures

set reroute          [expr {[info exists ::env(HOLD_REROUTE)] ? $::env(HOLD_REROUTE) : "touched"}]
set setup_fix_margin 5
set hold_fix_cells   $hold_cells
set port_fix_cells   {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# The ECO rounds leave a few endpoints inside the margin after their
# reroute (one scan input at -4.3 ps at FF, top-eco-7). This step reads the
# extracted database, puts one delay cell in front of each endpoint under
# hold_fix_margin at SS or FF, in the functional constraints with scan_en
# free so that shift paths count too (both modes hold with 10 ps of
# uncertainty), steps it up through hold_fix_cells while hold is short and
# setup keeps setup_fix_margin, and routes the nets of the cells it added
# or moved, with the few nets whose wire is split on a pin (split_pin_nets),
# alone. Pins over the slew limit on the extracted wires get a stronger
# driver of the same family, or a buffer where the strongest leaves them over.

read_db $build_dir/$eco_in.odb
$view_reader $corners
set_estimate_rc

read_constraints_routed $build_dir/$eco_in.spef
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
unset_dont_use $hold_fix_cells
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_layers -]
set block [ord::get_db_block]

# Worst slack at the pin over the given corners, all loaded ones by
# default; empty where no path ends there
proc endpoint_slack {pin kind {corners ""}} {
  set worst ""
  foreach corner [expr {$corners eq "" ? $::corners : $corners}] {
    set paths [find_timing_paths -path_delay $kind -to $pin -scenes $corner]
    if {[llength $paths] > 0} {
      set slack [get_property [lindex $paths 0] slack]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

set endpoints {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -slack_max $hold_fix_margin -group_path_count 10000 \
      -endpoint_path_count 1 -scenes $corner] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
}
puts "hold fix: [dict size $endpoints] endpoints under $hold_fix_margin ps"

set cells_before [cell_places]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

set index 0
set lines {}
foreach name [dict keys $endpoints] {
  # An output port's endpoint takes its delay cell between its net and the
  # port, since the port's net also feeds the lane's own logic.
  set port [get_ports -quiet $name]
  set pin [expr {[llength $port] ? $port : [get_pins $name]}]
  set hold_before [endpoint_slack $pin min]
  set setup_before [endpoint_slack $pin max]
  set cell_name hold_fix_$index
  set first_cell [lindex [get_lib_cells */[lindex $hold_fix_cells 0]] 0]
  if {[llength $port]} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $hold_fix_cells 0]] $cell_name]
    set port_net [odb::dbNet_create $block ${cell_name}_net]
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    lassign [$bterm getFirstPinLocation] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  } else {
    insert_buffer -buffer_cell $first_cell -load_pins $pin -buffer_name $cell_name -net_name ${cell_name}_net
    # insert_buffer adds a number to the given name, so the cell is found as
    # the driver of the endpoint's new net (top-trial-2 stopped here).
    set cell_name [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getName]
  }
  set inst [$block findInst $cell_name]
  set kept [lindex $hold_fix_cells 0]

  # A delay cell that drives a port's load can take more than the setup
  # slack, so it is swapped for a buffer, and taken out where none fits.
  if {[endpoint_slack $pin max] < $setup_fix_margin} {
    set kept ""
    foreach master $port_fix_cells {
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {[endpoint_slack $pin max] >= $setup_fix_margin && [endpoint_slack $pin min] >= 0} {
        set kept $master
        break
      }
    }
    if {$kept eq ""} {
      bypass_buffer $inst
      set line [format "hold fix %-48s left: no cell keeps setup, hold %6.1f ps" $name $hold_before]
      puts $line
      lappend lines $line
      continue
    }
  }
  foreach master [lrange $hold_fix_cells 1 end] {
    if {[endpoint_slack $pin min] >= $hold_fix_margin} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[endpoint_slack $pin max] < $setup_fix_margin} {
      $inst swapMaster [[ord::get_db] findMaster $kept]
      break
    }
    set kept $master
  }
  set line [format "hold fix %-48s %-20s hold %6.1f -> %6.1f ps, setup %7.1f -> %7.1f ps" $name $kept \
    $hold_before [endpoint_slack $pin min] $setup_before [endpoint_slack $pin max]]
  puts $line
  lappend lines $line
  incr index
}

# ----------------------------------------------------------------------------
# Stronger drivers on the pins over the slew limit
# ----------------------------------------------------------------------------

# The ECO rounds repair slew on estimated wires, and their reroute leaves a
# few long scan and fan-out nets over the limit (lane-signoff-6: five pins
# in u_match at SS, worst 0.356 ns against 0.32). Each such net's driver is
# swapped for the next stronger cell of its family with the same pins until
# no pin on the net is within slew_fix_ratio of its limit at SS, so that the
# new route keeps some room. Where the strongest driver leaves load pins
# over, a buffer goes in front of them. The extraction session counts the
# pins still over at each corner.
set slew_fix_ratio 0.9

proc slew_violators {} {
  tee -variable text -quiet [list report_check_types -max_slew -violators -scenes SS]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
    dict set pins $pin 1
  }
  return [dict keys $pins]
}

proc stronger_masters {master} {
  if {![regexp {^(.*x)(\d+)[a-z]*(_ASAP7_75t_[A-Z]+)$} $master -> head size tail]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[string first $head $name] != 0 || ![regexp "^(\\d+)\[a-z\]*$tail\$" \
          [string range $name [string length $head] end] -> other] || $other <= $size} {
        continue
      }
      set avoided 0
      foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
          set avoided 1
        }
      }
      if {!$avoided} {
        lappend found [list $other $name]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# 320 ps is the max_transition of the ASAP7 cells' pins.
set design_transition [expr {$slew_fix_ratio * 320}]
set_max_transition $design_transition [current_design]
set resized 0
set buffered 0
# The slew step's buffer, BUFx4 unless SLEW_FIX_BUFFER names another. At
# the top a BUFx4 halfway along the 30 fF wire from scan_in[56] to
# u_lane3/scan_in[8] gave 94 ps at 85 ps slew, the lane's delay cell behind
# that pin 184 ps, and flat timing at SS missed setup by 12.89 ps on that
# path (first release 1.1 build).
set slew_fix_buffer [expr {[info exists ::env(SLEW_FIX_BUFFER)] ? $::env(SLEW_FIX_BUFFER) : "BUFx4_ASAP7_75t_L"}]
if {[llength [get_lib_cells -quiet */$slew_fix_buffer]] == 0} {
  error "hold: no library cell $slew_fix_buffer for the slew step"
}
set dbu [$block getDbUnitsPerMicron]

# A wire that the strongest driver leaves over the limit takes a buffer
# halfway between the driver at (dx, dy) and the load pins over: on the
# second release 1.1 lane build, the 66 um scan link u_match/_00021_ read
# 391 ps at SS on the ECO's wires and 340 ps behind SDFHx4, the strongest of
# its family (lane-signoff-11).
proc buffer_slew_loads {pin_name over dx dy} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $over {
    lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {($dx + $sum_x / [llength $over]) / 2.0 / $::dbu}] \
    [expr {($dy + $sum_y / [llength $over]) / 2.0 / $::dbu}]]
  set buffer_name slew_fix_$::buffered
  insert_buffer -buffer_cell [lindex [get_lib_cells */$::slew_fix_buffer] 0] -load_pins [get_pins $over] \
    -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
  incr ::buffered
  set line [format "slew fix %-48s buffer %s at (%.1f, %.1f) um for %d pins" $pin_name $::slew_fix_buffer \
    {*}$location [llength $over]]
  puts $line
  lappend ::lines $line
}

# With SLEW_FIX_PORTS=1 the load pins of a net that an input port drives
# take that buffer, from the port's pin, where they read over half the
# limit at SS: no cell in the stage drives them, and the full reroute
# after the stage moved the top's scan_in[39], 186 um from its pin on the
# south edge to its first buffer, from 231.1 to 334.5 ps at SS
# (top-signoff-15), while its other port nets moved by 16 ps at most. The
# lane's release 1.1 build ran without it.
set slew_fix_ports [expr {[info exists ::env(SLEW_FIX_PORTS)] && $::env(SLEW_FIX_PORTS)}]
set port_slew_limit [expr {0.5 * 320}]
if {$slew_fix_ports} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports -filter "direction==input"] {
    set port_name [get_full_name $port]
    set net [get_nets -quiet $port_name]
    if {$port_name in $clock_ports || [llength $net] != 1} {
      continue
    }
    set over {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $load $property]
        if {$slew ne "" && $slew > $port_slew_limit && [get_full_name $load] ni $over} {
          lappend over [get_full_name $load]
        }
      }
    }
    if {[llength $over] > 0} {
      lassign [[$block findBTerm $port_name] getFirstPinLocation] found dx dy
      buffer_slew_loads $port_name $over $dx $dy
    }
  }
}

foreach pin_name [slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  # A tie cell's net holds a constant and is left as it is: at the top the
  # step put buffers behind the TIELO on u_lane0's 129 link_in pins, and the
  # last delay-cell stage's second buffer there drove them at 321.4 ps
  # (release-top-build-8). The tie cell has no arc, and sign-off passed
  # the net unbuffered on release 1.0.
  if {[string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  # A driver already made stronger for another pin of its net is stepped
  # up only while a pin of the net stays over.
  set net_pins [lmap load [get_pins -of_objects [get_nets -of_objects $pin]] {get_full_name $load}]
  set before [[$inst getMaster] getName]
  set kept $before
  foreach master [stronger_masters $before] {
    if {[llength [lmap over [slew_violators] {expr {$over in $net_pins ? $over : [continue]}}]] == 0} {
      break
    }
    if {[catch {$inst swapMaster [[ord::get_db] findMaster $master]}]} {
      continue
    }
    set kept $master
  }
  if {$kept ne $before} {
    incr resized
  }
  set line [format "slew fix %-48s driver %s %s -> %s" $pin_name [$inst getName] $before $kept]
  puts $line
  lappend lines $line

  set over [lmap load [slew_violators] {
    expr {$load in $net_pins && [get_property [get_pins $load] direction] eq "input" ? $load : [continue]}
  }]
  if {[llength $over] > 0} {
    lassign [[sta::sta_to_db_pin [lindex $driver 0]] getAvgXY] found dx dy
    buffer_slew_loads $pin_name $over $dx $dy
  }
}
# The tighter limit stays in this session only; the figures are taken in
# the extraction session.
puts "slew fix: $resized drivers resized, $buffered buffers added"

# ----------------------------------------------------------------------------
# Cell swaps on the setup misses
# ----------------------------------------------------------------------------

# With SETUP_MARGIN (ps) set, each endpoint under that setup slack at SS is
# mended by cell swaps along its worst path on the extracted wires, from the
# endpoint back: a delay cell steps down through hold_fix_cells and then to
# a buffer, and a logic cell takes its SLVT twin and then the next stronger
# cell of its family. A swap stays only where it raises the endpoint's
# slack by at least 0.5 ps, leaves every other endpoint at or above
# min(SETUP_MARGIN, its worst before), and leaves hold at SS and FF at or
# above min(hold_fix_margin, its worst before). The second ECO round's
# reroute left two such endpoints at the top (top-signoff-7: -10.8 ps
# through two delay cells on s_axis_tvalid, -4.8 ps on a clock gate's
# enable), and no later stage repaired setup. The margin covers the few ps
# by which the full reroute after this step moves each endpoint.
set setup_repair_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : ""}]

# Worst setup slack at SS over every endpoint but the one named
proc other_setup_worst {name} {
  foreach path [find_timing_paths -path_delay max -group_path_count 2 -endpoint_path_count 1 \
      -sort_by_slack -scenes SS] {
    if {[get_full_name [get_property $path endpoint]] ne $name} {
      return [get_property $path slack]
    }
  }
  return 1e9
}

proc hold_worst {} {
  set worst 1e9
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Masters to try in order for one cell on a path
proc setup_candidates {master} {
  set candidates {}
  set index [lsearch -exact $::hold_fix_cells $master]
  if {$index >= 0} {
    for {set step [expr {$index - 1}]} {$step >= 0} {incr step -1} {
      lappend candidates [lindex $::hold_fix_cells $step]
    }
    return [concat $candidates $::port_fix_cells]
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> head]} {
    set twin ${head}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend candidates $twin
      set master $twin
    }
  }
  return [concat $candidates [lrange [stronger_masters $master] 0 1]]
}

set setup_swaps 0
if {$setup_repair_margin ne ""} {
  set setup_endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_repair_margin -group_path_count 10000 \
      -endpoint_path_count 1 -scenes SS] {
    lappend setup_endpoints [get_full_name [get_property $path endpoint]]
  }
  puts "setup fix: [llength $setup_endpoints] endpoints under $setup_repair_margin ps at SS"
  foreach name $setup_endpoints {
    set port [get_ports -quiet $name]
    set pin [expr {[llength $port] ? $port : [get_pins $name]}]
    set setup_before [endpoint_slack $pin max SS]
    set path [lindex [find_timing_paths -path_delay max -to $pin -scenes SS] 0]
    set drivers {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $point_pin]]]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch] ||
          [[[sta::sta_to_db_pin $point_pin] getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set drivers [linsert $drivers 0 $inst]
    }
    set swaps {}
    foreach inst $drivers {
      set slack [endpoint_slack $pin max SS]
      if {$slack >= $setup_repair_margin} {
        break
      }
      set other_floor [expr {min($setup_repair_margin, [other_setup_worst $name])}]
      set hold_floor [expr {min($hold_fix_margin, [hold_worst])}]
      set before [[$inst getMaster] getName]
      set kept $before
      foreach master [setup_candidates $before] {
        if {[catch {$inst swapMaster [[ord::get_db] findMaster $master]}]} {
          break
        }
        set new_slack [endpoint_slack $pin max SS]
        if {$new_slack < $slack + 0.5 || [other_setup_worst $name] < $other_floor || [hold_worst] < $hold_floor} {
          $inst swapMaster [[ord::get_db] findMaster $kept]
          break
        }
        set kept $master
        set slack $new_slack
      }
      if {$kept ne $before} {
        lappend swaps "[$inst getName] $before -> $kept"
        incr setup_swaps
      }
    }
    set line [format "setup fix %-48s setup %6.1f -> %6.1f ps, hold worst %5.1f ps: %s" $name $setup_before \
      [endpoint_slack $pin max SS] [hold_worst] [expr {[llength $swaps] ? [join $swaps ", "] : "no swap kept"}]]
    puts $line
    lappend lines $line
  }
}
puts "setup fix: $setup_swaps cells swapped"

# Signal nets whose wire has a vertex on a gcell line inside a pin of its
# own net. The detailed router splits a wire where it crosses the edge of
# its window, and its windows lie on gcell lines. A later route that
# reopens such a wire in a window holding that vertex but none of the pin's
# access points stops with DRT-1231 (lane-hold-1 and lane-hold-2, on the
# SE pin of u_receive/write_data[192], split at x = 88.92 um), so these
# nets are routed again with the touched ones. Macro pins are left out,
# since their wires end on the access point at the center of the pin.
proc split_pin_nets {} {
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  set columns [dict create]
  foreach x [$grid getGridX] {
    dict set columns $x 1
  }
  set rows [dict create]
  foreach y [$grid getGridY] {
    dict set rows $y 1
  }

  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }

    # Vertices and vias on a gcell line, with their layers
    set points {}
    set layer  ""
    set x      ""
    set y      ""
    $decoder begin [$net getWire]
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {[dict exists $columns $x] || [dict exists $rows $y]} {
          lappend points [list $layer $x $y]
        }
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set top    [$via getTopLayer]
        if {[dict exists $columns $x] || [dict exists $rows $y]} {
          lappend points [list $bottom $x $y] [list $top $x $y]
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
    if {[llength $points] == 0} {
      continue
    }

    # Cell pins of the net under those points
    set split 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape pin_layer box
        foreach point $points {
          lassign $point layer x y
          if {$layer eq $pin_layer && [$box xMin] <= $x && $x <= [$box xMax] &&
              [$box yMin] <= $y && $y <= [$box yMax]} {
            set split 1
          }
        }
      }
    }
    if {$split} {
      lappend found $net
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Legalization and routing of the touched nets
# ----------------------------------------------------------------------------

legalize_changed $cells_before

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_place [$iterm getInst]]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
      break
    }
  }
}
set split 0
foreach net [split_pin_nets] {
  odb::dbWire_destroy [$net getWire]
  incr split
}
incr touched $split
puts "hold fix: wires of $touched nets removed for routing, $split of them split on a pin"
global_route -end_incremental

# With HOLD_REROUTE=all every signal net is routed again on its guides. If
# the route of the touched nets stops, the stage routes every signal net
# again, once.
if {$reroute eq "all"} {
  puts "hold fix: wires of [remove_signal_wires] nets removed, every signal net is routed again"
}
if {[catch {detailed_route -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1} message]} {
  if {$reroute eq "all"} {
    error $message
  }
  puts "hold fix: the route of the touched nets stopped ($message; the router's own line is in the log);\
    wires of [remove_signal_wires] nets removed, every signal net is routed again"
  detailed_route -output_drc $build_dir/reports/${eco_out}_drc.rpt -verbose 1
}

# A port's delay cell leaves the port's old net, which carries the port's
# name, on its input. A netlist writes that net as the port itself, with
# the cell between the port and itself (72 loops and fighting drivers in
# lane-signoff-7), so the net takes the cell's name. Renaming after the
# route leaves the wires as routed.
set renamed 0
foreach inst [$block getInsts] {
  if {![regexp {^hold_fix_\d+$} [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {[llength [$input_net getBTerms]] == 0 && [$block findBTerm [$input_net getName]] ne "NULL"} {
    $input_net rename "[$inst getName]_in"
    incr renamed
  }
}
puts "hold fix: $renamed port nets renamed"

set channel [open $figures a]
foreach line $lines {
  puts $channel $line
}
puts $channel [format "%-8s hold fix: %d delay cells, %d drivers resized, %d slew buffers, %d cells swapped for setup, %d nets routed again (%s)" \
  $eco_out $index $resized $buffered $setup_swaps $touched $reroute]
close $channel
write_db $build_dir/$eco_out.odb
