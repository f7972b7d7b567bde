Castle-ELP integration notes
============================

Castle-ELP is delivered as one flat hard block, castle_elp, with its nine SRAMs inside. The outline is a
1.6:1 rectangle with the long side east-west. Signal pins sit on all four edges, grouped by interface, and
the supply pins are TopMetal1 straps. Every clock, reset and test control enters at its own pin, and no
block signal needs a register at the top level. What is seen at the pins is specified in the Castle-ELP
interface specification, and how the block is built in the Castle-ELP implementation plan. These notes
collect what the chip team needs to place and connect it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 52 14 10

   * - Edge
     - Ports
     - Clock
     - Bits
   * - west
     - mac_clk, mac_rst_n, mac_rx_tdata, mac_rx_tkeep, mac_rx_tlast, mac_rx_tuser, mac_rx_tvalid,
       mac_rx_tready, mac_tx_tdata, mac_tx_tkeep, mac_tx_tlast, mac_tx_tvalid, mac_tx_tready
     - mac_clk
     - 81
   * - east
     - link_clk, link_rst_n, phy_tx_data, phy_tx_start, phy_link_up
     - link_clk
     - 68
   * - east
     - rev_clk, rev_rst_n, rc_data, rc_valid
     - rev_clk
     - 19
   * - north
     - vid_tdata, vid_tvalid, vid_tready
     - link_clk
     - 66
   * - south
     - scan_clk, test_mode, scan_en, scan_in, scan_out
     - scan_clk
     - 19

That makes 253 signal pins. Along the edges they are placed as follows:

* west, the MAC pins above the ingress SRAM column, clear of the stretch where the SRAMs touch the edge,
* east, link_clk at the middle, the PHY pins and link_rst_n within 160 um of it, and the reverse channel
  pins north of them,
* north, the video pins over the east band, beyond the SRAM columns,
* south, the test pins east of the SRAM columns.

Pins on the east and west edges are on Metal3 and those on the north and south edges on Metal2. The block
uses Metal1 to Metal5 for its cells and signals and TopMetal1 for its grid, so TopMetal2 is the only layer
that the chip can use over it.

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

* The three functional clocks are asynchronous to each other. Every crossing is handled inside the block,
  so the chip needs no relation between them.
* link_clk comes from a divider, and the PHY port is timed against link_clk itself. The PHY's interface
  registers must therefore be clocked from the same divider output, or from a clock whose phase to it at
  the block boundary is known and timed at the chip level.
* link_clk must run whenever link_rst_n is high, the link being down included, because the PHY port carries
  a container in every slot of 16 cycles.
* Each clock has its own tree inside the block. The specification's targets are at most 2.7 ns insertion
  for link_clk and for mac_clk. On the final layout (run base_eco2, Castle-ELP run records, routed
  candidates) the clock report measured at the slow corner link_clk flops from 2.113 to 2.658 ns and mac_clk
  flops from 1.029 to 1.300 ns after the pin, and at the fast corner 1.300 and 0.624 ns at most.

Resets
~~~~~~

* link_rst_n, mac_rst_n and rev_rst_n are active low and asynchronous at assertion. Each is released
  through a two-stage synchronizer in every domain that it clears, so the chip drives the pins directly,
  without synchronizers of its own, and must keep them free of glitches.
* Each reset must be held low for at least the minimum length in the Castle-ELP interface specification,
  Resets (four rev_clk cycles). A domain leaves reset two or three cycles of its own clock after the pin
  rises, so its clock must run for the release to complete.
* The resets may be asserted and released in any order and may overlap. A reset of one domain clears the
  crossings it shares with the others on both sides, so the MAC can be reset alone.
* link_rst_n and rev_rst_n may be released only between reverse channel messages, and the far end must
  restart its sequence numbers while link_rst_n is asserted. A link reset therefore has to be coordinated
  with the far end of the serializer link.
* What each port does during a reset and in the first cycles after it is given in the Castle-ELP interface
  specification, Resets. Inside the block the reset pins meet only the synchronizers, bounded to one
  link_clk period from the pin, so the chip's reset nets end at the pins.

Test controls
~~~~~~~~~~~~~

* In func mode test_mode and scan_en are 0 and static.
* In shift mode test_mode and scan_en are 1 and scan_clk runs at 25 MHz. The root clock muxes then pass
  scan_clk to all three domains and every regional clock gate is open. The reset synchronizers pass the
  raw pins in test mode, so the three reset pins must be held high through the shift.
* There are eight chains from scan_in[c] to scan_out[c]. Chains 0 to 5 run through the link_clk logic,
  chain 6 through the mac_clk logic and chain 7 through the rev_clk logic.
* test_mode must change only while the block is in reset or its clocks are stopped. The root muxes are
  plain mux2 cells, and switching them under running clocks can give a short clock pulse.
* Capture is not a timed mode of the block.

Far end
-------

The replay and reorder protocol holds only if the far end of the serializer link keeps the rules in the
Castle-ELP interface specification, Far end. They bind the far-end device rather than this chip's top
level, and they belong in the link's system specification. The two that touch this chip are the reset
rules above.

Power
-----

* The block has one supply, VDD, and one ground, VSS. The SRAM array supply (VDDARRAY!) is joined to VDD
  inside the block.
* The supply pins are the TopMetal1 straps of the block's grid, 2.2 um wide at a pitch of 50.4 um across
  the whole block. Metal1 rails and the Metal5 straps over the SRAMs feed up to them.
* TopMetal2 is left to the chip. The chip grid connects down to the TopMetal1 straps, and its TopMetal2
  lines over the block must keep the kit's TM2.bR spacing (5 um between lines wider than 5 um that run
  side by side for more than 50 um). The project's TopMetal2 check runs on the block's final layout
  (planned).
* The specification's static IR-drop limit of 2% per rail counts from the chip's supply to every cell,
  and the drops of the chip grid and of the block add. Block sign-off measures the block's own drop, fed
  at its TopMetal1 pins at the workload's power, against the same 2%. The chip's share is what the block's
  measured drop leaves of the 2%. That figure comes from the sign-off IR run on the routed block, which has
  not been run yet.

Hand-off views
--------------

The views are produced by ``make views`` from the routed database. That target is not built yet at this
stage, and none of the views is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - View
     - Content
     - Status
   * - GDS
     - layout of the block, with the SRAM macros merged
     - planned
   * - LEF
     - abstract with the outline, signal pins, TopMetal1 supply pins and obstructions
     - planned
   * - Liberty
     - timing model of the block, one per corner (slow 1.08 V 125 C and fast)
     - planned
   * - Netlist
     - gate-level Verilog of the routed block, scan inserted
     - planned
   * - SPEF
     - parasitics extracted from the routed block
     - planned
   * - SDC
     - constraints of the func and shift modes
     - written (constraints/castle_elp_func.sdc and constraints/castle_elp_shift.sdc), copy by
       ``make views`` planned
   * - Clock report
     - tap latency, skew and gated-flop share of every region
     - script written, figures planned

The block is not signed off, and no timing, power or IR figure of the routed block exists yet.

Timing budgets at the pins
--------------------------

The chip side of each interface gets the share below. Every minimum delay is 0, so every clocked pin keeps
its hold check. The block is timed with sg13g2_buf_4 driving each input and 20 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 18 12 26 22 22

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
   * - Scan
     - clock of the chain
     - mean arrival of that clock
     - 25% of its period
     - 75% of its period

* The MAC budgets count from the mac_clk edge at the block pin. The MAC sits in the far corner beside the
  Ethernet pins and the top level has no room for retiming flops, so the chip route from the MAC to the
  west edge must fit its share.
* The link_clk and rev_clk budgets count from the clock inside the block. When the chip times these paths
  from its own clock, it must add the block's insertion delay, which scripts/clock_report.py gives per
  corner (2.113 to 2.658 ns for link_clk flops at the slow corner on run base_eco2).
* The NACK-to-replay latency runs from the reverse channel pins to the PHY pins. Its budget is given in the
  Castle-ELP interface specification, Throughput and latency.
