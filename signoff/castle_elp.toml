include = "signoff/castle_elp.limits.toml"
design = "design.json"
# The flat netlist of about 32,000 cells and nine SRAMs takes the tools longer than their default time-outs.
# Patience does not lengthen the CPU limit of the mutant check's spread proofs (23 s here, at patience 2
# and 4). The proof that sets mutant 27 aside takes about 20 s of CPU, so it ends in some runs only.
patience = 2

name = "castle_elp"

# The flow's variant, as FLOW_VARIANT of make
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/castle_elp/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/castle_elp/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/castle_elp/$variant/6_final.gds"

# POWER
# Release 1.1 cuts the workload's power from 72.4 mW by clock gating of register banks and a tree sized
# to its loads. The video run is held to 33.0 mW by scripts/video_power.py in make signoff.
[[goal]]
figure = "power_mw"
max = 60.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/castle_elp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/castle_elp_shift.sdc"]

# SHIFT CLOCKS
# The shift SDC gives each domain root a separate copy of scan_clk, held to the scan clock's limits.
[[timing.clock]]
name = ["scan_link", "scan_mac", "scan_rev"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# DECKS
# The main rules run in each sign-off run. The extra rules take over two hours on this die, and a
# release of over 10,000 cells leaves them out too. They run in a separate drc run of the final layout.
[decks]
extra_rules = false

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted after floorplan, and the stitch after global placement drives scan_out from the last flop of each chain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shifted bit for half a cycle where a chain passes between regions of different clock arrival"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["link_rst_n", "mac_rst_n", "rev_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by a two-stage reset synchronizer in every domain that it clears, and the clears are driven by flops of the cleared logic's clock"

[[crossing]]
scheme = "synchroniser"
from = ["*_gray*"]
reason = "Gray-coded FIFO pointers into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["*storage*"]
reason = "FIFO words written on the source clock and read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["*link_store*"]
reason = "page links are written on mac_clk while a frame arrives and read on link_clk only after that frame's descriptor has come through the descriptor FIFO"

# COVERAGE
[[coverage.exclude]]
module = "container_builder"
text = ["if (frames_sent != 16'hFFFF) begin"]
reason = "frames_sent saturates only after 65535 frames, at least 7.5 ms of link time, far beyond any bench run"

[[coverage.exclude]]
module = "reverse_path"
text = ["return sum[16] ? 16'hFFFF : sum[15:0];"]
reason = "a reverse status counter saturates only after 65535 events, far beyond any bench run"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_n_out = test_mode ? rst_n_in : stage2;"]
reason = "test_mode selects the pin reset in shift mode only, and the function bench holds test_mode at 0"

[[coverage.exclude]]
module = "path_clear"
text = ["assign clear_n       = test_mode ? pins_n : clear_q_n;", "assign write_clear_n = test_mode ? pins_n : late_n;"]
reason = "test_mode selects the pin reset in shift mode only, and the function bench holds test_mode at 0"

[[coverage.exclude]]
module = "rev_rx"
text = ["default: begin"]
reason = "defensive default of the framing state, no input leads to an unused state code"

[[coverage.exclude]]
module = "reverse_path"
text = ["default: begin"]
reason = "defensive default of the release walk, no input leads to an unused state code"

[[coverage.exclude]]
module = "gate_control"
text = ["end else if (cfg_gcl_length > 6'd32) begin"]
reason = "the configuration register stores GCL_LENGTH limited to 1 to 32, so the gate control never sees a value above 32"

[[coverage.exclude]]
module = "rev_rx"
text = ["if (word_valid) begin"]
reason = "NACK_SKIP is entered only at an edge that samples rc_valid = 1, so word_valid is always 1 in that state (line 129); the other lines with this text are covered"
