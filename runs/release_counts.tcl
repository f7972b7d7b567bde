# Counts of a layout for the release records: hold buffers, clock tree buffers, balancing delay cells and
# bank gates by master and area, and the reset trees traced from each RESET_B pin back through buffers.
# Usage: COUNTS_ODB=path/6_final.odb openroad -no_init -no_splash -exit runs/release_counts.tcl
read_db $::env(COUNTS_ODB)
set block [ord::get_db_block]

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# CELLS BY KIND
# hold*: hold repair. clock_delay_*: balancing delay cells. Other clock_* buffers: the tree.
set kinds {hold clock delay bank}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set masters [dict create]
foreach inst [$block getInsts] {
  set name [lindex [split [$inst getName] /] end]
  set master [[$inst getMaster] getName]
  set kind ""
  if {[string match hold* $name]} {
    set kind hold
  } elseif {[string match clock_delay_* $name]} {
    set kind delay
  } elseif {[string match clock_* $name] && [string match sg13g2_buf* $master]} {
    set kind clock
  } elseif {[string match *clock_gate_bank_* $name] && [string match sg13g2_slgcp* $master]} {
    set kind bank
  }
  if {$kind eq ""} {
    continue
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [cell_area $inst]}]
  dict incr masters "$kind $master"
}
foreach kind $kinds {
  puts [format "COUNT %-6s %5d cells %9.0f um2" $kind $count($kind) $area($kind)]
}
dict for {key value} $masters {
  puts "MASTER $key $value"
}

# RESET TREES
# Each RESET_B pin is followed back through buffers to the first other driver, the tree's root.
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match *reset_tree_* [$inst getName]]} {
    incr tree_cells
  }
}
array set depths {}
array set buffers {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set depth 0
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root "port [$net getName]"
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![string match sg13g2_buf* $master]} {
      set root "[$source getName] ($master)"
      break
    }
    incr depth
    lappend chain $source
    set net [[$source findITerm A] getNet]
  }
  dict incr depths($root) $depth
  foreach buffer $chain {
    set buffers($root,[$buffer getName]) [[$buffer getMaster] getName]
  }
}
foreach root [lsort [array names depths]] {
  set sinks 0
  dict for {depth pins} $depths($root) {
    incr sinks $pins
  }
  if {$sinks < 64} {
    continue
  }
  set sizes [dict create]
  foreach key [array names buffers "$root,*"] {
    dict incr sizes $buffers($key)
  }
  puts "RESET_TREE root $root, $sinks RESET_B pins, [llength [array names buffers "$root,*"]] buffers ($sizes),\
 buffers above each pin and pins: [lsort -integer -stride 2 -index 0 $depths($root)]"
}
puts "RESET_TREE reset_tree cells in the design: $tree_cells"
