# ============================================================================
# pdn.tcl
# Top power grid, M8 and M9 mesh over the lanes
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5 straps serve the cells of both arms. M6 crosses the whole die
# to pick up the lanes' M5 straps, and M7, M8 and M9 carry the supply down
# from the mesh. The first grid (M6 0.288 um at 10.8 um, M7 0.544 um at
# 21.6 um, M8 and M9 1.6 um at 40 um) dropped 18% at the lanes' centres in
# sign-off (top-signoff-2): the lanes draw about 3 W/mm2, and M9 carried
# each feed point's current 20 um to the next M8 strap. The straps are now
# at the widest that the deck allows (608 nm on M6 and M7, an odd multiple
# of 32 nm; 2 um on M8 and M9, with the 1 um spacing of wide M8 and M9) and
# twice as dense, and M5 has the lane's 5.4 um pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
# The M6 pairs keep 1.5 um clear of the lanes' north and south edges, whose
# pins the router reaches from the arm: a pair over the edge of lanes 1 and
# 2 left 29 shorts and spacing markers with their link pins (top-route-4).
add_pdn_stripe -grid core -layer M6 -width 0.608 -spacing 0.2   -pitch 5.4  -offset 4.1
add_pdn_stripe -grid core -layer M7 -width 0.608 -spacing 0.2   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 20.0 -offset 8.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 20.0 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules, so the cut pitch
# is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Lanes and SRAMs
# ----------------------------------------------------------------------------

# Each lane's supply pins are its M5 straps, joined to the M6 straps above.
define_pdn_grid -name lanes -macro -cells hyx_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
