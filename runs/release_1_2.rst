Release 1.2
===========

Release 1.2 of Castle-ELP is commit 66b1efe. It mends four faults of release 1.1 in the paths that a
reset of one domain clears during traffic (Castle-ELP design review, Resets of one domain, R1 to R4),
lays the design out again with the flow of release 1.1, and adds a buffer at any SRAM output that the
post-route repair leaves over its capacitance limit. The outline, the targets and the flow settings are
those of release 1.1, and the locked cells setting is now 32,000.

Faults and fixes
----------------

Each fault shows when one reset falls in mid-traffic. Two of them show at the ports in RTL simulation, and
two only in the timing of real hardware.

* R1. The builder took a frame at its commit edge, but the frame's pages became owned by transmit only
  when the commit had passed through the class queues, two edges later. A mac_rst_n clear in between
  emptied the queues and the allocation map, and the pool gave the committed frame's pages to the frames
  that followed the clear. The builder's registered commit (first page and page count) now starts the
  ownership walk, which only link_rst_n resets.
* R2. After a link reset that cut a frame one word from its end, mac_rx held tready at 1 for the discard
  one edge past the tail's tlast, before the pool had delivered a page, and took the next frame's first
  word with no page. Until that page arrives, tready is now 0 in the cycle after each tail word is taken.
* R3. The path clears asserted asynchronously, anywhere in a link_clk cycle, into the read ends of FIFOs
  and into the class queues, which logic reset by link_rst_n alone reads at every edge (ack_seq in the
  replay buffer, the entry register of the reverse path, have_frame of the builder). A clear inside the
  settling time before an edge could leave a mix of old and cleared values.
* R4. The MAC-side clears asserted asynchronously too, so mac_rx_tready and mac_tx_tvalid could fall
  late in a mac_clk cycle, after the MAC had sampled them through its route, and the MAC and the block
  then disagreed on a handshake.

For R3 and R4 each reset pin now goes only into a two-stage synchronizer in each domain that it clears,
and every clear is a flop of the clock of the logic it clears (rtl/reset_sync.sv, rtl/path_clear.sv). On
each side of a path the read ends of the FIFOs clear before the write ends of the far side: the link side
clears its logic at edge 3 and its write ends at edge 10, the MAC side at edges 3 and 4, the reverse side
at edge 3 of rev_clk. The interface specification (Resets, When each clear takes effect) gives the table.

The tests that fail on release 1.1 and pass now are ``+test=commit_reset +seed=10`` (25 errors on release
1.1, the committed frame sent with a later frame's bytes), ``+test=reset_cuts +seed=11`` (31 errors: the
frame after a cut tail dropped, and behind a MAC route of 8.3 ns frames shortened and the null word
missing) and scripts/reset_assertion.py, which fails on the synthesized netlist of release 1.1::

  failures: 3357 flops, 11 distinct drivers and reasons
      2517  u_clock_reset.u_link_rst.stage2 ... : driver flop has an asynchronous clear of its own
       568  u_clock_reset.u_ingress_clr_link.stage2 ...
  reset_assertion: FAIL

and passes on that of release 1.2 (3,121 link_clk, 182 mac_clk and 51 rev_clk flops with a clear, 8
drivers). The crossings run now checks the NACK boundary of rev_rst_n on both sides, and the resets run
ends with a part in test mode, which catches a mutant of the test_mode bypass that the mutant check left
alive.

First layout (commit ce5e265)
-----------------------------

``make signoff THREADS=14`` ran from a clean checkout of commit ce5e265, the RTL change with the testbench
of release 1.1, from 00:17 to 01:41 UTC on 27 December. Global route ended with no overflow and a worst
slack of +0.02 ns, and detailed routing with no violation. Its sign-off run ended with
``SIGNOFF FAIL castle_elp: 24 passed; failed: bench, coverage, mutants, gatesim, electrical, record``.
The testbench of release 1.1 still expected the clears at once, so bench, coverage, mutants and gatesim
failed on its port checks, and the record check found the figures of release 1.1 (power 56.246 mW against
52.711 mW). The electrical check found one pin over::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_transmit/u_replay.g_macro[2].u_sram.u_macro/A_DOUT[54] 65.39 fF (at most 64)

That SRAM output drives one register, 200 um away (u_transmit/u_replay.macro_out[2][54] at x 1,699.6 um
against the pin at x 1,502.5 um). Both ECO rounds reported it and could not size a macro pin. The ECO
now puts a buf_4 at any SRAM output still over its limit after repair (flow/eco.tcl, commit 1c0ad5d).

Candidate (same build, commit 1c0ad5d, then 66b1efe)
-----------------------------------------------------

In the same checkout at commit 1c0ad5d, ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` found every
flow stage up to the routed database unchanged and ran the two ECO rounds, the views and sign-off again
(01:42 to 02:33 UTC). The first round placed the buffer (6_0_eco_repair.log of base_eco1)::

  buffer u_transmit/u_replay.g_macro[2].u_sram.u_macro/A_DOUT[54] for 1 loads
  repaired: 0 setup and 0 hold endpoints failing, 4 slew and 0 capacitance misses

and the sign-off run passed (``SIGNOFF PASS castle_elp: 29 passed``). Of the project checks, video_power
failed: Verilator 5.046 stopped with an internal error (V3Localize, "AstVarRef not under function") on a
forked call of pulse_resets in the new commit_reset run, in the video-power build only, which uses
--trace-saif. Commit 66b1efe gives that pulse a task of its own, and scripts/video_power.py then passed
in the same build (26.83 mW for the video run). ``make drc-extra`` and ``signoff run --release`` ran in
this build (below).

The release run
---------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 66b1efe placed
beside the locked limits, with build/ an empty folder, from 02:44 to 04:35 UTC on 27 December
(1 h 51 min), beside the CI dry run, ``make drc-extra`` and ``signoff run --release`` of the candidate
build. Its exit status was 0. Synthesis, placement, clock tree, global route and the routed database
are byte for byte those of the first layout (md5 of 1_2_yosys.v, 3_place.odb, 4_cts.odb, 5_1_grt.odb
and 5_route.odb), and both ECO rounds those of the candidate (md5 of base_eco1 and base_eco2
6_final.odb), so that every figure of the candidate holds for the release.

The flow stages took 45 min (synthesis to GDS at 03:29). The first ECO round ended at 03:43. It buffered
the SRAM output and took one buf_2 delay cell off each of five late build branches
(6_0_eco_repair.log)::

   clock branch after u_transmit/clock_delay_build_1_024942: latest sink 2.538 ns, was 2.732 ns, 1 delay cells removed
   clock branch after u_transmit/clock_delay_build_3_024951: latest sink 2.471 ns, was 2.645 ns, 1 delay cells removed
   clock branch after clock_delay_build_2_124952: latest sink 2.471 ns, was 2.669 ns, 1 delay cells removed
   clock branch after clock_delay_build_4_024963: latest sink 2.617 ns, was 2.718 ns, 1 delay cells removed
   clock branch after clock_delay_build_4_124972: latest sink 2.610 ns, was 2.714 ns, 1 delay cells removed
   buffer u_transmit/u_replay.g_macro[2].u_sram.u_macro/A_DOUT[54] for 1 loads

The second round ended at 03:55 with the sign-off layout (variant base_eco2), and the flow's ECO timing
reports (a fresh extraction, one corner a session) read::

   slow setup    WNS    0.077 TNS     0.000 failing 0
   slow recovery WNS    2.112 TNS     0.000 failing 0
   slow hold     WNS    0.113 TNS     0.000 failing 0
   slow removal  WNS    1.016 TNS     0.000 failing 0
   slow slew misses 0, capacitance misses 0
   fast setup    WNS    2.616 TNS     0.000 failing 0
   fast recovery WNS    5.123 TNS     0.000 failing 0
   fast hold     WNS    0.011 TNS     0.000 failing 0
   fast removal  WNS    0.364 TNS     0.000 failing 0
   fast slew misses 0, capacitance misses 0

The sign-off run inside make signoff ended with::

  SIGNOFF PASS castle_elp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, among them lock, size (29,963 logic cells against at most 48,000 under the locked
cells setting of 32,000), crossings, equiv, electrical (no slew, capacitance or fanout miss), clocks
(clock-pin slew 117.2 ps at the typical corner, port-register skew 0.264 ns), power (56.24 mW against the
goal of 60.0 mW, clock 21.00 mW), coverage (99.2% of lines and 99.5% of branches), mutants (86.7% and
95%), gatesim, drc and lvs. The run wrote its figures to runs/signoff.csv (``--record``), so the record
check compared nothing.

The project checks of make signoff (build/signoff/own_checks.txt) read:

::

  views              PASS
  signoff_run        PASS
  clock_report_slow  PASS
  clock_report_fast  PASS
  scan_shift         PASS
  four_state_reset   PASS
  reset_assertion    PASS
  idle_regions       PASS
  views_check        PASS
  random_start       PASS
  video_power        PASS
  utilization        PASS
  topmetal2          PASS

scripts/reset_assertion.py found 2,957 link_clk, 182 mac_clk and 51 rev_clk flops with a clear in the
final netlist, all driven by the 8 clear flops of clock_reset, and scripts/video_power.py read 26.83 mW
for the video run, within its bound of 33.0 mW. The clock report read, on the extraction of the views:

.. list-table:: Clock report of the release run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Fast
     - Target
   * - link_clk insertion
     - 2.605 ns
     - 1.261 ns
     - at most 2.7 ns
   * - link_clk skew over all flops of the four regions and the always-on group
     - 0.552 ns
     - 0.382 ns
     - at most 0.6 ns
   * - mac_clk insertion
     - 1.437 ns
     - 0.590 ns
     - at most 2.7 ns
   * - mac_clk skew
     - 0.389 ns
     - 0.144 ns
     - at most 0.5 ns
   * - link_clk flops behind a regional gate
     - 94.3%
     - 94.3%
     - at least 85%
   * - Worst regional gate enable, setup / hold
     - +2.978 / +3.079 ns
     - +5.448 / +1.138 ns
     - met
   * - Worst bank gate enable, setup / hold
     - +0.077 / +0.953 ns
     - +4.563 / +0.266 ns
     - met

The latest link_clk flops at the slow corner are in the build region (2.605 ns), and the earliest in the
ingress region (2.054 ns). signoff/pending lists nothing.

Extra DRC rules
---------------

``make drc-extra THREADS=3`` ran from 02:45 to 04:10 UTC in the build of the candidate, beside the release
run. Its layout is the release layout: base_eco2 6_final.odb is equal byte for byte in the two builds, and
KLayout's LayoutDiff of the two 6_final.gds files (md5 8d7d11... and c1232a...; GDS headers carry the
time of writing) found no difference. The target wrote a copy of the configuration with extra_rules on
and ran ``signoff run --only drc -j 3`` on variant base_eco2::

  PASS  drc          3 of 3 items passed, 5085 s

Its deck item reads "ran 862 KLayout rules", its gds items found no shape or cell of the database missing
from the GDS, and no part of the deck wrote a marker (extra0 4,854 s, extra4 4,635 s, the other parts 366
to 903 s). The SRAMs are black boxes, not checked inside, and density was not checked.

The same target ran again at 3 threads from 06:19 to 07:36 UTC on 27 December in a checkout of commit
66b1efe on the build of the release run, whose base_eco2 6_final.odb has the md5 of the candidate's
(827f4f...). It gave the same verdict, 862 rules and no marker in any part::

  PASS  drc          3 of 3 items passed, 4623 s

extra0 took 4,431 s and extra4 4,102 s, the other parts 451 to 816 s.

signoff run --release
---------------------

``signoff run signoff/castle_elp.toml --release -D variant=base_eco2 -j 3`` ran on the candidate build,
whose sign-off layout is the release layout, with the runs/signoff.csv that the candidate's make signoff
had written, from 03:36 to 04:31 UTC, and ended with::

  SIGNOFF PASS castle_elp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared 18 items (18 of 18 passed). The release run then wrote the same runs/signoff.csv,
line for line, and that file is the one in runs/.

The command ran again with -j 8 from 06:19 to 06:43 UTC on 27 December in a checkout of commit 66b1efe
on the build of the release run, with runs/signoff.csv as the release run had written it (the file in
runs/), beside the extra DRC rules above. It ended with the same line, and its record check passed 18 of
18 items. Its mutant draw left five survivors, those named in the verification notes (the wake term of
the ingress gate, the replay SRAM enable, the inverted rev_rst_n copy in the bypass, the ingress SRAM 3
write clock and the replay timer count).

Release 1.1 against release 1.2
-------------------------------

Figures are those of make signoff, and counts are read from the sign-off layout (base_eco2 6_final.odb)
with runs/release_counts.tcl.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (bd03e15)
     - Release 1.2 (66b1efe)
   * - Cells
     - 34,112 synthesized (29,781 logic), 61.5% final
     - 34,352 synthesized (29,963 logic), 62.0% final
   * - Setup slow / hold fast
     - +0.117 / +0.069 ns
     - +0.077 / +0.011 ns
   * - Recovery / removal, worst corner
     - +2.287 / +0.333 ns
     - +2.112 / +0.364 ns
   * - link_clk insertion and skew, slow
     - 2.515 and 0.509 ns
     - 2.605 and 0.552 ns
   * - mac_clk insertion and skew, slow
     - 1.353 and 0.411 ns
     - 1.437 and 0.389 ns
   * - Power, workload / video run
     - 52.7 / 26.4 mW
     - 56.2 / 26.8 mW
   * - Clock power, workload (signoff power)
     - 17.97 mW
     - 21.00 mW
   * - Tree buffers
     - 2,082 (606 buf_16, 252 buf_8, 380 buf_4, 844 buf_2), 46,605 um2
     - 2,176 (688 buf_16, 451 buf_8, 439 buf_4, 598 buf_2), 53,643 um2
   * - Hold buffers, delay cells, bank gate copies
     - 710, 81, 379
     - 601, 92, 393
   * - Clears driven by flops with an asynchronous clear (scripts/reset_assertion.py)
     - 3,357 flops (synthesized netlist)
     - none

The workload power rose by 3.5 mW, 3.0 mW of it in the clock network. The new placement gave a larger
tree, and scripts/video_power.py puts 15.06 mW in the trees of the ingress, build and reverse regions on
the workload, against 10.39 mW in release 1.1 (see Clock power of the region trees). The reset trees of
the release layout, traced from the RESET_B pins: link_rst_n_q reaches 2,364 pins through 342 buffers below
the gate of its test_mode bypass, four buffers deep for 2,349 of them, and the clear of the ingress path's
link side reaches 536 pins through 82 buffers.

Clock power of the region trees
-------------------------------

The rise comes from the late-branch step of the clock tree (flow/pre_cts.tcl, LATE BRANCHES), and not
from the activity of the regions. The step first sizes every tree buffer for power. It then takes each
branch whose middle arrival lies more than 20 ps above the 60% point of all branches and makes every
level buffer of that branch one size larger, in up to three rounds, so that a branch raised three times
goes from buf_2 to buf_16 throughout.

The activity is unchanged. runs/region_duty.py counts the link_clk edges that reach each region while
link_rst_n is high, in an RTL run of the bench (Verilator, the probe runs/region_duty_probe.sv). It ran on
27 December on the RTL of both releases:

.. list-table:: Link clock edges that reach each region, RTL
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - ingress
     - build
     - reverse
     - sched
   * - +test=workload +seed=1, release 1.1
     - 6,163 of 7,004 (88.0%)
     - 6,008 (85.8%)
     - 650 (9.3%)
     - 7,004 (100%)
   * - +test=workload +seed=1, release 1.2
     - 6,171 of 7,004 (88.1%)
     - 6,008 (85.8%)
     - 650 (9.3%)
     - 7,004 (100%)
   * - +test=video +seed=2, release 1.1
     - 2,939 of 21,772 (13.5%)
     - 2,717 (12.5%)
     - 2,805 (12.9%)
     - 21,772 (100%)
   * - +test=video +seed=2, release 1.2
     - 2,834 of 21,740 (13.0%)
     - 2,634 (12.1%)
     - 2,800 (12.9%)
     - 21,740 (100%)

The tree is not. The build of release 1.1 was not kept, so ``make cts THREADS=14`` ran again in a clean
checkout of commit bd03e15 (06:54 to 07:14 UTC on 27 December). It gave the tree of release 1.1 exactly:
2,082 buffers of 46,605 um2 with 606 buf_16, 252 buf_8, 380 buf_4 and 844 buf_2 (runs/release_counts.tcl
on its 4_cts.odb). Its step log and that of the release run of release 1.2 (4_1_cts.log, FLW-0912), with
runs/clock_branch_sizes.tcl on both 4_cts.odb files, give:

.. list-table:: Branches raised by the late-branch step, and their level buffers
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Region
     - Raised, release 1.1
     - buf_8 / buf_16 in them
     - Raised, release 1.2
     - buf_8 / buf_16 in them
   * - ingress
     - 4 of 7 (1,426 of 1,940 sinks)
     - 51 / 146
     - 4 of 7 (1,552 of 1,956 sinks)
     - 241 / 151
   * - build
     - 1 of 7 (133 of 752)
     - 22 / 3
     - 4 of 7 (513 of 763)
     - 3 / 95
   * - reverse
     - 5 of 7 (2,199 of 2,746)
     - 97 / 219
     - 7 of 7 (2,746 of 2,746)
     - 56 / 311
   * - sched
     - 2 of 8 (1,039 of 2,292)
     - 3 / 38
     - 2 of 8 (888 of 2,292)
     - 30 / 11

The ingress and build regions are clocked in 86 to 88% of the workload's cycles, so their raised branches
cost most. runs/clock_branch_power.py adds up the workload power of each branch's level buffers from the
video_power step of the release run (typical corner)::

  branch           rounds  sinks buffers      mW  uW/sink
  ingress_5_0           3    517     126   3.267     6.32
  ingress_3_2           2    584     160   2.459     4.21
  build_4_0             3    252      67   1.670     6.63
  ...
  ingress_3_1           0    128      32   0.236     1.84
  ingress_3_3           0    128      18   0.181     1.41
  raised: 17 branches, 5699 sinks, 13.958 mW, 2.45 uW per sink
  not raised: 16 branches, 2528 sinks, 3.487 mW, 1.38 uW per sink

Before the step, the latest branch of release 1.2 lay 137 ps later than that of release 1.1 (ingress_5_0
at 2.351 ns against reverse_4_3 at 2.214 ns, slow corner, placement parasitics). Three rounds, which made
all 126 of its level buffers buf_16, brought it down by 173 ps::

  [INFO FLW-0912] Late branch ingress_5_0: middle 2.351 ns against 1.978 ns, round 0.
  [INFO FLW-0912] Late branch ingress_5_0: middle 2.230 ns against 1.938 ns, round 1.
  [INFO FLW-0912] Late branch ingress_5_0: middle 2.178 ns against 1.903 ns, round 2.

The balance target was still the latest raised branch (2.215 ns, against 2.150 ns in release 1.1), and
the delay cells raised every other branch to it. Why the new placement made those branches later was not
traced. At the per-sink power of the unraised branches beside them, the raised branches of the ingress
and build regions would take about 6.8 mW less on the workload. That figure is an estimate, and without
the step link_clk insertion (2.605 ns at the slow corner, limit 2.7 ns) would rise, so a remedy must lower
the late branches another way, for example by raising only their upper levels or splitting them. The
flow was not changed in this release.

Not run or not checked
----------------------

* The one-edge window of a synchronizer that samples its input as it changes is not simulated, and the
  bench accepts the port clears one edge later than the RTL takes them.
* A clock that stops during a reset is outside the design (integration notes, Resets).
* Metal fill and the DRC density rules are left to the chip.
