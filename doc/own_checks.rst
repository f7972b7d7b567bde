Project checks
==============

The signoff command judges function, timing, layout and the decks. A few targets of the block are outside
its reach, and we check them with nine short scripts in scripts/. A ninth, video_power.py, measures
the power of the video run, which signoff power does not. Each prints a table, ends with a line
``NAME: PASS`` or ``NAME: FAIL`` and exits nonzero on a failure. A check that cannot run (a missing
database, a tool that stops, a time-out) fails in the same way. Each script also has a ``--self-test``
mode that feeds it a bad input and passes only if the check catches it. Work files go to build/scripts/.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Script
     - Checks
     - Reads
   * - check_floorplan.py
     - utilization, outline, SRAM columns and orientation, keep-outs, pins, layers and scan chains
     - 3_place.odb and 1_synth.odb of the flow, the flow settings
   * - four_state_reset.py
     - no control output is X or Z after reset
     - design.json, the RTL, the PDK's cell and SRAM models
   * - reset_assertion.py
     - every asynchronous clear asserts at an edge of the clock of the flop it clears
     - 1_2_yosys.v of the flow (make test) or the final netlist of the views (make signoff), the kit's
       Liberty
   * - clock_report.py
     - link_clk and mac_clk insertion, skew and gated-flop share
     - 4_cts.odb or 6_final.odb of the flow, the functional SDC
   * - scan_shift.py
     - a pattern shifts through every scan chain
     - a scan-stitched database and the chain report of the stitch
   * - check_topmetal2.py
     - no TopMetal2 on the block, and TM2.bR wherever TopMetal2 exists
     - the final GDS
   * - idle_regions.py
     - idle-region clock stops, SRAM enables while stopped and the wake rule
     - design.json, the RTL, the testbench, the PDK's cell and SRAM models
   * - random_start.py
     - the reset runs of the testbench pass from random start states
     - design.json, the RTL, the testbench, the PDK's cell and SRAM models
   * - check_views.py
     - the abstract's layers and pins, and the timing models' port slacks against the block's
     - the views of ``make views``, 6_final.odb, the functional SDC
   * - video_power.py
     - power of the workload and the video run on the routed netlist (a measurement, no bound)
     - 6_final.odb, sign-off's typical SPEF, the testbench, the typical Liberty

Floorplan
---------

``python3 scripts/check_floorplan.py`` runs in CI through ``make check-floorplan``, after global
placement, and the same target then runs its self-test on that database. It reads flow/config.mk for the
settings, and reads the placed database (3_place.odb) and the synthesized one (1_synth.odb) through
``openroad -python``, with the facts passed back in a temporary file. Each item prints one line, and the
last line gives the count of items by result. The script exits nonzero if any item fails, if the placed
database is missing or if the extraction fails. The items are:

* settings: SRAM orientations R0 or MX only, with the pin edges of each pair facing and RO's pins facing
  south, signals on Metal2 to Metal5, and a column gap and a west channel of at least 40 um,
* utilization: the synthesized cells and SRAMs within 1.5 points of UTILIZATION_TARGET (53%) of the core,
  the placed design between 51.5% and 63%, and a core of 1.6:1 within 0.02,
* SRAMs: nine, fixed, four ingress and four replay SRAMs in columns at the set x positions (within 4 um),
  MX and R0 in turn from the south, each pair around a channel of 110 to 114 um, an east band of at least
  EAST_BAND_MIN (300 um), and RO on the north edge at x 0,
* keep-outs: no row or cell inside the 20 um SRAM halo, and a density cap in each vertical channel,
* pins: each signal port on its edge (MAC west, PHY, reverse channel and link_clk east, video north,
  test south), on Metal2 to Metal5, link_clk within 5% of the die height of the middle of the east edge,
  and the supply pins on TopMetal1 alone,
* layers: the grid on Metal5 and TopMetal1 without TopMetal2, and signal wires on Metal1 to Metal5,
* scan: eight chains traced from scan_in to scan_out through the scan data pins and lockup latches,
* always-on group: every flop on the ungated link_clk east of the replay column, in the east band where
  the trunk root is (Castle-ELP design review, finding 10).

A miss that the layout cannot mend in the current release stands in signoff/pending under a key
without a colon, floorplan.ITEM with the item's colon written as a full stop. The script then prints
OPEN for that item and does not fail on it. A row that matches no item, or under which the item passes,
fails the check.

The self-test builds a layout from the settings, which must pass. The same layout with one always-on
flop moved to the south-west corner must fail always_on:east_band alone, must show it as OPEN when that
item is listed, and must fail on stale rows. A copy of the settings with SRAM_ORIENT_LOWER = R180 must
then fail settings:orientation and sram:orientation on that layout, and the placed database judged
against the same copy must fail settings:orientation and sram:ingress_column.

Four-state reset simulation
---------------------------

``python3 scripts/four_state_reset.py`` compiles the RTL of design.json with Icarus (``-g2012``) under the
testbench scripts/four_state_reset_tb.sv. The cell models of the PDK are used for sg13g2_slgcp_1 and
sg13g2_mux2_1 (sg13g2_stdcell.v), and its functional SRAM models with ``-DFUNCTIONAL``. All flops
start at X, as Icarus leaves them.

All four clocks run from time 0 with all inputs at 0. phy_link_up is therefore low and the block sends
idle containers. The three resets are asserted together from time 0 for 320 ns, the specification's minimum
length, and released together. From that release to 2 us after it, the testbench samples each output at
the falling edge of its clock:

* mac_rx_tready, mac_tx_tvalid, mac_tx_tlast and mac_tx_tkeep on mac_clk,
* phy_tx_start and vid_tready on link_clk,
* scan_out on both,
* phy_tx_data on link_clk from the first cycle with phy_tx_start high.

The check fails if any of these is X or Z in any sample, and also if phy_tx_start does not rise, because
phy_tx_data would then go unchecked. The report gives each unknown output with its number of samples and
its first time.

The self-test compiles the same design with ``OPEN_LINK_RESET`` defined, which leaves the link_rst_n pin
floating. The link domain then stays at X, and the self-test passes only if the check fails.

Note that Icarus takes the else branch of an if whose condition is X. An unknown can therefore be lost
inside the logic. The check judges only what reaches the ports.

Icarus declines the edge-sensitive specify paths of the kit's cell models and warns about constant
selects inside always_comb. Both notes are kept in compile.log and left out of the summary, since neither
changes the function.

Clock report
------------

``python3 scripts/clock_report.py`` reads the database after clock tree synthesis
(build/flow/results/ihp-sg13g2/castle_elp/base/4_cts.odb). With ``--routed`` it reads 6_final.odb, with
6_final.spef where the flow wrote one. Without a SPEF the parasitics are estimated from placement, and
the report says which was used. It runs scripts/clock_report.tcl in OpenROAD once per corner, with only
that corner's Liberty loaded (slow 1.08 V 125 C and fast 1.32 V -40 C, the SRAMs' fast view at -55 C),
and reads constraints/castle_elp_func.sdc with propagated clocks.

Each clock pin of an edge-triggered link_clk register (flops and SRAMs, not lockup latches) is placed
in a region by walking its clock net back through the tree's buffers, inverters and bank gates. The
walk stops at the first regional gate (the region is named after u_clock_reset/u_gate_*) or at the root
mux, which makes the sink always-on. Arrivals are the late rising arrivals that timing uses, derates
included.

.. list-table:: Figures and targets, at each corner
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Measured as
     - Target
   * - link_insertion_ns
     - latest arrival at any link_clk flop
     - at most 2.7 ns
   * - link_skew_ns
     - latest less earliest arrival over the flops of all regions, always-on included
     - at most 0.6 ns
   * - link_gated_share_pct
     - link_clk flops behind a regional gate, over all link_clk flops
     - at least 85%
   * - mac_insertion_ns
     - latest arrival at any mac_clk flop
     - at most 2.7 ns
   * - mac_skew_ns
     - latest less earliest arrival over the mac_clk flops
     - at most 0.5 ns

Per region the report gives the gate instance, the arrival at its CLK pin (the tap latency), and the
count, earliest, latest and mean arrival of its flops. The enable slack at GATE is listed for each
regional gate. For the bank gates the report gives their count and flops in each region and the worst
setup and hold slack at their GATE pins, with the gate's name. The enable figures enable_setup_slack_ns
and enable_hold_slack_ns, whose target is 0 ns, take the worst over both kinds of gate, and lines of
their own give the worst of each kind. SRAM clock pins are not counted in skew. They are
listed apart, each with its offset from the mean arrival of its region's flops (from the mac_clk flops
for port A of the ingress SRAMs). A negative offset means that the SRAM is clocked ahead of its
registers, which the Castle-ELP implementation plan (Clock plan) asks for. The check fails if any target
is missed at either corner, or if one of the four regional gates (ingress, build, sched, reverse) is not
found.

The self-test first asks for a database that does not exist and expects a failure. It then measures a
database at the slow corner (4_cts.odb, else 3_place.odb, so that it can run before the tree is built)
and judges it again against targets set just past the measured figures (limits at 90% of each measured
value, the share target 0.1 points above the measured share). Each figure must then be reported as a
miss. A synthetic tree with one bank gate under the build region must place the gate's flops in build,
and a setup miss and a hold miss of 0.05 ns at that gate must each fail the report.

A miss listed in signoff/pending as clock_report.CORNER.FIGURE, with its reason, is reported as OPEN and
does not fail the report. A listed row of the corner being judged, under which nothing misses, fails
it. The self-test checks both on synthetic misses.

Scan shift simulation
---------------------

``python3 scripts/scan_shift.py`` writes a Verilog netlist from the scan-stitched database with
OpenROAD (6_final.odb, else 3_place.odb) and reads the chain report that the stitch writes
(scan_chains.txt in the flow's reports). Each line of that report is one element in shift order from
scan_in to scan_out, as chain, kind (flop or lockup), instance and region. Eight chains must be listed.

The cell models are written from the kit's slow Liberty for the cells in the netlist. Combinational
outputs follow their Liberty function, and flops and latches their ff and latch groups. The clock gates
have a state table instead, and sg13g2_slgcp_1 and sg13g2_lgcp_1 get a hand-written latch-and-AND model.
Flop and latch outputs change 0.1 ns after their clock edge. Without that delay a flop deep in the
zero-delay clock tree would sample its neighbour's new value and drop a bit. The SRAMs take the PDK's
functional models.

The testbench holds the shift mode (test_mode and scan_en high, all reset pins high, other inputs at
0) and clocks scan_clk at 40 ns. Each cycle a new random bit goes into each scan_in. A chain of n flops
must return at scan_out, from its n-th cycle on, the bit that went in n-1 edges before. Lockup latches
add no cycle. The run lasts 32 cycles past the longest chain, and each chain is compared for at least 33
cycles. A chain fails on any wrong or unknown bit.

The self-test runs the small netlist in tests/cases/scan_shift (two chains with a root mux, a regional
gate, a lockup latch and buffers on the scan outputs) once as written, where both chains must pass, and
once with the scan input of the middle flop of chain 0 tied low, where chain 0 alone must fail.

TopMetal2
---------

``python3 scripts/check_topmetal2.py [GDS]`` reads the final GDS (6_final.gds by default) with the
KLayout Python module. The layer numbers come from the PDK's KLayout layer map. TopMetal2 is layer 134,
drawn on datatype 0, and inductor areas (27/0) are left out of the spacing rule, as in the kit's deck.

TopMetal2 belongs to the chip, and the check fails on any shape of layer 134 under the top cell, at any
datatype. Where shapes exist it also measures TM2.bR on the drawn layer. A line is wide where it remains
after an undersize by 2.5 um and the same oversize, that is where it is wider than 5 um. Each TopMetal2
edge closer than 5 um to a wide line, with a projected run of over 50 um, is a break. The report lists
the first 20 breaks with their boxes.

The self-test writes two layouts into build/scripts/topmetal2. The clean one has Metal5 and TopMetal1
only and must pass. The other adds five TopMetal2 groups, and only the first may be flagged:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - TopMetal2 group
     - Expected
   * - two 10 um lines, 3 um apart over 100 um
     - one TM2.bR break
   * - two 10 um lines, 6 um apart over 100 um
     - none
   * - two 10 um lines, 3 um apart over 40 um
     - none
   * - two 4 um lines, 3 um apart over 100 um
     - none
   * - one 30 um strap alone
     - none

Idle regions
------------

``python3 scripts/idle_regions.py`` builds the testbench with Verilator (``--binary --timing``, at most
three threads) under the wrapper top idle_regions_top in scripts/idle_regions_probe.sv. The wrapper
instantiates castle_elp_tb unchanged and reads the design by hierarchical reference. The testbench
therefore stays at the ports, as the design check of the sign-off requires. The RTL comes from
design.json and the models from the PDK, as in the four-state reset simulation. The C++ is compiled at -O0, because the
compile takes most of the time and the run lasts well under a second. The check then runs
``+test=video +seed=2``, whose video-only stretches let the regions stop before a dropped 1536-byte frame,
an Ethernet frame, a downstream frame and the ACK of the frame.

The stop bounds and wake pulses of the specification (Castle-ELP interface specification, Idle regions)
are constants at the top of idle_regions_top. The wrapper counts link cycles from the last activity as
the specification defines it. All SRAM ports of the three regions are watched:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Region
     - SRAM ports
     - Enable pins
   * - ingress
     - port B of u_ingress.g_buffer[0..3]
     - B_MEN, B_REN, and A_MEN and A_WEN of port A (mac_clk)
   * - build
     - u_transmit.u_replay.g_macro[0..3]
     - A_MEN, A_WEN, A_REN
   * - reverse
     - u_reverse.u_reverse_path.u_reorder_sram
     - A_MEN, A_WEN, A_REN

The rule holds only while the design is idle, which the wrapper takes from the design's state: unacked 0
and free pages 64 (as in status word 4), no container in the reorder window, and nothing in the egress
FIFO or the hold register of mac_tx. The last two terms are needed because a delivered downstream frame
waits about ten link cycles there before mac_tx_tvalid rises, and the reverse region may run on in that
time (up to 33 cycles after the last reverse word was seen without them).

At each falling edge of link_clk the wrapper judges each SRAM clock pin:

* A rising edge while idle and more than the bound after the last activity is a late pulse.
* An enable pin at 1 in a cycle without a rising edge counts as an enable while stopped, and so do A_MEN
  and A_WEN of ingress port A at 1 while idle and past the ingress bound.
* After a pin has missed at least one edge, the edges before the first one that samples an enable are
  counted, and there must be at least the stated number.

The check fails on any late pulse, enable while stopped or early enable. It also fails if a region did
not pass its bound while idle or was not enabled after a restart, because the run would then not have
tested the rule, and if the testbench does not end with BENCH PASS or the wrapper's lines are missing.

The self-test copies the RTL to build/scripts/idle_regions/self_test and applies, by text
substitution, each of the three mutants that survive the sign-off's mutant check at the ports. A
substitution that does not match exactly once fails the self-test. The three copies are built in
parallel with one thread each, and the self-test passes only if the check fails on all three.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Failure on the video run
   * - wake term of the ingress gate stuck at 1 (ingress.sv)
     - ingress late pulses, up to 3,015 cycles after the last activity
   * - enable of replay SRAM 3 stuck at 1 (replay_buffer.sv)
     - build and ingress late pulses, build enable while stopped and an early build enable
   * - ingress read enable held at 1 outside the builder's requests (container_builder.sv, two lines)
     - ingress enables while stopped and an early ingress enable

Random start states
-------------------

``python3 scripts/random_start.py`` builds the testbench once with Verilator (``--binary --timing``, two
compile threads, C++ at -O0) with ``--x-initial unique`` and ``--x-assign unique``. The RTL comes from
design.json and the models from the PDK, as in the four-state reset simulation. Each variable without an
initializer then takes its start value from the plusargs of the run. That covers all flops of the
design, all words of the SRAM models and the uninitialized variables of the testbench. An X assignment
draws a new value each time it is taken.

The three runs that apply the resets at the specification's minimum length of 320 ns are each run from
four start states, twelve runs in all and two at a time:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Resets
   * - +test=resets +seed=7
     - each reset alone in mid-traffic, all three together, link with reverse
   * - +test=crossings +seed=8
     - link, mac and reverse resets in each cycle of a transfer between clocks
   * - +test=replay +seed=4
     - twelve link resets alone after an ACK and a NACK, a reverse reset inside a container

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Start state
     - Plusargs
   * - seed1, seed2, seed3
     - ``+verilator+rand+reset+2 +verilator+seed+N`` with N = 1, 2, 3
   * - ones
     - ``+verilator+rand+reset+1``

As in the sign-off's bench check, ``+period_ns`` of link_clk is added last. A run passes when it exits
with 0 within 120 s, its last line is BENCH PASS and no line holds BENCH FAIL, %Error, %Fatal or
Assertion failed. Verilator's closing lines ($finish and the simulation report) are left out. The check
prints one line per run with its first error, and fails if any run fails or the build does not finish.
The command and output of each run are kept in build/scripts/random_start/rtl.

Each run begins with all three resets held together for the minimum length of 320 ns from time 0. The
first reset that meets the random state is therefore a minimum-length reset of all three domains together.

The self-test copies the RTL to build/scripts/random_start/self_test and removes the reset of
cfg_untagged_pcp in reverse_path_config.sv by text substitution, which must match once. Its reset
value is 0, and a start from zeros hides the lost reset. The clean RTL and the copy are built side by side
with one compile thread each, and the copy is also run from zeros, for the report only. The self-test
passes only if the clean RTL passes all runs and the copy fails at least one.

.. list-table:: Self-test, lost reset of cfg_untagged_pcp
   :header-rows: 1
   :widths: 30 70

   * - Start state
     - Result
   * - zeros
     - all runs pass
   * - seed1, seed3
     - all runs pass (the start value maps untagged frames to class 0)
   * - seed2
     - resets and crossings fail (an untagged frame starts in class 1)
   * - ones
     - resets and crossings fail (an untagged frame starts in class 3)

Reset assertion
---------------

A clear that asserts in the middle of a cycle lets logic that it leaves running capture a mix of old and
cleared values at the next edge, which no zero-delay simulation shows. ``python3 scripts/reset_assertion.py``
therefore checks the structure that rules it out, on the synthesized netlist (``--netlist``, by default
1_2_yosys.v of the flow). It reads the cells of the netlist from the kit's slow Liberty, flattens the netlist
with yosys, sets test_mode to 0 and propagates constants. Each flop whose RESET_B or SET_B still moves is
traced back through cells with one live input (buffers, inverters and the test_mode muxes) to the driver of
its clear. The flop passes only if that driver is a flop with no clear or set of its own, clocked from the
same clock port and edge. Clock pins are traced the same way and through the clock gates.

The check fails on a reset pin or other port that reaches a clear, a gate that joins two signals on a
clear, a driver with a clear of its own or on another clock or edge, an undriven net, a loop, an SRAM
output on a clear, a clock that reaches no clock port, an unknown cell type anywhere in the netlist, and a
netlist with no cleared flop. It prints the cleared flops per clock, the distinct drivers and each failing
flop, grouped by driver and reason at the end.

The self-test builds seven small netlists. The one with a two-stage synchronizer, a test_mode mux and two
inverters on the clear must pass, and each of these must fail for its own reason: a reset pin straight
into a clear, a synchronizer that asserts asynchronously, a clear from a flop of another clock, an
undriven clear, a loop and an unknown cell.

Hand-off views
--------------

``python3 scripts/check_views.py`` reads the views that ``make views`` writes. The abstract LEF must have
shapes on Metal1 to Metal5 and TopMetal1 only, a pin for each signal port of the netlist, and VDD and VSS
on TopMetal1 alone.

For each corner the block is timed on 6_final.odb with that corner's SPEF, and the Liberty model of the
same corner is timed in a one-instance wrapper (flow/port_timing.tcl, one session each, the three
corners side by side). Both read the functional SDC without its driving cell and as before the tree.
Each port delay then counts from the clock port, as the arcs of the model do. The script takes the worst
setup and hold slack of the paths from each input and to each output. The model is written without
derates and is compared with the nominal slacks of the block, which it must match within 0.05 ns. Each
port must be timed in both or in neither. The slacks of the block with the derates of the SDC are also
written, and the largest shift that the derates make is printed, because the arcs of a model cannot
carry the clock-path OCV of the block. The reset pins are not compared, since their set_max_delay
-ignore_clock_latency has no counterpart in a recovery arc, and the script prints that on each run.

The self-test feeds the parsers and the comparison a LEF with a TopMetal2 shape, a missing pin and a
supply on Metal5, and port tables with a 0.2 ns difference, a missing check, a missing port and an
unparsed line. The first real run also failed. Its models had been written with the SDC's output load
of 0.02 pF, which write_timing_model counts into each output arc. The clock-to-output of the model was
therefore up to 0.10 ns longer than that of the block at the slow corner. Since then the models are
written without the load.

Video-run power
---------------

``python3 scripts/video_power.py`` runs as a step of ``make signoff``, after the sign-off run whose
typical SPEF and report it reads. It writes the routed netlist from 6_final.odb, simulates it with the
testbench in Verilator for +test=workload +seed=1 and +test=video +seed=2, and sets the toggle rate and
duty of each pin in OpenROAD from the SAIF before report_power at the typical corner. It splits the
clock network at the four regional gates, keeps each bank gate and its leaf buffers in the tree of the
region above it, and prints each region's tree, sinks and bank gates. The video run must take at most
33.0 mW. The script fails above that bound, on a missing input, a tool that stops, or activity on a pin
that the database lacks. Its ``--self-test`` provokes the missing input and the unknown pin, and checks
that a synthetic 33.1 mW fails and 33.0 mW passes.

With ``--stage 4_cts`` (or another stage's database) it gives an estimate before routing, on placement
parasitics from the fitted layer RC. That estimate leaves out the routes' detours and coupling, the
hold buffers and repairs of later stages and the fill, and it has no sign-off figure to compare with.

What has been run
-----------------

Each script except check_floorplan.py runs as a step of ``make signoff``, and its self-test runs in
``make test``. The table gives the results of the release run of release 1.0.1 (``make signoff`` on a
clean checkout of commit 0207b0d, Castle-ELP run records, Release 1.0.1). The self-tests passed in
``make test`` on a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Script
     - Input in the release run
     - Result
   * - four_state_reset.py
     - the RTL of design.json, compiled in one list
     - PASS, first phy_tx_start 51.4 ns after the release of the resets
   * - scan_shift.py
     - the final netlist of the views and the chain report of the stitch (six link_clk chains of 1,365
       flops, a mac_clk chain of 900 and a rev_clk chain of 503, four lockup latches)
     - PASS
   * - clock_report.py
     - 6_final.odb and the SPEF of the views, slow and fast corners in separate runs
     - PASS at both corners, equal to runs/clock_report_release_1_0_slow.txt and _fast.txt
   * - check_topmetal2.py
     - the final GDS
     - PASS, no TopMetal2 shape
   * - idle_regions.py
     - the RTL of design.json, ``+test=video +seed=2``
     - PASS, last pulse 36, 16 and 17 cycles after the last activity (ingress, build, reverse), 39 s
   * - random_start.py
     - the RTL of design.json, the three reset runs from four start states
     - PASS, 12 of 12 runs, 60 s
   * - check_views.py
     - the views of the release run
     - PASS, largest difference +0.013, +0.015 and +0.016 ns (slow, typical, fast, scan_out[6] setup),
       derates move a port slack by up to -0.407 ns (slow, rc_data[12] setup)
   * - video_power.py
     - the release layout, sign-off's typical SPEF
     - PASS, workload 72.416 mW (signoff power 72.439 mW), video run 45.447 mW, self-test PASS

check_floorplan.py is not a step of ``make signoff``, so the release run did not run it. The script and
settings of dd954f6 were run afterwards on the placed database of the release build (3_place.odb and
1_synth.odb of variant base). All 30 items passed (53.6% at the start, 59.8% placed, core 2,250.7 by
1,402.4 um, east band 646.4 um, eight chains), and its self-test passed its three cases. The script with
the always-on item, run on the same database, passed the 30 items and failed always_on:east_band (459
flops at a mean x of 1,476.2 um, 291 west of x 1,604.3 um), which signoff/pending lists. Its self-test
passed its six cases.
