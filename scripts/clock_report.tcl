# INPUTS
# One corner per session, because a session with several corners mixes their clock latencies.
foreach lib $::env(CLOCK_REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]

if {$::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  puts "CLOCK_REPORT parasitics spef $::env(CLOCK_REPORT_SPEF)"
} else {
  source $::env(CLOCK_REPORT_RC)
  estimate_parasitics -placement
  puts "CLOCK_REPORT parasitics placement"
}

# CLOCK NETWORK WALK
# A sink belongs to the first clock gate met on the way back to the root. The walk follows the one
# input of the tree's buffers and inverters and stops at a gate, at the root mux or at a port. The
# answer of each net is kept for the sinks that share it.
set block [ord::get_db_block]
array set net_region {}

proc is_clock_gate {master} {
  return [expr {[string match "sg13g2_slgcp*" $master] || [string match "sg13g2_lgcp*" $master]}]
}

proc driver_region {net} {
  global net_region
  set name [$net getName]
  if {[info exists net_region($name)]} {
    return $net_region($name)
  }
  set region "aon"
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate [[$inst getMaster] getName]]} {
      set region "gate:[$inst getName]"
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      set type [[$input getMTerm] getSigType]
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && $type ni {POWER GROUND}} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1} {
      set region [driver_region [[lindex $inputs 0] getNet]]
    }
  }
  set net_region($name) $region
  return $region
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_full_name $clock]
  }
  return $names
}

# SINKS
# Only edge-triggered sinks count, which leaves the scan lockup latches out. all_registers also lists
# the other clock pin of a two-port SRAM. A pin is kept only where the clock reaches it.
foreach clock {link_clk mac_clk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {$clock ni [pin_clocks $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set kind [expr {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]] ? "sram" : "flop"}]
    set region "mac"
    if {$clock eq "link_clk"} {
      set region [driver_region [$iterm getNet]]
    }
    puts "CLOCK_REPORT sink $clock $kind $region [arrival $pin] [$inst getName]/[[$iterm getMTerm] getName]"
  }
}

# TAPS
foreach inst [$block getInsts] {
  if {[is_clock_gate [[$inst getMaster] getName]]} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    puts "CLOCK_REPORT tap gate:[$inst getName] [arrival $pin]"
  }
}

# GATE ENABLES
foreach inst [$block getInsts] {
  if {[is_clock_gate [[$inst getMaster] getName]]} {
    set pin [sta::find_pin "[$inst getName]/GATE"]
    puts "CLOCK_REPORT enable gate:[$inst getName] [get_property $pin slack_max] [get_property $pin slack_min]"
  }
}

puts "CLOCK_REPORT end"
