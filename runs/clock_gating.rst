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

The flow of release 1.1 is that of cgP with that repair. Its release run, record "Release 1.1", gives the
final figures. The link_clk insertion and skew at the slow corner stay open in signoff/pending.
