# ============================================================================
# hold_classes.tcl
# Hold buffers by endpoint class, SRAM clock timing
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(LEVEL)
set database $::env(HOLD_CLASSES_DB)
set report   $::env(HOLD_CLASSES_OUT)
set corners  {SS FF}

if {![file exists $database]} {
  puts "hold classes: FAIL: missing database $database"
  exit 1
}

source $flow_dir/lib/stage.tcl

read_db $database
$view_reader $corners
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Each corner reads the SPEF named after the database and the corner, else
# the top's report SPEF of the corner, else the stage's one SPEF.
# HOLD_CLASSES_SPEF names one file for both corners.
set stem [file rootname $database]
set spefs {}
foreach corner $corners {
  if {[info exists ::env(HOLD_CLASSES_SPEF)] && $::env(HOLD_CLASSES_SPEF) ne ""} {
    set candidates [list $::env(HOLD_CLASSES_SPEF)]
  } else {
    set candidates [list ${stem}_$corner.spef ${stem}_report_$corner.spef $stem.spef]
  }
  foreach candidate $candidates {
    if {[file exists $candidate]} {
      dict set spefs $corner $candidate
      break
    }
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The SDC picks its reference registers from the arrivals, so a SPEF is
# read before it and again after it.
set ::clock_tree_built 1
if {[dict size $spefs] == [llength $corners]} {
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  read_constraints $::env(SDC)
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  set parasitics [join [lsort -unique [dict values $spefs]] ", "]
} elseif {$routed} {
  puts "hold classes: FAIL: no SPEF of both corners beside the routed database $database"
  exit 1
} else {
  set_estimate_rc
  estimate_parasitics -placement
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# The hold repairs ran with scan_en free, so that chain paths were padded
# for shift as well, and the same is done here.
unset_case_analysis [get_ports scan_en]

set channel [open $report a]
proc emit {line} {
  puts $line
  puts $::channel $line
}

proc worst {a b} {
  if {$a eq "" || $b eq ""} {
    return [expr {$a eq "" ? $b : $a}]
  }
  return [expr {min($a, $b)}]
}

proc ps {value} {
  if {$value eq ""} {
    return [format %8s -]
  }
  return [format %8.1f $value]
}

emit "$level, $database, parasitics $parasitics, corners [join $corners { and }]"

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------

# The groups are those of the tree stage, from tree.tcl with the stage's
# roots and split limit: each gate's, each SRAM leaf's and the root's, with
# groups over split_limit registers split at their branch buffers. Each
# register falls in the group of the first group driver above its clock
# pin. Registers above which none stands (the lanes at the top) take the
# name of their clock port.
set tree_masters [lsort -unique [concat [expr {$level eq "hyx_lane" ? $root_buffer : $tree_root}] \
  $clock_buffers $macro_leaf_buffer [dict keys $pad_cells]]]
set roots [list [$block findInst [expr {$level eq "hyx_lane" ? $root_gate : "htree_core"}]]]
lassign [split_groups $roots $split_limit] groups split

set group_drivers [dict create]
foreach group $groups {
  dict set group_drivers [[lindex $group 0] getName] 1
}

proc clock_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    if {[dict exists $::group_drivers [$inst getName]]} {
      return [$inst getName]
    }
    set input [clock_input $inst]
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

set register_groups [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set register_groups [[$iterm getInst] getName] [clock_group $iterm]
}

proc register_group {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::register_groups $name] ? [dict get $::register_groups $name] : "none"}]
}

emit [format "%d clock groups over %d registers, %s split at %d branch buffers" [llength $groups] \
  [dict size $register_groups] [join [lmap driver $split {$driver getName}] ", "] [llength $branch_drivers]]

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

# Buffers and inverters, hold buffers among them, are traced through.
proc passes {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc bus {name} {
  return [regsub {\[\d+\]$} [string map {\\ {}} $name] {}]
}

# What drives a pin through buffers and inverters: {register inst},
# {port name}, {logic inst} or {none}, and the hold buffers passed
proc launch_of {iterm} {
  set holds 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $holds]
      }
    }
    set driver [driver_pin $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return [list register $inst $holds]
    }
    if {![passes $inst]} {
      return [list logic $inst $holds]
    }
    incr holds [is_hold_buffer $inst]
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $holds]
}

# Pins and output ports that a cell's output reaches through buffers and
# inverters: {pin iterm} or {port name}
proc endpoints_of {inst} {
  set endpoints {}
  set frontier [list [[$inst findITerm Y] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend endpoints [list port [$bterm getName]]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[passes [$load getInst]]} {
        lappend frontier [[[$load getInst] findITerm Y] getNet]
      } else {
        lappend endpoints [list pin $load]
      }
    }
  }
  return $endpoints
}

# Endpoint and launch of a timing path, in the forms above
proc path_ends {path} {
  set ends {}
  foreach point [list [get_property $path endpoint] [get_property $path startpoint]] {
    if {[get_property $point is_port]} {
      lappend ends [list port [get_full_name $point]]
    } else {
      lappend ends [list pin [sta::sta_to_db_pin $point]]
    }
  }
  lassign $ends endpoint start
  if {[lindex $start 0] eq "port"} {
    return [list $endpoint $start]
  }
  set inst [[lindex $start 1] getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return [list $endpoint [list register $inst]]
  }
  return [list $endpoint [list logic $inst]]
}

# Endpoint and launch of the worst hold path with the given options; empty
# where no path is timed
proc worst_hold_path {args} {
  set paths [find_timing_paths -path_delay min {*}$args -group_path_count 1]
  return [expr {[llength $paths] ? [path_ends [lindex $paths 0]] : {}}]
}

proc sta_endpoint {endpoint} {
  lassign $endpoint kind object
  return [expr {$kind eq "port" ? [get_ports $object] : [sta_pin $object]}]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set class_names {
  1 "scan input within a group"
  2 "scan input between groups"
  3 "SRAM input"
  4 "port register"
  5 "functional between groups"
  6 "other"
}

# Class, sub-label and group pair of an endpoint and its launch. At the
# lane the port register class holds the paths from seg_* and seq_ready,
# which the lane takes with a negative minimum input delay. At the top it
# holds the paths that cross into the top at its edge: from the lanes'
# outputs, from the top's input ports, and into the lanes' input pins.
proc classify {endpoint launch} {
  lassign $endpoint end_kind end
  lassign $launch launch_kind source
  if {$end_kind eq "port"} {
    return [list 6 "output port [bus $end]" ""]
  }
  set inst [$end getInst]
  set master [[$inst getMaster] getName]
  set pin [[$end getMTerm] getName]
  set capture_group [register_group $inst]
  set launch_group [expr {$launch_kind eq "register" ? [register_group $source] : ""}]
  set pair "$launch_group to $capture_group"

  if {[string match SDFH* $master] && $pin eq "SI"} {
    if {$launch_kind eq "register"} {
      return [expr {$launch_group eq $capture_group ? [list 1 "scan input" ""] : [list 2 "scan input" $pair]}]
    }
    return [list 6 [expr {$launch_kind eq "port" ? "scan input from a port" : "scan input, no launch found"}] ""]
  }

  if {$::level eq "hyx_lane"} {
    if {$launch_kind eq "port" && [regexp {^(seg_|seq_ready)} $source]} {
      return [list 4 "from [bus $source]" ""]
    }
  } else {
    if {$master eq "hyx_lane"} {
      return [list 4 "into lane [bus $pin]" ""]
    }
    if {$launch_kind eq "register" && [[$source getMaster] getName] eq "hyx_lane"} {
      return [list 4 "from lane outputs" ""]
    }
    if {$launch_kind eq "port"} {
      return [list 4 "from input port [bus $source]" ""]
    }
  }

  if {[regexp {^fake(ram|regfile)} $master]} {
    return [list 3 [bus $pin] ""]
  }
  if {[string match ICG* $master]} {
    return [list 6 "clock gate enable" ""]
  }
  if {[[$inst getMaster] isSequential]} {
    if {$launch_kind eq "register"} {
      if {$launch_group eq $capture_group} {
        return [list 6 "functional within a group" ""]
      }
      set from [expr {[regexp {^fake} [[$source getMaster] getName]] ? "from an SRAM" : "from a register"}]
      return [list 5 $from $pair]
    }
    if {$launch_kind eq "port"} {
      return [list 6 "from input port [bus $source]" ""]
    }
    return [list 6 "functional, no launch found" ""]
  }
  return [list 6 "[regsub {x.*$} $master {}] pin $pin" ""]
}

# Timing stands in for tracing where a gate lies between: an endpoint that
# is a gate's input becomes the endpoint of the worst hold path through it,
# and a launch behind a gate the start of the worst hold path through the
# buffer to the endpoint.
proc timed_endpoints {buffer endpoints launch} {
  set resolved {}
  foreach endpoint $endpoints {
    lassign $endpoint kind object
    set endpoint_launch $launch
    if {$kind eq "pin" && ![[[$object getInst] getMaster] isSequential] && ![[[$object getInst] getMaster] isBlock]} {
      set path [worst_hold_path -through [sta_pin $object]]
      incr ::timed_ends
      if {[llength $path] == 0} {
        lappend resolved [list $endpoint {none}]
        continue
      }
      lassign $path endpoint path_launch
      if {[lindex $launch 0] in {logic none}} {
        set endpoint_launch $path_launch
      }
    }
    if {[lindex $endpoint_launch 0] in {logic none}} {
      set path [worst_hold_path -through [sta_pin [$buffer findITerm A]] -to [sta_endpoint $endpoint]]
      incr ::timed_launches
      if {[llength $path] > 0} {
        set endpoint_launch [lindex $path 1]
      }
    }
    lappend resolved [list $endpoint $endpoint_launch]
  }
  return $resolved
}

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------

set timed_ends     0
set timed_launches 0
set cell_area      0.0
set mixes          [dict create]
set counts         [dict create]
set areas          [dict create]
set labels         [dict create]
set label_areas    [dict create]
set pairs          [dict create]
foreach class [dict keys $class_names] {
  foreach kind {all resizer hold_fix} {
    dict set counts $class $kind 0
  }
  dict set areas $class 0.0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![is_hold_buffer $inst]} {
    continue
  }

  set launch [lrange [launch_of [$inst findITerm A]] 0 1]
  set votes [dict create]
  set found [dict create]
  foreach entry [timed_endpoints $inst [endpoints_of $inst] $launch] {
    lassign [classify {*}$entry] class label pair
    dict incr votes $class
    if {![dict exists $found $class]} {
      dict set found $class [list $label $pair]
    }
  }
  if {[dict size $votes] == 0} {
    dict set votes 6 1
    dict set found 6 [list "drives nothing" ""]
  }
  if {[dict size $votes] > 1} {
    dict incr mixes [join [lsort -integer [dict keys $votes]] +]
  }

  # Most endpoints decide, and a tie goes to the lower class number.
  set class ""
  foreach candidate [lsort -integer [dict keys $votes]] {
    if {$class eq "" || [dict get $votes $candidate] > [dict get $votes $class]} {
      set class $candidate
    }
  }
  lassign [dict get $found $class] label pair

  set kind [expr {[regexp {(^|/)hold_fix_\d+$} [$inst getName]] ? "hold_fix" : "resizer"}]
  dict set counts $class all [expr {[dict get $counts $class all] + 1}]
  dict set counts $class $kind [expr {[dict get $counts $class $kind] + 1}]
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  dict incr labels [list $class $label]
  dict set label_areas [list $class $label] \
    [expr {([dict exists $label_areas [list $class $label]] ? [dict get $label_areas [list $class $label]] : 0.0) + $area}]
  if {$pair ne ""} {
    dict incr pairs [list $class $pair]
  }
}

emit ""
emit "Hold buffers by the endpoints that each protects"
emit [format "%-30s %8s %10s %8s %8s %9s" class buffers "area um2" "share %" resizer hold_fix]
set total_count 0
set total_area 0.0
foreach {class name} $class_names {
  emit [format "%d %-28s %8d %10.1f %8.2f %8d %9d" $class $name [dict get $counts $class all] \
    [dict get $areas $class] [expr {100.0 * [dict get $areas $class] / $cell_area}] \
    [dict get $counts $class resizer] [dict get $counts $class hold_fix]]
  incr total_count [dict get $counts $class all]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
set total_resizer [tcl::mathop::+ {*}[lmap class [dict keys $class_names] {dict get $counts $class resizer}]]
set total_fix [tcl::mathop::+ {*}[lmap class [dict keys $class_names] {dict get $counts $class hold_fix}]]
emit [format "%-30s %8d %10.1f %8.2f %8d %9d" total $total_count $total_area \
  [expr {100.0 * $total_area / $cell_area}] $total_resizer $total_fix]
emit [format "Standard cell area %.1f um2. %d buffers protect endpoints of more than one class, and each is" \
  $cell_area [tcl::mathop::+ 0 {*}[dict values $mixes]]]
emit "counted in the class of most of its endpoints, a tie going to the lower class number."
dict for {classes count} $mixes {
  emit [format "  classes %-8s %6d buffers" $classes $count]
}
emit [format "Taken from the worst hold path at SS or FF: endpoints behind a gate %d, launches behind a gate %d" \
  $timed_ends $timed_launches]

emit ""
emit "Sub-labels"
emit [format "%-5s %-40s %8s %10s" class label buffers "area um2"]
foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $labels]]] {
  emit [format "%-5s %-40s %8d %10.1f" [lindex $key 0] [lindex $key 1] [dict get $labels $key] [dict get $label_areas $key]]
}

emit ""
emit "Group pairs with the most buffers, launch group to capture group"
foreach class {2 5} {
  set ranked [lsort -integer -decreasing -index 1 [lmap key [dict keys $pairs] {
    expr {[lindex $key 0] == $class ? [list [lindex $key 1] [dict get $pairs $key]] : [continue]}
  }]]
  foreach entry [lrange $ranked 0 7] {
    emit [format "%-5s %-60s %6d" $class [lindex $entry 0] [lindex $entry 1]]
  }
}

# ----------------------------------------------------------------------------
# Total against report_hold_share
# ----------------------------------------------------------------------------

flush $channel
report_hold_share [file rootname [file tail $database]] $report
set check [open $report]
set lines [split [string trim [read $check]] "\n"]
close $check
set failures {}
if {![regexp {hold buffers (\d+), ([0-9.]+) um2 of ([0-9.]+) um2} [lindex $lines end] -> share_count share_area share_base]} {
  lappend failures "no report_hold_share line to compare"
} elseif {$share_count != $total_count || abs($share_area - $total_area) > 0.05 || abs($share_base - $cell_area) > 0.05} {
  lappend failures [format "classes total %d buffers, %.1f of %.1f um2, where report_hold_share gives %d, %.1f of %.1f um2" \
    $total_count $total_area $cell_area $share_count $share_area $share_base]
}

# ----------------------------------------------------------------------------
# Scan chain links
# ----------------------------------------------------------------------------

# Every link of every chain, whether it holds hold buffers or not: the flop
# or port that drives each scan input through buffers and inverters
set links [dict create]
foreach kind {within between port other} {
  dict set links $kind {0 0 0}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  lassign [launch_of [$inst findITerm SI]] kind source holds
  if {$kind eq "register"} {
    set kind [expr {[register_group $source] eq [register_group $inst] ? "within" : "between"}]
  } elseif {$kind ne "port"} {
    set kind other
  }
  lassign [dict get $links $kind] count buffered buffers
  dict set links $kind [list [incr count] [expr {$buffered + ($holds > 0)}] [expr {$buffers + $holds}]]
}

emit ""
emit "Scan chain links"
emit [format "%-24s %8s %16s %14s" link links "with hold buffers" "hold buffers"]
foreach {kind name} {within "within a group" between "between groups" port "from a scan_in port" other "from other logic"} {
  emit [format "%-24s %8d %16d %14d" $name {*}[dict get $links $kind]]
}

# ----------------------------------------------------------------------------
# Hold misses by class
# ----------------------------------------------------------------------------

# Endpoints under the margin at either corner, classed by their worst path:
# what the hold repair faces where the database has no hold buffers yet.
# The margin is that of the lane's ECO.
set miss_margin 10.0
set misses [dict create]
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -slack_max $miss_margin -group_path_count 1000000 \
      -endpoint_path_count 1 -scenes $corner] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 0]} {
      dict set misses $name [list $slack {*}[path_ends $path]]
    }
  }
}

set miss_counts [dict create]
set miss_labels [dict create]
foreach class [dict keys $class_names] {
  dict set miss_counts $class {0 0 "" 0.0}
}
dict for {name miss} $misses {
  lassign $miss slack endpoint launch
  lassign [classify $endpoint $launch] class label
  lassign [dict get $miss_counts $class] under margin worst total
  incr margin
  if {$slack < 0} {
    incr under
    set worst [worst $worst $slack]
    set total [expr {$total + $slack}]
    dict incr miss_labels [list $class $label]
  }
  dict set miss_counts $class [list $under $margin $worst $total]
}

emit ""
emit [format "Hold misses by class at SS or FF: endpoints under 0 ps, under %.0f ps, worst and total slack" $miss_margin]
emit [format "%-30s %9s %9s %10s %10s" class "under 0" [format "under %.0f" $miss_margin] "worst ps" "total ps"]
foreach {class name} $class_names {
  lassign [dict get $miss_counts $class] under margin worst total
  emit [format "%d %-28s %9d %9d %s   %s" $class $name $under $margin [ps $worst] [ps [expr {$under ? $total : ""}]]]
}
if {[dict size $miss_labels] > 0} {
  emit [format "%-5s %-40s %8s" class label "under 0"]
  foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $miss_labels]]] {
    emit [format "%-5s %-40s %8d" [lindex $key 0] [lindex $key 1] [dict get $miss_labels $key]]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock and input timing
# ----------------------------------------------------------------------------

# Cell delay of the hold buffers on a path
proc hold_delay {path} {
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port]} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
        set delay [expr {$delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  return $delay
}

# Late clock arrival at a register at a corner, as the capture clock of the
# worst hold path into its first timed data pin
proc late_arrival {inst corner} {
  foreach name {D SI} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set paths [find_timing_paths -path_delay min -to [sta_pin $iterm] -scenes $corner]
    if {[llength $paths] > 0} {
      return [expr {[[lindex $paths 0] target_clk_delay] * 1e12}]
    }
  }
  return ""
}

# Each SRAM clock pin's arrival against the registers that launch into the
# inputs that it checks, their hold with and without the hold buffers' cell
# delay, and the setup room on them at SS. A leaf moved earlier by some ps
# gains them on input hold and output setup, and loses them on input setup
# and output hold. The register files have a write and a read clock pin.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $macro_masters ? $inst : [continue]}}]
set hold_lines {}
set room_lines {}
foreach macro $macros {
  set checked [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set paths [find_timing_paths -path_delay min -to [sta_pin $iterm]]
    if {[llength $paths] > 0} {
      dict lappend checked [get_full_name [get_property [lindex $paths 0] endpoint_clock_pin]] [sta_pin $iterm]
    }
  }

  dict for {name inputs} $checked {
    set clock [get_pins $name]
    set needed 0.0
    set output_hold ""
    set input_setup ""
    set input_setup_bare ""
    set output_setup ""
    foreach corner $corners {
      set hold_worst ""
      set bare_worst ""
      set setup_worst ""
      set setup_bare ""
      set launches [dict create]
      foreach pin $inputs {
        set paths [find_timing_paths -path_delay min -to $pin -scenes $corner]
        if {[llength $paths] == 0} {
          continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set delay [hold_delay $path]
        set clock_arrival [expr {[$path target_clk_delay] * 1e12}]
        if {$hold_worst eq "" || $slack < $hold_worst} {
          set hold_worst $slack
          set hold_worst_delay $delay
        }
        set bare_worst [worst $bare_worst [expr {$slack - $delay}]]

        set paths [find_timing_paths -path_delay max -to $pin -scenes $corner]
        if {[llength $paths] == 0} {
          continue
        }
        set path [lindex $paths 0]
        set setup_worst [worst $setup_worst [get_property $path slack]]
        set setup_bare [worst $setup_bare [expr {[get_property $path slack] + [hold_delay $path]}]]
        set launch [lindex [path_ends $path] 1]
        if {[lindex $launch 0] eq "register"} {
          dict set launches [[lindex $launch 1] getName] [lindex $launch 1]
        }
      }
      if {$hold_worst eq ""} {
        continue
      }
      set arrivals [lmap inst [dict values $launches] {
        set arrival [late_arrival $inst $corner]
        expr {$arrival eq "" ? [continue] : $arrival}
      }]
      set launch_mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) : ""}]
      set needed [expr {max($needed, -$bare_worst)}]
      set paths [find_timing_paths -path_delay min -from $clock -scenes $corner]
      if {[llength $paths] > 0} {
        set output_hold [worst $output_hold [get_property [lindex $paths 0] slack]]
      }
      lappend hold_lines [format "%-40s %-3s %s %s %4d %s %s %s %s" $name $corner [ps $clock_arrival] \
        [ps $launch_mean] [llength $arrivals] [ps [expr {$launch_mean eq "" ? "" : $clock_arrival - $launch_mean}]] \
        [ps $hold_worst] [ps $hold_worst_delay] [ps $bare_worst]]
      if {$corner eq "SS"} {
        set input_setup $setup_worst
        set input_setup_bare $setup_bare
        set paths [find_timing_paths -path_delay max -from $clock -scenes $corner]
        set output_setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
      }
    }
    set room [worst $output_hold $input_setup_bare]
    set verdict [expr {$room eq "" ? "" : $needed <= $room ? "fits" : "short"}]
    lappend room_lines [format "%-40s %s %s %s %s %s %s  %s" $name [ps $needed] [ps $input_setup] \
      [ps $input_setup_bare] [ps $output_setup] [ps $output_hold] [ps $room] $verdict]
  }
}

emit ""
emit "SRAM clock and inputs, late arrivals (ps): clock pin, mean of the registers that launch the worst"
emit "setup path into each input (count), their difference, worst input hold slack, the hold buffers'"
emit "cell delay on that path, and the worst input hold slack less each path's hold buffer delay"
emit [format "%-40s %-3s %8s %8s %4s %8s %8s %8s %8s" "clock pin" "" clock launch regs clk-reg hold buffers bare]
foreach line $hold_lines {
  emit $line
}
emit ""
emit "SRAM leaf moved earlier: the shift that closes input hold without hold buffers (worse corner),"
emit "input setup slack at SS with and without the hold buffers' delay, output setup slack at SS,"
emit "output hold slack (worse corner), and the room, the smaller of input setup without buffers"
emit "and output hold"
emit [format "%-40s %8s %8s %8s %8s %8s %8s" "clock pin" earlier "in setup" bare "out setup" "out hold" room]
foreach line $room_lines {
  emit $line
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  emit "hold classes: $failure"
}
close $channel
if {[llength $failures] > 0} {
  puts "hold classes: FAIL"
  exit 1
}
puts "hold classes: PASS, total matches report_hold_share"
