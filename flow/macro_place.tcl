# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set row_height 3.78
set west_channel $::env(SRAM_WEST_CHANNEL)
set column_gap $::env(SRAM_COLUMN_GAP)

proc find_srams { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  set names {}
  foreach inst $found {
    lappend names [$inst getName]
  }
  set sorted {}
  foreach name [lsort -dictionary $names] {
    lappend sorted [[ord::get_db_block] findInst $name]
  }
  return $sorted
}

proc place_sram { inst x y orient } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set site_width 0.48
  set row_height 3.78
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {ceil($y / $row_height - 1e-6) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round(($core_x + $x) * $dbu)}] [expr {round(($core_y + $y) * $dbu)}]
  $inst setPlacementStatus LOCKED
  puts [format "SRAM %-48s %-3s x %8.2f y %8.2f" [$inst getName] $orient $x $y]
  return $y
}

# SRAM COLUMNS
set ingress [find_srams $::env(SRAM_2P) u_ingress/*]
set replay [find_srams $::env(SRAM_1P) u_transmit/*]
set reorder [find_srams $::env(SRAM_1P) u_reverse/*]
if { [llength $ingress] != 4 || [llength $replay] != 4 || [llength $reorder] != 1 } {
  utl::error FLW 1 "expected 4 ingress, 4 replay and 1 reorder SRAM, found\
    [llength $ingress], [llength $replay] and [llength $reorder]"
}

# Each stack from the south edge: lower SRAM, channel, upper SRAM, back gap, lower, channel, upper.
proc place_stack { srams x } {
  set channel $::env(SRAM_CHANNEL)
  set back_gap $::env(SRAM_BACK_GAP)
  set height [expr {[[[lindex $srams 0] getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set y 0.0
  foreach inst $srams position {lower upper lower upper} {
    if { $position eq "lower" } {
      set y [place_sram $inst $x $y $::env(SRAM_ORIENT_LOWER)]
      set y [expr {$y + $height + $channel}]
    } else {
      set y [place_sram $inst $x $y $::env(SRAM_ORIENT_UPPER)]
      set y [expr {$y + $height + $back_gap}]
    }
  }
  return [expr {$y - $back_gap}]
}

set ingress_width [expr {[[[lindex $ingress 0] getMaster] getWidth] / double($dbu)}]
set replay_width [expr {[[[lindex $replay 0] getMaster] getWidth] / double($dbu)}]
set reorder_height [expr {[[[lindex $reorder 0] getMaster] getHeight] / double($dbu)}]

# The west column stands off the core edge, so that both ends of each ingress channel open into a
# vertical channel and the MAC port and mac_clk can reach port A from the north-west band.
set west_top [place_stack $ingress $west_channel]
set west_east [expr {$west_channel + $ingress_width}]
set centre_x [expr {$west_east + $column_gap}]
set centre_top [place_stack $replay $centre_x]

# y is rounded down to the row grid so that the reorder SRAM stays inside the core.
set reorder_y [expr {floor(($core_height - $reorder_height) / $row_height) * $row_height}]
place_sram [lindex $reorder 0] 0.0 $reorder_y $::env(SRAM_ORIENT_NORTH)

set east_band [expr {$core_width - $centre_x - $replay_width}]
set mac_band [expr {$reorder_y - $west_top}]
puts [format "East band %.1f um, north-west band %.1f um, core %.1f x %.1f um" \
  $east_band $mac_band $core_width $core_height]
if { $east_band < $::env(EAST_BAND_MIN) } {
  utl::error FLW 2 "east band of $east_band um is narrower than $::env(EAST_BAND_MIN) um"
}
if { $mac_band < $::env(SRAM_CHANNEL) } {
  utl::error FLW 3 "north-west band of $mac_band um leaves no room for the MAC logic"
}

# VERTICAL CHANNELS
# Cell density is capped in the channels beside the west column, which carry the north-south wiring.
proc cap_density { x1 y1 x2 y2 density } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}] \
    [expr {[$core xMin] + round($x2 * $dbu)}] [expr {[$core yMin] + round($y2 * $dbu)}]]
  $blockage setMaxDensity $density
}

set stack_top [expr {max($west_top, $centre_top)}]
if { $west_channel > 0 } {
  cap_density 0.0 0.0 $west_channel $west_top $::env(CHANNEL_DENSITY)
}
cap_density $west_east 0.0 $centre_x $stack_top $::env(CHANNEL_DENSITY)

# ALWAYS-ON GROUP
# The always-on link_clk flops (time counter, gate state, replay queue, synchronizer stages) are kept in
# a region of the east band beside the trunk root. Legalization keeps other cells out of the region, so
# the group also takes the logic that feeds only its flops, which would otherwise sit outside with
# long wires to every flop. The bank gates of the always-on flops and the flops behind them join too.
# The region leaves a strip along the east edge for the PHY registers, the root mux and the root
# buffer. The enable registers are left out, because the clock tree hook moves them beside their gates
# at the taps.
set gate [$block findInst u_clock_reset/u_gate_sched.u_cell]
set always_on {}
set queue [list [[$gate findITerm CLK] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getIoType] ne "INPUT" || [string match u_clock_reset/u_gate_* [$inst getName]]
        || [string match u_clock_reset/enable_* [$inst getName]]} {
      continue
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
      lappend always_on $inst
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif {[$master isSequential]} {
      lappend always_on $inst
    }
  }
}
set flops [llength $always_on]

array set member {}
foreach inst $always_on {
  set member([$inst getName]) 1
}
proc feeds_group_only {inst} {
  upvar member member
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        return 0
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![info exists member([[$load getInst] getName])]} {
          return 0
        }
      }
    }
  }
  return 1
}
set front $always_on
for {set depth 0} {$depth < $::env(ALWAYS_ON_LOGIC_DEPTH)} {incr depth} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[info exists member([$source getName])] || [$master isSequential] || [$master isBlock]
          || [$master findMTerm GCLK] ne "NULL"} {
        continue
      }
      if {[feeds_group_only $source]} {
        set member([$source getName]) 1
        lappend always_on $source
        lappend next $source
      }
    }
  }
  set front $next
}

# The global placer counts the blocked share of the channels' density caps, wherever they lie, as fixed
# area inside the region (GPL-0017 gave 56,047 um2 for regions of 67,600 and 90,000 um2), so the region
# is sized for that area as well as for the group at ALWAYS_ON_DENSITY.
set group_area 0.0
foreach inst $always_on {
  set master [$inst getMaster]
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked_area [expr {$blocked_area + [$box getDX] * [$box getDY] / double($dbu * $dbu) *
    (1.0 - [$blockage getMaxDensity] / 100.0)}]
}
set region_height $::env(ALWAYS_ON_HEIGHT)
set region_width [expr {($group_area / $::env(ALWAYS_ON_DENSITY) + $blocked_area) / $region_height}]
# The box lies on the row and site grid, so that no cell straddles its edge.
set region_east [expr {round(($core_width - $::env(ALWAYS_ON_EDGE_GAP)) / 0.48) * 0.48}]
set region_width [expr {ceil($region_width / 0.48) * 0.48}]
set region_south [expr {round(($core_height - $region_height) / 2 / $row_height) * $row_height}]
set region_height [expr {round($region_height / $row_height) * $row_height}]
set region [odb::dbRegion_create $block always_on]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {[$core xMin] + round(($region_east - $region_width) * $dbu)}] [expr {[$core yMin] + round($region_south * $dbu)}] \
  [expr {[$core xMin] + round($region_east * $dbu)}] [expr {[$core yMin] + round(($region_south + $region_height) * $dbu)}]
set group [odb::dbGroup_create $region always_on]
foreach inst $always_on {
  $group addInst $inst
}
puts [format "Always-on group: %d flops and gates, %d logic cells, %.0f um2, blocked area %.0f um2, region %.0f x %.0f um" \
  $flops [expr {[llength $always_on] - $flops}] $group_area $blocked_area $region_width $region_height]
