# ============================================================================
# hyx_lane_shift.sdc
# Lane partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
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

# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains from and to the tester through the top
set_input_delay  {*}$clk_mean -max 4500 [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_mean -min    0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_mean -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_mean -min    0 [get_ports {scan_out[*]}]

# Functional ports keep their hold budgets, since hold does not depend on
# the period.
set top_inputs [get_ports {seg_valid seg_header seg_data[*] seq_ready}]
set_input_delay  {*}$clk_mean -max 4500 $top_inputs
set_input_delay  {*}$clk_mean -min  -30 $top_inputs

set other_inputs [get_ports {link_in_valid link_in_data[*] clk_en}]
set_input_delay  {*}$clk_mean -max 4500 $other_inputs
set_input_delay  {*}$clk_mean -min    0 $other_inputs

set registered_outputs [get_ports {link_out_valid link_out_data[*] seq_valid seq_data[*] lane_busy}]
set_output_delay {*}$clk_mean -max 4500 $registered_outputs
set_output_delay {*}$clk_mean -min  -50 $registered_outputs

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
