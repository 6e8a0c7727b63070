# ============================================================================
# setup.tcl
# Lane partition settings by flow stage
# ============================================================================

set design        hyx_lane
set cell_vts      {L SL}
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set block_lefs    {}
set block_libs    {}

# Cells the resizer may not use: sub-unit drives, flops without a scan twin,
# and latches. SLVT stays available for timing repair.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL* DFFASRHQNx1*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set lane_outline       {136.728 137.160}
set scan_swap_area     0.073
set placed_growth      1.10
set min_layer          M2
set max_layer          M5
set tap_distance       25
set macro_halo         2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_domains     {clk {0 15}}
set scan_chain_limit 500

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.62
set setup_margin  0.0
