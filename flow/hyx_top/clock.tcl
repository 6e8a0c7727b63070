# ============================================================================
# clock.tcl
# Top H-tree, register tree, repair and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------

set tree_clock     clk
set trunk_buffer   BUFx24_ASAP7_75t_L
set root_buffer    BUFx24_ASAP7_75t_L
set branch_buffer  BUFx16f_ASAP7_75t_L

# Trunk and taps run vertically on M7, the branches horizontally on M6, at
# twice the default spacing. The width is three times the minimum, since
# the deck bars even multiples of it on M6 and M7 (M6.W.3 at ten ends of
# the double-width branches, top-signoff-4).
set vertical_layer   M7
set horizontal_layer M6
set tree_ndr         htree_3w2s
set tree_ndr_scale   2
set tree_width_scale 3

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

set core_buffer    BUFx12f_ASAP7_75t_L
set tree_root      BUFx12_ASAP7_75t_L
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sink_cluster   20
set sink_diameter  40

# Leaf buffer of each SRAM clock pin
set macro_leaf_buffer BUFx8_ASAP7_75t_L

# SRAM clock leaves are balanced macro_lead ps ahead of the registers. The
# SRAM views' 50 ps hold left the inputs up to 57 ps short at FF without a
# delay cell (release 1.0), and the input setup paths have over 450 ps to
# spare.
set macro_lead 100

# Delay pads for balancing the register groups, with the delay that each
# adds in front of a BUFx12 at SS on placement estimates (lane-cts-4)
set pad_cells {
  BUFx3_ASAP7_75t_L   13.0
  BUFx6f_ASAP7_75t_L  15.5
  BUFx4_ASAP7_75t_L   20.0
  BUFx12_ASAP7_75t_L  22.5
}

# Groups above this many registers are balanced branch by branch.
set split_limit 512

# Most that the ECO's balance may delay the lanes, in front of the root
set lane_shift_max 288

# Setup slack kept on the paths between the lanes and the ports when the
# registers move against the lanes. The lanes' scan outputs reach the south
# edge through up to 300 um of feed-through with four buffers (96 to 227 ps
# on release 1.0, extracted), which the setup repair after the tree
# rebuffers, so the tree stage lets those paths start feed_repair ps short.
# Each lane chain ends at the flop beside its scan_out pin. Until release
# 1.1 the last flop sat up to 140 ps of wire away, and these paths held the
# registers about 30 ps after the lanes.
set port_margin    5
set feed_repair    20

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Sessions from here on read the lane's view of each corner too, and report
# hold on the links between tree branches beside each stage's slack.
set view_reader    read_top_views
set slack_reports  {report_corner_slack report_link_hold}

# The ECO's first round takes out every hold buffer of the tree and route
# stages and repairs again on the extracted wires, so these stages repair
# hold to no margin.
set setup_margin   0
set hold_margin    0

# Buffer beside each lane output pin whose nearest load in the top lies
# more than edge_reach um away
set lane_output_buffer BUFx6f_ASAP7_75t_L
set edge_reach         10.0

# Buffer beside each lane scan input pin whose driver lies more than
# edge_reach um away: the driving cell of the lane's SDC, at which the
# lane's views are timed
set lane_input_buffer  BUFx4_ASAP7_75t_L

# Repeaters on the buffer chains in front of the output ports, one each
# port_repeat_step um along a two-pin net
set port_repeater      BUFx6f_ASAP7_75t_L
set port_repeat_step   60.0

set hold_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_share_max 10.0

set repair_clock_layers {M2 M5}

# The stream and sequence pins sit on the west and east edges, 147 um from
# the nearest row, and their input buffers start at the pins.
set legalize_options    {-max_displacement {200 50}}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The register tree routes on M2 to M5 like the signals below the H-tree.
set clock_layers     {M2 M5}
set route_adjustment 0.25

# Single gcells of overflow at the arm's edges, by the lanes' link pins,
# are left to the detailed router.
set overflow_limit   10

set route_repair     incremental

# The ECO's first round takes every hold buffer out and repairs hold on the
# extracted wires, so global route repairs setup alone.
set route_hold_repair 0
