First whole sign-off run
========================

The first routed block, run ``base``, was built by ``make final`` at commit 1b76d65 (link_clk trunk,
west channel at 53%, no repair at global route) and judged by the whole ``signoff run`` through
``make signoff`` (``signoff run signoff/castle_elp.toml -j 6 --record``).

Layout
------

Detailed routing reached zero violations in its third iteration (11,581, 1,541, 194, then 0). The repair
after routing put 17 antenna diodes on 8 nets and then 2 more, and the router's checker and signoff's
routing, antenna, grid, LVS, parasitics and placement checks passed:

::

   PASS  placement    3 of 3 items passed, 215 s
   PASS  antenna      1 of 1 items passed, 424 s
   PASS  routing      6 of 6 items passed, 890 s
   PASS  grid         7 of 7 items passed, 939 s
   PASS  lvs          11 of 11 items passed, 1093 s
   PASS  ir           2 of 2 items passed, 1498 s

Static IR drop read 0.19% on VDD and 0.21% on VSS against the 2% limit, over the TopMetal1 pin shapes with
ideal supplies, at 89.0 mW of power from the workload run. DRC passed, as reported below.

Failures and their causes
-------------------------

``rtl`` failed with no counterexample (the proof's case file holds only ``# DONE``):

::

   fail registers: 1091 of 9489 registers' next states differ from the RTL: u_reverse.u_reverse_path.read_meta[0], ...
   note: 278 registers of the RTL have no partner: u_reverse.u_rev_rx.nack_word[0], u_ack_fifo.wr_binary[0], ...

Synthesis had folded equal registers into one flop: the top bit of each FIFO's binary count into its
Gray count, the four copies of the replay SRAM input registers into one set, and equal words in rev_rx and
the builder. The check could not pair them, and all registers behind them went unmatched. With all
flops kept in synthesis (``flow/synth_keep.tcl``) the check passed all 7 items on the synthesized netlist,
for 1.5% more cells.

``slack`` and ``electrical`` failed on a few detoured nets:

::

   fail setup/func/slow_1p08V_125C: -9.1704 ns (at least 0), u_transmit/u_replay.macro_men[1]$_DFF_PN0_/Q to u_transmit/wake_build$_DFF_PN1_/D; 218 of 19278 endpoints miss, by 127.4 ns in all
   fail slew/func/slow_1p08V_125C: 191 pins over; worst u_transmit/wake_build$_DFF_PN1_/D 10.38 ns (at most 2.507), u_transmit/_06553_/Y 10.35 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 69 pins over; worst u_transmit/u_builder.bytes_left[2]$_DFFE_PN0P_/Q 780 fF (at most 300), ...

A nor3_1 in channel D drove wake_build 253 um to the north, round the replay stack. The repair after the
tree had seen the net on placement parasitics, drawn straight across the SRAM, and the flow did not
repair again at global route. The next run repairs at global route.

::

   fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_u_reverse/clk_reverse_0_114921/X 32 (at most 8), ...

With 200 um between tree buffers the tree builder gave small branches no upper levels, and a branch root
drove 32 cluster buffers. The next run keeps 100 um.

::

   fail output_setup/func/slow_1p08V_125C: -0.65207 ns (at least 0), u_ingress/u_mac_rx.mac_rx_tready$_DFF_PN0_/Q to mac_rx_tready; 39 of 113 endpoints miss, by 6.687 ns in all
   fail hold/func/slow_1p08V_125C: -0.69564 ns (at least 0), mac_rx_tdata[12] to u_ingress/u_mac_rx.beat_data[12]$_DFF_P_/D; 59 of 19232 endpoints miss, by 14.14 ns in all

The mac_clk root mux stood 1 mm from the mac_clk pin, pulled by the placer towards the scan clock's input
buffer in the middle of the die, and took 1.67 ns with a 2.07 ns slew on its output wire. mac_clk reached
the MAC registers at 3.5 ns, which the 4.48 ns output budget and the 0 ns input hold could not absorb. The
next run places the mac_clk and rev_clk root muxes at their pins with a root buffer each.

::

   fail hold/func/fast_1p32V_m40C: -0.25996 ns (at least 0), u_transmit/u_replay.macro_addr[3][7]$_DFF_P_/Q to u_transmit/u_replay.g_macro[3].u_sram.u_macro/A_ADDR[7]; 90 of 19232 endpoints miss, by 8.006 ns in all
   fail recovery/func/slow_1p08V_125C: -0.18359 ns (at least 0), u_clock_reset/u_link_rst.stage2$_DFF_PN0_/Q to u_ingress/free_fifo_wants_page$_DFF_PN0_/RESET_B; 8 of 3163 endpoints miss, by 0.8614 ns in all

Hold at the SRAM inputs and the reset's recovery were repaired only on placement parasitics. Both are
left to the repair at global route.

::

   fail removal/shift/slow_1p08V_125C: -1.4579 ns (at least 0), mac_rst_n to u_clock_reset/u_mac_rst.stage2$_DFF_PN0_/RESET_B; 7 of 3163 endpoints miss, by 5.259 ns in all
   fail hold/shift/typ_1p20V_25C: -0.15345 ns (at least 0), u_ingress/u_class_queues.next_frame[58][4]$_DFFE_PP_/Q to u_ingress/u_class_queues.next_frame[60][4]$_DFFE_PP_/SCD; 20 of 19232 endpoints miss, by 1.515 ns

In shift mode the raw reset pins reached the reset synchronizers against a 2.5 ns tree. The tester holds
the resets high through a shift, and the shift SDC now holds them by case analysis. The shift hold misses
between neighbours of one chain remain, since the flow repairs hold in functional mode only.

::

   fail slew/func/typ_1p20V_25C: 685.24 ps (at most 150), u_transmit/u_scheduler.eth_delay[0][161]$_DFF_P_/CLK; 213 of 9347 pins over

213 clock pins of 9,347 see more than 150 ps at the typical corner, on leaf nets of the tree builder.
This was not changed for the next run.

``mutants`` and ``drc`` are given below as the run printed them.

::

   OPEN  mutants      1 of 2 items passed, 1929 s

The mutant check read 25 of 30, with the same survivors as in CI, and stands on its ``tool:`` row.
The kit's DRC deck passed on this layout after 8,400 s, with the SRAMs as black boxes and density not
checked:

::

   PASS  drc          3 of 3 items passed, 8400 s
   SIGNOFF FAIL castle_elp (not signed off): 24 passed; failed: rtl, slack, clocks, electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The project scripts of ``make signoff`` gave these results on this layout.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report, slow corner
     - FAIL, link_clk insertion 3.394 ns, skew 0.891 ns, mac_clk insertion 3.659 ns
   * - clock report, fast corner
     - PASS
   * - scan shift on the final netlist
     - PASS
   * - four-state reset
     - PASS
   * - utilization
     - 63.2%
   * - TopMetal2
     - PASS

No repair on routed parasitics was run on this layout. ``rtl``, ``slack``, ``electrical`` and ``clocks``
failed, ``mutants`` stands open, and all other checks passed, DRC and LVS included.
