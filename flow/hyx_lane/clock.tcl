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

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

set setup_margin   0
set hold_margin    5

# The SRAM views keep a 50 ps hold at every corner, which a buffer chain pays
# for at a poor area rate. The half-drive delay cells are freed for hold
# repair alone.
set hold_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_share_max 10.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Clock nets route on M4 and M5, where their estimate was made.
set clock_layers     {M4 M5}
set route_adjustment 0.25
