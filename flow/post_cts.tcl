# PORT BUDGETS AFTER THE TREE
# The constraints are read again before timing repair. The port delays count from the mean clock
# arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK NETS BY LEVEL
# Nets below a clock port, found through buffers, delay cells, clock gates and muxes. A net whose
# loads are all registers or SRAMs is a leaf.
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue [lmap port {link_clk mac_clk rev_clk} {[$block findBTerm $port] getNet}]
  array set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
      if {!$gate && ([$master isBlock] || [$master isSequential] || [$master findMTerm CLK] ne "NULL")} {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return 0
  }
  return [expr {[$master isBlock] || [$master isSequential] || [$master findMTerm CLK] ne "NULL"}]
}

# CLOCK FANOUT AND LEAF SPAN
# Liberty allows 8 loads on a clock buffer, and the tree builder leaves some upper levels with 16 and
# some leaves across an SRAM, whose clock pins then see over 150 ps of slew at the typical corner.
# Such a net gets one buffer for each part of its loads, placed at the part's centre.
proc repair_clock_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach net [clock_nets] {
      set loads {}
      set leaf 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {![is_clock_sink $iterm]} {
          set leaf 0
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [get_full_name [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      if {[llength $loads] < 2 || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set parts [split_loads $loads [expr {$leaf ? 120 : 1e9}]]
      if {[llength $parts] < 2} {
        continue
      }
      foreach part $parts {
        set sum_x 0
        set sum_y 0
        foreach load $part {
          set sum_x [expr {$sum_x + [lindex $load 1]}]
          set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set pins [lmap load $part {sta::find_pin [lindex $load 0]}]
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
          -location [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]] \
          -buffer_name clock_split -net_name clk_split
        incr added
      }
      set changed 1
    }
    if {!$changed} {
      break
    }
  }
  utl::info FLW 906 "Clock fanout and span repair: $added buffers."
}

repair_clock_loads
detailed_placement
estimate_parasitics -placement

# LINK CLOCK BALANCE
# The delay cells on the enable registers' clock pins hang on the trunk, and their short nets copy
# its rule, which is taken off them again.
balance_link_clock
foreach net [[ord::get_db_block] getNets] {
  if {[string match *clk_delay_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
