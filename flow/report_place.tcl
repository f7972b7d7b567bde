source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set report_dir $::env(REPORTS_DIR)

# TIMING AT PLACEMENT
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach delay {max min} {
    set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts [format "worst %s slack at %s: %.3f ns" $delay $corner [get_property $worst slack]]
  }
}
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $report_dir/place_paths.rpt

# One line for each endpoint within 0.5 ns of failing at the slow corner, worst first
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max 0.5 -sort_by_slack]
set out [open $report_dir/place_endpoints.tsv w]
puts $out "slack_ns\tstartpoint\tendpoint\tclock"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set clock [get_full_name [get_property $path endpoint_clock]]
  puts $out [format "%.3f\t%s\t%s\t%s" [get_property $path slack] $start $end $clock]
}
close $out
set total 0.0
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  if { $slack < 0 } {
    set total [expr {$total + $slack}]
    incr failing
  }
}
puts [format "failing endpoints at slow: %d, total negative slack %.3f ns" $failing $total]

# CONGESTION ESTIMATE
# A global route of the placed design, before the clock tree, shows where the channels overflow.
source $::env(FLOW_DIR)/route_layers.tcl
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt
write_def $::env(RESULTS_DIR)/3_place.def
