foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_db $::env(GATE_ODB)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/castle_elp_func.sdc

# WORST ENABLE PATHS
# A path under set_max_delay reads as a path delay, and one under a false path is not found at all.
foreach gate {build ingress reverse sched} {
  set pin [get_pins u_clock_reset/u_gate_$gate.u_cell/GATE]
  foreach delay {max min} {
    foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set kind [expr {[$path is_path_delay] ? "path_delay" : ([$path is_check] ? "check" : "other")}]
      puts "gate $gate [$path check_role] [sta::format_time [$path slack] 3] $kind [get_name [$path target_clk]]"
    }
  }
}
