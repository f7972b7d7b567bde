foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}

# DESIGN
# The block is timed on its layout, the model through a wrapper that holds one instance of it.
if {$::env(PORT_VIEW) eq "block"} {
  read_db $::env(PORT_ODB)
  read_spef $::env(PORT_SPEF)
} else {
  foreach lef $::env(PORT_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(PORT_WRAPPER)
  link_design castle_elp_top
}

# CONSTRAINTS
# Port delays are read against the clock port, as the model's arcs are. The SDC is read as before
# the tree, which leaves out the mean-arrival reference pins.
set ::clock_tree_built 0
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PORT SLACKS
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  return [sta::format_time $worst 4]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [lsort [lmap pin [all_inputs] {get_full_name $pin}]] {
  if {$port ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [lsort [lmap pin [all_outputs] {get_full_name $pin}]]

proc report_ports {label inputs outputs} {
  foreach port $inputs {
    puts "$label in $port setup [worst_slack -from [get_ports $port] -path_delay max] hold [worst_slack -from [get_ports $port] -path_delay min]"
  }
  foreach port $outputs {
    puts "$label out $port setup [worst_slack -to [get_ports $port] -path_delay max] hold [worst_slack -to [get_ports $port] -path_delay min]"
  }
}

# The block is reported with the SDC's derates first, then nominal as the model is written.
if {$::env(PORT_VIEW) eq "block"} {
  report_ports derated $inputs $outputs
}
unset_timing_derate
report_ports port $inputs $outputs
