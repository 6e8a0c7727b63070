# ============================================================================
# synth.tcl
# Yosys synthesis of one level at the SS corner
# ============================================================================

yosys -import

set top       $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set period_ps $::env(CLOCK_PERIOD_PS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# abc and dfflibmap want plain Liberty, so the compressed views are unpacked
# into the build folder once.
file mkdir $out_dir/lib
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO_*VT INVBUF_*VT OA_*VT SIMPLE_*VT SEQ_*VT} {
    set pattern [string map [list *VT ${vt}VT] asap7sc7p5t_${group}_SS_nldm_*.lib*]
    set source [lindex [lsort [glob $lib_dir/$pattern]] 0]
    set plain $out_dir/lib/[file rootname [file tail $source]]
    if {[file extension $source] ne ".gz"} {
      set plain $out_dir/lib/[file tail $source]
    }
    if {![file exists $plain]} {
      if {[file extension $source] eq ".gz"} {
        exec gzip -dc $source > $plain
      } else {
        file copy $source $plain
      }
    }
    lappend cell_libs $plain
  }
}
set flop_lib [lindex [lsearch -all -inline $cell_libs *SEQ_LVT*] 0]

set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

set lib_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend lib_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

# Hardened partitions are read as black boxes and linked later to their own
# LEF and Liberty views.
set blackboxes {}
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}] {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --keep-hierarchy --top $top {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Every module keeps its own level of hierarchy, so cells carry their unit's
# instance path through to the layout.
synth -top $top -noabc -run :fine
setattr -mod -set keep_hierarchy 1 *
synth -top $top -noabc -run fine:check

chformal -remove
delete t:\$print
opt -purge
yosys rename -wire

# ----------------------------------------------------------------------------
# Clock gates and flops
# ----------------------------------------------------------------------------

# SE is tied low here and moved onto scan_en by the floorplan step.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(ICG_MIN_FLOPS)

dfflibmap -liberty $flop_lib {*}$dont_use
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

setundef -zero

set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

abc -D $period_ps -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$lib_args {*}$dont_use -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v

# The black box instances carry their default parameters, which OpenSTA's
# netlist reader does not accept, so they are removed.
if {[llength $blackboxes] > 0} {
  set channel [open $out_dir/1_synth.v r]
  set netlist [read $channel]
  close $channel
  foreach {option module} $blackboxes {
    regsub -all "(\n  $module) #\\(\n.*?\n  \\) " $netlist {\1 } netlist
  }
  set channel [open $out_dir/1_synth.v w]
  puts -nonewline $channel $netlist
  close $channel
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$lib_args

# Cells by module
set report [open $out_dir/reports/synth_cells.txt w]
puts $report [format "%-40s %8s %8s %8s %8s %10s" module logic flops gates macros area_um2]
foreach module [lsort [split [string trim [tee -q -s result.string select -list-mod =A:keep_hierarchy]] "\n"]] {
  set counts {}
  foreach kind [list "t:*_ASAP7_75t_*" "t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*" "t:ICG*_ASAP7_75t_*" "t:fake*"] {
    set text [tee -q -s result.string select -count {*}[lmap term $kind {string cat "=$module/" $term}]]
    regexp {(\d+) objects} $text -> number
    lappend counts $number
  }
  lassign $counts cells flops gates macros
  set area [tee -q -s result.string stat -liberty $flop_lib {*}$lib_args =$module]
  set area_um2 0
  regexp {Chip area for module[^:]*:\s*([0-9.]+)} $area -> area_um2
  puts $report [format "%-40s %8d %8d %8d %8d %10.1f" $module [expr {$cells - $flops - $gates}] $flops $gates $macros $area_um2]
}
close $report
