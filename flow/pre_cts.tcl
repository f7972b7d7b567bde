# LINK CLOCK OBJECTS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set regions {sched build ingress reverse}

foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach region $regions {
    if {[string match "u_clock_reset/u_gate_${region}*" $name] && [$inst findITerm GCLK] ne "NULL"} {
      set gate($region) $inst
    }
    if {[string match "u_clock_reset/enable_${region}*" $name] && [$inst findITerm CLK] ne "NULL"} {
      set enable($region) $inst
    }
  }
}
foreach region $regions {
  if {![info exists gate($region)] || ![info exists enable($region)]} {
    utl::error FLW 901 "No clock gate or enable register found for the $region region."
  }
}

proc is_bank_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [string match *clock_gate_bank_* [$inst getName]]}]
}

# SRAM OUTLINES
# In um, for the split of loads below. The routes of a net cannot cross an SRAM below Metal5.
set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}}]
  }
}

# A part of the loads that has loads on both sides of an SRAM, across its outline, is cut at the
# SRAM's middle. Release 1.1 had level buffers in the channel above an SRAM that drove leaves below
# it: the router took those nets round the SRAM's end, 2.9 to 3.3 times the length that placement
# estimated, and the branches came out up to 0.5 ns later than at the tree. Returns the coordinate's
# index in a load and the cut, or nothing.
proc macro_cut {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set min_x [tcl::mathfunc::min {*}$xs]
  set max_x [tcl::mathfunc::max {*}$xs]
  set min_y [tcl::mathfunc::min {*}$ys]
  set max_y [tcl::mathfunc::max {*}$ys]
  foreach box $::clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$min_x < $x1 && $max_x > $x0 && $min_y < $y0 && $max_y > $y1} {
      return [list 2 [expr {($y0 + $y1) / 2.0}]]
    }
    if {$min_y < $y1 && $max_y > $y0 && $min_x < $x0 && $max_x > $x1} {
      return [list 1 [expr {($x0 + $x1) / 2.0}]]
    }
  }
  return {}
}

# Loads are cut at an SRAM that they lie across, unless cut_macros is 0, then halved along the longer
# side of their box until each part has at most 8 loads and, for registers, spans at most the given
# distance.
proc split_loads {loads span {count 8} {cut_macros 1}} {
  set cut [expr {$cut_macros ? [macro_cut $loads] : ""}]
  if {$cut ne ""} {
    lassign $cut index middle
    set low {}
    set high {}
    foreach load $loads {
      if {[lindex $load $index] < $middle} {
        lappend low $load
      } else {
        lappend high $load
      }
    }
    return [concat [split_loads $low $span $count] [split_loads $high $span $count]]
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] <= $count && max($width, $height) <= $span} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $span $count $cut_macros] \
    [split_loads [lrange $sorted $half end] $span $count $cut_macros]]
}

# BANK GATE COPIES
# A bank's flops lie where their data goes, and a video buffer entry spans 1.7 mm. Each bank gate is
# copied until each copy drives one group of at most 8 flops within BANK_GATE_SPAN, placed at the
# group's centre, so that no gated clock net runs across the region. The copies share the enable. At
# the leaf span of 60 um the video buffer gave 2,476 copies of one or two flops each, whose clock pins
# cost more than their flops save. A copy of an always-on gate joins the always-on group.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set copies 0
foreach inst [$block getInsts] {
  if {![is_bank_gate $inst]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set index 0
  foreach part [split_loads $loads $::env(BANK_GATE_SPAN) $::env(BANK_GATE_FLOPS)] {
    set sum_x 0
    set sum_y 0
    foreach load $part {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set copy $inst
    if {$index > 0} {
      set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach load $part {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $copy
      }
      incr copies
    }
    $copy setLocation [expr {round($sum_x / [llength $part] * $dbu)}] [expr {round($sum_y / [llength $part] * $dbu)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 911 "$copies bank gate copies."

set root_net [[$gate(sched) findITerm CLK] getNet]
set root_mux [[$root_net getFirstOutput] getInst]
set root_pin [[$block findBTerm link_clk] getBBox]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers added here are marked as netlist cells, because the tree builder skips a net whose driver
# came from a repair command.
proc add_buffer {args} {
  set inst [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 {*}$args]]]
  $inst setSourceType NETLIST
  return $inst
}

# TRUNK LINE
# The trunk runs west just clear of the taller SRAM stack in the south half, above the halo.
set stack_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
      set stack_top [expr {max($stack_top, [$box yMax])}]
    }
  }
}
set trunk_y [expr {($stack_top + 30 * $dbu) / double($dbu)}]

set root_x [expr {([$root_pin xMin] - 20 * $dbu) / double($dbu)}]
set root_y [expr {([$root_pin yMin] + [$root_pin yMax]) / 2.0 / $dbu}]
place_inst -name [$root_mux getName] -location [list $root_x $root_y] -status PLACED
# The root mux is the clock wrapper's mux2_1. Its size 2 twin has the same function and takes 0.06 ns
# less to drive the root buffer.
replace_cell [sta::find_instance [$root_mux getName]] sg13g2_mux2_2

# TAPS
# Each tap sits on the trunk at the mean x of its region's clock sinks.
set west_limit [expr {[$core xMin] / double($dbu) + 50}]
set east_limit [expr {$root_x - 60}]
foreach region $regions {
  set gated_net [[$gate($region) findITerm GCLK] getNet]
  set sum 0
  set count 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set sum [expr {$sum + [lindex [[$iterm getInst] getLocation] 0]}]
      incr count
    }
  }
  set x [expr {$sum / double($count) / $dbu}]
  set tap($region) [expr {min($east_limit, max($west_limit, $x))}]
  utl::info FLW 902 "Tap $region at x [format %.1f $tap($region)] um, $count sinks."
}
set first_region [lindex [lsort -real -decreasing -index 1 [lmap region $regions {list $region $tap($region)}]] 0 0]

# GATES AND ENABLE REGISTERS
foreach region $regions {
  set gate_width [expr {[[$gate($region) getMaster] getWidth] / double($dbu)}]
  place_inst -name [$gate($region) getName] -location [list $tap($region) $trunk_y] -status PLACED
  place_inst -name [$enable($region) getName] -location [list [expr {$tap($region) + $gate_width + 1}] $trunk_y] \
    -status PLACED
}

# REGION ROOTS
# The kit's clock gate is a size 1 cell, which gave over 1 ns of slew on its region's wire. A strong
# buffer beside it drives the region instead. The sinks on the link root other than the gates and the
# enable registers are always on, and their root leaves the trunk at the first tap.
foreach region $regions {
  set gated_net [[$gate($region) findITerm GCLK] getNet]
  add_buffer -net [$gated_net getName] -location [list [expr {$tap($region) - 10}] $trunk_y] \
    -buffer_name clock_$region -net_name clk_${region}_gate
  set region_net($region) $gated_net
}

set fixed_pins {}
foreach region $regions {
  lappend fixed_pins [$gate($region) findITerm CLK] [$enable($region) findITerm CLK]
}
set always_on_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && $iterm ni $fixed_pins} {
    lappend always_on_pins [sta::find_pin [pin_name $iterm]]
  }
}
set branch [add_buffer -load_pins $always_on_pins -location [list $tap($first_region) [expr {$trunk_y + 10}]] \
  -buffer_name clock_always_on -net_name clk_always_on]
set region_net(always_on) [[$branch findITerm X] getNet]
set tap(always_on) $tap($first_region)

# TRUNK BUFFERS
# Repeaters split the trunk from the root to the westmost tap into equal stages of at most 900 um.
# Each drives the trunk loads at or west of it, and the taps hang on the wire between them. A buffer
# at each tap and 450 um stages suited the platform's wire model, which gives Metal4 five times its
# extracted resistance, and cost 0.3 ns of insertion on the fitted model.
set ::repeater_distance 900.0
set load_tap {}
foreach region $regions {
  lappend load_tap [list [$gate($region) findITerm CLK] $tap($region)]
  lappend load_tap [list [$enable($region) findITerm CLK] $tap($region)]
}
lappend load_tap [list [$branch findITerm A] $tap($first_region)]

set west_tap [tcl::mathfunc::min {*}[lmap region $regions {set tap($region)}]]
set steps [expr {int(ceil(($root_x - $west_tap) / $::repeater_distance))}]
set points {}
for {set step 1} {$step < $steps} {incr step} {
  lappend points [expr {$root_x - ($root_x - $west_tap) * $step / $steps}]
}

set index 0
set trunk_nets {}
foreach point $points {
  set loads {}
  foreach entry $load_tap {
    lassign $entry iterm x
    if {$x <= $point + 1e-3} {
      lappend loads [sta::find_pin [pin_name $iterm]]
    }
  }
  set trunk_buffer [add_buffer -load_pins $loads -location [list $point $trunk_y] -buffer_name clock_trunk_$index \
    -net_name clk_trunk_$index]
  lappend trunk_nets [[$trunk_buffer findITerm X] getNet]
  incr index
}

# A mux output is too weak for the trunk wire. A root buffer sits beside it.
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend root_loads [sta::find_pin [pin_name $iterm]]
  }
}
set root_buffer [add_buffer -load_pins $root_loads -location [list [expr {$root_x - 10}] $root_y] \
  -buffer_name clock_root -net_name clk_root]
lappend trunk_nets [[$root_buffer findITerm X] getNet]

# TRUNK RULE
# The tree is built without the tree builder's rule, which blocked the channels. The trunk nets,
# which run in the corridor above the stacks, take double width and spacing on Metal4 and Metal5.
create_ndr -name clock_trunk -width {Metal4:2* Metal5:2*} -spacing {Metal4:2* Metal5:2*}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 907 "Trunk rule on [llength $trunk_nets] nets."

# BRANCH TREE LEVELS
# The tree builder's H-tree halves a region at each level. A branch of 700 registers came out
# 6 buffers deep and took 1.1 ns from its head. Here the registers are grouped by halving until
# each group has at most 8 loads within 60 um, and the buffers of each level are grouped again
# until the head drives at most the given number. A bank gate gets a tree of its own first, and it
# joins the levels of its branch one level above its own tree, so that its gate takes the place of
# a buffer and its flops come out level with the others. A gate's own tree has at least one level,
# because the gate is a size 1 cell and cannot drive its flops' clock pins within the slew limit.

proc build_tree {net name top {min_levels 0} {leaf_span 60}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  set later [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set load [list [pin_name $iterm] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[is_bank_gate $inst]} {
      set bank [string map {/ _} [$inst getName]]
      set depth [build_tree [[$inst findITerm GCLK] getNet] $bank 8 $::env(BANK_GATE_LEAF) $::env(BANK_GATE_SPAN)]
      dict lappend later [expr {$depth + 1}] $load
      continue
    }
    lappend loads $load
  }
  # The plain loads get at least as many levels as the deepest bank needs to join in its place.
  foreach depth [dict keys $later] {
    set min_levels [expr {max($min_levels, $depth)}]
  }
  set level 0
  while {1} {
    if {[dict exists $later $level]} {
      lappend loads {*}[dict get $later $level]
      dict unset later $level
    }
    if {[llength $loads] <= $top && $level >= $min_levels} {
      break
    }
    if {[llength $loads] == 0} {
      incr level
      continue
    }
    set next {}
    foreach part [split_loads $loads [expr {$level == 0 ? $leaf_span : 1e9}]] {
      set sum_x 0
      set sum_y 0
      foreach load $part {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set x [expr {$sum_x / [llength $part]}]
      set y [expr {$sum_y / [llength $part]}]
      set buffer [insert_buffer -load_pins [lmap load $part {sta::find_pin [lindex $load 0]}] \
        -buffer_cell [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}] -location [list $x $y] \
        -buffer_name clock_${name}_level$level -net_name clk_${name}_level$level]
      lappend next [list "[get_full_name $buffer]/A" $x $y]
    }
    set loads $next
    incr level
  }
  return $level
}

# Clock pins of the registers that a branch load clocks, through bank gates
proc clock_sink_pins {iterm} {
  set inst [$iterm getInst]
  if {![is_bank_gate $inst]} {
    return [list [pin_name $iterm]]
  }
  set pins {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend pins {*}[clock_sink_pins $load]
    }
  }
  return $pins
}

# BRANCHES
# One tree over a region that spans the die came out 2 ns deep and 0.8 ns wide. Each region is
# split into cells of 6 columns and 4 rows instead, and each cell with sinks gets a branch from the
# region root, with repeaters at 900 um, and a separate tree. The rows follow the floorplan (the back
# gap of the west stack, the top of the stacks and the middle of the band above them) to keep both
# sides of an SRAM off one branch. A cell with fewer than 16 sinks joins the nearest cell in its row
# where there is one, as do the smallest while the root would drive more than 8. The SRAM clock pins
# of a region get a branch with no tree levels, which is delayed after the tree to just ahead of the
# registers at their pins.
set columns 6
set cell_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set west_stack {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ingress/* [$inst getName]]} {
    lappend west_stack [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set west_stack [lsort -integer -index 0 $west_stack]
set back_gap [expr {([lindex $west_stack 1 1] + [lindex $west_stack 2 0]) / 2}]
set row_cuts [list $back_gap $stack_top [expr {($stack_top + [$core yMax]) / 2}]]
proc branch_row {y cuts} {
  set row 0
  foreach cut $cuts {
    if {$y >= $cut} {
      incr row
    }
  }
  return $row
}
set ::clock_tree_nets {}
set ::clock_long_nets {}
array unset ::clock_branch_sinks
array unset ::clock_branch_input

foreach region [concat $regions always_on] {
  array unset cell_pins
  set sram_pins {}
  foreach iterm [$region_net($region) getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins $iterm
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $cell_width))}]
    set row [branch_row $y $row_cuts]
    lappend cell_pins($column,$row) $iterm
  }

  foreach key [array names cell_pins] {
    set sum_x 0
    set sum_y 0
    foreach iterm $cell_pins($key) {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $cell_pins($key)]
    set centre($key) [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
  }
  set limit [expr {[llength $sram_pins] > 0 ? 7 : 8}]
  while {[array size cell_pins] > 1} {
    set smallest [lindex [lsort -integer -index 1 [lmap key [array names cell_pins] {
      list $key [llength $cell_pins($key)]}]] 0]
    lassign $smallest key size
    if {$size >= 16 && [array size cell_pins] <= $limit} {
      break
    }
    lassign $centre($key) x y
    set nearest ""
    set best 1e12
    foreach other [array names cell_pins] {
      lassign $centre($other) other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {[lindex [split $other ,] 1] != [lindex [split $key ,] 1]} {
        set distance [expr {$distance + 1e6}]
      }
      if {$other ne $key && $distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    lappend cell_pins($nearest) {*}$cell_pins($key)
    unset cell_pins($key)
  }

  set branches {}
  foreach key [lsort [array names cell_pins]] {
    lappend branches [list [string map {, _} $key] $cell_pins($key)]
  }
  if {[llength $sram_pins] > 0} {
    lappend branches [list sram $sram_pins]
  }

  foreach entry $branches {
    lassign $entry label iterms
    set name "${region}_$label"
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [sta::find_pin [pin_name $iterm]]
    }
    set x [expr {$sum_x / [llength $iterms] / double($dbu)}]
    set y [expr {$sum_y / [llength $iterms] / double($dbu)}]
    set ::clock_branch_sinks($name) [concat {*}[lmap iterm $iterms {clock_sink_pins $iterm}]]
    set head [add_buffer -load_pins $pins -location [list $x $y] -buffer_name clock_$name -net_name clk_$name]
    set levels [build_tree [[$head findITerm X] getNet] $name 8]

    # Repeaters are added from the branch end back to the region root, along x first.
    set branch_head $head
    set length [expr {abs($x - $tap($region)) + abs($y - $trunk_y)}]
    set steps [expr {int(ceil($length / $::repeater_distance))}]
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
      set along [expr {$length * $step / $steps}]
      set span_x [expr {abs($x - $tap($region))}]
      if {$along <= $span_x} {
        set point [list [expr {$tap($region) + ($x > $tap($region) ? $along : -$along)}] $trunk_y]
      } else {
        set point [list $x [expr {$trunk_y + ($y > $trunk_y ? 1 : -1) * ($along - $span_x)}]]
      }
      set head [add_buffer -load_pins [list [sta::find_pin [pin_name [$head findITerm A]]]] -location $point \
        -buffer_name clock_${name}_repeater -net_name clk_${name}_repeater]
      lappend ::clock_long_nets [[$head findITerm X] getNet]
    }

    # A branch with repeaters loses its head, and the last repeater drives the top level of the tree.
    # The branches far from their tap were the latest of the tree by up to 0.3 ns, and the head was a
    # stage that the repeater makes redundant.
    if {$steps > 1 && $levels > 0} {
      set input [[$branch_head findITerm A] getNet]
      set output [[$branch_head findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $branch_head
      odb::dbNet_destroy $output
    }
    set ::clock_branch_input($name) [pin_name [$head findITerm A]]
    set ::clock_branch_region($name) $region
    utl::info FLW 903 "Branch $name with [llength $iterms] sinks, $levels levels and [expr {$steps - 1}] repeaters."
  }
}

foreach region $regions {
  set ::clock_enable_clock($region) [pin_name [$enable($region) findITerm CLK]]
}

# LONG BRANCH NETS
# The nets from each region root to its branches and between branch repeaters run for up to 900 um.
# They take the trunk's rule, which halves their wire resistance.
foreach region [concat $regions always_on] {
  lappend ::clock_long_nets $region_net($region)
}
foreach net $::clock_long_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 913 "Trunk rule on [llength $::clock_long_nets] branch nets."

# OTHER CLOCK ROOTS
# The placer pulls each root mux towards the scan clock buffer in the middle of the die. The muxes of
# mac_clk and rev_clk are placed beside their clock pins instead, each with a strong buffer after it
# that takes the root's loads. The tree is then built on that buffer's net.
foreach port {mac_clk rev_clk} {
  set pin_net [[$block findBTerm $port] getNet]
  set pin_box [[$block findBTerm $port] getBBox]
  set mux [[lindex [$pin_net getITerms] 0] getInst]
  set x [expr {max([$core xMin] + 5 * $dbu, min([$core xMax] - 30 * $dbu, [$pin_box xMin])) / double($dbu)}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  place_inst -name [$mux getName] -location [list $x $y] -status PLACED

  set loads {}
  foreach iterm [[[$mux getFirstOutput] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [sta::find_pin [pin_name $iterm]]
    }
  }
  set name [string map {_clk {}} $port]
  set buffer [add_buffer -load_pins $loads -location [list [expr {$x + ($x < $root_x / 2 ? 10 : -10)}] $y] \
    -buffer_name clock_${name}_root -net_name clk_${name}_root]
  set root_net [[$buffer findITerm X] getNet]
  if {$port eq "rev_clk"} {
    lappend ::clock_tree_nets [$root_net getName]
    continue
  }

  # The mac_clk registers get the same levels as a link branch. Its SRAM clock pins keep a
  # separate buffer on the root, which puts them ahead of the registers at their pins.
  set levels [build_tree $root_net mac 7]
  utl::info FLW 908 "mac_clk tree with $levels levels."
  set sram_pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
      lassign [[$iterm getInst] getLocation] sram_x sram_y
      set sum_x [expr {$sum_x + $sram_x}]
      set sum_y [expr {$sum_y + $sram_y}]
      lappend sram_pins [sta::find_pin [pin_name $iterm]]
    }
  }
  if {[llength $sram_pins] > 0} {
    add_buffer -load_pins $sram_pins -location [list [expr {$sum_x / [llength $sram_pins] / double($dbu)}] \
      [expr {$sum_y / [llength $sram_pins] / double($dbu)}]] -buffer_name clock_mac_sram -net_name clk_mac_sram
  }
}

# ALWAYS-ON REGION
# Legalization keeps cells outside a group out of its region, so the tree buffers that stand inside
# the always-on region join its group.
set group [$block findGroup always_on]
if {$group ne "NULL"} {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  set queue [list $region_net(always_on)]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_bank_gate $inst]} {
        lappend queue [[$inst findITerm GCLK] getNet]
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
      lappend queue [[$inst getFirstOutput] getNet]
    }
  }
  utl::info FLW 910 "$joined clock buffers join the always-on group."
}

detailed_placement

# REV_CLK TREE
# Only the rev_clk root is left to the tree builder to keep the link_clk and mac_clk trees as built.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $::clock_tree_nets]]

# LATE BRANCHES
# The branches are sized for power first. The latest then set the target that every other branch is
# raised to with delay cells. Each branch whose middle arrival lies above the given share of the others
# gets its tree buffers one size larger, in up to three rounds, which lowers it towards the rest.
proc branch_middle {name} {
  set arrivals [lsort -real [lmap pin $::clock_branch_sinks($name) {get_property [sta::find_pin $pin] arrival_max_rise}]]
  return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
}

proc branch_buffers {name} {
  set block [ord::get_db_block]
  set start [[sta::sta_to_db_pin [sta::find_pin $::clock_branch_input($name)]] getInst]
  set buffers {}
  set queue [list [[$start getFirstOutput] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm getIoType] ne "INPUT" || [$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
        continue
      }
      if {[string match clock_*_level* [lindex [split [$inst getName] /] end]]} {
        lappend buffers $inst
      }
      if {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $buffers
}

proc lower_late_branches {share} {
  set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set names [lmap name [lsort [array names ::clock_branch_sinks]] {
    if {[string match *_sram $name]} {
      continue
    }
    set name
  }]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set middles [lsort -real [lmap name $names {branch_middle $name}]]
    set limit [lindex $middles [expr {int($share * ([llength $middles] - 1))}]]
    set late {}
    foreach name $names {
      set middle [branch_middle $name]
      if {$middle > $limit + 0.02} {
        lappend late $name
        utl::info FLW 912 [format "Late branch %s: middle %.3f ns against %.3f ns, round %d." $name $middle \
          $limit $round]
      }
    }
    set raised 0
    foreach name $late {
      foreach inst [branch_buffers $name] {
        set master [[$inst getMaster] getName]
        if {[dict exists $larger $master]} {
          replace_cell [sta::find_instance [$inst getName]] [dict get $larger $master]
          incr raised
        }
      }
    }
    if {$raised == 0} {
      break
    }
  }
  estimate_parasitics -placement
}

# BALANCE AFTER THE TREE
# The branches are built independently, and the post-tree hook calls this once the clocks are
# propagated. Delay cells go in front of each branch until the middle of its register arrivals
# meets that of the latest branch before balancing. The SRAM branches aim SRAM_CLOCK_LEAD ahead of it,
# inside their 0.5 ns lead, and each enable register is delayed to the mean of its region. The
# arrivals are measured again each round because the cell delays are nominal.
proc balance_link_clock {} {
  set delays {{sg13g2_dlygate4sd3_1 0.70} {sg13g2_dlygate4sd2_1 0.42} {sg13g2_dlygate4sd1_1 0.30}
    {sg13g2_buf_2 0.10}}
  set tolerance 0.04
  set sram_lead $::env(SRAM_CLOCK_LEAD)

  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    array unset middle
    array unset region_sum
    array unset region_count
    foreach name [array names ::clock_branch_sinks] {
      set arrivals [lsort -real [lmap pin $::clock_branch_sinks($name) {
        get_property [sta::find_pin $pin] arrival_max_rise}]]
      set middle($name) [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
      if {![string match *_sram $name]} {
        set region $::clock_branch_region($name)
        set region_sum($region) [expr {[info exists region_sum($region)] ? $region_sum($region) : 0}]
        set region_count($region) [expr {[info exists region_count($region)] ? $region_count($region) : 0}]
        foreach arrival $arrivals {
          set region_sum($region) [expr {$region_sum($region) + $arrival}]
          incr region_count($region)
        }
      }
    }
    if {$round == 0} {
      set target 0
      foreach name [array names middle] {
        if {![string match *_sram $name]} {
          set target [expr {max($target, $middle($name))}]
        }
      }
      foreach name [lsort [array names middle]] {
        set input [get_property [sta::find_pin $::clock_branch_input($name)] arrival_max_rise]
        utl::info FLW 905 [format "Branch %s: input %.3f ns, middle %.3f ns, %d sinks." $name $input \
          $middle($name) [llength $::clock_branch_sinks($name)]]
      }
    }

    set needs {}
    foreach name [array names middle] {
      set goal [expr {[string match *_sram $name] ? $target - $sram_lead : $target}]
      lappend needs [list $::clock_branch_input($name) [expr {$goal - $middle($name)}] $name]
    }
    foreach region [array names ::clock_enable_clock] {
      set pin $::clock_enable_clock($region)
      set arrival [get_property [sta::find_pin $pin] arrival_max_rise]
      set goal [expr {$region_sum($region) / $region_count($region)}]
      lappend needs [list $pin [expr {$goal - $arrival}] enable_$region]
    }

    set inserted 0
    set worst 0
    foreach entry $needs {
      lassign $entry pin need name
      set worst [expr {max($worst, abs($need))}]
      foreach delay $delays {
        lassign $delay cell value
        while {$need > $tolerance && $value <= $need + $tolerance} {
          insert_buffer -load_pins [list [sta::find_pin $pin]] -buffer_cell $cell \
            -buffer_name clock_delay_$name -net_name clk_delay_$name
          set need [expr {$need - $value}]
          incr inserted
        }
      }
    }
    utl::info FLW 904 [format "Clock balance round %d: target %.3f ns, worst offset %.3f ns, %d delay cells." \
      $round $target $worst $inserted]
    if {$inserted == 0} {
      break
    }
  }
}
