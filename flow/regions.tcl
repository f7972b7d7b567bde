# CLOCK REGION GROUPS
# Each link_clk region, and the MAC logic on mac_clk, is held to the part of the core where its data
# flows, so that its clock tree stays short. A register joins the group of the clock gate or root mux
# that drives its clock pin. A gate joins a group when every register it feeds through logic belongs
# to that group. Shared logic, the always-on registers and every buffer added later stay free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# RELEASE BEFORE LEGALIZATION
# The detailed placer keeps every cell outside a group out of every fence, whatever its type, and
# could not place a register on an SRAM's data pins in the middle of the centre column. The fences
# therefore shape global placement only, and this file, sourced again ahead of legalization, removes
# them. The cells then move only where global placement left them illegal.
if {[llength [$block getRegions]] > 0} {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  utl::info FLW 911 "Fences released ahead of legalization."
  return
}

set group_roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach region {sched build ingress reverse} {
    if {[string match "u_clock_reset/u_gate_${region}*" $name] && [$inst findITerm GCLK] ne "NULL"} {
      lappend group_roots $region [[$inst findITerm GCLK] getNet]
    }
  }
}
set mac_mux [[lindex [[[$block findBTerm mac_clk] getNet] getITerms] 0] getInst]
lappend group_roots mac [[$mac_mux getFirstOutput] getNet]

array unset ::region_of
array unset region_flops
foreach {group net} $group_roots {
  set region_flops($group) {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
      continue
    }
    set member $group
    if {$group eq "ingress" && [string match u_ingress/read_* [$inst getName]]} {
      set member ingress_port
    }
    set ::region_of([$inst getName]) $member
    lappend region_flops($member) $inst
  }
}

# Logic cones are traced back from the data pins only. Scan, reset and clock pins reach every group.
proc data_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B SET_B GATE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT"} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 1
  }
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

array unset cone_group
foreach group [array names region_flops] {
  set queue $region_flops($group)
  array unset seen
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach driver [data_drivers $inst] {
        set name [$driver getName]
        if {[info exists seen($name)] || [is_sequential $driver] || [$driver isFixed]} {
          continue
        }
        set seen($name) 1
        if {[info exists cone_group($name)] && $cone_group($name) ne $group} {
          set cone_group($name) shared
        } elseif {![info exists cone_group($name)]} {
          set cone_group($name) $group
        }
        lappend next $driver
      }
    }
    set queue $next
  }
}
foreach name [array names cone_group] {
  if {$cone_group($name) ne "shared"} {
    set ::region_of($name) $cone_group($name)
  }
}

# FLOORPLAN EDGES
# Heights are measured from the core's south edge and widths from its west edge, after macro
# placement.
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set column {}
set centre {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [expr {([$box xMin] - $core_x) / double($dbu)}] [expr {([$box yMin] - $core_y) / double($dbu)}] \
    [expr {([$box xMax] - $core_x) / double($dbu)}] [expr {([$box yMax] - $core_y) / double($dbu)}]]
  set name [$inst getName]
  if {[string match u_ingress/* $name]} {
    lappend column $edges
  } elseif {[string match u_transmit/* $name]} {
    lappend centre $edges
  }
}
set column [lsort -real -index 1 $column]
set centre [lsort -real -index 1 $centre]

set column_top [lindex $column end 3]
set centre_west [lindex $centre 0 0]
set centre_east [lindex $centre 0 2]
set centre_top [lindex $centre end 3]

# FENCES
# The placer spreads a region over the box around all of its shapes, so every fence is one rectangle.
# It also places a region's cells over the SRAMs inside its box, which left build registers up to
# 566 um from a legal site in the centre column.
# The ingress read port registers take a fence of their own over channels A and B. The trunk runs
# west in a free corridor above the west stack, where the gates, the region roots and the always-on
# group are placed, and free strips between the fences take the buffers that repair and the tree
# builder add, since those join no group.
set corridor_top [expr {$column_top + 62}]
set reverse_south [expr {$corridor_top + 280}]
set mac_east 560
set sched_west [expr {$centre_east + 156}]

set fence(build) [list $centre_west [lindex $centre 0 3] $centre_east [expr {$centre_top + 44}]]
set fence(ingress_port) [list 0 [lindex $column 0 3] $centre_west [lindex $column end 1]]
set fence(ingress) [list $mac_east $corridor_top $sched_west $reverse_south]
set fence(mac) [list 0 $column_top $mac_east $reverse_south]
set fence(reverse) [list 0 $reverse_south $centre_east $core_height]
set fence(sched) [list $sched_west 300 $core_width $core_height]

foreach group {build ingress_port ingress mac reverse sched} {
  lassign $fence($group) x1 y1 x2 y2
  set region [odb::dbRegion_create $block fence_$group]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {$core_x + round($x1 * $dbu)}] [expr {$core_y + round($y1 * $dbu)}] \
    [expr {$core_x + round($x2 * $dbu)}] [expr {$core_y + round($y2 * $dbu)}]
  set members [odb::dbGroup_create $region group_$group]
  set count 0
  set area 0
  foreach name [array names ::region_of] {
    if {$::region_of($name) eq $group} {
      set inst [$block findInst $name]
      $members addInst $inst
      incr count
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
    }
  }
  utl::info FLW 910 [format "Fence %s: %d cells, %.0f um2 of cells in x %.0f to %.0f, y %.0f to %.0f um." \
    $group $count $area $x1 $x2 $y1 $y2]
}
