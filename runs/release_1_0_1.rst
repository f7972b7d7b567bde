Release 1.0.1
=============

Release 1.0.1 of Castle-ELP is commit 0207b0d. It keeps the layout of release 1.0 and adds what the
hand-off of 1.0 left open: a testbench that catches the late reverse-path clear (mutant 21), a mutant
verdict that meets its bar whether or not mutant 27 is set aside, the power of the video run, the extra
DRC rules on the released layout, the always-on group item of the floorplan check and the cause of the
link reset tree. RTL, flow and constraints changed in comments only.

The release run
---------------

``make signoff THREADS=8`` ran from a clean checkout of commit 0207b0d placed beside the locked limits,
with build/ an empty folder, from 23:42 UTC on 25 December to 02:11 UTC on 26 December (2 h 29 min). Its
exit status was 0. For its first 20 minutes a CI run of ``make test`` and a mutant run shared the
machine with it, and the extra DRC run of release 1.0 ran beside it until 00:38. The sign-off run inside
it ended with::

  SIGNOFF PASS castle_elp: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Checks of signoff run, release run
   :header-rows: 1
   :widths: 18 14 68

   * - Check
     - Result
     - Items and figures
   * - lock
     - PASS
     - 2 items. The locked limits file beside the checkout equals signoff/castle_elp.limits.toml
   * - size, design, structure, equiv, rtl
     - PASS
     - 2, 14, 7, 6 and 7 items. 31,895 logic cells, 36,771 with buffers and ties, 9,775 registers
   * - bench, coverage, gatesim
     - PASS
     - 16, 10 and 20 items. Lines 98.9%, branches 99.2%. NACK to first replayed word 323.9 ns in the
       workload, 320.7 ns at most in the video run
   * - mutants
     - PASS
     - 26 of 30 (86.7%) and 19 of 20. Mutant 27 was not set aside in this run
   * - crossings, antenna, placement, routing, grid, macros
     - PASS
     - 6, 1, 3, 6, 7 and 11 items. No router violation
   * - slack, corners, parasitics
     - PASS
     - Setup +0.416 ns (func, slow), hold +0.050 ns (fast), recovery +0.653 ns, removal +0.231 ns
   * - electrical
     - PASS
     - no slew, capacitance or fanout miss at any corner or mode
   * - clocks
     - PASS
     - 22 items
   * - sdc, constrained, exceptions
     - PASS
     - 23, 19 and 3 items, 16 exceptions, 42,946 timed endpoints
   * - power, ir
     - PASS
     - 72.4 mW on the workload (clock 29.7 mW). Static drop 0.086% (VSS)
   * - drc
     - PASS
     - main deck, no marker. The extra rules and the density rules were not run
   * - lvs
     - PASS
     - 11 items, no open, short or port fault
   * - goals, record
     - PASS
     - die 3,241,160 um2. The 18 items of runs/signoff.csv were met within their tolerance
   * - frozen, rebuilt, levels, faults
     - N/A
     - nothing to judge in this configuration

Every figure equals that of release 1.0 except the video-run NACK figure, which is new.

.. list-table:: Project checks of make signoff, release run (build/signoff/own_checks.txt)
   :header-rows: 1
   :widths: 24 12 64

   * - Step
     - Result
     - Figures
   * - views
     - PASS
     - GDS, abstract LEF, netlists, SPEF and Liberty for three corners, SDC of both modes
   * - signoff_run
     - PASS
     - the verdict word of signoff run, SIGNOFF PASS
   * - clock_report_slow
     - PASS
     - link_clk insertion 2.676 ns, skew 0.563 ns, 94.3% gated. mac_clk 1.300 and 0.272 ns. Enables
       +2.528 ns setup, +2.379 ns hold
   * - clock_report_fast
     - PASS
     - link_clk 1.313 and 0.393 ns. mac_clk 0.624 and 0.181 ns. Enables +5.309 ns setup, +0.935 ns hold
   * - scan_shift
     - PASS
     - eight chains, four lockup latches
   * - four_state_reset
     - PASS
     - first phy_tx_start 51.4 ns after the release of the resets
   * - idle_regions
     - PASS
     - last pulse 36, 16 and 17 cycles after the last activity (bounds 40, 20 and 26)
   * - views_check
     - PASS
     - models within +0.013, +0.015 and +0.016 ns of the block (slow, typical, fast)
   * - random_start
     - PASS
     - 12 of 12 runs
   * - video_power
     - PASS
     - workload 72.416 mW (signoff power 72.439 mW), video run 45.447 mW, clock 19.812 mW. Self-test
       PASS
   * - utilization
     - PASS
     - 62.5%
   * - topmetal2
     - PASS
     - no TopMetal2 shape, no TM2.bR break

The clock reports equal runs/clock_report_release_1_0_slow.txt and _fast.txt line for line, and the
layout picture runs/release_layout.png stands for this layout too. The idle-region figure of the reverse
region is 17 cycles against 16 in release 1.0, because the video run now sends six more NACKs.

Same layout as release 1.0
--------------------------

The routed databases of release 1.0 (checkout of dd954f6) and of this build are the same files, byte for
byte (sha256)::

    13367ae02d5d10e4f7d12dfa0e4a6098e12fcdd601b0aca618c58c4bb9ab1e83  release 1.0   base_eco2/6_final.odb
  13367ae02d5d10e4f7d12dfa0e4a6098e12fcdd601b0aca618c58c4bb9ab1e83  release 1.0.1 base_eco2/6_final.odb
  b0a96788779d958b825e869877e7c655d286f489c0eee66059af1815278c48b4  release 1.0   base_eco2/6_final.gds
  e187d83e84c45386bdbef67fe03dacb5fbc2c334d0c19cd58fb1e9cad9e1c212  release 1.0.1 base_eco2/6_final.gds

The GDS files differ in 2,688 bytes, the time stamps of the cell headers. KLayout's LayoutDiff, run on
both, reports the layouts the same and reports a difference between base and base_eco2 of one build.

Release bars
------------

``signoff run signoff/castle_elp.toml -D variant=base_eco2 -j 6 --release`` ran on the release build from
01:38 to 02:07 UTC, beside the end of the release run, and ended with::

  SIGNOFF PASS castle_elp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC left out the extra rules ("this is a release of over 10,000 cells"). Its mutant check set mutant
27 aside and caught 27 of 30 (90%) and 19 of 20.

Mutant runs
-----------

The mutant check ran five times on the testbench of this release, and met both bars in each. Mutant 27
was set aside in three of them.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Run
     - Full draw
     - Control
   * - ``--only mutants``, commit 82f9f44, beside the extra DRC run
     - 26 of 30
     - 19 of 20
   * - ``--only mutants``, commit 0207b0d, beside two flow runs
     - 27 of 30
     - 19 of 20
   * - CI run of ``make test``, commit 0207b0d, beside the release build
     - 27 of 30
     - 19 of 20
   * - release run, commit 0207b0d
     - 26 of 30
     - 19 of 20
   * - ``--release`` on the release build
     - 27 of 30
     - 19 of 20

The first two are recorded in the run record "Mutant verdict".

What was not checked
--------------------

- DRC density rules, since the block has no fill (integration notes, Metal fill and density).
- The extra DRC rules ran on the layout of release 1.0, which is this layout (run record "Extra DRC
  rules"), and not again from this checkout.
- The power of video alone, which no bench run gives. The video run is an upper bound for it.
- The always-on group item of the floorplan check stands OPEN in signoff/pending, and the link reset
  tree keeps its buf_1 chains (run record "Link reset tree"). Both wait for the next change of the
  layout.
- check_floorplan.py runs in CI and not in ``make signoff``. The CI run at 0207b0d passed it with the
  always-on item OPEN.
