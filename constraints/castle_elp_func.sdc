# CLOCKS
create_clock -name link_clk -period 7.142 [get_ports link_clk]
create_clock -name mac_clk -period 12.8 [get_ports mac_clk]
create_clock -name rev_clk -period 80.0 [get_ports rev_clk]

set_clock_uncertainty -setup 0.215 [get_clocks link_clk]
set_clock_uncertainty -setup 0.384 [get_clocks mac_clk]
set_clock_uncertainty -setup 2.4 [get_clocks rev_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode selects the functional clock at each root mux and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode, which also holds the test enable of the clock gates low.
set_case_analysis 0 [get_ports scan_en]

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

# MAC PORT
# These delays take no reference pin because the MAC budgets hold at the block pin.
set mac_inputs [get_ports {mac_rx_tdata[*] mac_rx_tkeep[*] mac_rx_tlast mac_rx_tuser mac_rx_tvalid mac_tx_tready}]
set mac_outputs [get_ports {mac_rx_tready mac_tx_tdata[*] mac_tx_tkeep[*] mac_tx_tlast mac_tx_tvalid}]
set_input_delay -clock mac_clk -max 8.32 $mac_inputs
set_input_delay -clock mac_clk -min 0.0 $mac_inputs
set_output_delay -clock mac_clk -max 8.32 $mac_outputs
set_output_delay -clock mac_clk -min 0.0 $mac_outputs

# PHY PORT
set link_outside [at_mean_arrival link_clk]
set_input_delay {*}$link_outside -max 2.9 [get_ports phy_link_up]
set_input_delay {*}$link_outside -min 0.0 [get_ports phy_link_up]
set_output_delay {*}$link_outside -max 3.2 [get_ports {phy_tx_data[*] phy_tx_start}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {phy_tx_data[*] phy_tx_start}]

# VIDEO PORT
set_input_delay {*}$link_outside -max 2.5 [get_ports {vid_tdata[*] vid_tvalid}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {vid_tdata[*] vid_tvalid}]
set_output_delay {*}$link_outside -max 2.5 [get_ports vid_tready]
set_output_delay {*}$link_outside -min 0.0 [get_ports vid_tready]

# REVERSE CHANNEL
set rev_outside [at_mean_arrival rev_clk]
set_input_delay {*}$rev_outside -max 36.0 [get_ports {rc_data[*] rc_valid}]
set_input_delay {*}$rev_outside -min 0.0 [get_ports {rc_data[*] rc_valid}]

# SCAN PORTS
# Chains 0 to 5 run on link_clk, chain 6 on mac_clk and chain 7 on rev_clk. In functional mode
# the ports of a chain take its clock at 25% of that clock's period.
set mac_outside [at_mean_arrival mac_clk]
foreach chain {0 1 2 3 4 5 6 7} domain {link link link link link link mac rev} {
  set outside [set ${domain}_outside]
  set quarter [expr {0.25 * [get_property [get_clocks ${domain}_clk] period]}]
  set_input_delay {*}$outside -max $quarter [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $quarter [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# The reset pins are asynchronous and meet only the reset synchronizers. Each is bounded to
# one link_clk period, the shortest clock that it clears, and carries no hold check.
set reset_ports [get_ports {link_rst_n mac_rst_n rev_rst_n}]
set_max_delay 7.142 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# Each crossing is a Gray pointer into a two-stage synchronizer, or FIFO storage and page links
# read only once such a pointer has arrived. The bound is the shorter period of the pair, which
# keeps the pointer bits within one source cycle of each other and the data ahead of the pointer.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks link_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks mac_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks rev_clk] -to [get_clocks link_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks rev_clk]
# Hold is not checked between unrelated clocks, whose edges have no fixed distance.
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks rev_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks rev_clk]
