# INPUTS
read_lef $::env(BREAKDOWN_TECH_LEF)
read_lef $::env(BREAKDOWN_CELL_LEF)
read_liberty $::env(BREAKDOWN_LIBERTY)
read_verilog $::env(BREAKDOWN_NETLIST)
link_design registers
set_input_transition $::env(BREAKDOWN_SLEW) [all_inputs]
set_load $::env(BREAKDOWN_LOAD) [all_outputs]

# PASSES
# Each register stands alone on its own ports, so its internal power follows only the activity given here.
foreach {activity output} $::env(BREAKDOWN_PASSES) {
    set lines [open $activity]
    while {[gets $lines line] >= 0} {
        lassign [split $line \t] pin density duty
        set_power_activity -pins [get_pins $pin] -density $density -duty $duty
    }
    close $lines
    set table [open $output w]
    foreach inst [get_cells *] {
        puts $table "[get_name $inst]\t[lindex [sta::instance_power $inst [sta::cmd_scene]] 0]"
    }
    close $table
}
puts "BREAKDOWN PROBE DONE"
