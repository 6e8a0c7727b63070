# ============================================================================
# floorplan.tcl
# Lane outline, macro placement and pin rows
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
}
set routed_area [expr {($cell_area + $scan_swap_area * $flop_count) * $placed_growth + $macro_area}]

# The core is inset by two rows and eight sites, so that the outer rails and
# their vias lie inside the partition.
set inset_x 0.432
set inset_y 0.54

# The outline was set at RTL freeze and stays fixed, since the top's
# floorplan, grid and feed points rest on it. Its width is 0.216 past a
# multiple of 0.432 and its height 1.08 past a multiple of 2.16, so that pins
# on M4 and M5 tracks stay on the top's tracks in the mirrored copies and
# every copy keeps whole rows.
lassign $lane_outline lane_width lane_height
set expected_utilization [expr {$routed_area / (($lane_width - 2 * $inset_x) * ($lane_height - 2 * $inset_y))}]

initialize_floorplan -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $inset_x $inset_y [expr {$lane_width - $inset_x}] [expr {$lane_height - $inset_y}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "lane outline %.3f x %.3f um, cell area %.1f um2, %d flops, macro area %.1f um2, expected utilization %.1f%%" \
  $lane_width $lane_height $cell_area $flop_count $macro_area [expr {100.0 * $expected_utilization}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

lassign [macros_of fakeram_256x128 u_window*] window_even window_odd
lassign [macros_of fakeram_256x128 u_seqbuf*] seqbuf_low seqbuf_high
lassign [macros_of fakeregfile_128x64 u_hash*] table_low table_high

set ram_width   [expr {[[$window_even getMaster] getWidth] / double($dbu)}]
set table_width [expr {[[$table_low getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[$table_low getMaster] getHeight] / double($dbu)}]

# The four 84 um RAMs stand on the south edge in two facing pairs. The window
# pair encloses the match channel and the sequence buffer pair the channel
# under the sequence pins, with the odd window and the low sequence buffer
# back to back between them.
set core_left   $inset_x
set core_right  [expr {$lane_width - $inset_x}]
set core_bottom $inset_y
set core_top    [expr {$lane_height - $inset_y}]
set channel [expr {($core_right - $core_left - 4 * $ram_width) / 2.0}]
place_block $window_even $core_left                                          $core_bottom MY
place_block $window_odd  [expr {$core_left + $ram_width + $channel}]         $core_bottom R0
place_block $seqbuf_low  [expr {$core_left + 2 * $ram_width + $channel}]     $core_bottom MY
place_block $seqbuf_high [expr {$core_right - $ram_width}]                   $core_bottom R0

# The hash table register files face each other in the north-west corner,
# above the even window, around the hash logic.
set table_y      [expr {0.27 * floor(($core_top - $table_height) / 0.27)}]
set table_pocket 12.0
place_block $table_low  $core_left                                          $table_y MY
place_block $table_high [expr {$core_left + $table_width + $table_pocket}]  $table_y R0

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $flow_dir/$design/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Both rows start at the north-east corner, one pin every third track. The
# east row feeds the window and sequence buffer logic from the centre arm.
# The north row pairs each link input bit with its output bit, so that the
# chained lane's matching pin is one track away across the arm.
set track_start [expr {0.012 + 0.048 * floor(($lane_height - 2.0) / 0.048)}]
set east_pins [concat seg_valid seg_header [bus_bits seg_data 128] \
  clk_en rst_n lane_busy seq_ready seq_valid [bus_bits seq_data 64]]
place_pin_row $east_pins east M4 $track_start 0.144 -1

set track_start [expr {0.012 + 0.048 * floor(($lane_width - 2.0) / 0.048)}]
set north_pins [concat link_in_valid link_out_valid \
  [interleave [bus_bits link_in_data 128] [bus_bits link_out_data 128]] \
  scan_en [interleave [bus_bits scan_in 16] [bus_bits scan_out 16]]]
place_pin_row $north_pins north M5 $track_start 0.144 -1

# The clock tap is an M5 pin at the centre of the partition, between straps.
set centre_x [expr {0.012 + 0.048 * round(($lane_width / 2.0 - 0.012) / 0.048)}]
set clock_x [place_pin_row clk centre M5 $centre_x 0.048 1]

# The root gate is placed just north of the RAM band under the tap, and the
# placer may move it from there.
set ram_height [expr {[[$window_even getMaster] getHeight] / double($dbu)}]
set row_y [expr {0.27 * ceil(($core_bottom + $ram_height + $macro_halo) / 0.27)}]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == round($row_y * $dbu)} {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation [expr {round($clock_x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
}
