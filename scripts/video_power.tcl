# INPUTS
foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_db $::env(POWER_ODB)

# The flat netlist's names hold '/', so the SPEF divider stands in for the path divider while it is read.
set spef $::env(POWER_SPEF)
if {$spef eq ""} {
    source $::env(POWER_RC)
    estimate_parasitics -placement
} else {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
report_parasitic_annotation -report_unannotated

# The final SDC gives the port loads and drivers. The activity set below takes precedence over its clocks,
# so a stopped gate stops its tree.
read_sdc $::env(POWER_SDC)

# ACTIVITY
set activity [open $::env(POWER_ACTIVITY)]
set annotated 0
set missing 0
while {[gets $activity line] >= 0} {
    lassign [split $line \t] kind name density duty
    if {$kind eq "port"} {
        set port [get_ports -quiet [list $name]]
        if {[llength $port] && [get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
        continue
    }
    set pin [get_pins -quiet [list $name]]
    if {![llength $pin]} {
        incr missing
        if {$missing <= 10} {
            puts "NO PIN $name"
        }
        continue
    }
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
}
close $activity
puts "ANNOTATED $annotated MISSING $missing"
report_activity_annotation -report_unannotated

# CLOCK TREES
# Walk from each clock port through buffers, muxes and gates to the clock pins of registers and SRAMs.
# A regional gate starts the tree of its region. A bank gate and its leaf buffers stay in the tree of
# the region above it.
set block [ord::get_db_block]
set tree_cells [dict create]
set sink_cells [dict create]
set bank_gates [dict create]
set visited [dict create]
foreach root {link_clk mac_clk rev_clk} {
    set region [expr {$root eq "link_clk" ? "trunk" : $root}]
    set queue [list [list [[$block findBTerm $root] getNet] $region]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net region
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $visited $name]} {
                continue
            }
            dict set visited $name 1
            set master [$inst getMaster]
            set next $region
            if {[string match *lgcp* [$master getName]] && [string match *clock_gate_bank_* $name]} {
                dict lappend bank_gates $region $name
                puts "GATE $name $region bank"
            } elseif {[string match *lgcp* [$master getName]]} {
                if {![regexp {u_gate_([a-z]+)} $name -> next]} {
                    error "clock gate $name belongs to no region"
                }
                puts "GATE $name $next"
            } elseif {[$master isBlock] || [$master isSequential]} {
                dict lappend sink_cells $region $name
                continue
            }
            dict lappend tree_cells $next $name
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
}

set listing [open regions.tsv w]
foreach {kind cells} [list tree $tree_cells sink $sink_cells bank $bank_gates] {
    dict for {region names} $cells {
        foreach name $names {
            puts $listing "$region\t$kind\t$name"
        }
    }
}
close $listing

# POWER
# The walk above has database names, whose escapes differ from the timer's, so instances are matched here.
set instances [dict create]
foreach inst [get_cells *] {
    dict set instances [[sta::sta_to_db_inst $inst] getName] $inst
}

proc power_sum {names} {
    set sum {0 0 0 0}
    foreach name $names {
        set power [sta::instance_power [dict get $::instances $name] [sta::cmd_scene]]
        set sum [lmap a $sum b $power {expr {$a + $b}}]
    }
    return $sum
}

report_power -digits 6
set run [lindex [split [file tail $::env(POWER_ACTIVITY)] .] 0]
set table [open $run.instances.tsv w]
set all {0 0 0 0}
dict for {name inst} $instances {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table "$name\t[join $power \t]"
    set all [lmap a $all b $power {expr {$a + $b}}]
}
close $table
puts "POWER total [join $all { }]"
foreach region [lsort [dict keys $tree_cells]] {
    set cells [dict get $tree_cells $region]
    puts "POWER tree/$region [join [power_sum $cells] { }] [llength $cells]"
}
foreach region [lsort [dict keys $tree_cells]] {
    set count [expr {[dict exists $bank_gates $region] ? [llength [dict get $bank_gates $region]] : 0}]
    puts "BANK GATES $region $count"
}
foreach region [lsort [dict keys $sink_cells]] {
    set cells [dict get $sink_cells $region]
    puts "POWER sinks/$region [join [power_sum $cells] { }] [llength $cells]"
}
puts "VIDEO POWER DONE"
