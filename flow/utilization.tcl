read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

# Filler and decap cells (CORE SPACER) are left out, antenna diodes count as cells.
set cell_area 0.0
set sram_area 0.0
set cells 0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    incr srams
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

if {$core_area <= 0 || $srams == 0 || $cells == 0} {
  puts "utilization: FAIL (core $core_area um2, $cells cells, $srams SRAMs)"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
puts [format "core area        %12.1f um2" $core_area]
puts [format "cells            %12.1f um2 (%d instances)" $cell_area $cells]
puts [format "SRAMs            %12.1f um2 (%d instances)" $sram_area $srams]
puts [format "utilization      %12.1f %%" $utilization]
puts "utilization: PASS"
