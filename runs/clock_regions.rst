Clock branches, regions and mac_clk
===================================

Run ``nomerge`` missed link_clk insertion (3.136 ns against 2.7 ns at the slow corner, extracted),
skew over the regional taps (0.614 against 0.6 ns) and mac_clk insertion (2.773 against 2.7 ns). Two
upper-level buffers of branch clk_build_3_0 drove 16 loads, and 83 clock pins saw more than 150 ps at the
typical corner. The runs below (``clk1`` to ``clk10``) were judged at the clock tree and at global route
with 4 threads, on the fitted wire model (Castle-ELP run records, RC correlation), and none was routed in
detail. Figures are the tree builder's estimate at the slow corner unless marked.

Diagnosis
---------

flow/pre_cts.tcl now prints each branch's input and middle arrival before balancing (FLW-0905). On the
``nomerge`` tree the latest branches were the ingress ones (``ingress_0_1`` input 1.308 ns, middle
2.764 ns) and two reverse ones (``reverse_0_2`` 1.618 / 2.757 ns). The ingress tap sat at x 1,622 um,
because timing-free placement had put the class queues (1,541 flops) in the south-east, while the
registers at the ingress SRAM read ports sit in channels A and B, 1,400 um of branch away. The tree
builder spanned that with H-trees up to six buffers deep (CTS-0102, path depth 6) whose leaves crossed
SRAMs, and balancing then raised all taps to that branch with delay cells. mac_clk had an eight-level
H-tree over sinks spread 1,145 by 534 um from its root at the west pin.

Fixes
-----

* Each link_clk branch and mac_clk get a separate tree: leaves of at most eight registers within
  60 um on sg13g2_buf_8, upper levels of at most eight on sg13g2_buf_16. That gives two or three levels
  where the tree builder halved. The mac_clk SRAM clock pins hang on a separate buffer. The tree builder
  builds rev_clk only.
* Branch rows follow the floorplan. They are cut at the west stack's back gap, the top of the stacks
  and the middle of the band above, and small clusters merge only within their row. No branch therefore
  holds both sides of an SRAM.
* Trunk repeaters stand in equal stages of at most 900 um instead of at each tap and each 450 um. The
  450 um spacing came from the platform's wire model, which gives Metal4 five times its extracted
  resistance. The balance target fell from 2.493 to 2.200 ns.
* The trunk nets carry a non-default rule of double width and spacing on Metal4 and Metal5 (create_ndr
  clock_trunk). Balancing copied it onto the enable delay-cell nets, and flow/post_cts.tcl takes it off
  them.
* flow/post_cts.tcl splits any clock net of more than eight loads or a leaf wider than 120 um before
  balancing. In ``clk10`` it split only the three SRAM branch nets.

.. list-table:: Clock figures, slow corner estimate (fast corner in brackets)
   :header-rows: 1

   * - Figure
     - nomerge
     - clk10
     - Target
   * - link_clk insertion (ns)
     - 2.859 (extracted 3.136, fast 1.448)
     - 2.296 (0.987)
     - 2.7
   * - link_clk skew over all taps (ns)
     - 0.386 (extracted 0.614)
     - 0.265 (0.137)
     - 0.6
   * - mac_clk insertion and skew (ns)
     - 2.661 and 0.145 (extracted 2.773 and 0.229)
     - 1.184 and 0.122 (0.514 and 0.075)
     - 2.7 and 0.5
   * - link_clk flops behind a regional gate
     - 94.3%
     - 94.3%
     - 85%
   * - Clock buffers over 8 loads
     - 2 (16 each)
     - 0 of 2,412 clock nets
     - 0
   * - Leaf clock nets wider than 120 um
     - 92 (widest 620 um, across an SRAM)
     - 0 (widest 73 um)
     -
   * - Hold buffers at the tree
     - 964
     - 872
     -

The regional gate enables of ``clk10`` meet setup and hold at both corners with no exception (setup /
hold, slow, in ns): build 3.452 / 2.928, ingress 4.138 / 2.374, reverse 2.308 / 3.926, sched 3.470 /
2.963. Global route of ``clk10`` had no overflow, 4.36 m of wire against 4.64 m, setup +0.316 ns and hold
+0.100 ns on estimates.

Regions
-------

runs/regions_nomerge_cts.png and runs/regions_clk10_cts.png show the flops of each region in a separate
colour (scripts/region_image.py). With timing-driven placement the regions gather by themselves, except
that the class queues of the ingress region still sit in the south-east beside the builder, which reads
them. flow/regions.tcl placed each region's flops and the logic that only feeds them in a fence where
its data flows (MAC band, ingress channels, band above the stacks, reverse along the north edge, build
over the centre column, sched in the east band), shown in runs/regions_clk9_fenced_cts.png. Run ``clk9``
with the fences gave 2.235 / 0.221 ns and mac_clk 1.078 ns, only 0.06 ns better than ``clk10``, and
cost 3.5 ns of placed setup (-2.475 against +0.983 ns), with three endpoints still missing after the
repair at the tree. It placed only with routability-driven placement off (GPL-0307 otherwise), and a
version without the build fence crashed in timing-driven placement (RSZ-2008). The fences were not adopted, and
flow/regions.tcl, which no stage sourced, was removed after release 1.0 (it is in commit e59a906).

Not done. The typical-corner clock slew was only estimated, and the estimate found no pin over 150 ps
on ``nomerge`` either, where the extraction found 83. That target therefore rests on the routed run. On
``nomerge`` the estimate read about 0.28 ns below the extracted insertion.
