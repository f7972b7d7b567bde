link_clk trunk
==============

Run ``base`` at commit ed3c1bf is the first with the planned link_clk trunk (``flow/pre_cts.tcl``) on the
53% floorplan of ``west53``. Figures are from ``scripts/clock_report.py`` on ``4_cts.odb`` with placement
parasitics, and so are estimates until the routed layout is extracted.

What the hook builds
--------------------

The root mux moves beside the east pin with a strong buffer, because the mux alone cannot drive the trunk
wire. The trunk runs west 30 um above the taller south SRAM stack with a buffer at each tap and repeaters
where taps lie more than 450 um apart. Each regional gate and its enable register sit at their tap, and a
buffer after each gate drives the region, because the size 1 gate alone gave over 1 ns of slew. Each
region is split by a 6 x 3 grid into branches that the tree builder completes, and each region's SRAM clock
pins take a separate branch. After the tree, delay cells line each branch up with the latest one, the
SRAM branches 0.25 ns ahead of it, and each enable register at its region's mean arrival.

The tap positions follow the mean x of each region's sinks, from the lines of the hook:

::

   [INFO FLW-0902] Tap sched at x 1954.2 um, 2292 sinks.
   [INFO FLW-0902] Tap build at x 1260.9 um, 538 sinks.
   [INFO FLW-0902] Tap ingress at x 1607.0 um, 1942 sinks.
   [INFO FLW-0902] Tap reverse at x 827.6 um, 2745 sinks.
   [INFO FLW-0904] Clock balance round 0: target 2.655 ns, worst offset 1.437 ns, 60 delay cells.
   [INFO FLW-0904] Clock balance round 3: target 2.655 ns, worst offset 0.069 ns, 1 delay cells.

The placer spreads the ingress region's logic east of the build region (the gate list and page manager sit
above the centre column), and the ingress tap therefore comes before the build tap, against the
plan's order.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, fast in brackets)
     - Stock tree (run ``west``)
     - Trunk (run ``base``)
     - Target
   * - link_clk insertion (ns)
     - 5.196 (2.822)
     - 2.777 (1.392)
     - 2.7
   * - link_clk skew over all regional taps (ns)
     - 1.292 (0.923)
     - 0.243 (0.239)
     - 0.6
   * - mac_clk insertion, skew (ns)
     - 2.46, 0.32
     - 2.260, 0.192
     - 2.7, 0.5
   * - link_clk flops behind a regional gate
     - 94.2%
     - 94.2%
     - 85%
   * - worst setup slack after repair (ns)
     - -0.402
     - 0.013
     - 0
   * - hold buffers
     - 904
     - 438
     -

The gate enables keep most of the period. In trial run ``trunk``, the same hook on a copy of the
``west`` placement, the enable to gate setup slack was 2.45 to 3.88 ns at the slow corner, against 4.70 ns of clock latency at
enable_ingress for a gate at 1.46 ns in the stock tree.

Global route
------------

The first global route on this tree ended with 24 units of overflow (GRT-0116), all horizontal, at the
east mouth of replay channel D (x 1,605 to 1,613 um, y 497 to 626 um), where the replay read data, the
scheduler's delay line and two of the new branch nets leave for the east band:

::

   Metal2          203466        111569           54.83%             0 /  2 /  2
   Metal3          438906        218927           49.88%             2 /  0 /  8
   Metal5          620341         81250           13.10%             3 /  0 / 14
   Total          1770586        498973           28.18%             5 /  2 / 24

Metal3 and Metal5 were then derated by 0.35 and 0.10 at global route only (``flow/grt_layers.tcl``), and
the route converged with no overflow and 4.74 m of wire:

::

   Metal2          203466        117886           57.94%             0 /  0 /  0
   Metal3          483875        225626           46.63%             0 /  0 /  0
   Metal4          507873         83151           16.37%             0 /  0 /  0
   Metal5          665086         73755           11.09%             0 /  0 /  0
   Total          1860300        500418           26.90%             0 /  0 /  0

Open
----

* link_clk insertion is 77 ps over its target at the slow corner with placement parasitics. The routed
  figure is in the sign-off record.
* The always-on flops stay where the placer put them (mean x about 1,530 um), not near the trunk root.
* The trunk has no double-width rule, since the tree is built with ``-apply_ndr none``.
* The tree step prints about 900 CTS-0179 warnings (no timing paths found for a clock pin of a trunk
  branch). The tree is built in full.
