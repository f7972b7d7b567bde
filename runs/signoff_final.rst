Sign-off of run nomerge
=======================

Run ``nomerge`` is the routed block that the committed flow builds, from commit 9b7f8d8. It was built
with ``make final FLOW_VARIANT=nomerge`` at 8 threads, and its settings are now the defaults of
flow/config.mk, and ``make signoff`` rebuilds it as variant ``base``. Against the first routed run
(``base``, Castle-ELP run records, First whole sign-off run) it keeps all registers whole in synthesis,
repairs again on global-route parasitics, roots mac_clk and rev_clk at their pins, builds the tree with 100 um between
buffers, and holds the resets inactive in shift mode.

The sign-off was run as ``signoff run signoff/castle_elp.toml -D variant=nomerge -j 6 --record`` with
all checks but drc, and drc alone beside it (``--only drc``), because the kit's deck takes over an hour
on this layout. The project scripts ran on the same database with the SPEF of ``make views``.

Flow
----

* Global route with repair: 55 buffers in 46 nets for slew and capacitance, setup +0.008 ns and hold at
  its 0.1 ns margin on global-route parasitics, no overflow (4.64 m of wire).
* Detailed route: 12,482, 1,547, 988, then 2 violations, and none at the end. Antenna repair inserted 530
  diodes, then 22 and 8, and the last check found no violation.
* Final database: 50,958 placed cells and nine SRAMs, 64.1% of the core (cells and SRAMs against the
  core, ``flow/utilization.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - First routed run (``base``)
     - ``nomerge``
   * - rtl
     - FAIL, 1,091 registers unpaired
     - PASS
   * - slack
     - FAIL, setup -9.170 ns, hold -0.696 ns, output setup -0.652 ns, shift removal -1.458 ns
     - FAIL, setup -1.994 ns (102 endpoints), recovery -0.512 ns (31 endpoints), all hold checks met
   * - electrical
     - FAIL, 191 slew pins at slow, fanout 32
     - FAIL, 62 slew and 24 capacitance pins at slow, fanout 16 on two clock buffers
   * - clocks
     - FAIL, 213 clock pins over 150 ps at typical (worst 685 ps)
     - FAIL, 83 clock pins over 150 ps at typical (worst 319 ps)
   * - mutants
     - 25 of 30 (open, tool row)
     - 25 of 30 (open, tool row)
   * - drc
     - see below
     - see below
   * - all other checks
     - PASS
     - PASS (lock, design, bench, coverage, gatesim, size, equiv, structure, crossings, placement,
       macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, sdc, constrained,
       exceptions, goals)

The tool's lines for the misses:

::

   FAIL  slack        34 of 36 items passed, 831 s
           fail recovery/func/slow_1p08V_125C: -0.51221 ns (at least 0), u_clock_reset/u_ingress_clr_link.stage2$_DFF_PN0_/Q to u_ingress/u_class_queues.head_valid[0]$_DFFE_PN0P_/RESET_B; 31 of 3175 endpoints miss, by 6.598 ns in all
           fail setup/func/slow_1p08V_125C: -1.9944 ns (at least 0), u_transmit/u_scheduler.slot[0]$_DFF_PN1_/Q to u_transmit/u_replay.macro_addr[0][4]$_DFF_P_/D; 102 of 19777 endpoints miss, by 39.11 ns in all
   FAIL  electrical   5 of 19 items passed, 827 s
           fail slew/func/slow_1p08V_125C: 62 pins over; worst u_transmit/u_replay.macro_addr[1][0]$_DFF_P_/D 3.79 ns (at most 2.507), ...
           fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_transmit/u_scheduler.eth_delay[2][0]$_DFF_P_/Q 415.1 fF (at most 300), ...
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_u_transmit/clk_build_3_015052/X 16 (at most 8), ...
   FAIL  clocks       20 of 22 items passed, 1142 s
           fail slew/func/typ_1p20V_25C: 318.84 ps (at most 150), u_ingress/read_data[1][23]$_DFF_P_/CLK; 83 of 9597 pins over

Setup is met at the typical (+1.822 ns) and fast (+2.591 ns) corners and in shift mode, and hold at
all corners and in both modes (worst +0.033 ns, fast corner, func). The slow-corner setup misses run
through weak gates on wires that detailed routing took round the replay column. An a221oi_1 takes
1.85 ns and an a21oi_2 2.17 ns into u_transmit/u_replay.macro_addr[0][4]. The repair at global route had
met setup on global-route parasitics, and the remaining misses need a repair on the routed layout.

.. list-table:: Figures of run nomerge
   :header-rows: 1

   * - Figure
     - Value
   * - power on the workload
     - 94.0 mW (clock 49.1 mW)
   * - static IR drop
     - 0.22% (2.6 mV, limit 2%)
   * - signal wire
     - 3.52 m
   * - router violations
     - none
   * - setup slack
     - -1.994 ns
   * - hold slack
     - +0.033 ns

runs/signoff.csv holds the recorded figures, as written by ``signoff run --record``.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scripts/clock_report.py, slow corner
     - FAIL, link_clk insertion 3.136 ns (target 2.7), skew over the regional taps 0.614 ns (0.6),
       mac_clk insertion 2.773 ns (2.7), mac_clk skew 0.229 ns, gated share 94.3%
   * - scripts/clock_report.py, fast corner
     - PASS, link_clk 1.448 ns and 0.342 ns, mac_clk 1.187 ns and 0.120 ns
   * - scripts/scan_shift.py on the final netlist
     - PASS, eight chains flushed with no wrong or unknown bit
   * - scripts/four_state_reset.py
     - PASS
   * - flow/utilization.tcl
     - 64.1% (1,171,039 um2 of cells and 850,969 um2 of SRAM in a 3,156,365 um2 core)
   * - scripts/check_topmetal2.py on the GDS
     - PASS, no TopMetal2 shape

The routed layout and the flow's routing congestion map (written by the flow's final report and scaled
down with ImageMagick):

.. image:: final_layout.png
   :width: 600

.. image:: final_congestion.png
   :width: 600

The congestion sits at the east mouth of replay channel D and in the column gap, where the replay read
data and the scheduler's delay line leave for the east band.

Post-route repair
-----------------

``flow/eco.tcl`` is a first scripted repair on the routed database: extraction, repair_design,
repair_timing for setup and hold, legalization of the new and resized cells only, incremental global
route and detailed route. Its one complete pass before routing took the slow-corner setup from -1.994 ns
(TNS -45.7 ns on its extraction) to +0.003 ns on estimated parasitics with 65 buffers, 30 resized
cells and 18 hold buffers. Detailed routing then stopped with the router error on a net that the
repair had not touched:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2270.4, 615.72) end=(2270.88, 616.14), layer Metal3 on net phy_tx_data[63]

The router could not read back the flow's wires at off-grid SRAM pins and at ports (65 nets). The script
now also rips up the wires of all nets on an SRAM pin or a port and keeps their guides. In that second
pass, ripping up 3,374 nets left detailed routing with 456,712 violations after its first iteration and 453,049 after its second, and it had not ended when this record was
written. The sign-off above is of the layout before any repair on routed parasitics. The next pass should
rip up only the nets that the repair changed and route the SRAM-pin nets from their old guides.

DRC
---

The drc check of this layout was still running when this record was written, about an hour in, in
the kit's slowest rule groups, which run on one core each. On the first routed layout (run ``base``) the
same check passed after 8,400 s, with the SRAMs as black boxes and density not checked. The check stands
in signoff/pending as not finished on this layout, which counts as a failure.
