Routed candidates of the closure flow
=====================================

Two layouts were built to GDS from a clean results folder with make final, each in a copy of the
repository, and judged by signoff run (all checks but drc, coverage and mutants, which ran on the RTL
in separate runs) and by the DRC deck of the kit in a separate run.

* Candidate ``A``: commit 40309fb (fitted wire model, repair margins, timing-driven placement, pinned
  outline), 6 threads. Its reset trees were not built, because the placer had already buffered the
  reset nets when PRE_RESIZE ran (fixed in a363fe4). Clock tree of commit 3e580df.
* Candidate ``B``: commit ff31a52, 8 threads, which adds the reset trees after the first placement and
  the fanout-8 branch and mac_clk trees (Castle-ELP run records, Clock branches, regions and mac_clk).

Sign-off before any ECO
-----------------------

.. list-table:: signoff run on the routed layouts, no ECO
   :header-rows: 1

   * - Figure
     - nomerge
     - A
     - B
   * - Setup, slow / typical / fast (ns)
     - -1.994 / +1.822 / +2.591
     - +0.304 / +1.856 / +2.640
     - +0.462 / +1.971 / +2.472
   * - Recovery, slow
     - -0.512 ns, 31 endpoints
     - met
     - met
   * - Hold, worst (ns)
     - +0.033
     - -0.047 (2 endpoints, reorder SRAM data input, fast)
     - -0.007 (1 endpoint, u_builder.free_valid, fast)
   * - Slew, capacitance, fanout misses
     - 62, 24, 2
     - 1, 2, 2
     - 1, 4, 0
   * - Clock-pin slew over 150 ps, typical
     - 83 pins, 318.8 ps
     - 269 pins, 795.6 ps
     - none
   * - link_clk insertion and skew, slow (project clock report)
     - 3.136 and 0.614 ns
     - not run
     - 2.838 and 0.708 ns
   * - link_clk insertion and skew, fast
     - 1.448 and 0.342 ns
     - not run
     - 1.372 and 0.448 ns
   * - mac_clk insertion and skew, slow
     - 2.773 and 0.229 ns
     - not run
     - 1.300 and 0.272 ns
   * - Regional gate enables, worst setup / hold (slow)
     - not reported
     - not run
     - +2.528 / +2.368 ns
   * - Power on the workload
     - 94.0 mW
     - 95.2 mW
     - 75.7 mW
   * - Wire length
     - 
     - 3.47 m
     - 3.28 m
   * - Other sign-off checks
     - 
     - pass (lvs, routing, antenna, grid, ir, power, gatesim, equiv, rtl, crossings, sdc, goals)
     - pass (the same list)

The wire model now predicts the routed timing. Candidate A's worst slack at global route was +0.26 ns
(recovery) and its extracted worst setup slack +0.304 ns. Run nomerge read +0.008 and -1.994 ns.

The clock report of candidate B at the slow corner missed link_clk insertion and skew in one branch.
The latest flop of each region arrived by 2.42 ns except the build branch clk_build_3_1, whose flops came
at up to 2.838 ns. Its path from the build gate runs through a delay cell that balancing inserted on
placement estimates (dlygate4sd2_1, 0.49 ns extracted), a buf_16 at (1297, 586) um and a buf_16 of
six loads at (1208, 752) um, each slower than estimated. The post-route ECO now swaps the delay cells
of a branch whose extracted latest sink is past 2.5 ns. On B's extraction that took the latest sink to
2.660 ns.

ECO rounds on candidate B
-------------------------

make eco ran twice on candidate B (variants ``base_eco1`` and ``base_eco2``, 6 threads). Round one
ran flow/eco.tcl of commit 117d949, which sizes up the drivers that repair_design leaves over their
limits. Round two ran the committed flow/eco.tcl, which also swaps the delay cells of late clock
branches (commit 65e9754, moved ahead of the incremental global route in the next commit after it
stopped with EST-0104). make signoff runs both rounds with the committed script, and a rebuild therefore puts the
delay-cell swaps into round one.

.. list-table:: Candidate B through the ECO, OpenSTA on the extraction of each layout
   :header-rows: 1

   * - Figure
     - B
     - base_eco1
     - base_eco2
   * - Setup, slow / fast (ns)
     - +0.462 / +2.472
     - +0.256 / +2.471
     - +0.256 / +2.594
   * - Recovery, slow (ns)
     - met
     - +0.654
     - +0.654
   * - Hold, fast / slow (ns)
     - -0.007 / +0.270
     - +0.044 / +0.271
     - +0.073 / +0.271
   * - Slew and capacitance misses, slow
     - 1 and 4
     - 0 and 0
     - 0 and 0
   * - Change
     -
     - 31 buffers, 3 mux2 sized up, 11 hold buffers
     - 5 clock branches' delay cells swapped, 3 buffers
   * - Router violations at the end
     -
     - 0 (route 18 min)
     - 0

.. list-table:: Final layout base_eco2
   :header-rows: 1

   * - Check
     - Result
   * - signoff run, all checks but drc (--record, runs/signoff.csv)
     - SIGNOFF PARTIAL, 28 passed, drc not run. Slack, electrical, clocks, lvs, ir (0.09%), power
       (75.8 mW), mutants (the set-aside of this run finished) and coverage all pass
   * - link_clk insertion and skew, slow (scripts/clock_report.py on the sign-off SPEF)
     - 2.658 and 0.544 ns (build 2.371 to 2.658, ingress 2.113 to 2.370, reverse 2.186 to 2.335,
       sched 2.162 to 2.412, always-on 2.220 to 2.373)
   * - link_clk insertion and skew, fast
     - 1.300 and 0.379 ns
   * - mac_clk insertion and skew, slow / fast
     - 1.300 and 0.272 ns / 0.624 and 0.181 ns
   * - Gated link_clk flops
     - 94.3%
   * - Regional gate enables, worst setup / hold
     - +2.528 / +2.379 ns slow, +5.309 / +0.935 ns fast
   * - Utilization (flow/utilization.tcl)
     - 62.5%
   * - Scan shift (scripts/scan_shift.py, final netlist)
     - PASS, 8 chains
   * - TopMetal2 (scripts/check_topmetal2.py)
     - PASS
   * - DRC with the kit's deck
     - running when this record was written (see signoff/pending)

runs/final_layout.png and runs/final_congestion.png show base_eco2, and runs/regions_candidate_b.png its
regions. The project scripts ran one by one on base_eco2, not through make signoff, and the views of make
views were not written for it.
