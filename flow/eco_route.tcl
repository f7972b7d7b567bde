set start [clock seconds]
read_db $::env(ECO_SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Pins with their cell, master and location, to find the nets that need new wires
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list {} [$bterm getName]]
  }
  return [lsort $pins]
}

proc pin_names {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list {} [$bterm getName]]
  }
  return [lsort $pins]
}

# SNAPSHOT
remove_fillers
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

source $::env(FLOW_DIR)/grt_layers.tcl
global_route -start_incremental

# CHANGES
# New, resized and moved cells first, then the new connections, then what the repair removed.
set file [open $::env(ECO_CHANGES)]
set changes [split [string trimright [read $file]] \n]
close $file

set nets {}
set removed_cells {}
set removed_nets {}
foreach change $changes {
  switch [lindex $change 0] {
    cell {
      lassign $change - name master_name x y orient
      set master [$db findMaster $master_name]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block $master $name]
      } elseif {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster $master
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    net {
      lappend nets [lrange $change 1 2]
    }
    removed_cell {
      lappend removed_cells [lindex $change 1]
    }
    removed_net {
      lappend removed_nets [lindex $change 1]
    }
    cells {
      set cell_count [lindex $change 1]
    }
  }
}

foreach entry $nets {
  lassign $entry name pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  foreach iterm [$net getITerms] {
    if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $pins} {
      $iterm disconnect
    }
  }
  foreach pin $pins {
    lassign $pin inst_name term
    if {$inst_name eq ""} {
      [$block findBTerm $term] connect $net
    } else {
      [[$block findInst $inst_name] findITerm $term] connect $net
    }
  }
}

foreach name $removed_cells {
  odb::dbInst_destroy [$block findInst $name]
}
foreach name $removed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}
global_connect

# The patched netlist must equal the repaired one.
set mismatches 0
foreach entry $nets {
  lassign $entry name pins
  if {[pin_names [$block findNet $name]] ne $pins} {
    puts "net $name differs from the repaired netlist"
    incr mismatches
  }
}
set count [llength [lmap inst [$block getInsts] {if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue; set inst}]]
if {$mismatches > 0 || $count != $cell_count} {
  puts "Error: $mismatches nets differ, $count cells against $cell_count after the repair"
  exit 1
}
puts "changes applied: [llength $changes] lines, [llength $nets] nets, [llength $removed_cells] cells removed"
check_placement

# WIRES TO REDO
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
puts "wires destroyed: $destroyed"

# ROUTING
# The settings are those of the flow's detailed routing stage, antenna rounds included.
global_route -end_incremental
set drc_report $::env(ECO_REPORTS)/6_eco_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] > 0 && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(ECO_REPORTS)/6_eco_antennas.log

set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "DRC violations after detailed_route: $markers"
if {$markers > 0} {
  write_db $::env(ECO_RESULTS)/6_eco_failed.odb
  puts "Error: detailed routing left $markers violations"
  exit 1
}

# FILL AND SUPPLIES
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $::env(ECO_RESULTS)/6_1_fill.odb
puts "run time: [expr {([clock seconds] - $start) / 60.0}] min"
