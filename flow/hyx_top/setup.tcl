# ============================================================================
# setup.tcl
# Top-level settings by flow stage
# ============================================================================

set design        hyx_top
set cell_vts      {L SL}
set macro_masters {fakeram7_256x256 fakeram_256x64}

# The routed lane's hand-off views, from the lane's build folder unless
# LANE_VIEWS names another
set lane_views    [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "$::env(BUILD_DIR)/../hyx_lane"}]
set block_lefs    [list $lane_views/hyx_lane.lef]
set block_libs    [list $lane_views/hyx_lane_SS.lib]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL* DFFASRHQNx1*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The vertical arm was first sized at 48 um for the planned 14,000 cells.
# The top synthesized at 21,330, and at 48 um the rows left beside the SRAMs
# were about 67% full after the tree: global route overflowed at the centre
# and detailed route stalled near 2,900 markers (top-grt-1). The arm holds
# cells and is no plain channel, so it is widened to 140 lane-grid steps.
set vertical_arm   60.48
set horizontal_arm 12.0
set die_margin     10.0
set min_layer      M2
set max_layer      M7
set tap_distance   25
set macro_halo     2.0


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_domains     {clk {64 75} hclk {76 77}}
set scan_chain_limit 500

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.60
set setup_margin  0.0
