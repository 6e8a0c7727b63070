# ============================================================================
# floorplan_dump.tcl
# Floorplan geometry of a database for its picture
# ============================================================================

# PICTURE_DB names the database and PICTURE_DUMP the text file written,
# one shape a line in microns. Clock nets whose names match PICTURE_TREE
# are given by their wires on the PICTURE_WIRES layers. A net without wires,
# or every net when PICTURE_WIRES is empty, is given by a line from its
# driver or port to each load that is a block or drives another tree net.
foreach name {PICTURE_DB PICTURE_DUMP} {
  if {![info exists ::env($name)]} {
    error "floorplan_dump: $name is not set"
  }
}
set tree_pattern [expr {[info exists ::env(PICTURE_TREE)] ? $::env(PICTURE_TREE) : ""}]
set wire_layers  [expr {[info exists ::env(PICTURE_WIRES)] ? $::env(PICTURE_WIRES) : ""}]

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {args} {
  join [lmap value $args {format %.3f [expr {$value / $::micron}]}]
}

set channel [open $::env(PICTURE_DUMP) w]
set die [$block getDieArea]
puts $channel "die [microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"

# ----------------------------------------------------------------------------
# Blocks and cells
# ----------------------------------------------------------------------------

# Fill, tap and end cells are left out, since they fill every row.
set counts {block 0 cell 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set corners [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    puts $channel "block [$inst getName] [$master getName] [$inst getOrient] $corners"
    dict incr counts block
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    puts $channel "cell $corners"
    dict incr counts cell
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set tree_nets {}
if {$tree_pattern ne ""} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match $tree_pattern [$net getName]]} {
      lappend tree_nets $net
    }
  }
}

set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
dict set counts wire 0
dict set counts link 0
foreach net $tree_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire_layers ne ""} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia] || [[$box getTechLayer] getName] ni $wire_layers} {
          continue
        }
        # Centre line of the wire
        set half [expr {min([$box getDX], [$box getDY]) / 2}]
        if {[$box getDX] >= [$box getDY]} {
          set ends [list [$box xMin] [expr {[$box yMin] + $half}] [$box xMax] [expr {[$box yMin] + $half}]]
        } else {
          set ends [list [expr {[$box xMin] + $half}] [$box yMin] [expr {[$box xMin] + $half}] [$box yMax]]
        }
        puts $channel "wire [$net getName] [[$box getTechLayer] getName] [microns {*}$ends]"
        dict incr counts wire
      }
    }
    continue
  }

  set driver ""
  set loads  {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } else {
      lappend loads $term
    }
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x_driver y_driver
  } elseif {[llength [$net getBTerms]] > 0} {
    set port [[lindex [$net getBTerms] 0] getBBox]
    set x_driver [expr {([$port xMin] + [$port xMax]) / 2}]
    set y_driver [expr {([$port yMin] + [$port yMax]) / 2}]
  } else {
    continue
  }
  foreach term $loads {
    set inst [$term getInst]
    set onward [expr {[[$inst getMaster] isBlock]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] in $tree_nets} {
        set onward 1
      }
    }
    if {$onward} {
      lassign [$term getAvgXY] found x_load y_load
      puts $channel "link [$net getName] [microns $x_driver $y_driver $x_load $y_load]"
      dict incr counts link
    }
  }
}
close $channel

puts "floorplan_dump: [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }]"
