# ============================================================================
# hyx_top_func.sdc
# Top-level constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]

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

# The block buffer and output FIFO macros have a typical view only, so their
# arcs take 10% in place of 5%. The lane has slow and fast views of its own.
set typical_macros [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late  1.10 -cell_delay $typical_macros

# Flat timing reads the lanes as netlists, and their SRAM macros then take
# the same 10% as in the lane's own files. Without them the list is empty.
set lane_macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
if {[llength $lane_macros]} {
    set_timing_derate -early 0.90 -cell_delay $lane_macros
    set_timing_derate -late  1.10 -cell_delay $lane_macros
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [get_ports s_axis_tready]
set_load  4 [get_ports {m_seq_valid m_seq_data[*]}]
set_load 10 [get_ports {hreadyout hresp hrdata[*]}]
set_load 10 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reference of the port budgets
# ----------------------------------------------------------------------------

# Every budget counts from the mean clock arrival at the top's own registers
# of its clock. Read alone, the top sees each lane as a block, and
# at_mean_arrival averages the top's registers only. Read flat with the
# lanes' netlists, it would average the lanes' registers too, four in five of
# all, and pick a lane register about 80 ps earlier at SS, which moves every
# budget. In a flat session the lanes' registers are therefore left out of
# the mean and of the choice, so that both readings give the same reference.
proc top_mean_arrival {clock} {
    if {![llength [get_cells -quiet {u_lane*/*}]]} {
        return [at_mean_arrival $clock]
    }
    lassign [::clock_arrival::measure $clock] name pins means
    set own [dict filter $pins script {pin corners} {
        expr {![string match {u_lane*/*} [sta::get_full_name $pin]]}
    }]
    if {![dict size $own]} {
        error "top_mean_arrival: no register of the top's own on $name"
    }
    set times {}
    dict for {pin corners} $own {
        dict for {corner time} $corners { dict lappend times $corner $time }
    }
    set own_means [dict map {corner values} $times {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]
    # As at_mean_arrival: the upright register nearest the mean at every corner
    set ranked {}
    dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "top_mean_arrival: $name reaches the top's registers inverted"
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    return [list -clock $name -reference_pin $pin]
}

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

set clk_mean [top_mean_arrival clk]

# Stream input from the DMA across the die
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$clk_mean -max 500 $stream_in
set_input_delay  {*}$clk_mean -min   0 $stream_in
set_output_delay {*}$clk_mean -max 500 [get_ports s_axis_tready]
set_output_delay {*}$clk_mean -min   0 [get_ports s_axis_tready]

# Sequence output to the abutting entropy coder
set sequence_out [get_ports {m_seq_valid m_seq_data[*]}]
set_output_delay {*}$clk_mean -max 400 $sequence_out
set_output_delay {*}$clk_mean -min   0 $sequence_out
set_input_delay  {*}$clk_mean -max 400 [get_ports m_seq_ready]
set_input_delay  {*}$clk_mean -min   0 [get_ports m_seq_ready]

# Scan chains of the lanes and of the top's core logic, idle in this mode
set core_chains {}
for {set chain 0} {$chain < 76} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$clk_mean -max 500 $core_scan_in
set_input_delay  {*}$clk_mean -min   0 $core_scan_in
set_output_delay {*}$clk_mean -max 500 $core_scan_out
set_output_delay {*}$clk_mean -min   0 $core_scan_out

# ----------------------------------------------------------------------------
# Port budgets on hclk
# ----------------------------------------------------------------------------

set hclk_mean [top_mean_arrival hclk]

# AHB-Lite, with hresetn released synchronously to hclk
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$hclk_mean -max 1600 $ahb_in
set_input_delay  {*}$hclk_mean -min    0 $ahb_in
set_output_delay {*}$hclk_mean -max 1600 $ahb_out
set_output_delay {*}$hclk_mean -min    0 $ahb_out

# Scan chains of the register file, idle in this mode
set hclk_scan_in  [get_ports {scan_in[76] scan_in[77]}]
set hclk_scan_out [get_ports {scan_out[76] scan_out[77]}]
set_input_delay  {*}$hclk_mean -max 2000 $hclk_scan_in
set_input_delay  {*}$hclk_mean -min    0 $hclk_scan_in
set_output_delay {*}$hclk_mean -max 2000 $hclk_scan_out
set_output_delay {*}$hclk_mean -min    0 $hclk_scan_out

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# The input delay is zero and has no reference register, so that the bound
# below counts from the pin. With the mean's reference register it counted
# from that register's clock arrival, about 550 ps after the pin at SS.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# rst_n is asynchronous and enters only two-flop synchronizers, the top's and
# one in each lane. Bound it to one core period so that no synchronizer lags.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# A hold check against an asynchronous edge has no meaning, so it is removed.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Control bits, toggles and the hclk reset reach clk only through two-flop
# synchronizers or a synchronized toggle. Bound the paths to one core period
# so that a bus arrives within one cycle of its toggle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The status snapshot, toggles and the core reset reach hclk in the same way,
# and take the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
