Constraints and scan
====================

Castle-ELP has three functional clocks, which are asynchronous to each other, and a scan clock
that replaces all three at their root muxes during scan shift. We time two modes. The functional
mode (``constraints/castle_elp_func.sdc``) runs link_clk, mac_clk and rev_clk with test_mode and
scan_en low. The shift mode (``constraints/castle_elp_shift.sdc``) runs scan_clk at the three
roots with test_mode and scan_en high. Capture is not a timed mode.

Each SDC file stands alone and names only ports, clocks and leaf pins, because the flow copies
the file into its results and sign-off reads the layout flat.

Clocks
------

Setup uncertainty is 3% of each period, rounded up to the picosecond, and hold uncertainty is
0.05 ns for all clocks.

========== ========== ============ ========== =========== ======
Clock      Period     Setup unc.   Hold unc.  Root mux    Mode
========== ========== ============ ========== =========== ======
link_clk   7.142 ns   0.215 ns     0.05 ns    u_link_root func
mac_clk    12.8 ns    0.384 ns     0.05 ns    u_mac_root  func
rev_clk    80.0 ns    2.4 ns       0.05 ns    u_rev_root  func
scan_clk   40.0 ns    1.2 ns       0.05 ns    all three   shift
========== ========== ============ ========== =========== ======

The regional clock gates are not separate clocks. The timer carries link_clk through each
sg13g2_slgcp_1, and checks its enable against the gate's clock pin with no exception.

Once the clock tree exists (``::clock_tree_built`` set to 1), the files set all clocks
propagated and give each port budget a reference pin at the mean clock arrival. The flow must
therefore read the functional SDC again after clock tree synthesis and before timing repair.

Functional mode
---------------

test_mode is held at 0 by case analysis. Each root mux then passes its functional clock and each
reset synchronizer drives its synchronized output. scan_en is held at 0, which makes the scan flops
load their D inputs and the clock gates follow their functional enables. Note that the scan data
inputs (SCD) keep their setup and hold checks in this mode, because the scan flops of the kit have
no condition on them. The flow therefore repairs hold on the shift paths as part of functional
timing.

Inputs are driven by sg13g2_buf_4 and outputs drive 20 fF. Derates are 5% early and late on cell
and net delays. Both SRAM macros have slow, typical and fast views, and no instance needs the 10%
derate of a typical-only view.

Port budgets
~~~~~~~~~~~~

The minimum delay of each port is 0 ns, which keeps the hold check on each clocked port.

================ =========== ============ ========== ========== ===============
Interface        Clock       Reference    Input max  Output max Inside the block
================ =========== ============ ========== ========== ===============
MAC              mac_clk     block pin    8.32 ns    8.32 ns    4.48 ns
PHY (phy_*)      link_clk    mean arrival 2.9 ns     3.2 ns     4.24 / 3.94 ns
Video (vid_*)    link_clk    mean arrival 2.5 ns     2.5 ns     4.64 ns
Reverse (rc_*)   rev_clk     mean arrival 36.0 ns               44.0 ns
Scan chains 0-5  link_clk    mean arrival 1.786 ns   1.786 ns   5.356 ns
Scan chain 6     mac_clk     mean arrival 3.2 ns     3.2 ns     9.6 ns
Scan chain 7     rev_clk     mean arrival 20.0 ns    20.0 ns    60.0 ns
================ =========== ============ ========== ========== ===============

The MAC ports are mac_rx_* and mac_tx_*. The MAC sets up its inputs 4.5 ns before mac_clk at
the block pin and needs our outputs valid 4.5 ns after it. Its outside delay is therefore
12.8 - 4.5 = 8.3 ns, which the specification rounds to 65% of the period (8.32 ns). The remaining 4.48 ns include the mac_clk insertion delay,
because these delays take no reference pin.

The PHY output budget leaves 7.142 - 3.2 = 3.94 ns from the link_clk mean arrival to the pin.
That figure is the last step of the NACK replay latency budget.

The scan ports take 25% of the period of the clock that their chain shifts on. In functional
mode the chains are ordinary paths between functional flops, and scan_in and scan_out are
therefore timed against that clock.

Resets
~~~~~~

link_rst_n, mac_rst_n and rev_rst_n are sampled by a two-stage reset synchronizer in each domain
that they clear, and every clear is driven by a flop of the clock of the logic it clears. In
functional mode the raw pins reach only the first stages of those synchronizers. Each pin has
``set_max_delay 7.142 -ignore_clock_latency`` and no hold check. The bound is one period of the
fastest clock that any of the three pins clears (link_clk). It keeps the edge at which each
synchronizer samples a pin within one link cycle of the others. The clears themselves are timed as
recovery and removal paths from their flops.

Clock crossings
~~~~~~~~~~~~~~~

Each crossing between the functional clocks goes through a Gray-pointer FIFO or is read only
behind one. There are no clock groups and no false paths for setup between clocks. Each ordered
pair of clocks that has paths gets a ``set_max_delay -ignore_clock_latency`` and a
``set_false_path -hold``.

================================= ============ =========
Crossing                          Direction    Bound
================================= ============ =========
Descriptor FIFO                   mac to link  7.142 ns
Free-page FIFO                    link to mac  7.142 ns
Page links (link_store in mac_rx) mac to link  7.142 ns
Egress FIFO                       link to mac  7.142 ns
Reverse data FIFO                 rev to link  7.142 ns
NACK/ACK FIFO                     rev to link  7.142 ns
Pointer returns of these FIFOs    both ways    7.142 ns
================================= ============ =========

A Gray pointer needs its bits to arrive within one source period of each other, so that the
synchronizer does not see two bits change in the same cycle. FIFO words and page links are read
only after the pointer that covers them has passed two synchronizer stages, and one destination
period keeps the data ahead of the pointer. Each pair has link_clk on one side, and the bound is
the shorter of the two periods, which is the link_clk period in all cases. mac_clk and rev_clk
have no paths between them, and that pair has no entry.

Shift mode
----------

test_mode and scan_en are held at 1 by case analysis. Each root mux then passes scan_clk, the
clock gates are open through their test enables, the reset synchronizers pass the raw reset pins,
and the scan flops load SCD. The tester holds the three reset pins high through the shift. They
are held at 1 by case analysis too, and no recovery or removal check is timed in this mode. The
first whole sign-off run (run ``base``, Castle-ELP run records), which still timed them, read
-1.458 ns of removal slack from mac_rst_n at the slow corner, because the raw pin reaches the
flops with no delay against a tree of about 2.5 ns.

The shift SDC puts a generated copy of scan_clk on the output of each root mux (scan_link,
scan_mac and scan_rev, divide by 1). No chain passes from one root to another. What crosses
between the roots is functional data, which no flop captures while scan_en is high, but whose D
checks the kit's flops still carry. The three trees are balanced for their functional clocks and
not against each other, and the hold checks between the roots are therefore cut. Setup between the roots
stays timed at 40 ns.

Each port is timed at 25% of the scan period (10 ns, minimum 0 ns) against the mean arrival of
the root that its logic sits on. test_mode, scan_en and the reset pins are constant in this mode and
take none.

Scan insertion
--------------

Full scan is inserted by two hook scripts in the flow.

- ``flow/scan_replace.tcl`` runs after the floorplan and before the power grid, because
  scan_replace fails on this kit once the grid exists. It swaps each flop for its scan equivalent
  under the same name and fails if a plain flop is left.
- ``flow/scan_stitch.tcl`` runs after global placement without pins. It traces each flop's clock
  up through buffers, clock gates and the root mux to its clock port, orders the flops by
  location, and connects SCD, SCE and the scan ports.

========= ========== =================================================
Chains    Clock      Order
========= ========== =================================================
0 to 5    link_clk   region by region from east to west, cut in six
6         mac_clk    all mac_clk flops
7         rev_clk    all rev_clk flops
========= ========== =================================================

Within a region the flops follow horizontal bands of about two flop pitches, in alternate
directions. A region is the set of flops behind one clock gate, or on the ungated clock.

Where a chain passes from one region to another, the stitch inserts a lockup latch
(sg13g2_dllrq_1, named ``scan_lockup_CHAIN_INDEX``, with RESET_B on a separate sg13g2_tiehi). The
latch is clocked by the sending region's clock on GATE_N. It is open while that clock is low
and holds the bit for half a cycle. The receiving flop can then be clocked up to half a period
later without a hold miss.

The first stage of a synchronizer must not end a chain or feed a lockup latch, because in
functional mode it may drive only the next synchronizer stage. Flops named ``*stage1*`` and flops
whose D comes straight from a flop of another clock are treated as first stages, and the stitch
swaps such a flop with the nearest earlier flop of its region.

scan_out is tied low in the RTL. The stitch moves each scan_out port onto the Q net of the
last flop of its chain and removes the tie cell and buffer that drove it. All SCE pins join the
scan_en net, which the flow then buffers.

The stitch writes ``scan_chains.txt`` to the flow's reports. It has one line per element in shift
order, from scan_in to scan_out, with the chain number, the kind (``flop`` or ``lockup``), the
instance name and the region.

Sign-off configuration
----------------------

``signoff/castle_elp.toml`` includes the specification's limits and adds what follows the
implementation.

- Two modes, func and shift, each with a separate SDC. func is the main mode.
- One more clock entry, which holds the three generated shift clocks to the scan clock's period
  and uncertainty.
- The two SRAM macros by name, since the kit provides all their views.
- ``[[inserted]]`` for scan, with scan_en held at 0 in the functional comparison and scan_in and
  scan_out as the rewired ports.
- ``[[allow]]`` for the lockup latches.
- ``[[crossing]]`` entries for the reset pins (functional mode only, since test mode bypasses the
  synchronizers), the Gray pointers (with the binary count's top bit, which synthesis shares with
  the top Gray bit), and the FIFO storage and page links that are read behind the pointers.

The constraints are checked before routing with
``signoff run signoff/castle_elp.toml --early PLACED.odb``, which reads both modes at all
corners with ideal clocks.

The whole sign-off run of release 1.0 read both files on the routed database with its extraction. The
checks slack, clocks, sdc, constrained and exceptions passed there, with the port budgets counted from
the mean arrival at the port registers (Castle-ELP run records, Release 1.0).
