# CLOCK GATING OF REGISTER BANKS
# Each set of link_clk flip-flops that loads on one enable, with at least CLOCK_GATE_MIN_BANK members,
# gets a clock gate in place of its enable multiplexers. Flip-flops on mac_clk and rev_clk keep their
# multiplexers, because the MAC port budgets leave no room for a deeper mac_clk tree and rev_clk
# runs at 12.5 MHz. CLOCK_GATE_CLOCKS names the region clocks whose banks are gated. The reverse and
# ingress regions are left out: their regional gates stop them in video-only operation, the reverse
# region also in nine of ten workload cycles, and their bank gates made their far branches the latest
# of the tree. The gate's test enable is
# tied low here and joined to scan_en in the floorplan step. Yosys inserts the gates on the generic
# flip-flops, so they go in just before the stock script maps the flip-flops to the library.
proc dfflibmap {args} {
  set gated [lmap clock $::env(CLOCK_GATE_CLOCKS) {string cat w: $clock}]
  yosys dffunmap -ce-only {*}$gated {*}[lrepeat [expr {[llength $gated] - 1}] %u] {*}{%co:+[C] %n}
  yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_BANK)
  yosys rename -enumerate -pattern clock_gate_bank_% {*}{t:sg13g2_slgcp_1 n:$auto$* %i}
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
