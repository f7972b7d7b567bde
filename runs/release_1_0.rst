Release 1.0
===========

Release 1.0 of Castle-ELP is commit dd954f6. Its layout was built by one ``make signoff THREADS=8`` on a
clean checkout of that commit, with build/ empty: synthesis, floorplan, placement, the clock tree,
routing, two rounds of the post-route ECO, the hand-off views, the whole ``signoff run`` and the project
checks. The routed variant is base_eco2 of that build, and the figures of the README and of the
integration notes are taken from it.

The release run
---------------

``make signoff THREADS=8`` ran from a clean checkout of commit dd954f6 with build/ empty, from 16:16 to
18:32 UTC on 25 December 2026 (2 h 15 min, with one other single-thread DRC run on the machine). Its
exit status was 0. The sign-off run inside it ended with::

  SIGNOFF PASS castle_elp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table:: Checks of signoff run, release run
   :header-rows: 1
   :widths: 18 14 68

   * - Check
     - Result
     - Items and figures
   * - size, design, structure, equiv, rtl
     - PASS
     - 2, 14, 7, 6 and 7 items. 31,895 logic cells, 36,771 with buffers and ties, 9,775 registers
   * - bench, coverage, gatesim
     - PASS
     - 16, 10 and 20 items. Lines 98.9%, branches 99.2%. NACK to first replayed word 323.9 ns
   * - mutants
     - PASS
     - 26 of 30 (86.7%) and 19 of 20. Mutant 27 was set aside by the rule of the check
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
     - 22 items. Clock-pin slew 51.9 ps at the typical corner, port-register skew 0.143 ns worst (mac_clk)
   * - sdc, constrained, exceptions
     - PASS
     - 23, 19 and 3 items, 16 exceptions
   * - power, ir
     - PASS
     - 72.4 mW on the workload (clock 29.7 mW). Static drop 0.086% (VSS) and 0.077% (VDD)
   * - drc
     - PASS
     - 590 rules of the main deck, no marker. The extra rules and the density rules were not run
   * - lvs
     - PASS
     - 294,926 instances, 50,120 nets and 255 ports, no open, short or port fault
   * - goals, record
     - PASS
     - die 3,241,160 um2. The 16 recorded figures of runs/signoff.csv were met within their tolerance
   * - lock, frozen, rebuilt, levels, faults
     - N/A
     - The clean checkout has no copy of the locked limits beside it, and the lock check compared
       nothing there. The lock check passes in ``make test`` of the project checkout. The other four
       have nothing to judge in this configuration.

The mutant check printed "nothing fails under the pending row castle_elp:mutants:all". The row stays,
because the first build and a run of ``make test`` failed the same check with mutant 27 not set aside.

.. list-table:: Project checks of make signoff, release run (build/signoff/own_checks.txt)
   :header-rows: 1
   :widths: 24 12 64

   * - Step
     - Result
     - Figures
   * - views
     - PASS
     - GDS, abstract LEF, netlists, SPEF and Liberty for three corners, SDC of both modes
   * - clock_report_slow
     - PASS
     - link_clk insertion 2.676 ns, skew 0.563 ns, 94.3% gated. mac_clk 1.300 and 0.272 ns. Enables
       +2.528 ns setup, +2.379 ns hold
   * - clock_report_fast
     - PASS
     - link_clk 1.313 and 0.393 ns. mac_clk 0.624 and 0.181 ns. Enables +5.309 ns setup, +0.935 ns hold
   * - scan_shift
     - PASS
     - eight chains (six of 1,365 flops, 900 and 503), four lockup latches
   * - four_state_reset
     - PASS
     - first phy_tx_start 51.4 ns after the release of the resets
   * - idle_regions
     - PASS
     - last pulse 36, 16 and 16 cycles after the last activity (bounds 40, 20 and 26)
   * - views_check
     - PASS
     - models within +0.013, +0.015 and +0.016 ns of the block (slow, typical, fast)
   * - random_start
     - PASS
     - 12 of 12 runs
   * - utilization
     - PASS
     - 62.5%
   * - topmetal2
     - PASS
     - no TopMetal2 shape, no TM2.bR break

The clock reports are committed as runs/clock_report_release_1_0_slow.txt and _fast.txt, and the
layout and congestion pictures of the release run as runs/release_layout.png and
runs/release_congestion.png. All figures of the release run equal those of the first build, except for
the mutant count and the simulation time.

Gate enables and exceptions
---------------------------

runs/gate_enable_paths.tcl reads the release database with the slow SPEF of its views and the
functional SDC, and reports the worst setup and hold path into the GATE pin of each regional gate. The
SDC has no multicycle path, and each worst path is an ordinary setup or hold check of the gate cell
against link_clk, not a path delay of set_max_delay::

  gate build setup 3.929 check link_clk
  gate build hold 2.540 check link_clk
  gate ingress setup 4.127 check link_clk
  gate ingress hold 2.379 check link_clk
  gate reverse setup 2.528 check link_clk
  gate reverse hold 3.733 check link_clk
  gate sched setup 3.589 check link_clk
  gate sched hold 2.847 check link_clk

The slacks equal those of the clock report. No timing exception therefore covers a gate enable path. The
script was run at the slow corner only.

Release bars
------------

``signoff run signoff/castle_elp.toml -D variant=base_eco2 -j 8 --release`` ran on the release build from
18:32 to 18:59 UTC and ended with::

  SIGNOFF PASS castle_elp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its DRC left out the extra rules of the kit ("this is a release of over 10,000 cells"), and its mutant
check set mutant 27 aside again (26 of 30) and printed the same note about the pending row.

First build, commit 29e0934
---------------------------

The first release build ran from a clean checkout of commit 29e0934 (14:00 to 16:12 UTC, 2 h 12 min).
The flow, the ECO rounds, the views and all project checks passed, and ``signoff run`` ended with::

  SIGNOFF FAIL castle_elp (not signed off): 27 passed; failed: mutants, record; not applicable: lock, frozen, rebuilt, levels, faults

Two checks failed:

- record. runs/signoff.csv still held the figures of the earlier base_eco2 (built in a copy of the
  repository, with the testbench of before the 320 ns first reset). The check read
  ``power_mw: 72.439, recorded as 75.758`` and ``setup_slack_ns: 0.41571, recorded as 0.25596``. The
  figures of this build were recorded with ``signoff run --record`` (checks lock, design, bench, size,
  placement, routing, power, slack, goals, sdc, exceptions, constrained) and committed as dd954f6.
- mutants. 25 of 30 were caught, against a bar of 85%. Mutant 27 (ing_rd_en held at 1) was not set
  aside this time, while the same check at commit 508272b, on a less loaded machine, set it aside and
  passed with 26 of 30. Commit 29e0934 had emptied signoff/pending on that result. The mutant row was
  restored in commit 0e85072 with this reason, and it stands at dd954f6.

The layout of the first build and of release 1.0 come from the same scripts and inputs, since neither
commit in between touches the flow. Both ECO rounds printed the same slacks in both builds.

After the figures were recorded in that checkout (runs/signoff.csv equal to the one of dd954f6, and an
empty pending list), ``signoff run --release -j 4`` on the first build gave::

  SIGNOFF PASS castle_elp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its mutant check set mutant 27 aside and passed with 26 of 30.

What was not checked
--------------------

- The extra rules of the DRC deck of the kit are left out of all sign-off runs by
  ``[decks] extra_rules = false``, as ``--release`` does for a design of over 10,000 cells. They ran on
  the earlier base_eco2 layout in a separate ``signoff run --only drc`` (started at 13:27 UTC and not
  finished after five hours, when this record was written). They were not run on the layout of
  release 1.0.
- DRC density rules were not checked (the check prints "density was not checked").
- The lock check is N/A in both release builds, since their clean checkouts have no copy of the locked
  limits beside them.
- No power figure exists for video-only operation.
- The RTL, the testbench, the flow scripts and the project scripts were scanned for style after the
  release commit (first lines, headers and the comments under section labels), not read in full. The
  items found (RTL first lines that list contents, a few header comments in flow/ and scripts/) were not
  changed, so that the release inputs stay as built.
