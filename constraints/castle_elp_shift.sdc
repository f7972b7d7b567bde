# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Each domain root gets a separate copy of the scan clock. No chain passes from one root to
# another, and what crosses between roots is functional data that no flop captures while
# scan_en is high. Setup between the roots stays timed, and only hold is cut below.
foreach domain {link mac rev} {
  set root [get_pins -hierarchical "*u_${domain}_root*/X"]
  create_generated_clock -name scan_${domain} -source [get_ports scan_clk] -divide_by 1 $root
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Shift mode selects scan_clk at each root mux and passes the reset pins straight to the flops.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high through the shift, which also opens the clock gates by their test enable.
set_case_analysis 1 [get_ports scan_en]
# No reset path is timed here, because the tester holds the reset pins high while the chains shift.
set_case_analysis 1 [get_ports {link_rst_n mac_rst_n rev_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
# All instances take the same 5%, because the SRAMs have slow, typical and fast views.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl

# PORT BUDGETS
# Each port is timed at 25% of the scan clock period against the root that its logic sits on.
set quarter 10.0
foreach domain {link mac rev} {
  set ${domain}_outside [at_mean_arrival scan_${domain}]
}
set link_inputs [get_ports {phy_link_up vid_tdata[*] vid_tvalid}]
set link_outputs [get_ports {phy_tx_data[*] phy_tx_start vid_tready}]
set mac_inputs [get_ports {mac_rx_tdata[*] mac_rx_tkeep[*] mac_rx_tlast mac_rx_tuser mac_rx_tvalid mac_tx_tready}]
set mac_outputs [get_ports {mac_rx_tready mac_tx_tdata[*] mac_tx_tkeep[*] mac_tx_tlast mac_tx_tvalid}]
set rev_inputs [get_ports {rc_data[*] rc_valid}]
set rev_outputs {}
foreach chain {0 1 2 3 4 5 6 7} domain {link link link link link link mac rev} {
  lappend ${domain}_inputs [get_ports "scan_in\[$chain\]"]
  lappend ${domain}_outputs [get_ports "scan_out\[$chain\]"]
}
foreach domain {link mac rev} {
  set outside [set ${domain}_outside]
  set_input_delay {*}$outside -max $quarter [set ${domain}_inputs]
  set_input_delay {*}$outside -min 0.0 [set ${domain}_inputs]
  set_output_delay {*}$outside -max $quarter [set ${domain}_outputs]
  set_output_delay {*}$outside -min 0.0 [set ${domain}_outputs]
}

# ROOT CROSSINGS
# Hold checks between the roots are cut. Functional crossings between them are not captured
# during the shift, and the trees of the three roots are not balanced against each other.
foreach {from to} {mac link link mac rev link link rev} {
  set_false_path -hold -from [get_clocks scan_${from}] -to [get_clocks scan_${to}]
}
