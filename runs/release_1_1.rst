Release 1.1
===========

Release 1.1 of Castle-ELP is commit e0c0d60. It keeps the RTL of the freeze (commit b59e150), the
testbench of release 1.0.1, the outline and the targets, and it changes the flow: clock gates on register
banks, a clock tree sized to its loads, an always-on region at the trunk root and a reset tree that the
placement keeps. The candidates behind it are in the record "Clock gating of register banks", and the
power breakdown before the change in "Power breakdown of the released layout".

The release run
---------------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` started from a clean checkout of commit e0c0d60
placed beside the locked limits, with build/ an empty folder, at 08:23 UTC on 26 December. A first run of
commit 296bbc1 at 6 threads, started at 06:16, was stopped in its second ECO round, because its first
round left 221 slew misses on the scan_en net (record "Clock gating of register banks").

The flow stages took 1 h 0 min (synthesis to GDS at 09:17), and the first ECO round ended at 09:40 with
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

The views, the sign-off run and the project checks had not ended when this was written.

Release 1.0.1 against release 1.1
---------------------------------

Clock figures are from scripts/clock_report.py on a fresh extraction of the routed database of the
release run before its ECO rounds (base 6_final.odb), which do not touch the clock nets. Counts are read
from the sign-off layout (base_eco2 6_final.odb). Power is the estimate at the clock tree of run cgO, whose flow differs from
the release only in the heads of repeated branches and the buffering of scan_en, unless the row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Workload power, total and clock network
     - 72.4 and 29.7 mW
     - 53.1 and 18.9 mW (cgO at the tree)
   * - Video-run power, total and clock network
     - 45.4 and 19.8 mW
     - 26.9 and 11.0 mW (cgO at the tree)
   * - Clock trees of ingress, build, sched and reverse, workload
     - 8.62, 3.46, 10.69 and 1.17 mW
     - 7.47, 2.32, 4.95 and 1.45 mW (cgO at the tree)
   * - Registers (sequential), workload and video run
     - 34.1 and 22.9 mW
     - 26.0 and 13.2 mW (cgO at the tree)
   * - Setup, slow / hold, fast (flow's report of the sign-off layout of 1.1)
     - +0.416 / +0.050 ns
     - +0.117 / +0.057 ns
   * - Recovery, slow / removal, fast
     - +0.653 / +0.231 ns
     - +2.127 / +0.344 ns
   * - link_clk insertion and skew, slow
     - 2.676 and 0.563 ns
     - 2.774 and 0.741 ns (missed, listed in signoff/pending)
   * - link_clk insertion and skew, fast
     - 1.313 and 0.393 ns
     - 1.313 and 0.427 ns
   * - mac_clk insertion and skew, slow / fast
     - 1.300 and 0.272 / 0.624 and 0.181 ns
     - 1.678 and 0.576 ns (skew missed, not listed) / 0.681 and 0.219 ns
   * - Worst gate enable, setup slow / hold fast
     - +2.528 / +0.935 ns (regional gates)
     - +0.115 / +0.287 ns (bank gates; regional gates met too)
   * - Hold buffers (hold*)
     - 915, 14,942 um2
     - 701, 11,447 um2
   * - Tree buffers of link_clk and mac_clk (clock_*)
     - 2,181 (365 buf_16, 1,816 buf_8), 59,391 um2
     - 2,190 (700 buf_16, 267 buf_8, 434 buf_4, 789 buf_2), 51,507 um2
   * - Balancing delay cells (clock_delay_*)
     - 118 (39 delay cells, 79 buf_2)
     - 82 (38 delay cells, 44 buf_2)
   * - Clock gates
     - 4 regional
     - 4 regional, 58 bank gates in 423 copies
   * - Cells and utilization
     - 36,771 synthesized, 62.5% final
     - not read (the release run had not reached the size check)

Bank gates, scan and the reset tree
-----------------------------------

The 58 bank gates of synthesis became 423 gates after copying, 36 on the always-on branch, 20 in the build
region and 367 in the sched region, in front of 227, 94 and 1,812 flops (clock report, slow corner).
Every copy's test enable is on scan_en. The scan stitch gave the chains of release 1.0.1 again: eight
chains (six of 1,365 link_clk flops, 900 mac_clk, 503 rev_clk flops) with four lockup latches, 9,593
flops in all.

The reset tree of link_rst_n_q is in the placed and the routed databases as built, 338 buffers in four
levels (record "Link reset tree", section Release 1.1). The ECO rounds added one buf_8 and one buf_1
below it, so that in the sign-off layout the deepest RESET_B pins are six buffers below the mux.

What was not run or is open
---------------------------

* link_clk insertion and skew at the slow corner miss 2.7 and 0.6 ns, and mac_clk skew at the slow corner
  misses 0.5 ns. The first two are listed in signoff/pending. mac_clk skew is not, and the clock report
  of make signoff fails on it.
* The kit's extra DRC rules were not run on this layout. At 8 threads they took 2 h 5 min on release
  1.0.1, which did not fit this session.
* signoff run --release was not run on this build.
* The power figures of the table are estimates at the clock tree, since the release run had not reached
  its power step when this was written. On release 1.0.1 the same estimate read 72.02 mW against
  72.44 mW from sign-off.
