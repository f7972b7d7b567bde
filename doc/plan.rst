Castle-ELP implementation plan
==============================

Castle-ELP packs Ethernet frames from the MAC into 128-byte containers of 64-bit link words and merges them
with video containers onto the serializer link, one container per 16-cycle slot of link_clk. It keeps the
last 64 Ethernet containers for replay on a NACK, and it returns downstream frames from the reverse channel
to the MAC in order. What is seen at the ports and registers is fixed in the Castle-ELP interface
specification, and this plan gives how the block is built.

The block is implemented flat, as one level named castle_elp, on IHP SG13G2 with OpenROAD-flow-scripts and
our hook scripts. We keep one level because the clock targets apply across all regional taps, the
replay and ingress SRAMs share one link_clk tree, and about 32,000 cells with nine SRAMs fit one flat run.
With no hardened partitions, flat timing across a hierarchy does not apply, and inside the block the IR-drop
limit is not divided further. At the chip the drop of the block adds to that of the chip grid, and the two
share the limit (Castle-ELP integration notes, Power).

Units and regions
-----------------

The RTL has three subsystems below the top (ingress, transmit and reverse), a clock and reset unit, and the
wrapper library through which all SRAMs, clock gates, clock muxes and synchronizers are instantiated.
NUM_CLASSES is the sizing parameter, 4 or 8 (Castle-ELP interface specification, introduction). The plan
was made for 8, and the first synthesis set it to 4 (see Sizing).

.. list-table::
   :header-rows: 1
   :widths: 17 11 20 32 10 10

   * - Unit
     - Subsystem
     - Clock, region
     - Function
     - Planned cells
     - Synthesized
   * - mac_rx
     - ingress
     - mac_clk
     - AXI4-Stream ingress, PCP extraction, page writes to SRAM port A, page links, descriptor FIFO write
     - 1,500
     - 1,379
   * - page_manager
     - ingress
     - link, ingress
     - free-page bitmap, free-page FIFO, frees from the builder and the drop walker
     - 2,500
     - 2,137
   * - class_queues
     - ingress
     - link, ingress
     - class map, quota test, per-class frame lists, head outputs
     - 4,500
     - 5,171
   * - gate_control
     - ingress
     - link, always-on and ingress
     - time counter, gate list cursor, gate state and time to close, window walker, eligibility, head drop
       test
     - 4,000
     - 2,938
   * - container_builder
     - transmit
     - link, build
     - frame commit, page reads with prefetch, static header, byte masking, page frees
     - 3,500
     - 602
   * - replay_buffer
     - transmit
     - link, build and always-on
     - replay window, replay SRAM writes and reads, replay queue, replay timer
     - 2,500
     - 1,041
   * - scheduler
     - transmit
     - link, sched
     - slot counter, decision, video buffer, live header fields, CRC-32, PHY output register
     - 5,000
     - 8,412
   * - rev_rx
     - reverse
     - rev_clk
     - message framing, NACK decode from the port, CONTAINER CRC, FIFO writes
     - 1,000
     - 1,052
   * - reverse_path
     - reverse
     - link, reverse
     - configuration registers, reorder window, release, counters
     - 3,500
     - 7,046
   * - mac_tx
     - reverse
     - mac_clk
     - egress FIFO read, AXI4-Stream egress with no gap inside a frame
     - 1,000
     - 353
   * - FIFOs and clock_reset
     - top
     - all
     - five Gray-pointer FIFOs, reset synchronizers, clock muxes, regional gates, enable registers
     - 4,500
     - 3,753

The planned total was about 33,500 cells for 8 classes. The synthesized column is for 4 classes, from the
script of the first synthesis run with the hierarchy kept, and adds up to 33,884 cells without the SRAMs.
The video buffer (28 words of 64 bits in flops, 6,066 cells) puts the scheduler well above its plan, and
the 32 gate-list entries of 32 bits in the configuration registers do the same for reverse_path, while
the builder needs far fewer cells than planned.

Sizing
~~~~~~

NUM_CLASSES was set from the first synthesis, a flat yosys run mapped to the slow library (Castle-ELP run
records, Sizing of NUM_CLASSES). The cell counts include the nine SRAM instances as one cell each, and
the SRAM area is not counted.

.. list-table:: First synthesis
   :header-rows: 1
   :widths: 20 20 20

   * - NUM_CLASSES
     - Cells
     - Flops
   * - 8
     - 37,758
     - 9,661
   * - 6
     - 35,593
     - 9,450
   * - 4
     - 34,696
     - 9,201

Four classes come nearest the 32,000 cells of the requirements, and the top level sets NUM_CLASSES = 4. The
subsystems keep 8 as their default and take 4 from the top. With 4 classes the class field and the
CLASS_MAP fields keep their 3-bit width, gate bits 7:4 of each GCL entry are ignored, and QUOTA exists
for classes 0 to 3 only (Castle-ELP interface specification, Configuration registers). Each class fewer
removes its queue pointers and page count in class_queues and its gate state, time to close and window
length in gate_control.

Clocks, modes and regional clock gating
---------------------------------------

The clocks, their periods and the two modes are given in the interface specification. Each domain root has
a clock mux (clock_mux) that selects scan_clk when test_mode is 1. Each reset pin is sampled by a
two-stage synchronizer in every domain that it clears, and the path clears are registers of the clock of
the logic they clear (path_clear), which assert the read end of each FIFO before its write end. The reset
synchronizers and path clears pass the raw pins in test_mode, so that scan controls all resets.

The link_clk flops are split into an always-on group and four regions, each behind one regional clock gate
(sg13g2_slgcp_1, with SCE driven by scan_en).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Region
     - Contents
     - Enable
   * - always-on
     - enable registers, time counter, gate list cursor, per-class gate state and time to close, eligibility
       flags, window walker, replay timer and replay queue, NACK/ACK FIFO read side, link-side synchronizer
       stages of each FIFO, reset synchronizers
     - none
   * - ingress
     - page_manager, class_queues, the quota and drop logic of gate_control, link side of the descriptor and
       free-page FIFOs, ingress SRAM port B
     - ingress busy, descriptor FIFO not empty, free-page FIFO wants a page, or build enabled
   * - build
     - container_builder, replay_buffer with the replay SRAMs
     - build busy, window not empty, replay pending, or an eligible class
   * - sched
     - scheduler, video buffer, CRC, PHY output register
     - always (wake_sched tied to 1)
   * - reverse
     - reverse_path with the reorder SRAM, link side of the reverse data FIFO and the egress FIFO
     - reverse data FIFO not empty, or reverse busy

Each enable is computed from registered requests, and each region is woken at least two cycles before it
has work. A signal from one region into a gated region is a level that stays until the receiver has acted
on it, or a pulse sent only while the receiver is known to run. A stopped region holds its flops, and other
regions may read them. The FIFOs take the ungated clock of each side for their pointer synchronizers.
Their empty and full flags therefore stay true while a region is stopped.

The sched enable is tied to 1 (wake_sched), and the sched gate does not stop its region in func mode. The PHY
port needs a container in each slot, idle ones included while phy_link_up is 0, and a stopped sched region
would also hold vid_tready at 1 and lose the video words offered. Its flops stay behind their regional gate,
which keeps the tree and the shift mode alike for all regions. In video-only operation the ingress, build
and reverse regions stop, and only sched and the always-on group run. The build region stays on while any
container is unacknowledged, and a NACK therefore does not wait for a wake-up.

The target is at least 85% of link_clk flops behind a regional gate. For 8 classes we estimated about 700
always-on flops out of about 6,500 link_clk flops (11%). A flat synthesis of the 4-class RTL with the script
of the first synthesis gives the split below, before scan insertion. The clock report script measures the
share again on the layout.

.. list-table:: link_clk flops by region, first synthesis script, 4 classes
   :header-rows: 1
   :widths: 30 20 20

   * - Region
     - Flops
     - Share
   * - always-on
     - 457
     - 5.8%
   * - ingress
     - 1,801
     - 23.0%
   * - build
     - 533
     - 6.8%
   * - sched
     - 2,291
     - 29.3%
   * - reverse
     - 2,744
     - 35.1%
   * - total
     - 7,826
     - 100%

That puts 94.2% of the link_clk flops behind a regional gate. The sched gate does not close in func mode,
and the flops that can actually stop are the 64.9% in ingress, build and reverse. The netlist has 896 mac_clk
and 479 rev_clk flops besides.


Bank clock gates
~~~~~~~~~~~~~~~~

In the always-on group and the build and sched regions, each set of flops that loads on one enable has a
clock gate of its own where the set has at least 8 flops. Synthesis inserts these bank gates on the
generic flip-flops (yosys clockgate, in flow/synth.tcl), so the RTL keeps its form. A bank gate is
sg13g2_slgcp_1. Its GATE takes the enable that the flops' multiplexers had, and its SCE is joined to
scan_en in the floorplan step, which opens every bank gate in shift mode.

The other flops keep their multiplexers. On mac_clk the MAC port budgets leave no room for a deeper
tree, and rev_clk runs at 12.5 MHz. The regional gates of the ingress and reverse regions stop them in
video-only operation, and the reverse region also in nine of ten workload cycles, so bank gates there
save little. With them, the far branches of both regions came out the latest of the tree by 0.2 to
0.3 ns (Castle-ELP run records, clock gating of register banks).

A bank gate passes the clock edge of each cycle in which its enable is 1, the cycle in which the
multiplexer would have loaded, and the flops behind it see the same values cycle for cycle. Reset is
asynchronous and does not need the clock. A bank gate below a regional gate stops with its region. The
smallest bank of 8 flops equals one leaf of the tree. Below that size a gate and its enable would cost
about as much as the flops save (Castle-ELP run records, power breakdown of release 1.0.1).

A bank's flops are placed where their data goes, and one video buffer entry spans up to 1.7 mm. Before
the tree is built, each bank gate is therefore copied until each copy drives at most 8 flops within
250 um, and the copies share the enable. Copies of one or two flops within 30 um, which can drive their
flops without a leaf buffer, gave a tree 0.2 ns faster, but their 3,800 clock pins raised the estimate
at the tree to 55.3 mW on the workload and 33.5 mW in the video run.

.. list-table:: Bank gates of the frozen RTL, flow/synth.tcl with CLOCK_GATE_MIN_BANK = 8, before copies
   :header-rows: 1
   :widths: 22 14 18 46

   * - Unit
     - Gates
     - Flops behind them
     - Largest banks
   * - ingress (always-on part)
     - 10
     - 163
     - gate control state of 51 and 24 flops, 8 of 11
   * - transmit
     - 44
     - 1,974
     - the 28 video buffer entries of 64 flops
   * - total
     - 58
     - 2,137
     -

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 34 18 38

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - I0 to I3
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - ingress buffer, 64 pages of 64 bytes, port A written on mac_clk and port B read on link_clk
   * - RP0 to RP3
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - replay buffer, container q in RP q[1:0] at rows {q[5:2], k}
   * - RO
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - reorder window, slot q at rows {q[5:0], i[1:0]}

The nine macros take 0.851 mm2. The ingress SRAMs form two 64-bit pairs. Page p lives in pair p[5] at rows
{p[4:0], w[2:0]}, the MAC side writes its 32-bit words alternately into the even and odd SRAM of the pair,
and the link side reads both at one row. Page links are flops written on mac_clk and read on link_clk only
after the frame's descriptor has crossed. Word 15 of a container is not stored, because its sequence number
is known and the CRC is computed again.

The kit's datasheet and slow Liberty set these facts, which drive the pipeline:

* Clock to output is about 5.25 ns of the 7.142 ns period. Each SRAM output therefore goes straight into a
  register placed under its pins, with no logic in that cycle.
* Input hold reaches 1.05 ns at the slow corner and 0.41 ns at the fast corner, which makes the hold plan
  part of the clock design.
* All signal pins are on Metal2 along the bottom edge, with the control pins at its middle. Metal1 to Metal4
  are obstructed over the macro, and the supply pins (VDD!, VDDARRAY!, VSS!) are on Metal4.
* Bit masks are tied to ones, the BIST inputs to 0 and the delay inputs to 1.

Pipelines and budgets
---------------------

Slot pipeline
~~~~~~~~~~~~~

The slot counter counts at the PHY port, word k of a container leaving in slot cycle k. The decision is
taken at the edge D at the end of slot cycle 11, from registered flags only (replay queue head, registered
video flag, eligible flags and the builder's eth_ready). At D the grant and the address registers beside
each SRAM are loaded together. The table gives the register that holds word k after each edge.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Edge
     - Replay
     - New Ethernet
     - Video
   * - D-2
     - 
     - speculative ingress reads start
     - 
   * - D+k
     - replay SRAM address register
     - replay SRAM write register (word 0 holds the static header)
     - 
   * - D+1+k
     - replay SRAM reads row {q[5:2], k}
     - replay SRAM next_seq[1:0] writes row {next_seq[5:2], k}, first delay register
     - 
   * - D+2+k
     - SRAM output register
     - second delay register
     - video buffer output
   * - D+3+k
     - scheduler mux register
     - scheduler mux register
     - scheduler mux register
   * - D+4+k
     - PHY output register
     - PHY output register
     - PHY output register

Between the mux register and the PHY register the scheduler inserts the live header fields (rev_ack,
rev_nack, rev_nack_seq, replay flag and type) and advances the CRC by 64 bits. Word 15 is formed from the
sequence number and the final CRC step in the PHY register's input cycle. Each replay SRAM makes at most one
access per cycle, because new containers are written in the same positions as replay reads, and a replay in
the slot after a new container of the same SRAM starts after its last write.

Speculative ingress prefetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new container's payload word p must be in the write register at edge D+p+1. An ingress read sampled at
edge E has its data in the output register at E+2, and the first reads have to start before the decision.
The builder therefore issues them from D-2 whenever eth_ready is 1. eth_ready is stable from slot cycle 8 to
the decision, and the reads cannot be disturbed. If the decision picks another source, the builder discards
the prefetched words and repeats the reads in the next slot. Containers start on 8-byte boundaries
(112 = 14 x 8), and the reads need no byte shifting, only masking of the bytes past the count.

NACK path
~~~~~~~~~

The specification's bound and the budget totals are in the interface specification. The stages are:

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Edge
     - Unit
     - Action
   * - rev_clk R0
     - far end
     - NACK word w0 launched on rc_data
   * - rev_clk R1
     - rev_rx
     - w0 sampled
   * - rev_clk R2
     - rev_rx
     - w1 compared with ~w0 straight from the port and the NACK written into the NACK/ACK FIFO (the 36 ns
       input delay leaves 44 ns for this)
   * - link L1 to L3
     - replay_buffer
     - two pointer synchronizer stages, then the queue head register
   * - link D, at most 16 later
     - scheduler
     - decision and replay SRAM address register. A head that appears at a decision edge is first seen by
       the next one.
   * - link D+1 to D+4
     - replay_buffer, scheduler
     - SRAM read, SRAM output register, mux register, PHY output register
   * - after D+4
     - pad
     - output path, 7.142 ns less the 3.2 ns output delay, 3.94 ns

The replay queue and the NACK/ACK FIFO read side are always on, and the build region stays enabled while the
window is not empty. No wake-up therefore enters this path.

Admission
~~~~~~~~~

need(n) and the window test are computed from a small table indexed by n (1 to 14), and the time to close of
each class is compared in a pipelined step. LEAD = 32 covers the wait for the next decision (up to 16
cycles), the four-cycle pipeline, the eligibility register and the commit. The window test adds 48 cycles to
need(n), so that a frame which passes it stays eligible for at least 48 cycles of its window. The builder
commits only at the edge at the end of slot cycle 6, and only a head that is both eligible and still valid
in its queue, and the time to close reads low for up to 16 cycles after an entry change. Those two cost
at most 32 cycles. A frame that passes the test therefore meets at least one commit point in its window.
The test is repeated at the queue head after each gate-list change.

Floorplan
---------

The outline is a 1.6:1 rectangle, long side east-west, at 53% utilization, counting cells and SRAMs against
the core. With 0.851 mm2 of SRAM and an estimated 0.64 mm2 of cells the core is

   A = (0.851 + 0.64) / 0.53 = 2.813 mm2, W = sqrt(1.6 A) = 2,122 um, H = W / 1.6 = 1,326 um.

The first synthesis maps the 4-class RTL to 0.753 mm2 of standard cells, before buffering and scan, which
would give a core of about 3.03 mm2 (2,200 by 1,375 um). The west and centre columns are set by the
macros, and a larger core widens the east band and the bands above the SRAM stacks.

The outline is pinned in the flow from the netlist frozen at RTL freeze, so that a small netlist change
does not move the floorplan. That netlist has 1.673 mm2 of cells and SRAMs, which at 53% gives a core of
3.156 mm2, 2,250.7 by 1,402.4 um at 1.6:1, with its lower corner on the row grid at (10.08, 11.34) um.
The 10 um margin makes a die of 2,271.3 by 1,427.0 um (3,241,160 um2, against the specification's
3,280,000 um2 at most):

* DIE_AREA 0 0 2271.255 1427.035
* CORE_AREA 10.08 11.34 2260.8 1413.72

SRAMs are placed R0 or MX only, with their pin edge facing the logic they serve, and stacked as
face-to-face pairs around a 110 um logic channel. Only Metal5 is free over an SRAM and it runs east-west.
No signal crosses an SRAM north to south, and columns are separated by vertical channels of at least
40 um.

The table gives the columns of release 1.0, on the pinned core of 2,250.7 by 1,402.4 um (CORE_AREA of the
flow, and the log of the macro placer in the release run). Positions are measured from the core's west
edge. The column positions do not depend on the core size, which moves only the east edge of the east
band and the top of the north-west band. Run ``west53`` sized its core at 53% of its own netlist, before
the outline was pinned, and had a core of 2,240.6 by 1,398.6 um, an east band of 636.3 um and a
north-west band of 482.9 um.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Area
     - Position (um)
     - Contents
   * - west channel
     - x 0 to 60
     - north-south wiring between the MAC band and the west ends of channels A and B, capped at 40% cell
       density
   * - west column
     - x 60 to 763
     - I0 MX and I1 R0 around channel A at the south edge, I2 MX and I3 R0 around channel B above them,
       with the port A and port B registers in the channels under the pins
   * - column gap
     - x 763 to 820
     - north-south wiring between the columns, capped at 40% cell density
   * - north-west band
     - above the ingress stack
     - MAC logic with the mac_clk root beside the west pins, RO on the north edge (R0 at x 0, pins facing
       south) with its link-side logic
   * - centre column
     - x 820 to 1,604
     - RP0 MX and RP1 R0 around channel C at the south edge, RP2 MX and RP3 R0 around channel D, with the
       builder, class queues, page manager and gate list above them
   * - east band
     - x 1,604 to 2,251
     - scheduler, PHY output registers at the east edge, video input at the north-east, rev_rx at the east
       edge, always-on group near the trunk root in a region of 340 by 340 um that ends 80 um short of
       the east edge

The sizes follow from the macros, with the figures of release 1.0:

* The ingress stack is 4 x 136.97 + 2 x 110 um, plus the 20 um gap between its pairs and the rounding of
  each SRAM to the row grid, 794.7 um high. That leaves 486.7 um below RO for the north-west band. RO is
  784.48 um wide and, placed at x 0, ends 35 um short of the centre column.
* The replay stack is 4 x 118.78 + 2 x 110 + 20 um, 719.8 um high on the row grid, which leaves 682.6 um
  above it for the centre logic. The centre column is 785 um wide for 784.48 um macros.
* The west channel is 60 um and the column gap 57 um, both above the 40 um minimum, and the east band is
  646.4 um wide.

The first floorplan put the west column on the core's west edge with a 117 um gap. The west ends of
channels A and B were then dead ends. Port B read data, the port A write side and the mac_clk tree all
left through the gap, and global routing after the clock tree did not converge (Castle-ELP run records,
clock tree and global route). The 60 um taken from the gap became the west channel, which keeps the core
at 53% and the east band at its width. The change went through the same review as the plan (Castle-ELP
design review, Floorplan change).

Pins are placed by interface:

* west edge, the MAC ports with mac_clk and mac_rst_n,
* east edge, the PHY and reverse channel ports with link_clk (at the middle), link_rst_n, rev_clk and
  rev_rst_n,
* north edge, the video ports,
* south edge, the test ports and scan_clk.

Signals are routed on Metal2 to Metal5. TopMetal2 belongs to the chip and is not used.

Clock plan
----------

link_clk enters at the middle of the east edge and runs west as a buffered trunk in the band above the SRAM
stacks, on Metal4 and Metal5 with double width. The clock gate of each region sits at a separate tap along the
trunk (sched near the root, then build, ingress and reverse). The targets are 2.7 ns insertion and 0.6 ns
skew across all taps. The far end of the ingress channels is about 2.8 mm of clock route from the pin, which
we estimate at 2.5 ns of insertion. The repeaters and wire of the trunk are therefore planned by hand and
measured at the first clock tree.

Each region is split into up to eight branches by position, and each branch has its own tree, in which
the registers are grouped by eight within 60 um under a leaf buffer and the buffers of each level are
grouped by eight again. A group that has loads on both sides of an SRAM is first cut at the SRAM, so
that no net of the tree levels or of a bank gate copy runs round an SRAM to reach its loads. A bank gate copy has one leaf buffer of its own, and it joins its branch's tree
one level above that leaf, in the place of a buffer, so that its flops come out level with the others.
The tree is built with buf_8 leaves and buf_16 upper levels. The buffers of the tree levels are then taken
down to the smallest size that keeps the slew at their loads within 0.18 ns at the slow corner at register
clock pins, and within 0.15 ns at the inputs of the next level, which keeps each stage's delay near that of
a buf_16. Sign-off holds the register clock pins to 150 ps at the typical corner. The trunk, the region
roots and the branch heads and repeaters drive long wires and stay buf_16, and the nets between them take
the trunk's double width. A branch with repeaters has no head of its own, and its last repeater drives
the top level of its tree. Before balancing, each branch whose middle arrival lies above 60% of the
others gets its tree buffers one size larger, in up to three rounds, which lowers the latest branches
towards the rest. The branches are then balanced with delay cells to the latest branch, and the SRAM
branches aim 0.45 ns ahead of it. The balance works on placement estimates, and the routes of the build
region's root net into the channels of the replay stack come out slower than estimated. Each round
of the post-route repair therefore measures each branch on the extraction: a branch whose latest flop
lies above 2.5 ns at the slow corner gets faster delay cells, and then loses delay cells from the end of
its chain, down to the first.

The enable register of each gate is placed beside it and clocked from an ungated branch of the same tap,
delayed to the arrival of the flops of the region, so that it stays inside the skew window. The enable path
then has the period less the subtree latency and setup of the gate, about 4.4 ns of slack, instead of losing
the whole trunk insertion. Each enable meets setup and hold at both corners with no exception.

SRAM clock pins take the clock from a higher level of the tree of their region, so that they see it up to
0.5 ns before the registers at their pins. This offset absorbs most of the SRAM input hold. It is planned and
reported, and skew is stated over flip-flop clock pins with the SRAM offsets listed apart.

mac_clk has a compact tree from the west edge over the MAC band and the ingress channels, aimed at 1.5 ns of
insertion (target 2.7 ns, skew 0.5 ns). The MAC outputs must be valid 12.8 - 8.32 = 4.48 ns after the clock
at the pin, and 1.5 ns of insertion leaves about 3 ns for the flop and the route to the pins. rev_clk has a
small tree at the east edge.

Power grid
----------

The grid uses Metal1 rails under the standard cell rows, Metal5 straps that also cross the Metal4 supply
pins of each SRAM, and TopMetal1 straps, which are the supply pins of the block. Static IR drop must stay
within 2% of the 1.2 V supply (24 mV) on VDD and on VSS, counted at the chip from its supply to each cell.
The block has no hardened partitions, and its share is not divided further inside it. The drop of the
chip grid to the TopMetal1 pins of the block adds to the drop inside the block, and the Castle-ELP
integration notes (Power) say how the two share the limit.

Scan
----

Full scan uses 8 chains (6 on link_clk, 1 on mac_clk and 1 on rev_clk), so that no chain crosses a clock
domain. Chains are stitched by placement, and no chain ends on the first stage of a synchronizer. A lockup
latch (sg13g2_dllrq_1) is added where a chain crosses regions of different clock arrival. The clock gates are open
in shift mode through their test enable.

Verification and sign-off
-------------------------

The interface specification and a Python reference model come before the RTL. The replay and reorder rules
are model-checked with two small Murphi models (one of the messages, one of the slot pipeline) before their
RTL is written, and make model runs them outside CI. Their findings are rules of the interface
specification (Replay, Reverse channel and Downstream frames), and the Castle-ELP design review lists the
testbench run that replays each counterexample.

The self-checking SystemVerilog testbench is written from the specification, independently of the RTL.
It has at most 12 runs under 40 s in all, and its sustained workload (+test=workload) offers
back-to-back Ethernet at one word per mac_clk cycle, 113-byte frames included, with video always valid and
NACKs injected. It prints these figures:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Meaning
     - Bound
   * - FIGURE link_cycles_per_container
     - link cycles per container with data in the measured window
     - at most 16
   * - FIGURE ingress_cycles_per_word
     - mac_clk cycles with mac_rx_tvalid high per word accepted
     - at most 1.0
   * - FIGURE nack_replay_ns
     - worst NACK-to-replay time, as defined in Castle-ELP interface specification, Throughput and latency
     - at most 331.4 ns

Sign-off is the installed signoff command with signoff/castle_elp.toml, which includes the locked
signoff/castle_elp.limits.toml. Our scripts cover what the command does not measure:

* the clock report, with tap latency, skew and gated-flop share by region for link_clk and mac_clk,
* a scan shift simulation through all eight chains,
* a short four-state simulation (Icarus) in which no control output is unknown after reset,
* the floorplan check (utilization, macro positions and orientation, keep-outs, pin sides, routing layers
  and chain count), run in CI after global placement,
* the TopMetal2 check on the final layout.

CI runs signoff run --only lock,design,bench, the flow through global placement and signoff run --early on
the placed design. make signoff rebuilds the block from a clean checkout to GDS and runs the command and
these scripts.

Changes from the original plan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Change
     - Reason
   * - five Gray-pointer FIFOs instead of four
     - The egress FIFO from the link side to mac_tx is separate from the reverse data FIFO, so that a
       downstream frame can leave the reorder window at link rate while mac_tx drains it at the rate of the MAC.
   * - CRC computed in the scheduler, not in the builder
     - A replay carries the current rev_ack, rev_nack and rev_nack_seq, which change the header. The CRC
       must therefore be computed after those fields are inserted. Word 15 is then not stored.
   * - video buffered by whole containers
     - A gap in vid_tvalid during a video slot would otherwise leave a container short. A video slot starts
       only with 14 words held, and the buffer holds two containers.
   * - replay timer
     - With NACKs alone one lost NACK or ACK stops Ethernet for good. The always-on timer replays the oldest
       unacknowledged container after 1024 cycles without progress, and r(n) counts one such replay.
   * - ingress path cleared by either reset
     - A reset of the MAC or the link domain alone left pages allocated on one side and free on the other.
       The ingress path, the egress path and the reverse input path are each cleared on both sides while
       either of their resets is asserted.
   * - speculative ingress prefetch
     - A new container's first words must be in the replay SRAM write register one cycle after the decision,
       which is sooner than an ingress read issued at the decision can deliver.
   * - admission lead of 32 cycles and window test with 48 more
     - The plan's lead of 6 cycles left out the wait for the next decision, and a frame that passed the
       window test could stay ineligible forever.
   * - downstream ACK at the first container not held
     - With rev_ack at the release point, a frame whose last container is lost with nothing behind it was
       not named, and the far end resent only containers already held. rev_ack and rev_nack_seq now name
       the first slot not held, and the release is tried again after each frame.
   * - queued replays always sent
     - Cancelling a replay acknowledged after it was queued let a new container overwrite its rows while a
       second entry for the same number was still queued.
   * - ACK reserved bits checked, resets released between messages
     - The ACK has no check word. rev_rx therefore takes an ACK only with bits 11:8 at 0, and the far end must
       release rev_rst_n only between messages and restart its numbers during link_rst_n.
   * - one commit point per slot
     - The builder commits at one fixed cycle of each slot (the end of slot cycle 6). The slot-pipeline
       model checks a commit one cycle later against the same gate deadline (Castle-ELP protocol models,
       Decisions). The 48 cycles added by the window test cover the 16-cycle period.
   * - commit needs head_valid as well as eligible
     - eligible is registered one cycle behind the class queues, and a path clear by mac_rst_n alone empties
       the queues at once. A commit on eligible alone took a cleared head and sent a frame of 16 bogus
       containers.
   * - 4 traffic classes
     - The first synthesis gave 37,758 cells with 8 classes, and 4 classes come nearest the 32,000 cells of
       the requirements (see Sizing).
   * - sched region always enabled
     - The PHY port needs a container every 16 cycles, also with the link down, and the sched enable is
       therefore tied to 1. Only ingress, build and reverse stop in video-only operation.
   * - one more cycle in the NACK budget
     - A NACK that reaches the queue head at a decision edge waits for the next decision, 16 cycles. The
       budget in the interface specification (Throughput and latency) counts that wait and stays inside
       the specification's bound.
