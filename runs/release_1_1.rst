Release 1.1
===========

Release 1.1 of Castle-ELP is commit bd03e15. It keeps the RTL of the freeze (commit b59e150), the
testbench of release 1.0.1, the outline and the targets, and it changes the flow: clock gates on register
banks, a clock tree sized to its loads whose groups are cut at the SRAMs, an always-on region at the
trunk root, a reset tree that the placement keeps, and a post-route repair that takes delay cells off
late clock branches. The candidates behind it are in the record "Clock gating of register banks", and the
power breakdown before the change in "Power breakdown of the released layout".

A first release run of commit e0c0d60 passed sign-off and missed link_clk and mac_clk skew at the slow
corner in the project's clock report. It is kept below, under "First release run (commit e0c0d60)".

The release run
---------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit bd03e15 placed
beside the locked limits, with build/ an empty folder, from 13:03 to 15:20 UTC on 26 December
(2 h 16 min). Its exit status was 0. Its placement, clock tree, global route, routed database and
both ECO rounds gave the same databases, byte for byte, as candidate cgR, which had run from the same
placement at the same thread count (md5 of 3_place.odb, 4_cts.odb, 5_1_grt.odb, base 6_final.odb and
base_eco2 6_final.odb).

The flow stages took 55 min (synthesis to GDS at 13:58). The first ECO round ended at 14:22 and took one
buf_2 delay cell off each of the branches build_3_0, build_4_0 and build_4_1 (6_0_eco_repair.log)::

   clock branch after u_transmit/clock_delay_build_3_024118: latest sink 2.499 ns, was 2.597 ns, 1 delay cells removed
   clock branch after clock_delay_build_3_124128: latest sink 2.418 ns, was 2.556 ns, 0 delay cells removed
   clock branch after u_transmit/clock_delay_build_4_024129: latest sink 2.508 ns, was 2.609 ns, 1 delay cells removed
   clock branch after clock_delay_build_4_124138: latest sink 2.483 ns, was 2.582 ns, 1 delay cells removed

The flow's ECO timing reports of that round (6_eco_timing_slow.rpt and _fast.rpt of base_eco1, a fresh
extraction, one corner a session) read::

   slow setup    WNS    0.045 TNS     0.000 failing 0
   slow recovery WNS    2.287 TNS     0.000 failing 0
   slow hold     WNS    0.262 TNS     0.000 failing 0
   slow removal  WNS    1.028 TNS     0.000 failing 0
   slow slew misses 0, capacitance misses 2
   fast setup    WNS    2.687 TNS     0.000 failing 0
   fast recovery WNS    5.212 TNS     0.000 failing 0
   fast hold     WNS    0.069 TNS     0.000 failing 0
   fast removal  WNS    0.333 TNS     0.000 failing 0
   fast slew misses 0, capacitance misses 0

The second ECO round ended at 14:42 with the sign-off layout (variant base_eco2). It changed no clock
branch, and its report read::

   slow setup    WNS    0.117 TNS     0.000 failing 0
   slow recovery WNS    2.287 TNS     0.000 failing 0
   slow hold     WNS    0.262 TNS     0.000 failing 0
   slow removal  WNS    1.028 TNS     0.000 failing 0
   slow slew misses 0, capacitance misses 0
   fast setup    WNS    2.687 TNS     0.000 failing 0
   fast recovery WNS    5.212 TNS     0.000 failing 0
   fast hold     WNS    0.069 TNS     0.000 failing 0
   fast removal  WNS    0.333 TNS     0.000 failing 0
   fast slew misses 0, capacitance misses 0

The sign-off run inside make signoff ended at 15:04 with::

  SIGNOFF PASS castle_elp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, among them lock (the locked limits and testbench compared), equiv (the bank gates
proven as enables), electrical (no slew, capacitance or fanout miss at any corner or mode), clocks
(clock-pin slew 122.8 ps at the typical corner, port-register skew 0.330 ns), power (52.71 mW against the
goal of 60.0 mW, clock 17.97 mW), mutants (90.0% and 95%), drc and lvs. The run wrote its figures to
runs/signoff.csv (``--record``), so the record check compared nothing.

The project checks of make signoff (build/signoff/own_checks.txt) read:

::

  views              PASS
  signoff_run        PASS
  clock_report_slow  PASS
  clock_report_fast  PASS
  scan_shift         PASS
  four_state_reset   PASS
  idle_regions       PASS
  views_check        PASS
  random_start       PASS
  video_power        PASS
  utilization        PASS
  topmetal2          PASS

scripts/video_power.py read 26.35 mW for the video run, within its bound of 33.0 mW, and 52.69 mW for
the workload, 0.05% under signoff power.

The clock report read, on the extraction of the views after both ECO rounds:

.. list-table:: Clock report of the release run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Fast
     - Target
   * - link_clk insertion
     - 2.515 ns
     - 1.193 ns
     - at most 2.7 ns
   * - link_clk skew over all flops of the four regions and the always-on group
     - 0.509 ns
     - 0.354 ns
     - at most 0.6 ns
   * - mac_clk insertion
     - 1.353 ns
     - 0.575 ns
     - at most 2.7 ns
   * - mac_clk skew
     - 0.411 ns
     - 0.172 ns
     - at most 0.5 ns
   * - link_clk flops behind a regional gate
     - 94.3%
     - 94.3%
     - at least 85%
   * - Worst regional gate enable, setup / hold
     - +3.027 / +2.967 ns
     - +5.482 / +1.076 ns
     - met
   * - Worst bank gate enable, setup / hold
     - +0.157 / +0.792 ns
     - +4.442 / +0.280 ns
     - met

The latest link_clk flops at the slow corner are in the build region (2.515 ns), and the earliest in the
sched region (2.007 ns). signoff/pending lists nothing, and the clock report found no row to read.

Extra DRC rules
---------------

``make drc-extra THREADS=6`` ran from 13:22 to 15:22 UTC in a checkout of commit bd03e15 whose build was
that of candidate cgR, beside the release run. Its layout is the release layout: both routed and
repaired databases are equal byte for byte (md5 of base_eco2 6_final.odb), and KLayout's LayoutDiff of
the two 6_final.gds files (sha256 864874... for cgR and c0d558... for the release build; GDS headers
carry the time of writing) found no difference. The target wrote a copy of the configuration with
extra_rules on and ran ``signoff run --only drc -j 6`` on variant base_eco2::

  PASS  drc          3 of 3 items passed, 7203 s
  SIGNOFF PARTIAL castle_elp (not signed off): 1 passed; not run: lock, design, ...

PARTIAL is the verdict of a run of one check. Its deck item reads "ran 862 KLayout rules", its gds/wires
and gds/cells items found no shape or cell of the database missing from the GDS, and every part of the
deck reported no marker:

.. list-table:: Parts of the run, one KLayout thread each
   :header-rows: 1
   :widths: 20 60 20

   * - Part
     - Rules
     - Time
   * - extra1, extra2, extra3
     - LU.a, LU.d, LU.d1
     - 873, 1,238 and 1,156 s
   * - extra4
     - LU.c, LU.c1
     - 5,786 s
   * - extra5
     - metal, via and slot rules
     - 633 s
   * - extra0
     - the other rules
     - 6,895 s
   * - front, back, wells
     - the main deck, in tiles
     - 524, 468 and 374 s

The run's notes say that the SRAMs are black boxes, not checked inside, and that density was not
checked. Density is left to the chip (integration notes, Metal fill and density).

signoff run --release
---------------------

``signoff run signoff/castle_elp.toml --release -D variant=base_eco2 -j 6`` ran on this build after make
signoff, from 15:21 to 16:06 UTC, beside the dry run of CI, and ended with::

  SIGNOFF PASS castle_elp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the 18 items of the runs/signoff.csv that make signoff had written (18 of 18
items passed), and that file is the one in runs/.

Release 1.0.1 against release 1.1
----------------------------------

Figures are those of make signoff (signoff run, the clock report on the views' extraction and
scripts/video_power.py), and counts are read from the sign-off layout (base_eco2 6_final.odb) with
runs/release_counts.tcl. The middle column is the first release run of e0c0d60.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.0.1
     - First run of 1.1 (e0c0d60)
     - Release 1.1 (bd03e15)
   * - Workload power, total and clock network
     - 72.4 and 29.7 mW
     - 54.5 and 19.7 mW
     - 52.7 and 18.0 mW
   * - Video-run power, total and clock network
     - 45.4 and 19.8 mW
     - 27.4 and 11.4 mW
     - 26.4 and 10.4 mW
   * - Clock trees of ingress, build, sched and reverse, workload
     - 8.62, 3.46, 10.69 and 1.17 mW
     - 7.75, 2.39, 5.69 and 1.16 mW
     - 7.17, 2.09, 4.88 and 1.13 mW
   * - Clock trees of ingress, build, sched and reverse, video run
     - 1.34, 0.51, 10.69 and 1.55 mW
     - 1.21, 0.35, 5.59 and 1.54 mW
     - 1.12, 0.31, 4.79 and 1.50 mW
   * - Registers (sequential), workload and video run
     - 34.1 and 22.9 mW
     - 26.0 and 13.2 mW
     - 26.0 and 13.2 mW
   * - Setup, slow / hold, fast (flow's report of the sign-off layout)
     - +0.416 / +0.050 ns
     - +0.117 / +0.057 ns
     - +0.117 / +0.069 ns
   * - Recovery, slow / removal, fast
     - +0.653 / +0.231 ns
     - +2.127 / +0.344 ns
     - +2.287 / +0.333 ns
   * - link_clk insertion and skew, slow
     - 2.676 and 0.563 ns
     - 2.627 and 0.605 ns (skew missed)
     - 2.515 and 0.509 ns
   * - link_clk insertion and skew, fast
     - 1.313 and 0.393 ns
     - 1.265 and 0.381 ns
     - 1.193 and 0.354 ns
   * - mac_clk insertion and skew, slow / fast
     - 1.300 and 0.272 / 0.624 and 0.181 ns
     - 1.691 and 0.589 ns (skew missed) / 0.687 and 0.224 ns
     - 1.353 and 0.411 / 0.575 and 0.172 ns
   * - Worst gate enable, setup slow / hold fast
     - +2.528 / +0.935 ns (regional gates)
     - regional +2.221 / +1.079 ns, bank +0.117 / +0.339 ns
     - regional +3.027 / +1.076 ns, bank +0.157 / +0.280 ns
   * - Hold buffers (hold*)
     - 915, 14,942 um2
     - 701, 11,447 um2
     - 710, 11,594 um2
   * - Tree buffers of link_clk and mac_clk (clock_*)
     - 2,181 (365 buf_16, 1,816 buf_8), 59,391 um2
     - 2,190 (700 buf_16, 267 buf_8, 434 buf_4, 789 buf_2), 51,507 um2
     - 2,082 (606 buf_16, 252 buf_8, 380 buf_4, 844 buf_2), 46,605 um2
   * - Balancing delay cells (clock_delay_*)
     - 118 (39 delay cells, 79 buf_2)
     - 82 (38 delay cells, 44 buf_2)
     - 81 (26 delay cells, 55 buf_2)
   * - Clock gates
     - 4 regional
     - 4 regional, 58 bank gates in 423 copies
     - 4 regional, 58 bank gates in 379 copies
   * - Cells and utilization
     - 36,771 synthesized (31,895 logic), 62.5% final
     - 34,112 synthesized (29,781 logic), 61.7% final
     - 34,112 synthesized (29,781 logic), 61.5% final

Bank gates, scan and the reset tree
-----------------------------------

The 58 bank gates of synthesis became 379 gates after copying, 36 on the always-on branch, 15 in the
build region and 328 in the sched region, in front of 227, 94 and 1,812 flops (clock report, slow
corner). Every copy's test enable is on scan_en. The scan stitch gave the chains of release 1.0.1 again:
eight chains (six of 1,365 link_clk flops, 900 mac_clk, 503 rev_clk flops) with four lockup latches,
9,593 flops in all. The scan shift simulation of make signoff shifted through all eight chains with no
wrong or unknown bit.

The reset tree of link_rst_n_q is in the placed and the routed databases as built, 338 buffers in four
levels below the test mux u_clock_reset/_41_ (runs/release_counts.tcl on base 3_place.odb and base
6_final.odb: 1 buf_16, 42 buf_8, 295 buf_4, every one of the 2,353 RESET_B pins four buffers below the
mux). The ECO rounds added one buf_8 and one buf_1 below it, so that in the sign-off layout 2,345 pins
sit four buffers below the mux, 3 five and 5 six. Its recovery and removal paths at both corners are in
runs/release_1_1_reset_paths.txt (runs/reset_paths.tcl on the sign-off layout with the views' SPEF):

.. list-table:: Paths through the link reset tree, sign-off layout of release 1.1
   :header-rows: 1
   :widths: 16 34 34 16

   * - Check
     - Startpoint
     - Endpoint
     - Slack
   * - recovery, slow
     - u_clock_reset/u_link_rst.stage2
     - u_ingress/u_page_manager.owned[14]
     - +3.203 ns
   * - removal, slow
     - u_clock_reset/u_link_rst.stage2
     - u_reverse/u_reverse_path.u_config.cfg_gcl[939]
     - +1.412 ns
   * - recovery, fast
     - u_clock_reset/u_link_rst.stage2
     - u_ingress/u_page_manager.owned[14]
     - +5.483 ns
   * - removal, fast
     - u_clock_reset/u_link_rst.stage2
     - u_transmit/u_builder.free_page[5]
     - +0.432 ns

The worst recovery path of the layout (+2.287 ns slow, +5.212 ns fast) starts at the synchronizer of
ingress_clr_link and ends at u_ingress/u_class_queues.length_write[23], and the worst removal path
(+1.028 ns slow, +0.333 ns fast) starts at the synchronizer of mac_rst_n and ends at
u_ingress/u_mac_rx.in_frame.

First release run (commit e0c0d60)
-----------------------------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit e0c0d60 placed
beside the locked limits, with build/ an empty folder, from 08:23 to 10:37 UTC on 26 December (2 h 13 min).
Its exit status was 2, because the clock report at the slow corner failed (below). A first run of
commit 296bbc1 at 6 threads, started at 06:16, was stopped in its second ECO round, because its first
round left 221 slew misses on the scan_en net (record "Clock gating of register banks").

The flow stages took 54 min (synthesis to GDS at 09:17), and the first ECO round ended at 09:40 with
the figures below, read from the flow's ECO timing reports (6_eco_timing_slow.rpt and _fast.rpt of
base_eco1, a fresh extraction, one corner a session)::

   slow setup    WNS    0.071 TNS     0.000 failing 0
   slow recovery WNS    2.126 TNS     0.000 failing 0
   slow hold     WNS    0.272 TNS     0.000 failing 0
   slow removal  WNS    1.015 TNS     0.000 failing 0
   slow slew misses 0, capacitance misses 0
   fast setup    WNS    2.607 TNS     0.000 failing 0
   fast hold     WNS    0.058 TNS     0.000 failing 0
   fast removal  WNS    0.344 TNS     0.000 failing 0
   fast slew misses 0, capacitance misses 0

The second ECO round ended at 10:00 with the sign-off layout (variant base_eco2), on which the flow's
report read::

   slow setup    WNS    0.117 TNS     0.000 failing 0
   slow recovery WNS    2.127 TNS     0.000 failing 0
   slow hold     WNS    0.266 TNS     0.000 failing 0
   slow removal  WNS    1.015 TNS     0.000 failing 0
   slow slew misses 0, capacitance misses 0
   fast setup    WNS    2.611 TNS     0.000 failing 0
   fast hold     WNS    0.057 TNS     0.000 failing 0
   fast removal  WNS    0.344 TNS     0.000 failing 0
   fast slew misses 0, capacitance misses 0

The sign-off run inside make signoff ended at 10:26 with::

  SIGNOFF PASS castle_elp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, among them equiv (the bank gates proven as enables), electrical (no slew,
capacitance or fanout miss at any corner or mode), clocks (clock-pin slew 119.8 ps at the typical corner,
port-register skew 0.332 ns), power (54.52 mW against the goal of 60.0 mW, clock 19.71 mW), mutants
(90.0% and 95%), drc and lvs. The run wrote its figures to runs/signoff.csv (``--record``), so the record
check compared nothing.

The project checks of make signoff (build/signoff/own_checks.txt) read:

::

  views              PASS
  signoff_run        PASS
  clock_report_slow  FAIL (exit 1)
  clock_report_fast  PASS
  scan_shift         PASS
  four_state_reset   PASS
  idle_regions       PASS
  views_check        PASS
  random_start       PASS
  video_power        PASS
  utilization        PASS
  topmetal2          PASS

The clock report at the slow corner read link_clk insertion 2.627 ns, skew 0.605 ns, mac_clk insertion
1.691 ns and skew 0.589 ns. The skew of link_clk stood OPEN under its pending row. mac_clk skew was not
listed, and the row for link_clk insertion had nothing under it, so the step failed::

  OPEN slow: link_skew_ns 0.605 against 0.600 (pending: ...)
  MISS slow: mac_skew_ns 0.589 against 0.500
  MISS pending row clock_report.slow.link_insertion_ns: nothing misses under it, remove it

These figures come from the extraction of the views (make views), on the layout after both ECO rounds.
The extraction of the routed database before the ECO rounds with flow/extract.tcl had read 2.774 ns and
0.741 ns, so the two differ by 0.15 ns on this tree. After the run, signoff/pending drops the insertion
row and lists the mac_clk skew. No make signoff ran on that listing; the flow of commit bd03e15 met both
skews (record "Clock gating of register banks", cgR), and signoff/pending was emptied before the release
run above. ``signoff run --release`` on the build of e0c0d60 (8 threads, 10:27 to 10:53) had ended with
``SIGNOFF PASS castle_elp: 30 passed``.

What was not run or is open
---------------------------

* The clock skews meet their targets with 91 ps (link_clk) and 89 ps (mac_clk) to spare at the slow
  corner. The balance at the tree works on placement estimates, and the build region's root net into the
  replay channels comes out slower once routed; the first ECO round took three delay cells off to meet
  the targets. Inside that round the latest arrivals after a removal are read with the changed nets'
  extracted parasitics left as they were; the fresh extraction after the round read link_clk 2.509 ns,
  and the views' extraction 2.515 ns. Repeaters at the mouths of the replay channels, or a tree estimate
  on global routes, were not tried.
* The kit's extra DRC rules ran in the candidate's build, whose layout equals the release layout as
  stated above, and not in the release checkout. The DRC density rules were not run; metal fill and
  density are left to the chip.
* The records, the README, runs/signoff.csv and the layout picture landed after the release commit,
  since they come from its run.
