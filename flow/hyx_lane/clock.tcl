# ============================================================================
# clock.tcl
# Lane clock tree, repair and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set root_gate      u_root_gate/u_icg
set root_buffer    BUFx12_ASAP7_75t_L
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sink_cluster   20
set sink_diameter  40

# Delay of one BUFx12 stage at SS, for trimming the ungated branch
set chain_step     25

# Leaf buffer of each SRAM clock pin
set macro_leaf_buffer BUFx8_ASAP7_75t_L

# SRAM clock leaves are balanced macro_lead ps ahead of the registers. The
# SRAM views' 50 ps hold left each write data input about 45 ps short at FF
# without a delay cell (release 1.0), and the input setup paths have over
# 450 ps to spare.
set macro_lead 90

# Delay pads for balancing the register groups, with the delay that each
# added in front of a BUFx12 at SS on placement estimates (lane-cts-4)
set pad_cells {
  BUFx3_ASAP7_75t_L   13.0
  BUFx6f_ASAP7_75t_L  15.5
  BUFx4_ASAP7_75t_L   20.0
  BUFx12_ASAP7_75t_L  22.5
}

# Groups above this many registers are balanced branch by branch.
set split_limit 512
set tree_clock clk

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

set view_reader    read_corner_views
set slack_reports  {report_corner_slack}

set setup_margin   0
set hold_margin    5

# The SRAM views keep a 50 ps hold at every corner, which a buffer chain pays
# for at a poor area rate. The half-drive delay cells are freed for hold
# repair alone.
set hold_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_share_max 10.0

# Clock nets take every signal layer in the repair's estimates.
set repair_clock_layers {M2 M5}
set legalize_options    {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Clock nets route on M4 and M5, where their estimate was made.
set clock_layers     {M4 M5}
set route_adjustment 0.25

# Incremental global routing stops on the tap net's overflow (GRT-0232), so
# the design is routed again in full after the repair on global route.
# Overflow on any net but the tap net stops the run.
set route_repair     full

# Hold is repaired at global route too: the lane keeps these buffers.
set route_hold_repair 1
set overflow_limit   0
