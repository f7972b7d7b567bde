# Usage: COUNTS_ODB=path/4_cts.odb openroad -no_init -no_splash -exit runs/clock_branch_sizes.tcl
read_db $::env(COUNTS_ODB)

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [lindex [split [$inst getName] /] end]
  if {[regexp {^clock_((always_on|ingress|build|reverse|sched)_[0-9]+_[0-9]+)_(level|repeater)} $name -> branch]} {
    dict incr counts "$branch [[$inst getMaster] getName]"
  }
}

set masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set branches [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
if {[llength $branches] == 0} {
  error "no tree branch buffers in $::env(COUNTS_ODB)"
}
puts [format "BRANCH %-16s %6s %6s %6s %6s" branch buf_2 buf_4 buf_8 buf_16]
foreach branch $branches {
  set row [lmap master $masters {
    expr {[dict exists $counts "$branch $master"] ? [dict get $counts "$branch $master"] : 0}
  }]
  puts [format "BRANCH %-16s %6d %6d %6d %6d" $branch {*}$row]
}
