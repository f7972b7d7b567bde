Clock tree and global route
===========================

The first clock tree on the ``base`` placement was followed by a global route that did not converge
(overflow 12,412 after 20 iterations). The runs below isolated two causes, and runs ``west`` and
``west2`` carry both fixes. Figures are at the slow corner (1.08 V, 125 C) unless marked.

Diagnosis
---------

We binned the congestion reports by 100 um square and listed the nets on each overflowing edge. At
iteration 25 of the ``base`` route, 8,932 of the 9,097 units of overflow sat on edges of zero capacity,
that is, on wires drawn straight across an SRAM, where Metal2 to Metal4 are obstructed. Two nets made
7,000 of it:

::

   Vertical ('0', '200', '200', '540.0000', '784.8000', ...) 1 net:delaynet_2_mac_clk
   Vertical ('0', '200', '200', '914.4000', '705.6000', ...) 1 net:clk_build

One net takes 200 tracks of one edge, against a capacity of about 20 in a channel. Both are upper-level
clock nets, which the tree builder gives its default non-default rule, and the global router counted
each of them at that width. No detour can fit such a net. The router left it on the shortest path
across the macros, and the overflow could not fall. The driver and load of each net lie on opposite
sides of an SRAM. A latency-balancing buffer above the west column feeds one at the west end of channel
B (x = 10 um), and the build clock gate in channel D feeds a buffer above the replay column.

The second cause is the floorplan. The west column stood on the core's west edge, and the west ends of
channels A and B were therefore dead ends. Port B read data, the port A write side and the mac_clk tree all had to
leave through the 117 um channel between the columns, and the tree builder, which plans its wires
straight across the macros, placed buffers at the dead ends.

Runs
----

* ``channels``: a 60 um channel west of the west column, the column gap widened to 140 um, density caps
  of 50% on the last 40 um of each ingress channel, tree unchanged. At iteration 5 the overflow was
  18,736, and 18,169 of it lay on blocked edges, now from the four gate outputs of the ingress and build
  regions crossing the replay column. The route was stopped at iteration 9.
* ``channels`` again from the same placement, with the tree built by ``-apply_ndr none``. Overflow fell
  to 2,997 at iteration 5 and stayed near 2,400 (2,437 at iteration 20), all in the replay column. The
  east band had shrunk to 553 um, the class queues spilled into channel D, detailed placement moved
  cells by 7.4 um on average (9% more wire), and placed slack was -0.874 ns, outside the CI bound of
  -0.36 ns. The route was stopped at iteration 21.
* ``nondr``: the committed floorplan of ``base`` (placed at -0.004 ns) with ``-apply_ndr none``. The
  overflow fell to 893 at iteration 10 and ended at 1,421 after 30 iterations (GRT-0116), almost all of
  it over the west column, in the dead-end channels:

  ::

     Metal2          203615        110256           54.15%             0 /  1 / 442
     Metal4          508165         90095           17.73%             0 /  2 / 845
     Total          1695948        497338           29.33%             5 /  3 / 1421

* ``west``: the tree without the non-default rule, the 60 um west channel with the same 40% cap as the
  column gap, the column gap kept at 117 um and no mouth caps. The core is sized at 51.5% instead of
  53% so that the east band stays near 600 um (608.5 um), since the ``channels`` run showed what a
  narrower band costs. The flow no longer repairs at global route (``SKIP_INCREMENTAL_REPAIR``),
  because setup reads about 0.6 ns pessimistic there and hold is already repaired after the tree.
  The overflow fell from 301 at iteration 5 to 25 at iteration 15 and stayed there. The route ended
  with GRT-0116, all of the rest horizontal at the two mouths of channel D:

  ::

     Metal3          378845        187924           49.60%             1 /  0 /  7
     Metal5          645334         98195           15.22%             1 /  0 / 16
     Total          1763654        481586           27.31%             2 /  2 / 25

* ``west2``: the same placement and tree, routed again with Metal3 derated by 0.4 instead of 0.5 at
  global route only (``flow/grt_layers.tcl``), so that placement still sees the settings it was made
  with.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Tree rule
     - Placed WNS (ns)
     - Overflow
     - Outcome
   * - base
     - column on the west edge, gap 117
     - default
     - -0.193
     - 12,412 at iteration 20
     - stopped
   * - channels
     - west channel 60, gap 140, mouth caps
     - default
     - -0.874
     - 18,736 at iteration 5
     - stopped
   * - channels
     - same
     - none
     - -0.874
     - 2,437 at iteration 20
     - stopped
   * - nondr
     - as base
     - none
     - -0.004
     - 1,421 after 30
     - failed (GRT-0116)
   * - west
     - west channel 60, gap 117, 51.5%
     - none
     - -0.287
     - 25 after 30
     - failed (GRT-0116)
   * - west2
     - as west, Metal3 0.4 at global route
     - none
     - -0.287
     - 0 at iteration 19
     - converged

The ``west`` placement is the first without overflow in the global route of the placement report (0,
against 227 for ``base``), and ``scripts/check_floorplan.py`` passes all 31 items on it. Placed timing
is worse than in ``base`` and inside the CI bound:

::

   worst max slack at slow: -0.287 ns
   worst min slack at slow: -0.663 ns
   failing endpoints at slow: 18, total negative slack -3.258 ns

After the tree and the repair in ``flow/post_cts.tcl`` the worst setup slack is -0.402 ns (TNS -1.4 ns,
14 endpoints), and hold is met with a margin of 0.1 ns after 904 hold buffers. The worst endpoint is a
scan data pin (``u_ingress/read_data[0][0]`` SCD), which the flow times at the link_clk period because
scan_en is left free.

The ``west2`` route had 108 units of overflow at iteration 5, 9 at iteration 10 and one at iteration 15,
and none after iteration 19, with 4.55 m of wire:

::

   Metal2          211625        115780           54.71%             0 /  0 /  0
   Metal3          456798        206936           45.30%             0 /  0 /  0
   Metal4          527850         80054           15.17%             0 /  0 /  0
   Metal5          645334         74180           11.49%             0 /  0 /  0
   Total          1841607        476950           25.90%             0 /  0 /  0

The flow then repairs antennas after global routing, in up to five rounds of ``repair_antennas`` and
incremental routing. On this design that step ran on one thread for more than 30 minutes
and was stopped. ``5_1_grt.odb`` was therefore not written, and detailed routing, fill and the GDS were
not reached. The zero-overflow result above is the final report of the router before that step.

.. image:: west_placement.png
   :width: 600

The picture shows the ``west`` placement, with the 60 um channel west of the ingress column.

Not done or not checked
-----------------------

* Detailed routing, antenna repair, fill and the final database and GDS (``make route`` and
  ``make final``) have not run. The next run should limit the antenna rounds at global route
  (``MAX_REPAIR_ANTENNAS_ITER_GRT``) and leave the rest to the repair after detailed routing.
* Timing at global route was not read, since the report comes after the antenna step.
* The link_clk trunk of the clock plan is not built. The stock tree builder is used with clusters of 8
  and 100 um between buffers, and the regional gates sit where placement put them. In ``west`` the report
  of the tree step reads 4.70 ns of latency at ``enable_ingress`` against 1.46 ns at its gate. The gate
  enables are therefore the first thing the planned trunk must fix.
* Less Metal2 derating inside the vertical channels was not tried. The global router's regional
  adjustment can only lower a capacity that the layer adjustment has already set.
* ``channels``, ``nondr`` and ``west2`` were run from the ORFS makefile directly on an existing or
  copied database. ``nondr`` used a placement of the committed floorplan built from the same sources,
  and ``west2`` a copy of the ``west`` tree, with the configuration as it now stands. ``west`` itself
  ran through ``make grt``.

Decision
--------

The ``west`` floorplan is not adopted. It reaches zero overflow only with the core sized at 51.5%,
and the specification's starting utilization is 53%. The committed flow therefore keeps the ``base``
floorplan at 53% (``SRAM_WEST_CHANNEL`` is 0 by default) and takes the two changes that do not touch
the floorplan: the tree without the non-default rule and the Metal3 adjustment at global route. The
``west`` trial rebuilds with ``make place CORE_UTILIZATION=51.5 SRAM_WEST_CHANNEL=60``, although the
floorplan check holds utilization to its setting and would have to be told the specification's value.
The next attempt is a west channel at 53% with a narrower east band, or the planned link_clk trunk,
whose gate outputs would no longer cross the replay column.
