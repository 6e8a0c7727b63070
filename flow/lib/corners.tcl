# ============================================================================
# corners.tcl
# Liberty views per corner for database sessions
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# Reads the cell and macro views of each named corner (SS, TT or FF). With
# more than one corner the session gets a scene per corner, named after it.
# The macros have a single typical view, which every corner shares.
proc read_corner_views {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach vt $::cell_vts {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set views [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
        read_liberty {*}$options [lindex $views 0]
      }
    }
    foreach macro $::macro_masters {
      read_liberty {*}$options $::lib_dir/$macro.lib
    }
  }
}

# Layer and via resistance and capacitance for estimates. Clock nets are
# estimated on M5, where the tree's trunk runs, in place of the platform's
# mean clock wire, which is nearly three times as resistive.
proc set_estimate_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
