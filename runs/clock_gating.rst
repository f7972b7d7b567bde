Clock gating of register banks
==============================

Release 1.1 cuts the power of release 1.0.1 (72.4 mW on the workload, 45.4 mW in the video run) with
clock gates on register banks and a tree sized to its loads. The power breakdown of release 1.0.1 put
88% of the workload's power in the clock network and the registers, and 13.5 mW in the clock pins and
leaves of the 28 video buffer entries, which load in about 1.5% of cycles. The candidates below were
judged at the clock tree (4_cts.odb) on placement parasitics, at the slow corner for the clock figures,
and with scripts/video_power.py ``--stage 4_cts`` for power. All started from the frozen RTL and the
flow of release 1.0.1, and all keep its outline.

Estimates at the clock tree
---------------------------

The estimate on placement parasitics reads the clock lower than the routed layout. On release 1.0.1
the latest flop read 2.260 ns at the clock tree and 2.676 ns after routing and extraction, and the skew
0.276 and 0.563 ns. Power agrees closely: the workload's 4_cts estimate of release 1.0.1 is 72.02 mW,
against 72.44 mW from sign-off on the routed layout. The estimate leaves out the routes' detours and
coupling, the hold buffers and repairs after the tree and the fill.

.. list-table:: Candidates at the clock tree, slow corner, placement parasitics
   :header-rows: 1
   :widths: 8 34 12 12 10 12 12

   * - Run
     - Change
     - Balance target (ns)
     - Latest flop (ns)
     - Skew (ns)
     - Setup (ns)
     - Power, workload / video (mW)
   * - 1.0.1
     - release 1.0.1, no bank gates, buf_8 leaves and buf_16 upper levels
     - 2.200
     - 2.260
     - 0.276
     - +0.704
     - 72.0 / -
   * - cgA
     - bank gates on the four regions, no copies. Sizing missed the tree levels (their names carry a
       module prefix), and each gate stood up to 970 um from its flops
     - 3.771
     - -
     - -
     - -
     - 49.1 / 26.0
   * - cgC
     - bank gates also on the always-on group, copies of 8 flops within 250 um with a leaf each (730
       copies), sizing by depth to 0.18 ns at register clock pins and 0.15 ns at buffer inputs
     - 2.558
     - 2.841
     - 0.525
     - +0.564
     - -
   * - cgE
     - cgC, and branches above 60% of the others' middle arrivals get larger buffers
     - 2.429
     - 2.671
     - 0.445
     - -0.471
     - -
   * - cgH
     - cgE with copies within 500 um (541 copies)
     - 2.413
     - -
     - -
     - -
     - -
   * - cgK
     - cgE with copies of 2 flops within 30 um that drive their flops (3,817 copies)
     - 2.233
     - 2.454
     - 0.383
     - -1.805
     - 55.3 / 33.5
   * - cgN
     - cgE on the always-on, ingress, build and sched clocks only (137 gates, 350 copies)
     - 2.372
     - -
     - -
     - -
     - -
   * - cgO
     - cgE on the always-on, build and sched clocks only (58 gates, 369 copies)
     - 2.332
     - -
     - -
     - -
     - 53.1 / 26.9
   * - cgP
     - cgO, and a branch with repeaters loses its head
     - 2.211
     - 2.336
     - 0.435
     - +0.360
     - -
   * - cgR
     - cgP, and tree levels and bank gate copies cut at an SRAM that their loads lie across (325 copies)
     - 2.150
     - 2.418
     - 0.454
     - -
     - 52.1 / 26.2

What we read from the runs:

* cgA showed the two faults of the first tree. Every bank gate was placed near its enable logic, with
  its flops up to 970 um away, and its gated net was one long wire. The sizing matched only names
  without a module prefix and sized 46 of about 2,000 tree buffers.
* A bank's flops lie where their data goes. One video buffer entry spans 1.7 mm, and within any 60 um
  its flops belong to different entries. Copies of one leaf each (60 um) came out at 2,476 copies of one
  or two flops, and the copies were then made within 250 um with a leaf buffer of their own.
* A cell swap drops the estimated wire of the nets at the cell's inputs, so the first sizing read only
  pin capacitance on the upper levels and took them to buf_2 at 0.7 ns of slew. The sizing now runs one
  depth at a time with the parasitics estimated again before each depth.
* Each copy is a load one level above a leaf, and the copies fill the level above them, so that a
  branch with many copies gets one level more than a branch without. Copies that drive their flops
  directly (cgK) took that level away again, but their clock pins raised the estimate to 55.3 mW and
  33.5 mW, above the video bound. The setup miss of cgK is the shared enable of up to 64 copies, which
  was not buffered. repair_design after the tree buffers these nets since.
* The latest branch was each time a far branch of a region, fed through a repeater from a tap 1,000 um
  away: reverse_5_3 (cgC to cgH), ingress_5_0 (cgN) and reverse_4_3 (cgO). The always-on region at the
  trunk root draws logic of those regions east. Larger buffers lowered such a branch by 0.1 to 0.2 ns,
  and the removal of its head, which the repeater makes redundant, by 0.12 ns more (cgP).
* The ingress and reverse regions stop in video-only operation, and the reverse region also in nine of
  ten workload cycles, so their bank gates save little, while their copies made their far branches the
  latest. cgO and cgP gate the always-on group and the build and sched regions only.

After routing
-------------

Two of the candidates were routed, cgO in the working build and cgP as the first release run of commit
296bbc1 (6 threads), which was stopped in its second ECO round. Clock figures come from
scripts/clock_report.py on a fresh extraction (flow/extract.tcl), before the ECO rounds, which do not
touch the clock nets.

.. list-table:: Routed clock figures, slow corner
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Layout
     - link insertion (ns)
     - link skew (ns)
     - mac skew (ns)
     - Typical clock-pin slew (ps)
     - Latest sinks
   * - release 1.0.1
     - 2.676
     - 0.563
     - 0.272
     - 51.9
     - replay macro_out flops of build_3_1
   * - cgO
     - 3.386
     - 1.224
     - 0.542
     - 138.8
     - 443 build flops above 2.8 ns, in the replay channels
   * - cgP (first release run)
     - 2.869
     - 0.815
     - 0.554
     - -
     - build region, same branch
   * - cgR, before the ECO rounds
     - 2.608
     - 0.600
     - 0.407
     - -
     - build_4_0 and build_3_0, in the replay channels
   * - cgR, after the first ECO round
     - 2.509
     - 0.501
     - 0.411
     - -
     - build_4_0, whose chain is down to one delay cell

The fast corner of cgP met every target (insertion 1.357 ns, skew 0.483 ns, mac_clk skew 0.216 ns).

The latest routed branch is build_3_1 in the replay channels, as in release 1.0.1. Its level nets route
with about three times the capacitance that placement estimates (0.085 pF estimated, 0.244 pF routed on
one level-1 net of release 1.0.1), and the balance at the tree gave it delay cells for arrivals that
routing then moves 0.6 ns later. With buf_16 levels release 1.0.1 took that with 24 ps to spare. The
sized-down levels of cgO (buf_4 and buf_8 on those nets, 0.51 ns for one stage) did not. A global-route
estimate of cgO read 2.592 ns and 0.775 ns, so the gap opens only in detailed routing and extraction.

The first release run also showed that the copies of each bank gate joined the scan_en net of the gate
that they copy, after its buffering. Its first ECO round read 221 slew misses at the slow corner, 217 of
them at copies' SCE pins (3.15 ns against 2.51 ns) and the rest on the scan_en buffers above them.
Since commit e0c0d60 the flow lifts the case analysis of scan_en and test_mode around repair_design
after the tree, so that these nets are buffered.

The first release run of release 1.1 used the flow of cgP with that repair, and missed link_clk skew
(0.605 ns) and mac_clk skew (0.589 ns) at the slow corner (record "Release 1.1", first run).

Cuts at the SRAMs (cgR)
-----------------------

The routed layout of that release run (commit e0c0d60) was read net by net on the latest and earliest
sinks of both clocks, against its 4_cts.odb on placement parasitics. The nets that routing made slow
were tree nets whose driver stood on the other side of an SRAM from its loads:

* ``u_ingress/clk_mac_level124145``, the mac_clk level-1 net above the latest mac_clk flops, is driven
  by a buf_4 at (406, 832) um in the channel above ingress SRAM 3 and loads leaves at y = 631 um below
  it. Placement estimated 0.069 pF. The route runs east round the SRAM's end at x = 773 um and back, and
  the extraction reads 0.227 pF. The stage took 0.48 ns instead of 0.28 ns.
* ``u_transmit/clk_build_3_1_level122789``, the level-1 net of the latest link_clk branch, read 0.078 pF
  estimated and 0.225 pF extracted, for the same reason in the replay stack.

The grouping of a tree halves the loads along the longer side of their box, and only a leaf is held to
a span, so an upper group could take loads from both sides of an SRAM, and its buffer, placed at their
centre, was legalized into the channel beside the SRAM. The global route of the mac_clk net above
already took it round the SRAM (route.guide of that run); the placement estimate, on which the tree is
sized and balanced, crosses it. Since commit
bd03e15 a group whose loads lie on both sides of an SRAM, across its outline, is cut at the SRAM's middle
before it is halved (split_loads in flow/pre_cts.tcl). This applies to the tree levels and to the bank
gate copies, and not to the repair of the region roots, trunk and repeaters after the tree, which drive
loads across the SRAMs by design (a first try that cut those nets too added 115 buffers to the region
roots and raised the balance target to 3.003 ns; it was stopped at the tree).

cgR ran from the placement of the first release run at 14 threads. At the tree it needed 325 bank gate
copies instead of 365 and gave a balance target of 2.150 ns; the estimate of power was 52.1 mW on the
workload and 26.2 mW in the video run (scripts/video_power.py ``--stage 4_cts``). After routing, mac_clk
skew fell to 0.407 ns at the slow corner. link_clk skew read 0.600 ns, and the latest branches were all
in the build region:

.. list-table:: Middle arrival of the link_clk branches, slow corner, cgR before the ECO rounds
   :header-rows: 1
   :widths: 34 22 22 22

   * - Branches
     - At the tree (ns)
     - Extracted (ns)
     - Shift (ns)
   * - build, seven branches
     - 2.06 to 2.15
     - 2.31 to 2.55
     - +0.20 to +0.49
   * - sched_1_0 (two repeaters)
     - 2.064
     - 2.359
     - +0.295
   * - all others
     - 2.03 to 2.24
     - 2.09 to 2.33
     - +0.02 to +0.16

The whole build region moved, so the cause lies above its branches. The build region root drives branch
inputs in the channels of the replay stack, and its net routes round the SRAMs on Metal2 and Metal3 for
3,016 um. The extraction gave it 0.620 pF against 0.443 pF estimated, and the slew at the first delay
cells of its branches read 0.41 to 0.75 ns against 0.21 to 0.22 ns at the tree. The tree had balanced
those branches with two buf_2 delay cells each, which the extraction then found 0.65 ns slow for the
first of them.

The post-route repair (flow/eco.tcl) already swapped a late branch's delay cells for faster ones. Every
cell of the late build chains was buf_2 already, so nothing was left to swap. Since commit bd03e15 a
branch that still misses 2.5 ns at the slow corner then loses its delay cells from the end of its chain,
down to the first, which stays so that the region root's net keeps its pins and routes. In the first ECO
round of cgR this took one buf_2 off each of build_3_0 (2.597 to 2.499 ns), build_4_0 (2.609 to
2.508 ns) and build_4_1 (2.582 to 2.483 ns), and the swap lowered build_3_1 from 2.556 to 2.418 ns. On a
fresh extraction after that round, link_clk read 2.509 ns of insertion and 0.501 ns of skew, and mac_clk
1.354 ns and 0.411 ns, at the slow corner; the fast corner read 1.191 and 0.352 ns, and 0.575 and
0.172 ns. The second round found no branch to change.

Not done: the region root of build still drives its channel branches over one long net. Repeaters at
the mouths of the replay channels, or a tree estimate on global routes, would keep the balance of the
tree from depending on the repair after routing.

Release 1.1 is built with this flow (commit bd03e15). Its release run, record "Release 1.1", gives the
final figures.
