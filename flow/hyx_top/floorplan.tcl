# ============================================================================
# floorplan.tcl
# Top outline, lane array, central cross and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set lane_master [[ord::get_db] findMaster hyx_lane]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# Lane origins sit on a 0.432 um grid in x and 2.16 um in y, the grids the
# lane outline was sized on, so that every copy's pins land on the top's
# tracks. Margins and arms are rounded to those grids.
set left_x    [expr {0.432 * round($die_margin / 0.432)}]
set right_x   [expr {0.432 * round(($left_x + $lane_width + $vertical_arm) / 0.432)}]
set bottom_y  [expr {2.16 * round($die_margin / 2.16)}]
set top_y     [expr {2.16 * round(($bottom_y + $lane_height + $horizontal_arm) / 2.16)}]
set die_width  [expr {$right_x + $lane_width + $left_x}]
set die_height [expr {$top_y + $lane_height + $bottom_y}]

set arm_left   [expr {$left_x + $lane_width}]
set arm_right  $right_x
set arm_bottom [expr {$bottom_y + $lane_height}]
set arm_top    $top_y
set centre_x   [expr {$die_width / 2.0}]
set centre_y   [expr {$die_height / 2.0}]

set inset_x 0.432
set inset_y 0.54
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "top outline %.3f x %.3f um, lanes %.3f x %.3f um, vertical arm %.3f um, horizontal arm %.3f um" \
  $die_width $die_height $lane_width $lane_height [expr {$arm_right - $arm_left}] [expr {$arm_top - $arm_bottom}]]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

proc place_block {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Mirrored so that every copy has its pins on the edges facing the centre.
place_block u_lane0 $left_x  $bottom_y R0
place_block u_lane1 $left_x  $top_y    MX
place_block u_lane2 $right_x $top_y    R180
place_block u_lane3 $right_x $bottom_y MY

# ----------------------------------------------------------------------------
# Macros in the vertical arm
# ----------------------------------------------------------------------------

proc macro_of {master pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "floorplan: no $master matches $pattern"
}

set buffer_even [macro_of fakeram7_256x256 u_blockbuf/u_even*]
set buffer_odd  [macro_of fakeram7_256x256 u_blockbuf/u_odd*]
set fifo        [macro_of fakeram_256x64 u_outq*]
set buffer_master [[ord::get_db] findMaster fakeram7_256x256]
set buffer_width  [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set fifo_master [[ord::get_db] findMaster fakeram_256x64]
set fifo_width  [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]

# The lanes' seg, seq and link pins reach the arm within about 45 um of the
# horizontal arm, so the block buffers stand clear of that span, one below
# and one above it, against the east lanes with their pins facing west.
# Every SRAM origin sits on the 2.16 um grid of rows and M4 tracks, since
# the SRAM pins are one M4 track wide. Off that grid the router found no
# access to the FIFO's pins (DRT-0255) and no track through the centre of
# any block buffer pin (DRT-0419).
set lane_pin_span 48.0
set buffer_x [expr {$arm_right - $macro_halo - $buffer_width}]
set buffer_x [expr {0.054 * floor($buffer_x / 0.054)}]
set lower_y  [expr {2.16 * floor(($arm_bottom - $lane_pin_span - $buffer_height) / 2.16)}]
set upper_y  [expr {2.16 * ceil(($arm_top + $lane_pin_span) / 2.16)}]
place_block $buffer_even $buffer_x $lower_y R0
place_block $buffer_odd  $buffer_x $upper_y R0

# The output FIFO sits east of the centre, pins west toward the stitch, and
# 8 um clear of the east lanes so their pins can be reached around it.
set fifo_x [expr {0.054 * floor(($arm_right - 8.0 - $fifo_width) / 0.054)}]
set fifo_y [expr {2.16 * round(($centre_y - $fifo_height / 2.0) / 2.16)}]
place_block $fifo $fifo_x $fifo_y R0

# ----------------------------------------------------------------------------
# Rows, plain channels and taps
# ----------------------------------------------------------------------------

# The arms of the cross hold cells and the die margins stay plain. Rows in
# the vertical arm stop at the halo beside the lanes. Rows in the horizontal
# arm, clear of the halo above and below it, run from the west lanes' outer
# edge to the east lanes' outer edge. Without them the stream and sequence
# pins lay 147 um from the nearest row, and their wires broke the 320 ps slew
# limit at the input buffers (top-route-1), and the H-tree's branch buffers
# stood on rows of their own with no tap (placement check).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keep_left  [dbu [expr {$arm_left + $macro_halo}]]
set keep_right [dbu [expr {$arm_right - $macro_halo}]]
set band_left  [dbu $left_x]
set band_right [dbu [expr {$right_x + $lane_width}]]
set band_low   [dbu [expr {$arm_bottom + $macro_halo}]]
set band_high  [dbu [expr {$arm_top - $macro_halo}]]
foreach row [$block getRows] {
  set box    [$row getBBox]
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set y      [$box yMin]
  set x_low  [$box xMin]
  if {$y >= $band_low && [$box yMax] <= $band_high} {
    set row_left  $band_left
    set row_right $band_right
  } else {
    set row_left  $keep_left
    set row_right $keep_right
  }
  set first  [expr {$x_low + $site_width * int(ceil(double($row_left - $x_low) / $site_width))}]
  set count  [expr {($row_right - $first) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $count $site_width
}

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

# Stream pins on the west edge and sequence pins on the east, each row centred
# on the horizontal arm.
set stream_pins [concat [bus_bits s_axis_tdata 128] [bus_bits s_axis_tuser 96] \
  s_axis_tlast s_axis_tvalid s_axis_tready]
set row_start [expr {0.012 + 0.048 * round(($centre_y + 0.144 * [llength $stream_pins] / 2.0 - 0.012) / 0.048)}]
place_pin_row $stream_pins west M4 $row_start 0.144 -1

set sequence_pins [concat m_seq_valid m_seq_ready [bus_bits m_seq_data 64]]
set row_start [expr {0.012 + 0.048 * round(($centre_y + 0.144 * [llength $sequence_pins] / 2.0 - 0.012) / 0.048)}]
place_pin_row $sequence_pins east M4 $row_start 0.144 -1

# South edge: clk at the midpoint, AHB inputs, reset and the lower scan
# chains to the west, AHB outputs and the upper chains to the east.
set clock_x [expr {0.012 + 0.048 * round(($centre_x - 0.012) / 0.048)}]
place_pin_row clk south M5 $clock_x 0.048 1
set scan_pairs [interleave [bus_bits scan_in 78] [bus_bits scan_out 78]]
set west_pins [concat rst_n hclk hresetn hsel [bus_bits haddr 12] [bus_bits htrans 2] hwrite \
  [bus_bits hsize 3] hready [bus_bits hwdata 32] scan_en [lrange $scan_pairs 0 77]]
set east_pins [concat hreadyout hresp [bus_bits hrdata 32] [lrange $scan_pairs 78 end]]
place_pin_row $west_pins south M5 [expr {$clock_x - 0.144}] 0.144 -1
place_pin_row $east_pins south M5 [expr {$clock_x + 0.144}] 0.144 1
