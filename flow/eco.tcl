set start [clock seconds]
set variant base
if {[info exists ::env(FLOW_VARIANT)]} {
  set variant $::env(FLOW_VARIANT)
}
set results build/flow/results/ihp-sg13g2/castle_elp/$variant
set eco_dir build/eco
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set_thread_count 4

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# DESIGN AND CONSTRAINTS
read_db $results/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/castle_elp_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# EXTRACTION
# setRC.tcl leaves the estimate's 2 ohm vias in the database, where OpenRCX takes cut resistance
# from, so the technology LEF's values are put back before each extraction. The slow and fast
# corners scale the nominal capacitance by 1.12 and 0.88, as the flow's timing views do.
proc read_extraction {stage} {
  set tech [ord::get_db_tech]
  set layer ""
  set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      $layer setResistance $ohms
      set layer ""
    }
  }
  close $lef

  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set typical $::eco_dir/${stage}_typ.spef
  write_spef $typical
  set file [open $typical]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled
    set file [open $::eco_dir/${stage}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $::eco_dir/${stage}_$corner.spef
  }
}

define_process_corner -ext_model_index 0 X

proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach {measure min_max} {worst_slack_scene max total_negative_slack_scene_cmd max
                               worst_slack_scene min total_negative_slack_scene_cmd min} {
      lappend values [sta::format_time [sta::$measure $scene $min_max] 3]
    }
    puts "$stage $corner: setup WNS [lindex $values 0] TNS [lindex $values 1], hold WNS [lindex $values 2] TNS [lindex $values 3]"
  }
  # The fanout count is left out because it crashes this OpenSTA build.
  puts "$stage: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints failing,\
 [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

# Pins with their cell, master and location, to find the nets that need new wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# BEFORE
read_extraction before
report_corners before

# NETLIST SNAPSHOT
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# REPAIR
set ::env(FLOW_DIR) flow
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/grt_layers.tcl
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
report_corners repaired

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES TO REDO
# The router stops with DRT-1010 (non-orthogonal wire) on the flow's own wires at the off-grid SRAM
# pins and at the ports, so every net on an SRAM or a port is routed again as well.
proc at_edge {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] || [at_edge $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
puts "wires destroyed: $destroyed"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $eco_dir/6_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $eco_dir/6_eco_drc.rpt]} {
  set file [open $eco_dir/6_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "DRC violations after detailed_route: $markers"

# FILL AND SUPPLIES
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $eco_dir/6_eco.odb
write_sdc $eco_dir/6_eco.sdc

# AFTER
read_extraction after
report_corners after
puts "run time: [expr {([clock seconds] - $start) / 60.0}] min"
