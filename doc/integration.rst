Castle-ELP integration notes
============================

Castle-ELP is delivered as one flat hard block, castle_elp, with its nine SRAMs inside. The outline is a
1.6:1 rectangle with the long side east-west. Signal pins sit on all four edges, grouped by interface, and
the supply pins are TopMetal1 straps. Each clock, reset and test control enters at a separate pin, and
no block signal needs a register at the top level. What is seen at the pins is specified in the Castle-ELP
interface specification, and how the block is built in the Castle-ELP implementation plan.

Each figure below comes from the release run of release 1.0, which is ``make signoff`` on a clean
checkout of commit dd954f6, routed variant base_eco2 of that build (Castle-ELP run records, Release 1.0).
The tables name that run "release 1.0". Release 1.0.1 (commit 0207b0d) has the same layout, and its
release run repeated these figures and gave SIGNOFF PASS (Castle-ELP run records, Release 1.0.1). The
figures that it changed or added, the idle-region stop times and the power of the video run, name it.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - Value
     - Run
   * - Die (DIE_AREA)
     - 0 0 2271.255 1427.035, that is 2,271.255 by 1,427.035 um
     - pinned in the flow
   * - Die area
     - 3,241,160 um2 (locked limit 3,280,000 um2)
     - release 1.0
   * - Core (CORE_AREA)
     - 10.08 11.34 2260.8 1413.72, that is 2,250.7 by 1,402.4 um
     - pinned in the flow
   * - Utilization of the core
     - 62.5%, cells and SRAMs
     - release 1.0

Coordinates in these notes are in um from the die's south-west corner, as in the abstract LEF. The block
uses Metal1 to Metal5 for its cells and signals and TopMetal1 for its grid. The abstract obstructs Metal1
to TopMetal1 over the whole die, and TopMetal2 is therefore the only layer that the chip can route over
the block.

Pins
----

The table is read from the abstract LEF of release 1.0. Pins on the east and west edges are Metal3
shapes of 0.72 by 0.20 um, and pins on the north and south edges are Metal2 shapes of 0.20 by 0.72 um.
The position is y along the east and west edges and x along the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 8 44 7 9 16 16

   * - Edge
     - Ports
     - Bits
     - Layer
     - Position (um)
     - Clock
   * - west
     - mac_rx_tdata[31:0], mac_rx_tkeep[3:0], mac_rx_tlast, mac_rx_tuser, mac_rx_tvalid, mac_rx_tready
     - 40
     - Metal3
     - y 826 to 866
     - mac_clk
   * - west
     - mac_tx_tdata[31:0], mac_tx_tkeep[3:0], mac_tx_tlast, mac_tx_tvalid, mac_tx_tready
     - 39
     - Metal3
     - y 942 to 1,200
     - mac_clk
   * - west
     - mac_rst_n
     - 1
     - Metal3
     - y 995
     - 
   * - west
     - mac_clk
     - 1
     - Metal3
     - y 1,041
     - 
   * - east
     - phy_tx_data[63:0]
     - 64
     - Metal3
     - y 554 to 628
     - link_clk
   * - east
     - link_clk
     - 1
     - Metal3
     - y 715 (middle)
     - 
   * - east
     - phy_tx_start, phy_link_up
     - 2
     - Metal3
     - y 751 to 760
     - link_clk
   * - east
     - link_rst_n
     - 1
     - Metal3
     - y 873
     - 
   * - east
     - rev_rst_n, rev_clk
     - 2
     - Metal3
     - y 1,042 to 1,045
     - 
   * - east
     - rc_data[15:0], rc_valid
     - 17
     - Metal3
     - y 1,238 to 1,271
     - rev_clk
   * - north
     - vid_tdata[63:0], vid_tvalid, vid_tready
     - 66
     - Metal2
     - x 1,635 to 2,246
     - link_clk
   * - south
     - test_mode, scan_clk, scan_en, scan_in[7:0], scan_out[7:0]
     - 19
     - Metal2
     - x 1,634 to 2,091
     - scan_clk, chain's clock in func mode

That makes 253 signal pins. The placement follows the data flow (flow/pins.tcl):

* west, the MAC pins above the ingress SRAM column, clear of the stretch where the SRAMs touch the edge,
* east, link_clk at the middle, the PHY pins and link_rst_n within 160 um of it, and the reverse channel
  pins north of them,
* north, the video pins over the east band, beyond the SRAM columns,
* south, the test pins east of the SRAM columns.

Supply pins
~~~~~~~~~~~

The block has one supply, VDD, and one ground, VSS. The SRAM array supply (VDDARRAY!) is joined to VDD
inside the block. The supply pins are the TopMetal1 straps of the block's grid, which run north-south over
the core from y 11 to y 1,414. Metal1 rails and the Metal5 straps over the SRAMs feed up to them.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Pin
     - Straps
     - Width
     - Pitch
     - Position
   * - VDD
     - 44
     - 2.2 um
     - 50.4 um
     - x 46.8 to 2,214.0 (left edges)
   * - VSS
     - 46
     - 2.2 um
     - 50.4 um
     - x 21.6 to 2,239.2 (left edges), the strap at x 796.1 in three pieces

VDD and VSS straps alternate, 25.2 um apart. The chip grid connects down onto them through TopVia2.

What the top level provides
---------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 14

   * - Clock
     - Frequency
     - Source
     - Edge
   * - link_clk
     - 140 MHz
     - serializer PHY PLL divider
     - east, middle
   * - mac_clk
     - 78.125 MHz
     - Ethernet MAC
     - west
   * - rev_clk
     - 12.5 MHz
     - reverse channel receiver, recovered
     - east
   * - scan_clk
     - 25 MHz
     - test controller, shift mode only
     - south

* The three functional clocks are asynchronous to each other. All crossings are handled inside the block,
  and the chip needs no relation between them.
* link_clk comes from a divider, and the PHY port is timed against link_clk itself. The PHY's interface
  registers must therefore be clocked from the same divider output, or from a clock whose phase to it at
  the block boundary is known and timed at the chip level.
* link_clk must run whenever link_rst_n is high, the link being down included, because the PHY port carries
  a container in every slot of 16 cycles.

Clock latency
~~~~~~~~~~~~~

Each clock has a separate tree inside the block. The table gives the latency from the clock pin to the
register clock pins, propagated on the sign-off extraction with no source latency. The clock report
(scripts/clock_report.py, runs/clock_report_release_1_0_slow.txt and _fast.txt) covers all flops of
link_clk and mac_clk. The sign-off clock check gives the mean arrival at the port registers, which is
the point that the port budgets count from. For scan_clk it gives the mean arrival of scan_clk through
each root mux in shift mode.

.. list-table:: Clock latency, release 1.0 (ns)
   :header-rows: 1
   :widths: 14 26 12 12 12 24

   * - Clock
     - Measured over
     - Slow
     - Typical
     - Fast
     - Source
   * - link_clk
     - all flops, earliest to latest
     - 2.113 to 2.676
     - not measured
     - 0.920 to 1.313
     - clock report
   * - link_clk
     - port registers, mean
     - 2.158
     - 1.396
     - 0.950
     - signoff clocks
   * - mac_clk
     - all flops, earliest to latest
     - 1.029 to 1.300
     - not measured
     - 0.443 to 0.624
     - clock report
   * - mac_clk
     - port registers, mean
     - 1.091
     - 0.715
     - 0.493
     - signoff clocks
   * - rev_clk
     - all flops, earliest to latest
     - no figure
     - no figure
     - no figure
     - not in the clock report
   * - rev_clk
     - port registers, mean
     - 2.016
     - 1.234
     - 0.794
     - signoff clocks
   * - scan_clk
     - all flops, earliest to latest
     - no figure
     - no figure
     - no figure
     - not in the clock report
   * - scan_clk
     - link_clk root, port registers, mean
     - 3.249
     - 2.038
     - 1.339
     - signoff clocks, shift
   * - scan_clk
     - mac_clk root, port registers, mean
     - 2.790
     - 1.779
     - 1.190
     - signoff clocks, shift
   * - scan_clk
     - rev_clk root, port registers, mean
     - 3.112
     - 1.884
     - 1.190
     - signoff clocks, shift

The clock report measures link_clk and mac_clk only. No earliest-to-latest figure exists for rev_clk
or scan_clk. The SRAM clock pins run up to 0.33 ns ahead of their region's flops by plan, and the report
lists them apart.

For balancing, the chip clock at the chip interface registers should arrive with the mean port-register
arrival of the same clock, because the PHY, video, reverse channel and scan budgets count from it. The MAC
budgets count from mac_clk at the block pin, and the MAC side needs no balancing against the block tree.

Port budgets
~~~~~~~~~~~~

The chip side of each interface gets the share below, as set in constraints/castle_elp_func.sdc and
derived in the Castle-ELP constraints notes. The minimum delays are 0, which keeps the hold check on each
clocked pin. The block is timed with sg13g2_buf_4 driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 22 22

   * - Interface
     - Clock
     - Budget counted from
     - Chip side
     - Block side
   * - MAC receive and transmit
     - mac_clk
     - mac_clk at the block pin
     - 8.32 ns in and out
     - 4.48 ns, mac_clk insertion included
   * - PHY
     - link_clk
     - mean link_clk arrival at the port registers
     - 2.9 ns in, 3.2 ns out
     - 4.24 ns in, 3.94 ns out
   * - Video
     - link_clk
     - mean link_clk arrival at the port registers
     - 2.5 ns in and out
     - 4.64 ns in and out
   * - Reverse channel
     - rev_clk
     - mean rev_clk arrival at the port registers
     - 36 ns in
     - 44 ns
   * - Scan chains 0 to 5, func mode
     - link_clk
     - mean link_clk arrival
     - 1.786 ns in and out
     - 5.356 ns
   * - Scan chain 6, func mode
     - mac_clk
     - mean mac_clk arrival
     - 3.2 ns in and out
     - 9.6 ns
   * - Scan chain 7, func mode
     - rev_clk
     - mean rev_clk arrival
     - 20 ns in and out
     - 60 ns
   * - All timed ports, shift mode
     - scan_clk
     - mean arrival of the root that the port's logic sits on
     - 10 ns in and out
     - 30 ns
   * - link_rst_n, mac_rst_n, rev_rst_n
     - none
     - the reset pin
     - asynchronous
     - 7.142 ns to each synchronizer, no hold check

The block meets these budgets at all corners in both modes.

.. list-table:: Block timing, signoff slack, release 1.0
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Worst slack
     - Source
   * - Setup, func, slow corner
     - +0.416 ns
     - signoff slack
   * - Setup, func, fast corner
     - +2.582 ns
     - signoff slack
   * - Recovery, slow corner
     - +0.653 ns
     - signoff slack
   * - Removal, fast corner
     - +0.231 ns
     - signoff slack
   * - Output setup, func, slow corner
     - +2.137 ns
     - signoff slack
   * - Hold, func and shift, all corners
     - +0.050 ns (fast)
     - signoff slack
   * - Output hold, fast corner
     - +0.090 ns
     - signoff slack

* The MAC budgets count from the mac_clk edge at the block pin. The MAC sits in the far corner beside the
  Ethernet pins and the top level has no room for retiming flops. The chip route from the MAC to the
  west edge must therefore fit its share.
* The link_clk and rev_clk budgets count from the clock inside the block. When the chip times these paths
  from the chip clock, it adds the mean port-register arrival of the block from the latency table.
* The NACK-to-replay latency runs from the reverse channel pins to the PHY pins. Its budget is given in the
  Castle-ELP interface specification, Throughput and latency.

Resets
~~~~~~

* link_rst_n, mac_rst_n and rev_rst_n are active low. Each is sampled by a two-stage synchronizer in
  each domain that it clears, so every clear asserts and releases at an edge of its own clock. The chip
  drives the pins directly, with no further synchronizer, and must keep them free of glitches.
* Each reset must be held low for at least 320 ns (four rev_clk cycles), as the Castle-ELP interface
  specification (Resets) requires. That covers the slowest clock and the two pointer synchronizer stages
  of each FIFO that a reset clears. Every clock must run during the reset, rev_clk included, since a path
  is cleared on each side at edges of that side's clock. The specification (Resets, When each clear takes
  effect) gives the edge at which each clear asserts and releases. Until each clock has run two or three
  edges with its reset low, the outputs of its domain are unknown.
* The resets may be asserted and released in any order and may overlap. A path between two domains is
  cleared on both sides while either of its resets is low, which allows any domain to be reset alone.
* Inside the block the reset pins meet only the synchronizers, bounded to one link_clk period from the pin,
  and the test_mode bypass of each clear. The chip reset nets end at the pins.
* A link reset can withdraw a word that mac_tx offers while the MAC holds mac_tx_tready at 0, because
  mac_tx_tvalid is 0 while the egress path is cleared. The MAC must accept that a cleared egress path drops
  tvalid without a handshake. A withdrawn word was not taken, so it needs no null word.

A reset of one domain alone does the following. The Castle-ELP interface specification (Resets) gives the
full rules, including the first access after each reset.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Reset alone
     - Cleared and lost
     - Kept, and the ports meanwhile
   * - link_rst_n
     - all link-side state (replay and reorder windows, sequence numbers, scheduler, video buffer,
       configuration registers, time counter and gate list, counters) and the ingress, egress and reverse
       input paths. Frames queued in the ingress buffer and a reverse message in progress are lost.
     - nothing on the link side. phy_tx_start, phy_tx_data and vid_tready are 0, mac_rx_tready and
       mac_tx_tvalid are 0 and rc words are ignored. A frame cut on mac_tx is closed by one null word after
       the clear, and the first phy_tx_start comes within 32 link_clk cycles of the release.
   * - mac_rst_n
     - the ingress and egress paths. Frames being received or queued are lost and their pages return to
       the pool, and mac_tx stops a frame it was sending without a null word.
     - replay and reorder windows, configuration and counters. A frame already committed by the builder
       is sent whole. The PHY and video ports keep running.
   * - rev_rst_n
     - the reverse input path (rev_rx, the NACK/ACK FIFO and the reverse data FIFO). A message in progress,
       queued ACKs and NACKs and a downstream container are lost.
     - the reorder window, configuration and all link-side state. Lost ACKs and NACKs are recovered by the
       replay timer, and a lost downstream container by our NACK.

link_rst_n and rev_rst_n may be released only between reverse channel messages, and the far end must
restart its sequence numbers while link_rst_n is asserted. A link reset therefore has to be coordinated
with the far end of the serializer link.

Test and scan
~~~~~~~~~~~~~

Full scan has eight chains, each from scan_in[c] to scan_out[c], and no chain crosses a clock domain. The
chains are stitched by placement (Castle-ELP constraints notes, Scan insertion). A lockup latch
(sg13g2_dllrq_1) sits where a chain passes between regions of different clock arrival. It is open while
the clock of the sending region is low. It holds each bit for half a cycle and adds no shift cycle.

.. list-table:: Scan chains, release 1.0
   :header-rows: 1
   :widths: 10 16 16 16 42

   * - Chain
     - Clock in func
     - Flops
     - Lockup latches
     - Regions in shift order
   * - 0
     - link_clk
     - 1,365
     - 0
     - sched
   * - 1
     - link_clk
     - 1,365
     - 1
     - sched, ingress
   * - 2
     - link_clk
     - 1,365
     - 0
     - ingress
   * - 3
     - link_clk
     - 1,365
     - 3
     - ingress, always-on, build, reverse
   * - 4
     - link_clk
     - 1,365
     - 0
     - reverse
   * - 5
     - link_clk
     - 1,365
     - 0
     - reverse
   * - 6
     - mac_clk
     - 900
     - 0
     - mac_clk
   * - 7
     - rev_clk
     - 503
     - 0
     - rev_clk

The shift simulation through all eight chains (scripts/scan_shift.py) passed on the final netlist of
release 1.0. The tester drives the test pins as follows.

* In func mode test_mode and scan_en are 0 and static. The scan_in and scan_out pins are timed against
  the clock of their chain in this mode as well. A chip that drives or reads them from its logic must
  meet the func-mode scan budgets above.
* test_mode is raised only while the block is in reset or its clocks are stopped. The root clock muxes are
  plain mux2 cells, and switching them under running clocks can give a short clock pulse.
* For the shift, test_mode and scan_en are 1 and the three reset pins are held high. The root muxes then
  pass scan_clk to all three domains, the regional clock gates are open through their test enables, and the
  reset synchronizers pass the raw pins. scan_clk runs at 25 MHz, and the longest chain takes 1,365 shift
  cycles.
* Capture is not a timed mode of the block, and we give no capture timing.
* test_mode returns to 0 again only in reset or with the clocks stopped, and all three domains must then
  be reset, because the shifted state is not a functional one.

Far end
-------

The replay and reorder protocol holds only if the far end of the serializer link keeps the rules in the
Castle-ELP interface specification, Far end. They bind the far-end device rather than this chip's top
level, and they belong in the link's system specification. The two that touch this chip are the reset
rules above.

Power
-----

Idle regions
~~~~~~~~~~~~

The link_clk logic is split into an always-on group and four regions, each behind a clock gate. In
video-only operation the ingress, build and reverse regions stop, and only the sched region and the
always-on group are clocked, as the camera's thermal budget requires. Each region stops within the bound
below after the last activity at the ports and wakes before its next work, as the Castle-ELP interface
specification (Idle regions) defines. Video transfers are not activity. The bounds were measured on the
RTL by scripts/idle_regions.py.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Region
     - Flops (clock report, release 1.0)
     - Clock in video-only operation
     - Stops within (link_clk cycles)
     - Measured (RTL, release 1.0.1)
   * - always-on
     - 463
     - runs
     - 
     - 
   * - sched
     - 2,291
     - runs
     - 
     - 
   * - ingress
     - 1,939
     - stopped
     - 40
     - 36
   * - build
     - 751
     - stopped
     - 20
     - 16
   * - reverse
     - 2,746
     - stopped
     - 26
     - 17

While a region is stopped, all enable pins of its SRAMs are 0. mac_clk and rev_clk have no regional
gates, and they run as the chip supplies them.

.. list-table:: Power at the typical corner (1.20 V, 25 C), release 1.2 (release 1.1 in brackets)
   :header-rows: 1
   :widths: 34 14 14 38

   * - Figure
     - Workload
     - Video run
     - Source
   * - Total
     - 56.2 mW (52.7)
     - 26.8 mW (26.4)
     - signoff power (workload), scripts/video_power.py (video run)
   * - Clock network
     - 22.1 mW (18.0)
     - 10.6 mW (10.4)
     - scripts/video_power.py
   * - Clock trees of the ingress, build and reverse regions
     - 15.06 mW (10.39)
     - 3.63 mW (2.92)
     - scripts/video_power.py
   * - Clock tree of the sched region
     - 4.31 mW (4.88)
     - 4.25 mW (4.79)
     - scripts/video_power.py
   * - Registers
     - 27.0 mW (26.0)
     - 13.3 mW (13.2)
     - scripts/video_power.py

The workload (+test=workload +seed=1) offers back-to-back Ethernet with video always valid and NACKs
injected, and all regions run through it. The video run (+test=video +seed=2) carries video throughout,
with Ethernet frames, NACKs and downstream frames at intervals. Those wake the stopped regions, which are
clocked in 13 to 14% of its cycles (ingress 13.7%, build 12.7%, reverse 13.1%). The figure of that run is
therefore an upper bound for video alone, which no bench run gives.

scripts/video_power.py simulates the routed netlist with the testbench in Verilator and reads the
activity of each pin into OpenROAD with the typical Liberty and the sign-off parasitics. On the workload
of release 1.0.1 it gives 72.416 mW, 0.03% under signoff power. Against the workload, the three region
trees take 9.85 mW less in the video run (13.6% of the workload's total), and their registers and SRAMs
14.67 mW less. The figures of release 1.0.1 come from the step video_power of its release run (Castle-ELP
run records, Power in video-only operation), and those of release 1.1 from the same step of its release
run (run records, Release 1.1, commit bd03e15). On release 1.1 the script gives 52.69 mW for the
workload, 0.05% under signoff power, and the three region trees take 7.47 mW less in the video run than
on the workload (14.2% of the workload's total), their registers and SRAMs 14.27 mW less. The figures of
release 1.2 come from the same step of its release run (run records, Release 1.2, commit 66b1efe). There the script gives 57.28 mW for the workload, 1.84% over
signoff power, and the three region trees take 11.44 mW less in the video run (20.0% of the workload's
total), their registers and SRAMs 15.20 mW less. The clock tree of release 1.2 has 2,176 buffers of
53,643 um2 against 2,082 of 46,605 um2, and its three region trees take 45% more on the workload and 24%
more in the video run. The regions are clocked as often as in release 1.1. The rise comes from the
tree's late-branch step, which made more level buffers of the ingress and build regions buf_8 and buf_16
(run records, Release 1.2, Clock power of the region trees). Glitch power is
not included, since the netlist is simulated without delays, and no other corner was run.

Static IR drop
~~~~~~~~~~~~~~

The limit of the specification is 2% per rail (24 mV of 1.2 V), counted from the chip supply to each cell.
In a chip hierarchy the drops of the levels add. The drop of the chip grid to the TopMetal1 pins of the
block and the drop inside the block share the 2%. Block sign-off measures the block share, static, with
ideal supplies on its TopMetal1 pin shapes at the power of the workload.

.. list-table:: Static IR drop, signoff ir, release 1.0
   :header-rows: 1
   :widths: 16 18 18 48

   * - Rail
     - Worst drop
     - Share of 1.2 V
     - Where
   * - VDD
     - 0.922 mV
     - 0.077%
     - clock_delay_ingress_4_126824 at (1,805, 582)
   * - VSS
     - 1.03 mV
     - 0.086%
     - u_clock_reset/clock_trunk_024568 at (1,587, 836)

The chip grid may therefore drop up to 2% less the worse rail of the block (about 23.0 mV) from the
chip supply to the block pins.

TopMetal2
~~~~~~~~~

TopMetal2 belongs to the chip. The block has no shape on it (scripts/check_topmetal2.py passed on
release 1.0, and the abstract has no TopMetal2 layer). The TM2.bR spacing rule of the kit applies to the
TopMetal2 lines of the chip over the block. It requires 5 um between TopMetal2 lines where one is wider
than 5 um and they run side by side for more than 50 um. The rule holds for the chip power straps and
rings over the block too, and the chip checks it in the chip layout.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

Metal fill and the density rules of the kit belong to the chip. The block GDS holds the filler cells of
its rows and no fill shape on any layer, and the density rules were not run on the block (signoff drc of
release 1.0 notes "density was not checked"). The chip fills the merged layout and checks density there.

What the block leaves to the chip's fill:

* TopMetal2 is free over the whole block.
* The block draws no fill-exclusion shapes, and the kit's SRAM layouts have none either. Fill may
  therefore enter the gaps of Metal1 to TopMetal1 anywhere inside the block unless the chip blocks it.
* We ask the chip to keep fill on Metal1 to Metal4 out of the nine SRAM outlines below. The kit's SRAM
  layouts use those four layers, and the SRAM Liberty was not characterized with fill beside their
  bit lines. Metal5 over the SRAMs carries the block's grid straps (2 um wide, 20 um pitch), and fill
  between them is allowed.
* Block timing was extracted without fill. Fill adds coupling capacitance, so the chip times the block
  again with its fill in the extraction. Release 1.0 leaves setup +0.416 ns at the slow corner and hold
  +0.050 ns at the fast corner.

.. list-table:: SRAM outlines, release 1.0 database (um)
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Instance
     - x min
     - y min
     - x max
     - y max
   * - u_ingress/g_buffer[0..3] (2P 256x32)
     - 70.08
     - 11.34, 260.82, 419.58, 669.06
     - 772.91
     - 148.31, 397.79, 556.55, 806.03
   * - u_transmit/u_replay.g_macro[0..3] (1P 256x64)
     - 829.92
     - 11.34, 241.92, 381.78, 612.36
     - 1,614.40
     - 130.12, 360.70, 500.56, 731.14
   * - u_reverse/u_reverse_path.u_reorder_sram (1P 256x64)
     - 10.08
     - 1,292.76
     - 794.56
     - 1,411.54

Hand-off views
--------------

``make views`` writes the views to build/views from the routed database, and ``make signoff`` runs it on
the layout after the ECO rounds. The views are generated and none is committed. The set below was written
by the release run of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 13 18 33 36

   * - View
     - Files
     - How it is made (flow/views.mk)
     - Compared against, release 1.0
   * - GDS
     - castle_elp.gds
     - views-gds, a copy of the flow's final GDS with the SRAM macros merged
     - signoff drc (main rules of the kit's deck) and lvs clean, TopMetal2 check passed
   * - Abstract
     - castle_elp.lef
     - views-netlist, write_abstract_lef with occupied layers bloated (flow/write_views.tcl). Outline,
       253 signal pins, VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1, no TopMetal2
     - scripts/check_views.py, abstract check, no miss
   * - Timing models
     - castle_elp_slow.lib, castle_elp_typ.lib, castle_elp_fast.lib
     - views-liberty-slow, -typ and -fast, write_timing_model in one session per corner (flow/write_liberty.tcl),
       from the func SDC without driving cell, output load and derates, propagated clocks and no source
       latency
     - the port slacks of the block on its extraction (scripts/check_views.py), see below
   * - Netlists
     - castle_elp.v, castle_elp_pg.v
     - views-netlist, gate-level Verilog without and with supply pins, fill, tap and decap cells left out
     - castle_elp.v against the abstract's pins (scripts/check_views.py). castle_elp_pg.v is not compared.
   * - Parasitics
     - castle_elp_slow.spef, castle_elp_typ.spef, castle_elp_fast.spef
     - views-spef, one OpenRCX extraction with the platform's rules (flow/extract.tcl), slow and fast with
       capacitance scaled by 1.12 and 0.88
     - equal to the sign-off extraction of each corner except for the header's date and hierarchy
       divider (compared with diff)
   * - Constraints
     - castle_elp_func.sdc, castle_elp_shift.sdc
     - views-sdc-func and -shift, the mode SDC read with the tree built and the slow SPEF and written back
       (flow/write_sdc.tcl). Each port delay names the register pin picked by the mean arrival at the slow
       corner.
     - not compared. Sign-off reads constraints/castle_elp_func.sdc and castle_elp_shift.sdc.
   * - Clock report
     - runs/clock_report_release_1_0_slow.txt, _fast.txt
     - scripts/clock_report.py on the sign-off extraction, one corner a run
     - targets of the specification, passed at both corners

Timing models
~~~~~~~~~~~~~

A model's arcs count from the block's clock pins, with the insertion delay inside each arc. The write
leaves out the SDC's driving cell and output load, because write_timing_model counts them into each arc.
It leaves out the derates too, because a model keeps one table per arc and would give the late derate to
its early paths. The model of each corner is written in a separate session, because with several corners
loaded the fast model takes the clock-to-output of the slow corner.

scripts/check_views.py times the block on its extraction and the model in a wrapper, both with the
func SDC less the driving cell and with port delays counted from the clock port. It fails where a port
slack of the model differs from the block's nominal one by more than 0.050 ns. It also times the block
with its derates, to show how far they move a port slack. The reset ports are not compared, because
their set_max_delay -ignore_clock_latency has no equivalent in a model's recovery arc.

.. list-table:: Port slacks of the models against the block, scripts/check_views.py, release 1.0
   :header-rows: 1
   :widths: 10 30 30 30

   * - Corner
     - Largest model minus block, nominal
     - Block's derates, largest move, setup
     - Block's derates, largest move, hold
   * - slow
     - +0.013 ns (scan_out[6] setup)
     - -0.407 ns (rc_data[12])
     - -0.183 ns (scan_out[5])
   * - typical
     - +0.015 ns (scan_out[6] setup)
     - -0.243 ns (rc_data[15])
     - -0.115 ns (scan_out[5])
   * - fast
     - +0.016 ns (scan_out[6] setup)
     - -0.151 ns (rc_data[15])
     - -0.077 ns (scan_out[5])

All three corners passed on 250 ports. The models are nominal, and the chip must derate them with its
OCV. For hold at the block ports the chip should either time flat with the netlist and SPEF, or allow the
derate moves above as margin on the hold slack of each port.

