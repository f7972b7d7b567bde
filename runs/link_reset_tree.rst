Link reset tree
===============

The synchronized link reset (net link_rst_n_q, the output of the test mux in u_clock_reset/u_link_rst)
reaches 2,353 flops. flow/reset_tree.tcl is meant to give such a net a placed tree of buf_4 to buf_16. In
release 1.0 (commit dd954f6, variant base_eco2 of its build) the worst recovery path at the slow corner
still runs from u_clock_reset/u_link_rst.stage2 through the test mux, one buf_16 and seven buf_1 stages to
u_ingress/u_gate_control.longest[3]. It takes 5.39 ns from the stage2 output to RESET_B and meets recovery
by 0.653 ns. From the sign-off timing of the release (func, slow_1p08V_125C):

::

   Fanout       Cap      Slew     Delay      Time   Description
        2    9.6344    0.0893    0.3405    2.6495 ^ u_clock_reset/u_link_rst.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   36.4866    0.2501    0.3368    2.9863 ^ u_clock_reset/_41_/X (sg13g2_mux2_1)
        1   81.9330    0.0601    0.2204    3.2067 ^ place22404/X (sg13g2_buf_16)
        6  188.5991    1.1891    0.9372    4.1439 ^ fanout27899/X (sg13g2_buf_1)
        8  102.4004    0.6519    0.8852    5.0291 ^ fanout27898/X (sg13g2_buf_1)
        8   80.4061    0.5127    0.6472    5.6763 ^ place22310/X (sg13g2_buf_1)
        8   55.9623    0.3607    0.5020    6.1783 ^ place22302/X (sg13g2_buf_1)
        7   45.5067    0.2954    0.4202    6.5984 ^ place22301/X (sg13g2_buf_1)
        8  150.3475    0.9439    0.8671    7.4656 ^ place22300/X (sg13g2_buf_1)
        8   54.4608    0.3523    0.5732    8.0388 ^ u_ingress/place22299/X (sg13g2_buf_1)
                                           0.6534   slack (MET)

We read the flow logs of the release build and opened the databases of every placement step, of the
clock tree and of the final layouts of base, base_eco1 and base_eco2 in OpenROAD, read-only, tracing the
path back from longest[3] and counting the buffers below the mux. No flow step was rerun.

Cause
-----

The tree was built and then removed by the next placement step. flow/post_global_place_skip_io.tcl
sources the hook after the global placement without pins (3_1). The hook found the net under its name
after the test mux and built four levels:

::

   Reset tree egress_clr_link_n: 552 flops, 4 levels
   Reset tree egress_clr_mac_n: 179 flops, 3 levels
   Reset tree link_rst_n_q: 2353 flops, 4 levels

The timing-driven global placement (3_3) is the flow's stock script. With GPL_TIMING_DRIVEN = 1 it calls
remove_buffers before it places, and remove_buffers takes every buffer that is not dont-touch. At that
point the netlist held no buffers other than the 446 of the three trees, and all of them went:

::

   [INFO RSZ-0026] Removed 446 buffers.
   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0035] Found 865 fanout violations.
   [INFO RSZ-0038] Inserted 4712 buffers in 977 nets.

The timing-driven iteration keeps its resizer changes (virtual: false), and its repair_design rebuffered
the reset net for the fanout limit of 8. The result is 395 buffers in up to seven levels, 381 of them
buf_1 named by placement (placeNNNNN). The sinks hang along chains, in which each buf_1 drives a few flops
and the next buf_1. The hook's comment assumes that the trees, built ahead of the timing-driven
placement, take the place of its buffering. That does not hold, because the step removes them first.
Neither the net name after the test mux nor the later repairs kept the tree from taking.

The later steps kept that structure. repair_design at 3_4, the clock tree stage and the repairs after
global route left the chain from place22404 to place22299 as it was. After detailed routing the net of
place22404 (net22395) ran from the mux at x 441 um to buffers at up to x 1,643 um and had 13 input pins,
8 buffers and 5 antenna diodes. The first ECO round then put two buf_1 on it, named by fanout repair
(fanout27899 at x 981 um, fanout27898 at x 1,412 um). They add the 0.94 ns stage at 1.19 ns slew. The
flow's own report gives this path 2.65 ns of recovery slack on base and 0.99 ns on base_eco2
(6_finish.rpt). The second ECO round did not change the net.

.. list-table:: Buffers on the link reset net by step, release 1.0 build
   :header-rows: 1
   :widths: 24 40 12 8 16

   * - Database
     - Path from the mux to longest[3]
     - Buffers below the mux
     - Levels
     - reset_tree cells in the design
   * - base 2_floorplan
     - none
     - 0
     - 0
     - 0
   * - base 3_1_place_gp_skip_io, 3_2_place_iop
     - reset_tree_3_0 (buf_16), reset_tree_2_2 and reset_tree_1_23 (buf_8), reset_tree_0_109 (buf_4)
     - 338 (1 buf_16, 42 buf_8, 295 buf_4)
     - 4
     - 446
   * - base 3_3_place_gp
     - place22404 (buf_16), then place22310, place22302, place22301, place22300 and place22299 (buf_1)
     - 395 (381 buf_1)
     - 7
     - 0
   * - base 3_4_place_resized, 3_place, 4_cts, 6_final
     - as 3_3
     - 395
     - 7
     - 0
   * - base_eco1 and base_eco2 6_final
     - place22404 (buf_16), fanout27899 and fanout27898 (buf_1), then the five buf_1 of 3_3
     - 397 (383 buf_1)
     - 9
     - 0

Fix for the next layout change
------------------------------

The flow of release 1.0 is frozen, so nothing below is in release 1.0 or 1.0.1. Release 1.1 carries it
out (section Release 1.1 below).

* flow/reset_tree.tcl marks each tree buffer dont-touch as it inserts it, so that remove_buffers at
  the start of the timing-driven placement passes it over. In a scratch session on base
  3_2_place_iop.odb (nothing written), set_dont_touch on the 446 tree buffers made remove_buffers report
  "Removed 0 buffers", and all 446 remained.
* flow/pre_resize.tcl releases them with unset_dont_touch, so that repair_design and repair_timing at
  3_4 size the tree with the rest of the design, as the hook intends. The comment in
  flow/post_global_place_skip_io.tcl is corrected to match.
* The global placement starts again from the core centre, so the groups of the tree are formed on
  positions that 3_3 discards. If the tree comes out of 3_3 poorly grouped, the hook moves to a
  POST_GLOBAL_PLACE hook instead, which first removes the placement's buffers in each reset net's
  fanout cone (remove_buffers given those instances) and then builds the tree on the final positions.
* The run record of that change shows the tree in 3_place.odb and 6_final.odb (reset_tree cells and
  levels of link_rst_n_q, as in the table) and the recovery path at both corners after the ECO rounds.

Not checked
-----------

* No flow was rerun with the fix, so its effect on recovery slack, on the rest of the placement and on
  the ECO rounds is not known. The dont-touch trial covered remove_buffers alone. Whether the
  timing-driven repair inside global placement would still buffer a tree net was not tried, nor was the
  release at 3_4.
* The trees of egress_clr_link_n and egress_clr_mac_n were removed in the same step (446 buffers in all),
  but their paths were not traced. Why mac_rst_q_n, rev_rst_q_n and the other synchronizer outputs got no
  tree from the hook was not looked at.
* The fast corner, shift mode and removal checks were not examined for this net.
* That the ECO's fanout repair split net22395 is read from the names of the new buffers and the 13 pins
  of the net, not from a repair log that names the net.

Release 1.1
-----------

flow/reset_tree.tcl marks the tree buffers dont-touch once all three trees are built, since insert_buffer
refuses a load pin on a dont-touch cell and stopped the first try with RSZ-3006. flow/pre_resize.tcl
releases them at the resize step. The timing-driven global placement then reported::

   [INFO RSZ-0026] Removed 0 buffers.

The tree of link_rst_n_q was traced from the test mux in the databases of the first release run of
release 1.1 (commit 296bbc1, whose flow up to the clock tree is that of e0c0d60):

.. list-table:: Reset tree of link_rst_n_q, first release run of release 1.1
   :header-rows: 1
   :widths: 30 40 15 15

   * - Database
     - Buffers below the mux
     - Levels
     - reset_tree cells in the design
   * - base 3_place
     - reset_tree_3_0 (buf_16), then buf_8 and buf_4 levels
     - 338 (1 buf_16, 42 buf_8, 295 buf_4)
     - 4
     - 446
   * - base 6_final (routed, before the ECO rounds)
     - as 3_place
     - 338 (1 buf_16, 42 buf_8, 295 buf_4)
     - 4
     - 446

Every one of the 2,353 RESET_B pins sits exactly four buffers below the mux, as built. After the first
ECO round of that run the worst recovery slack of the layout was +1.610 ns at the slow corner (release
1.0.1: +0.653 ns) and +5.025 ns at the fast corner, and the worst removal slack +1.024 ns slow and
+0.349 ns fast (6_eco_timing_slow.rpt and _fast.rpt of base_eco1).

The release run of release 1.1 (make signoff of commit bd03e15, record "Release 1.1") was traced with
runs/release_counts.tcl, which follows each RESET_B pin back through buffers to the test mux
u_clock_reset/_41_:

.. list-table:: Reset tree of link_rst_n_q, release run of release 1.1 (commit bd03e15)
   :header-rows: 1
   :widths: 30 40 30

   * - Database
     - Buffers below the mux
     - Buffers above each of the 2,353 RESET_B pins
   * - base 3_place
     - 338 (1 buf_16, 42 buf_8, 295 buf_4)
     - four for all
   * - base 6_final (routed, before the ECO rounds)
     - 338, as 3_place
     - four for all
   * - base_eco2 6_final (sign-off layout)
     - 340 (the ECO rounds added a buf_8 and a buf_1)
     - four for 2,345, five for 3, six for 5

The design holds 446 reset_tree cells in all three databases. The paths through the tree on the
sign-off layout, with the SPEF of the views and one corner a session (runs/reset_paths.tcl), are in
runs/release_1_1_reset_paths.txt. Recovery reads +3.203 ns at the slow corner and +5.483 ns at the fast
corner (u_link_rst.stage2 to u_ingress/u_page_manager.owned[14]), and removal +1.412 ns slow (to
u_reverse/u_reverse_path.u_config.cfg_gcl[939]) and +0.432 ns fast (to u_transmit/u_builder.free_page[5]).
The worst recovery and removal paths of the layout start at other synchronizers (ingress_clr_link, +2.287
and +5.212 ns; mac_rst_n, +1.028 and +0.333 ns).

The other synchronized resets reach fewer flops. Counted on the floorplan of release 1.1, the reset nets
with 8 or more RESET_B loads are link_rst_n_q (2,353), egress_clr_link_n (552), egress_clr_mac_n (179),
revpath_clr_rev_n (51) and revpath_clr_link_n (25). The first three get a tree. The last two lie below
the hook's threshold of 64 sinks, and repair_design buffers them like any net. The synchronized mac_rst_n
(mac_rst_q_n) reaches three RESET_B pins, and the synchronized rev_rst_n has no net left after synthesis.
The MAC and reverse paths are cleared through egress_clr_mac_n and revpath_clr_rev_n, whose synchronizers
take both resets of each path.

