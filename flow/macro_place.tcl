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
