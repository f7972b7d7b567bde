kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["mac_clk"]
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = ["rev_clk"]
modes = ["func"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
# MAC port budgets are given at the block pin, so mac_clk insertion counts against them
[[timing.port]]
name = ["mac_rx_*", "mac_tx_*"]
modes = ["func"]
input_ns = [0.0, 8.32]
output_ns = [0.0, 8.32]
against = "pin"

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["rc_*"]
modes = ["func"]
input_ns = [0.0, 36.0]

[[timing.port]]
name = ["vid_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_link_cycles_per_container"
max = 16.0

[[goal]]
figure = "bench_ingress_cycles_per_word"
max = 1.0

[[goal]]
figure = "bench_nack_replay_ns"
max = 331.4

# OUTLINE
# The 1.6:1 outline at 53% starting utilization of the frozen netlist and its nine SRAMs
[[goal]]
figure = "die_area_um2"
max = 3280000
