read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set design [$block getName]
set spef_dir $::env(VIEWS_DIR)

# VIA RESISTANCE
# The flow's set_layer_rc writes the estimate's via resistance (2 ohm for Via1) into the database, where
# OpenRCX takes the cut resistance from. The values of the technology LEF are restored first.
set tech [ord::get_db_tech]
set layer ""
set lef [open $::env(VIEWS_TECH_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
    $layer setResistance $ohms
    puts "[$layer getName] resistance $ohms ohm"
    set layer ""
  }
}
close $lef

# EXTRACTION
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "routed signal nets: $routed"

if {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $spef_dir/${design}_typ.spef
} elseif {$::env(VIEWS_PARASITICS) eq "placement"} {
  foreach lib $::env(VIEWS_LIBS_typ) {
    read_liberty $lib
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $spef_dir/${design}_typ.spef
} else {
  puts "Error: $::env(VIEWS_ODB) has no routed signal net"
  exit 1
}

# CORNERS
# The platform's rules are nominal. The slow and fast corners take the capacitance of the kit's max
# and min rule sets, 12% above and below nominal, by the capacitance unit of the SPEF.
set typ [open $spef_dir/${design}_typ.spef]
set text [read $typ]
close $typ
foreach {corner scale} {slow 1.12 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    puts "Error: no *C_UNIT 1 PF line in the typical SPEF"
    exit 1
  }
  set out [open $spef_dir/${design}_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
}
