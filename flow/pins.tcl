# PIN SIDES
# Each interface sits on the edge that faces its logic. Pins are kept off the stretches where an SRAM
# column touches the core edge, since no signal can leave an SRAM's side on Metal1 to Metal4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Ends of the SRAM columns, from the placed macros.
set west_top 0.0
set columns_east 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$master getName] eq $::env(SRAM_2P) } {
    set west_top [expr {max($west_top, [$box yMax] / double($dbu))}]
  }
  if { [$box yMin] < [$die dy] / 2 } {
    set columns_east [expr {max($columns_east, [$box xMax] / double($dbu))}]
  }
}
set margin 20.0

# West: MAC port above the ingress column
set_io_pin_constraint -pin_names [port_names {mac_*}] \
  -region left:[expr {$west_top + $margin}]-[expr {$die_height - $margin}]

# East: PHY, reverse channel and their clocks and resets, with link_clk in the middle
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names {link_clk} -region right:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names [port_names {phy_* link_rst_n}] \
  -region right:[expr {$middle - 160}]-[expr {$middle + 160}]
set_io_pin_constraint -pin_names [port_names {rc_* rev_*}] \
  -region right:[expr {$middle + 170}]-[expr {$die_height - $margin}]

# North: video input over the east band
set_io_pin_constraint -pin_names [port_names {vid_*}] \
  -region top:[expr {$columns_east + $margin}]-[expr {$die_width - $margin}]

# South: test ports beside the replay column
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] \
  -region bottom:[expr {$columns_east + $margin}]-[expr {$die_width - $margin}]
