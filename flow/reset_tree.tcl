# RESET TREES
# A synchronized reset reaches up to 3,200 flops. repair_design builds such a net from buf_1 stages
# sized on placement parasitics, which missed recovery by 0.5 ns once extracted. Each large reset net
# gets a placed tree first, with groups of at most eight sinks (the Liberty fanout limit) each driven
# by a buffer at its centroid, up to the synchronizer. repair_design and repair_timing size it at the
# resize step, which releases the dont-touch.
set ::reset_tree_min_sinks 64
set ::reset_tree_group 8

proc reset_tree_split {points} {
  if {[llength $points] <= $::reset_tree_group} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  # Halves are cut at a multiple of the group size to leave at most one group part full.
  set groups [expr {([llength $sorted] + $::reset_tree_group - 1) / $::reset_tree_group}]
  set half [expr {($groups / 2) * $::reset_tree_group}]
  return [concat [reset_tree_split [lrange $sorted 0 $half-1]] [reset_tree_split [lrange $sorted $half end]]]
}

proc reset_tree_level {net points cell level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inputs {}
  set index 0
  foreach group [reset_tree_split $points] {
    set x 0.0
    set y 0.0
    foreach point $group {
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name "reset_tree_${level}_${index}_[get_full_name $net]"
    set pins [lmap point $group {lindex $point 0}]
    # insert_buffer places the buffer in the loads' module and appends a number to its name.
    set buffer [insert_buffer -net $net -load_pins $pins -buffer_cell $cell \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name ${name}_net]
    lappend inputs [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
    incr index
  }
  return $inputs
}

# The synchronized resets are the nets named by the top level, because the other reset pins are tied.
set reset_nets {}
foreach net [get_nets *] {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "RESET_B"} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list $pin $x $y]
    }
  }
  if {[llength $sinks] >= $::reset_tree_min_sinks} {
    lappend reset_nets [list $net $sinks]
  }
}

foreach entry $reset_nets {
  lassign $entry net sinks
  # Other loads of the net (logic that reads the reset) stay on the synchronizer.
  set driven [llength $sinks]
  set level 0
  set points [reset_tree_level $net $sinks sg13g2_buf_4 $level]
  while {[llength $points] > $::reset_tree_group} {
    incr level
    set points [reset_tree_level $net $points sg13g2_buf_8 $level]
  }
  # The root buffer stands at the centre of the top level to leave the synchronizer one wire.
  incr level
  reset_tree_level $net $points sg13g2_buf_16 $level
  puts "Reset tree [get_full_name $net]: $driven flops, [expr {$level + 1}] levels"
}

# The timing-driven global placement starts with remove_buffers, which would take the trees out. Their
# buffers stay dont-touch until the resize step. They are marked once all trees are built, because
# insert_buffer refuses a load pin on a dont-touch cell.
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *reset_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
puts "Reset trees: $marked buffers dont-touch until the resize step"
