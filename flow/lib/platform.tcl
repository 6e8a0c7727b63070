# ============================================================================
# platform.tcl
# ASAP7 views, corners and parasitics for OpenROAD
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Timing views, SS corner
# ----------------------------------------------------------------------------

foreach vt $cell_vts {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Called once a design is loaded. Clock nets are estimated on M5, which has
# about a third of the platform's default clock wire resistance.
proc set_parasitics_model {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
