Routed candidates of the closure flow
=====================================

Two layouts were built to GDS from a clean results folder with make final, each in a copy of the
repository, and judged by signoff run (every check but drc, coverage and mutants, which ran on the RTL
in their own runs) and by the kit's DRC deck in a run of its own.

* Candidate ``A``: commit 40309fb (fitted wire model, repair margins, timing-driven placement, pinned
  outline), 6 threads. Its reset trees were not built, because the placer had already buffered the
  reset nets when PRE_RESIZE ran (fixed in a363fe4). Clock tree of commit 3e580df.
* Candidate ``B``: commit ff31a52, 8 threads, which adds the reset trees after the first placement and
  the fanout-8 branch and mac_clk trees (Castle-ELP run records, clock branches).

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
   * - link_clk insertion and skew, slow (own clock report)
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
(recovery) and its extracted worst setup slack +0.304 ns; run nomerge read +0.008 and -1.994 ns.

Candidate B's own clock report at the slow corner missed link_clk insertion and skew in one branch.
Every region's latest flop arrived by 2.42 ns except the build branch clk_build_3_1, whose flops came
at up to 2.838 ns. Its path from the build gate runs through a delay cell that balancing inserted on
placement estimates (dlygate4sd2_1, 0.49 ns extracted), a buf_16 at (1297, 586) um and a buf_16 of
six loads at (1208, 752) um, each slower than estimated. The post-route ECO now swaps the delay cells
of a branch whose extracted latest sink is past 2.5 ns; on B's extraction that took the latest sink to
2.660 ns.
