set start [clock seconds]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# DESIGN
read_db $::env(ECO_SOURCE_ODB)
set block [ord::get_db_block]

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

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list {} [$bterm getName]]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# SNAPSHOT
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# GLOBAL ROUTES
# This session drops the detailed wires and routes the design globally from scratch, so that a
# changed net is estimated along a route that goes round the SRAMs. Routes rebuilt from the detailed
# wires stop repair_design with RSZ-0074 where Metal2 jogs to an SRAM pin, and placement estimates
# cross the SRAMs.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
grt::clear_route_guides
source $::env(FLOW_DIR)/grt_layers.tcl
global_route -congestion_iterations 30 -allow_congestion

# PARASITICS AND CONSTRAINTS
# The SPEF comes from an extraction in a separate session. OpenRCX rewrites each net's wire as one
# ordered path, and the detailed router reads a path that turns on one layer as a diagonal wire
# (DRT-1010). It is read after the global route, which would otherwise replace it on all nets, and
# ahead of the constraints, whose port budgets are taken from the clock arrival as in sign-off. Nets
# that the repair changes are then estimated on their global routes.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/castle_elp_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set ::env(CORNERS) "slow fast"
source $::env(FLOW_DIR)/layer_rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
report_corners before

# CLOCK BRANCHES
# The tree's delay cells balance the branches on placement estimates. Where the extraction finds a
# branch's latest sink later than clock_target, its delay cells are swapped for faster ones, one step
# at a time from the first, until the branch meets the target or has no slower cell left. A branch
# that still misses then loses its delay cells from the last, down to the first, which stays so that
# the region root's net keeps its pins and its routes. The build region root drives branches inside
# the channels of the replay stack, whose routes run round the SRAMs. In the routed candidate with
# cuts at the SRAMs (run record "Clock gating of register banks", cgR), the first delay cells of those
# branches saw up to 0.75 ns of slew, against 0.22 ns estimated at the tree, and the branches came out
# 0.2 to 0.5 ns later than the tree had balanced them, with every delay cell at buf_2 already. The
# enable registers' chains keep their cells, since they set the enable timing of the regional gates.
# This runs on the extraction alone, ahead of the incremental global route, which stops on a clock
# cell resized inside it (EST-0104).
set clock_target 2.5
set delay_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv|slgcp|lgcp)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc latest_arrival {sinks} {
  set latest 0.0
  foreach name $sinks {
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# By name, since a removed cell's handle is no longer valid
foreach name [lmap inst [$block getInsts] {$inst getName}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match *clock_delay_* [$inst getName]] || [lsearch $delay_steps $master] < 0} {
    continue
  }
  # The first cell of each chain, whose input comes from outside the chain
  set input_net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match *clock_delay_* [$driver getName]]} {
    continue
  }
  set chain [list $inst]
  while {1} {
    set loads {}
    foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match *clock_delay_* [[lindex $loads 0] getName]]} {
      break
    }
    lappend chain [lindex $loads 0]
  }
  set sinks [clock_sinks [[[lindex $chain end] findITerm X] getNet]]
  set latest [latest_arrival $sinks]
  set before $latest
  foreach cell $chain {
    while {$latest > $clock_target} {
      set step [lsearch $delay_steps [[$cell getMaster] getName]]
      if {$step < 0 || $step == [llength $delay_steps] - 1} {
        break
      }
      replace_cell [sta::find_instance [$cell getName]] [lindex [get_lib_cells */[lindex $delay_steps $step+1]] 0]
      set latest [latest_arrival $sinks]
    }
  }
  set removed 0
  set enable_chain [string match *clock_delay_enable_* $name]
  while {$latest > $clock_target && !$enable_chain && [llength $chain] > 1} {
    set cell [lindex $chain end]
    if {[[$cell getMaster] getName] ne [lindex $delay_steps end]} {
      break
    }
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    set chain [lrange $chain 0 end-1]
    incr removed
    set latest [latest_arrival $sinks]
  }
  if {$latest != $before} {
    puts [format "clock branch after $name: latest sink %.3f ns, was %.3f ns, %d delay cells removed" \
      $latest $before $removed]
  }
}

est::set_parasitics_src global_routing
global_route -start_incremental

# REPAIR
repair_design -slew_margin 10 -cap_margin 10

# repair_design leaves a few drivers over their limit on extracted nets, such as a flop that drives an
# SRAM input across its channel. A driver that still misses is sized up one step.
set violators {}
with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    lappend violators $name
  }
}
set upsized {}
set macro_pins {}
foreach name [lsort -unique $violators] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  if {[sta::pin_direction $pin] ne "output"} {
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  }
  if {$pin eq ""} {
    continue
  }
  set sta_inst [$pin instance]
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock]} {
    lappend macro_pins $pin
    continue
  }
  if {$inst in $upsized || ![regexp {^(.*_)(\d+)$} $master -> family drive]} {
    continue
  }
  foreach stronger [list [expr {$drive * 2}] [expr {$drive * 4}]] {
    if {[llength [get_lib_cells -quiet */$family$stronger]] > 0} {
      puts "upsize [$inst getName] $master to $family$stronger for $name"
      replace_cell $sta_inst [lindex [get_lib_cells */$family$stronger] 0]
      lappend upsized $inst
      break
    }
  }
}

# An SRAM output cannot be sized up. One that still misses its capacitance limit, such as a replay SRAM
# bit whose register was placed 200 um away, gets a buffer at the SRAM pin to take the long wire.
set dbu [$block getDbUnitsPerMicron]
foreach pin [lsort -unique $macro_pins] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  puts "buffer [get_full_name $pin] for [llength $loads] loads"
  insert_buffer -net [get_nets -of_objects $pin] -load_pins $loads -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_macro_out \
    -net_name eco_macro_out
}

repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -end_incremental
report_corners repaired
report_parasitic_annotation

# LEGALIZATION
# Only new and resized cells may move. The other placed cells are locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGES
# The routing session applies these to the routed database.
set file [open $::env(ECO_CHANGES) w]
set cells_after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set cells_after $name 1
  set state [cell_state $inst]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    puts $file [list cell $name {*}$state]
  }
}
set nets_after [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  dict set nets_after $name 1
  set pins [net_pins $net]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    puts $file [list net $name $pins]
  }
}
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    puts $file [list removed_cell $name]
  }
}
foreach name [dict keys $pins_before] {
  if {![dict exists $nets_after $name]} {
    puts $file [list removed_net $name]
  }
}
puts $file [list cells [dict size $cells_after]]
close $file

write_sdc $::env(ECO_SDC_OUT)
puts "run time: [expr {([clock seconds] - $start) / 60.0}] min"
