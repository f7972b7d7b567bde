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
      # A bank gate's tree has leaves of up to BANK_GATE_SPAN by design.
      if {[llength $loads] < 2 || [$net getFirstOutput] eq "NULL"
          || [string match *clock_gate_bank_* [[[$net getFirstOutput] getInst] getName]]} {
        continue
      }
      # The region roots, trunk and repeaters drive loads across the SRAMs by design, so this repair
      # does not cut at them. The tree levels below were cut there when they were built.
      set parts [split_loads $loads [expr {$leaf ? 120 : 1e9}] 8 0]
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

# CLOCK BUFFER SIZES
# The tree goes in with buf_8 leaves and buf_16 upper levels. Each buffer of the tree levels is then
# taken down to the smallest size whose slowest load pin still meets the slew target at the slow
# corner. A leaf, whose loads are register or SRAM clock pins, is held to CLOCK_LEAF_SLEW, because
# sign-off holds those pins to 150 ps at the typical corner. An upper level is held to the tighter
# CLOCK_SLEW_TARGET, which keeps its stage delay near that of the buf_16 that it replaces: sized to
# slew alone, the upper levels came out as buf_2 and the branches 1.5 ns later. Nets are sized from the
# leaves up, so that each level sees the input pins of the level below at their new size. The trunk,
# the region roots, the branch heads and repeaters, which drive long wires, keep their buf_16, and the
# tree builder's rev_clk tree is left as built.
proc clock_net_depth {net} {
  global clock_depth
  set name [$net getName]
  if {![info exists clock_depth($name)]} {
    set depth 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![is_clock_sink $iterm]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set depth [expr {max($depth, [clock_net_depth [$output getNet]] + 1)}]
        }
      }
    }
    set clock_depth($name) $depth
  }
  return $clock_depth($name)
}

# A cell swap drops the estimated wire of the nets at the cell's inputs, so the nets are sized one
# depth at a time, with the parasitics estimated again before each depth.
proc size_clock_buffers {leaf_target upper_target} {
  global clock_depth
  array unset clock_depth
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  array set before {}
  array set after {}
  array set by_depth {}
  foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set name [lindex [split [$inst getName] /] end]
    if {[[$inst getMaster] getName] ni $sizes || !([string match clock_*_level* $name] || [string match clock_split* $name])} {
      continue
    }
    lappend by_depth([clock_net_depth $net]) $net
  }
  foreach depth [lsort -integer [array names by_depth]] {
    estimate_parasitics -placement
    foreach net $by_depth($depth) {
      set inst [[$net getFirstOutput] getInst]
      set master [[$inst getMaster] getName]
      set loads {}
      set target $leaf_target
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          if {![is_clock_sink $iterm]} {
            set target $upper_target
          }
        }
      }
      set cell [sta::find_instance [$inst getName]]
      incr before($master)
      foreach size $sizes {
        replace_cell $cell $size
        set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
        if {$worst <= $target} {
          break
        }
      }
      incr after([[$inst getMaster] getName])
    }
  }
  estimate_parasitics -placement
  foreach size $sizes {
    utl::info FLW 909 [format "Clock buffers %s: %d before sizing, %d after." $size \
      [expr {[info exists before($size)] ? $before($size) : 0}] [expr {[info exists after($size)] ? $after($size) : 0}]]
  }
}

size_clock_buffers $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_SLEW_TARGET)
detailed_placement
estimate_parasitics -placement

# LINK CLOCK BALANCE
# The delay cells on the enable registers' clock pins hang on the trunk, and their short nets copy
# its rule, which is taken off them again.
lower_late_branches $::env(CLOCK_LATE_SHARE)
balance_link_clock
foreach net [[ord::get_db_block] getNets] {
  if {[string match *clk_delay_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
estimate_parasitics -placement

# ENABLE NETS
# The copies of a bank gate share its enable net, which then drives up to 64 gates across the video
# buffer, and their test enables join the scan_en net of the gate that they copy. repair_design buffers
# such nets before timing repair, and it leaves the clock nets alone. scan_en and test_mode are under
# case analysis, which repair_design would take for a reason to leave them unbuffered, so the analysis is
# lifted for the repair. Without it the release run's first layout had 3.15 ns of slew at the copies'
# SCE pins.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
