namespace eval scan_stitch {
  variable roots {}
}

# The clock root and region of a clock net, traced up through buffers, clock gates and the
# root muxes (functional input) to a clock port. The region is the nearest regional gate, and a bank
# gate belongs to the region above it.
proc scan_stitch::trace {net} {
  variable roots
  set key [$net getName]
  if {[dict exists $roots $key]} {
    return [dict get $roots $key]
  }
  set found {}
  foreach bterm [$net getBTerms] {
    set found [list [$bterm getName] always_on]
  }
  foreach iterm [$net getITerms] {
    if {$found ne {} || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL" && [string match *clock_gate_bank_* [$inst getName]]} {
      set found [trace [[$inst findITerm CLK] getNet]]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set found [list [lindex [trace [[$inst findITerm CLK] getNet]] 0] [$inst getName]]
    } elseif {[$master findMTerm A0] ne "NULL"} {
      set found [trace [[$inst findITerm A0] getNet]]
    } elseif {[$master findMTerm A] ne "NULL"} {
      set found [trace [[$inst findITerm A] getNet]]
    }
  }
  if {$found eq {}} {
    error "scan_stitch: no clock port above net $key"
  }
  dict set roots $key $found
  return $found
}

proc scan_stitch::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along horizontal bands, alternating direction, so that each hop is short.
proc scan_stitch::serpentine {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[center $inst]]
  }
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set band [expr {max(1.0, 2.0 * sqrt(double($width) * $height / [llength $flops]))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int(($y - [lindex $ys 0]) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc scan_stitch::output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

# PLACEMENT
# The stitch follows cell locations. The flow skips the placement without pins when all
# pins are placed, and it is run here in that case.
set placed 0
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lappend flops $inst
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength $flops]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# DOMAINS AND REGIONS
# A synchronizer's first stage must not end a chain or feed a lockup latch, because it may
# drive only the next synchronizer stage in functional mode.
set members {}
set region_of {}
set first_stage {}
foreach inst $flops {
  lassign [scan_stitch::trace [[$inst findITerm CLK] getNet]] port region
  dict lappend members $port $inst
  dict set region_of $inst $region
  if {[string match *stage1* [$inst getName]]} {
    dict set first_stage $inst 1
  }
}
foreach inst $flops {
  set driver NULL
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [dict exists $region_of $driver]} {
    set here [lindex [scan_stitch::trace [[$inst findITerm CLK] getNet]] 0]
    set there [lindex [scan_stitch::trace [[$driver findITerm CLK] getNet]] 0]
    if {$here ne $there} {
      dict set first_stage $inst 1
    }
  }
}
foreach port [dict keys $members] {
  if {$port ni {link_clk mac_clk rev_clk}} {
    error "scan_stitch: flops clocked from $port"
  }
}

# CHAIN ORDER
# link_clk flops are ordered region by region, from east to west, and cut into six chains.
set regions {}
foreach inst [dict get $members link_clk] {
  dict lappend regions [dict get $region_of $inst] $inst
}
set by_x {}
dict for {region insts} $regions {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [scan_stitch::center $inst] 0]
  }
  lappend by_x [list [expr {$sum / [llength $insts]}] $region]
}
set link_order {}
foreach entry [lsort -integer -decreasing -index 0 $by_x] {
  lappend link_order {*}[scan_stitch::serpentine [dict get $regions [lindex $entry 1]]]
}
set chains {}
set count [llength $link_order]
for {set chain 0} {$chain < 6} {incr chain} {
  set start [expr {$chain * $count / 6}]
  set end [expr {($chain + 1) * $count / 6 - 1}]
  lappend chains [lrange $link_order $start $end]
}
lappend chains [scan_stitch::serpentine [dict get $members mac_clk]]
lappend chains [scan_stitch::serpentine [dict get $members rev_clk]]

# Move each first stage away from the end of its region's run within the chain.
set fixed {}
foreach order $chains {
  set last [expr {[llength $order] - 1}]
  for {set position 0} {$position <= $last} {incr position} {
    set inst [lindex $order $position]
    set region [dict get $region_of $inst]
    set ends_run [expr {$position == $last || [dict get $region_of [lindex $order $position+1]] ne $region}]
    if {!$ends_run || ![dict exists $first_stage $inst]} continue
    set swap [expr {$position - 1}]
    while {$swap >= 0 && [dict get $region_of [lindex $order $swap]] eq $region && [dict exists $first_stage [lindex $order $swap]]} {
      incr swap -1
    }
    if {$swap < 0 || [dict get $region_of [lindex $order $swap]] ne $region} {
      error "scan_stitch: [$inst getName] ends a run of synchronizer stages"
    }
    set other [lindex $order $swap]
    lset order $swap $inst
    lset order $position $other
  }
  lappend fixed $order
}
set chains $fixed

# STITCH
set scan_en [[$block findBTerm scan_en] getNet]
set report {}
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous NULL
  set latches 0
  foreach inst [lindex $chains $chain] {
    # A lockup latch, open while the sending region's clock is low, holds the bit for half
    # a cycle where the chain passes to a region of another clock arrival.
    if {$previous ne "NULL" && [dict get $region_of $previous] ne [dict get $region_of $inst]} {
      set name "scan_lockup_${chain}_${latches}"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_high"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      lappend report [list $chain lockup $name [dict get $region_of $previous]]
      set previous_net $latch_net
      incr latches
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_en
    lappend report [list $chain flop [$inst getName] [dict get $region_of $inst]]
    set previous $inst
    set previous_net [scan_stitch::output_net $block $inst]
  }

  # The scan output leaves its tie cell, and any buffer after it, for the last flop of the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous_net
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    set above NULL
    if {[string match sg13g2_buf_* $master]} {
      set above [[$driver findITerm A] getNet]
    } elseif {$master ne "sg13g2_tielo"} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $above
  }
  puts "scan_stitch: chain $chain on [lindex {link_clk link_clk link_clk link_clk link_clk link_clk mac_clk rev_clk} $chain], [llength [lindex $chains $chain]] flops, $latches lockup latches"
}
puts "scan_stitch: [llength $flops] flops in 8 chains, $lockups lockup latches"

global_connect

# CHAIN REPORT
# One line per element in shift order from scan_in to scan_out: chain, kind, instance, region.
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
  foreach entry $report {
    puts $file [join $entry " "]
  }
  close $file
}
