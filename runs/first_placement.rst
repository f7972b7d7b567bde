First placement of the full RTL
===============================

.. image:: first_placement.png
   :width: 600

The full RTL was synthesized with the flow's script, floorplanned by ``flow/macro_place.tcl`` and
placed through detailed placement with ``make place``. Timing was read by ``make place_report`` at
the slow corner (1.08 V, 125 C) with placement parasitics and ideal clocks. Congestion comes from a
global route of the placed design before the clock tree. The picture shows the ingress pairs in the
west column, the replay pairs in the centre column, the reorder SRAM on the north edge and the
logic channels between the faces of each pair.

Synthesis script
----------------

The help of the sign-off command (``signoff help closing``, IHP SG13G2 at size) reports that the ABC
area script (``ABC_AREA = 1``) gave faster logic than the default one on another design with this PDK.
We synthesized the same sources with both scripts in one go and placed both. On this design the speed
script gave fewer cells at the same area, and better slack before and after repair. ``ABC_AREA`` is
therefore 0.

.. list-table::
   :header-rows: 1

   * - Run
     - ABC script
     - Cells without buffers
     - Worst slack before repair (ns)
     - Worst slack placed (ns)
     - TNS placed (ns)
     - Overflow
   * - abc_area
     - area
     - 48,543
     - -6.031
     - -0.635
     - -1.469
     - 1,689
   * - abc_speed
     - speed
     - 34,256
     - -2.227
     - -0.200
     - -0.616
     - 0

The area script's worst path runs from the video buffer's read pointer into the scheduler's mux
register (``u_transmit/u_scheduler.mux_data[30]``). With the speed script that path passes and the
worst paths are the class queue write enables.

Setup repair at placement
-------------------------

Without timing repair the placed design missed by 2.6 ns, mostly through ``sg13g2_buf_1`` fanout
trees that ``repair_design`` builds for slew alone. ``flow/post_resize.tcl`` now runs setup repair on
placement parasitics before legalization. For the ``base`` run, from the sources after the class
count went to four:

::

   0*  | ... | -2.562 |  -52.1 | -565.6 |  981 | u_ingress/u_class_queues.next_frame\[62\]\[5\]$_DFFE_PN0P_/D
   final | ... | -0.036 |   -0.0 |   -0.1 |    8 | u_ingress/u_class_queues.frame_length\[25\]\[6\]$_DFFE_PP_/D
   worst max slack at slow: -0.193 ns
   failing endpoints at slow: 7, total negative slack -0.335 ns

Detailed placement gives back about 0.16 ns. All failing endpoints are inside ``class_queues``, where
``pop`` and ``stage3_first`` are decoded into per-entry write enables in the same cycle, and
``fetch_index`` drives a 64-to-1 read mux. Write enables registered one cycle earlier would remove
these paths.

Congestion
----------

The ``base`` global route ended with a total overflow of 227, against 1.69 million tracks of
resource of which 27% are used.

::

   Metal2          201802        103586           51.33%             0 /  1 / 19
   Metal3          363594        181197           49.83%             3 /  0 / 34
   Metal4          503099         81224           16.14%             1 /  2 / 38
   Metal5          618354         89055           14.40%             4 /  0 / 136
   Total          1686849        455062           26.98%             8 /  3 / 227

All but one lies between x = 600 and 800 um and y = 400 and 800 um, where the ingress channels open
into the channel between the columns and the port B read data turns north. Widening the column
channel or capping density at the mouths of the ingress channels are the next things to try, judged
at global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - base
   * - Cells without buffers (synthesis)
     - 31,520
   * - Core
     - 2,236.8 x 1,394.8 um
   * - Utilization from synthesis, placed
     - 53.6%, 59.4%
   * - Worst setup slack, slow
     - -0.193 ns
   * - Total negative slack, slow
     - -0.335 ns
   * - Worst hold slack, slow, before hold repair
     - -0.645 ns
   * - Worst setup slack, fast
     - 2.332 ns
   * - Global route overflow
     - 227
   * - Synthesis through detailed placement, 8 threads
     - 12 min 8 s

``scripts/check_floorplan.py`` passed all 29 items on this database, scan chains included (8 chains
traced from ``scan_in`` to ``scan_out``). Its self-test fails the same database against a copy of
the settings with the lower SRAMs at R180, as it should.

Clock tree and global route
---------------------------

A first ``make grt`` on the same placement built the tree and repaired timing after it
(``flow/post_cts.tcl``), with worst setup -0.058 ns, TNS -0.2 ns and 976 hold buffers to a hold margin
of 0.1 ns. Global routing then did not converge. After 20 iterations the overflow was 12,412, almost all
of it vertical, in the band y = 600 to 800 um from x = 0 to 1,300 um, which is the row of the north
SRAM of each pair and the channels under them. The only way north from the ingress channels is the
117 um channel between the columns, because the west column sits on the core's west edge. The run
was stopped and is listed as a miss in ``runs.csv``. The candidate fixes are a vertical channel
between the west column and the core edge, a wider column channel, and less Metal2 derating inside
those channels.

Not checked at this stage: clock latency and skew, detailed routing and DRC, antennas and IR drop.
The placed slack is read with ideal clocks, and the SRAM clock offsets planned for the tree are
therefore not in those figures.
