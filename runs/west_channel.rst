West channel at 53%
===================

Run ``west53`` is the floorplan that the flow now builds by default. The west column stands 60 um off the
core's west edge, and the column gap is 57 um instead of 117 um, so that the core stays at 53% and the east
band keeps its 636.3 um. The earlier trial ``west`` had taken the 60 um from a core sized at 51.5%, which
the starting utilization of 53% does not allow (Castle-ELP design review, Floorplan change). The run
used 4 threads from synthesis to global route. Figures are at the slow corner.

The lines of the macro placer:

::

   SRAM u_ingress/g_buffer\[0\].u_sram.u_macro           MX  x    60.00 y    -0.00
   SRAM u_transmit/u_replay.g_macro\[0\].u_sram.u_macro  MX  x   819.84 y    -0.00
   SRAM u_reverse/u_reverse_path.u_reorder_sram.u_macro  R0  x     0.00 y  1277.64
   East band 636.3 um, north-west band 482.9 um, core 2240.6 x 1398.6 um

Placement
---------

Placement met timing with ideal clocks (worst setup slack 0.00 ns, TNS 0), against -0.193 ns for ``base``
and -0.287 ns for ``west``. The floorplan check passes all 30 items on the placed database, the new west
channel and its density cap among them.

Clock tree and repair
---------------------

After the tree and the repair in ``flow/post_cts.tcl`` the worst setup slack is -0.015 ns on one endpoint
(``u_transmit/u_replay.unacked[6]``), against -0.402 ns in ``west``. Hold reached its 0.1 ns margin with
190 hold buffers (904 in ``west``), from a worst hold slack of -1.875 ns at the MAC receive registers
(``u_mac_rx.beat_data``) before repair. Design area after the tree is 1,953,925 um2 (62% of the core in
the flow's count, which includes the SRAMs and the hold buffers).

Global route
------------

The overflow summed over the congestion reports fell from 1,087 at iteration 5 to 97 at iteration 10 and
17 at iteration 15, and the route converged with none:

::

   Metal2          203466        114450           56.25%             0 /  0 /  0
   Metal3          438906        208763           47.56%             0 /  0 /  0
   Metal4          507873         81624           16.07%             0 /  0 /  0
   Metal5          620341         79335           12.79%             0 /  0 /  0
   Total          1770586        484172           27.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4599784 um

.. list-table::
   :header-rows: 1

   * - Run
     - Core use
     - West channel, gap (um)
     - East band (um)
     - Placed WNS (ns)
     - WNS after tree (ns)
     - Hold buffers
     - Overflow
   * - base
     - 53%
     - 0, 117
     - 636.3
     - -0.193
     - not repaired on this tree
     - not run
     - 12,412 (stopped)
   * - west
     - 51.5%
     - 60, 117
     - 608.5
     - -0.287
     - -0.402
     - 904
     - 0 (``west2``)
   * - west53
     - 53%
     - 60, 57
     - 636.3
     - 0.00
     - -0.015
     - 190
     - 0

The link_clk trunk of the clock plan is still not built in this run. The stock tree builder is used, as in
``west``.
