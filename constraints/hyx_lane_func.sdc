# ============================================================================
# hyx_lane_func.sdc
# Lane partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs take 10% in place
# of the 5% that the slow and fast cell views take.
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late  1.10 -cell_delay $typical_macros

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 20 [get_ports {link_out_valid link_out_data[*]}]
set_load 10 [get_ports {seq_valid seq_data[*] lane_busy scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

set clk_mean [at_mean_arrival clk]

# Ports facing another branch of the clock tree get negative minimum delays,
# so that the lane pads its own port paths for the hold margin between
# partitions and the top's channels need no hold buffers. The top's
# registers that drive seg_* and seq_ready arrive with the lanes' mean or
# later, which leaves -30 ps on those inputs.

# Segment input from the distributor
set segment [get_ports {seg_valid seg_header seg_data[*]}]
set_input_delay  {*}$clk_mean -max 450 $segment
set_input_delay  {*}$clk_mean -min -30 $segment

# Link input from the preceding lane
set link_in [get_ports {link_in_valid link_in_data[*]}]
set_input_delay  {*}$clk_mean -max 450 $link_in
set_input_delay  {*}$clk_mean -min   0 $link_in

# Link output to the next lane
set link_out [get_ports {link_out_valid link_out_data[*]}]
set_output_delay {*}$clk_mean -max 700 $link_out
set_output_delay {*}$clk_mean -min -50 $link_out

# Sequence port to the stitch channel
set sequence_out [get_ports {seq_valid seq_data[*]}]
set_output_delay {*}$clk_mean -max 700 $sequence_out
set_output_delay {*}$clk_mean -min -50 $sequence_out
set_input_delay  {*}$clk_mean -max 450 [get_ports seq_ready]
set_input_delay  {*}$clk_mean -min -30 [get_ports seq_ready]

# Power control
set_output_delay {*}$clk_mean -max 700 [get_ports lane_busy]
set_output_delay {*}$clk_mean -min -50 [get_ports lane_busy]
set_input_delay  {*}$clk_mean -max 450 [get_ports clk_en]
set_input_delay  {*}$clk_mean -min   0 [get_ports clk_en]

# Scan data, idle in this mode. The top's feed-through from a lane pin to
# its scan_out port on the south edge takes up to about 230 ps of the 470 ps
# that the top's own budget leaves, so the lane gets 750 ps here.
set_input_delay  {*}$clk_mean -max 500 [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_mean -min   0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_mean -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_mean -min   0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# The input delay is zero and has no reference register, so that the bound
# below counts from the pin. With the mean's reference register it counted
# from that register's clock arrival, about 300 ps after the pin at SS.
set_input_delay  -clock clk -max 0 [get_ports rst_n]
set_input_delay  -clock clk -min 0 [get_ports rst_n]

# rst_n is asynchronous and enters only a two-flop synchronizer. Bound it to
# one core period so that assertion reaches the synchronizer in one cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# A hold check against an asynchronous edge has no meaning, so it is removed.
set_false_path -hold -from [get_ports rst_n]
