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
# A sink belongs to the regional clock gate met on the way back to the root. The walk follows the one
# input of the tree's buffers and inverters, passes through a bank gate from its CLK pin, and stops at
# a regional gate, at the root mux or at a port. Each net keeps its answer, the region's key and the
# nearest bank gate, for the sinks that share it.
set block [ord::get_db_block]
array set net_region {}

proc is_clock_gate {master} {
  return [expr {[string match "sg13g2_slgcp*" $master] || [string match "sg13g2_lgcp*" $master]}]
}

proc is_bank_gate {inst} {
  return [expr {[is_clock_gate [[$inst getMaster] getName]] && [string match *clock_gate_bank_* [$inst getName]]}]
}

proc driver_region {net} {
  global net_region
  set name [$net getName]
  if {[info exists net_region($name)]} {
    return $net_region($name)
  }
  set region {aon -}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_bank_gate $inst]} {
      set above [driver_region [[$inst findITerm CLK] getNet]]
      set region [list [lindex $above 0] "gate:[$inst getName]"]
      continue
    }
    if {[is_clock_gate [[$inst getMaster] getName]]} {
      set region [list "gate:[$inst getName]" -]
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
    lassign {mac -} region bank
    if {$clock eq "link_clk"} {
      lassign [driver_region [$iterm getNet]] region bank
    }
    puts "CLOCK_REPORT sink $clock $kind $region [arrival $pin] [$inst getName]/[[$iterm getMTerm] getName] $bank"
  }
}

# TAPS
foreach inst [$block getInsts] {
  if {[is_clock_gate [[$inst getMaster] getName]] && ![is_bank_gate $inst]} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    puts "CLOCK_REPORT tap gate:[$inst getName] [arrival $pin]"
  }
}

# GATE ENABLES
foreach inst [$block getInsts] {
  if {[is_clock_gate [[$inst getMaster] getName]] && ![is_bank_gate $inst]} {
    set pin [sta::find_pin "[$inst getName]/GATE"]
    puts "CLOCK_REPORT enable gate:[$inst getName] [get_property $pin slack_max] [get_property $pin slack_min]"
  }
}

# BANK GATES
foreach inst [$block getInsts] {
  if {[is_bank_gate $inst]} {
    set region [lindex [driver_region [[$inst findITerm CLK] getNet]] 0]
    set clock_pin [sta::find_pin "[$inst getName]/CLK"]
    set enable_pin [sta::find_pin "[$inst getName]/GATE"]
    set slacks "[get_property $enable_pin slack_max] [get_property $enable_pin slack_min]"
    puts "CLOCK_REPORT bank gate:[$inst getName] $region [arrival $clock_pin] $slacks"
  }
}

puts "CLOCK_REPORT end"
