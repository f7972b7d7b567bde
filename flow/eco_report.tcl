foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Worst slack, total negative slack and failing endpoints of each check type
proc summary {min_max} {
  set figures [dict create]
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1] {
    set role [expr {[$end check_role] in {recovery removal} ? "async" : "sync"}]
    if {![dict exists $figures $role worst] || [$end slack] < [dict get $figures $role worst]} {
      dict set figures $role worst [$end slack]
    }
    dict set figures $role total 0.0
    dict set figures $role failing 0
  }
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set role [expr {[$end check_role] in {recovery removal} ? "async" : "sync"}]
    dict set figures $role total [expr {[dict get $figures $role total] + [$end slack]}]
    dict set figures $role failing [expr {[dict get $figures $role failing] + 1}]
  }
  return $figures
}

set corner $::env(ECO_CORNER)
foreach {min_max sync async} {max setup recovery min hold removal} {
  set figures [summary $min_max]
  foreach {role check} [list sync $sync async $async] {
    if {[dict exists $figures $role]} {
      puts [format "%s %-8s WNS %8s TNS %9s failing %d" $corner $check \
        [sta::format_time [dict get $figures $role worst] 3] \
        [sta::format_time [dict get $figures $role total] 3] [dict get $figures $role failing]]
    }
  }
}
puts "$corner slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
