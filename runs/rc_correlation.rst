RC correlation, global route against extraction
===============================================

Run ``nomerge`` (commit 3e580df) ended its repair at global route with +0.008 ns of setup slack, and
the sign-off extraction of the same layout read -1.994 ns at the slow corner. We compared the two on the
40 worst endpoints of the extracted timing, path by path and net by net, with the global-route database
(5_1_grt.odb, estimate_parasitics -global_routing) and the routed one (6_final.odb with the sign-off
SPEF of the slow corner). scripts/fit_layer_rc.py fitted the extraction per layer.

Findings
--------

* The router follows the guides. The long nets of the worst paths have about the same length and layers
  in both databases, and the detours through the column gap and the channel mouths were therefore
  already in the estimate. For example, the replay address net ``u_transmit/u_replay.address_bus[0]`` has guides of
  848 um on Metal5 and 438 um on Metal4, and was routed with 836 um and 387 um.
* The estimate's capacitance was low on the long nets, by a factor of about two on those that run on
  Metal5. The platform gives Metal5 0.086 fF/um, and the extraction of this layout gives 0.168 fF/um at
  the typical corner (0.188 fF/um at the slow corner, where sign-off scales capacitance by 1.12). Metal5
  is the only layer free over the SRAMs and carries the long east-west nets, and their coupling is that
  of a full layer. Metal2 to Metal4 were within 10% of the platform's values.
* The estimate's resistance was five times the extraction on each layer (2.5 against 0.44 ohm/um on
  Metal2), and its via resistance a tenth (2 against 20 ohm). The estimate's error on weak drivers
  was therefore mostly capacitance.
* The weak gates of the worst path saw the largest errors, for example the a221oi_1 driving
  ``u_transmit/_04922_`` (638 um, 514 um of it on Metal5) at 75 fF estimated and 165 fF extracted, 1.00
  against 2.05 ns.

.. list-table:: Per-layer fit, run nomerge, typical corner, 25,960 nets over 20 um
   :header-rows: 1

   * - Layer
     - Platform capacitance (fF/um)
     - Fitted capacitance (fF/um)
     - Platform resistance (ohm/um)
     - Fitted resistance (ohm/um)
   * - Metal2
     - 0.169
     - 0.158
     - 2.54
     - 0.436
   * - Metal3
     - 0.183
     - 0.170
     - 1.54
     - 0.441
   * - Metal4
     - 0.166
     - 0.151
     - 0.63
     - 0.435
   * - Metal5
     - 0.086
     - 0.168
     - 0.68
     - 0.440

The fit has a median error of 10.8% per net. Via resistance fitted at 20.07 ohm.

.. list-table:: Slack at the slow corner, same global-route database, against the extraction
   :header-rows: 1

   * - Endpoint
     - Extracted (ns)
     - Platform RC (ns)
     - Fitted RC (ns)
   * - u_replay.macro_addr[0][4]
     - -1.994
     - +0.352
     - -1.120
   * - u_replay.access_seq[2]
     - -1.664
     - +0.767
     - -0.917
   * - u_replay.macro_addr[2][0]
     - -1.128
     - +0.765
     - -0.823
   * - u_class_queues.link_write[62]
     - -0.653
     - +0.109
     - -0.653
   * - u_builder.ing_rd_page[0]
     - -0.593
     - +0.177
     - -0.597
   * - u_class_queues.load_length[10] (recovery)
     - -0.512
     - +0.247
     - -0.749
   * - u_builder.start_page[3]
     - -0.408
     - +0.136
     - -0.506
   * - u_class_queues.nonempty[1] (recovery)
     - -0.204
     - +0.586
     - -0.392

Over the 40 endpoints the estimate read 1.056 ns optimistic on average (2.511 ns at most) with the
platform's values, and 0.047 ns on average with the fitted ones. The worst path still reads 0.87 ns
optimistic, because its two weak gates drive slews of 1.8 and 3.2 ns, where the delay tables are
extrapolated.

Fix
---

flow/layer_rc.tcl sets the fitted values for all stages through LAYER_PARASITICS_FILE, with the slow
and fast corners scaled by 1.12 and 0.88 as in the sign-off extraction. repair_design keeps 15% of margin
on slew and capacitance (SLEW_MARGIN, CAP_MARGIN) for the remaining spread. scripts/clock_report.py uses
the same values when it runs on a database without extraction.

Not done. The fit comes from one layout, and a layout with other congestion can have other coupling.
The next routed run is compared again in a record of that run.

Timing-driven placement
-----------------------

GPL_TIMING_DRIVEN was 0 since the first placement, with no run behind it. With the fitted wire model
we placed the same floorplan twice (runs ``rc0`` and ``rc1``, commit 40309fb less the reset trees) and
routed each placement globally with ideal clocks and no repair, to compare the placements alone.

.. list-table:: Global route of the placed design, slow corner, no repair
   :header-rows: 1

   * - Run
     - GPL_TIMING_DRIVEN
     - WNS (ns)
     - TNS (ns)
     - Wire usage
     - Overflow
     - Global placement time
   * - rc0
     - 0
     - -2.03
     - -82.9
     - 439,257
     - 0
     - 2 min 49 s
   * - rc1
     - 1
     - -0.80
     - -3.0
     - 421,157
     - 0
     - 5 min 23 s

Timing-driven placement is on from here. The worst paths of both runs were recovery paths of the reset
nets, which the reset trees now build before repair.
