Post-route ECO
==============

flow/eco.tcl repairs a routed database on its extraction and routes the change incrementally
(make eco, whose inputs and outputs flow/eco.mk lists). Its first version stopped in detailed routing,
and a second pass that ripped up every net on an SRAM or a port left 456,712 violations. The runs here
start from a copy of run ``nomerge`` (variant ``eco3src``).

Cause
-----

The first version ran OpenRCX in the same session as detailed_route. OpenRCX rewrites each net's wire
as one ordered path from the driver to its loads, and the router reads two points a segment. A turn
on one layer with no via therefore reads as a diagonal. On this layout that happens where Metal2 jogs to an
off-grid SRAM pin and at the ports. Net net116 before and after extract_parasitics in one session:

::

  before: PATH Metal2 (121885 148180) (121885 148680) / PATH Metal2 (118560 148680) (121885 148680) / ...
  after:  PATH Metal1 (118560 170940) ITERM Via1_XY (118560 148680) (121885 148680) (121885 148180) ITERM
  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(121.885, 148.18) end=(118.56, 148.68), layer Metal2 on net net116

The track grids, the fill and the router's settings were not involved. The stock detailed_route of the flow
after antenna repair reads the same wires cleanly, because no extraction runs in its session.

Fix
---

* The source is extracted in a separate session (flow/extract.tcl), and the repair reads the SPEF
  for the slow and fast corners, ahead of the SDC as sign-off does.
* The repair session routes all nets globally from scratch, so that the nets it changes go round the
  SRAMs. It reads the SPEF after that route, so that each net it leaves alone keeps its extraction.
  It runs repair_design, setup repair with 0.1 ns of margin and hold repair with 0.05 ns, legalizes
  with the other cells locked, and writes its changes as a script.
* flow/eco_route.tcl applies the changes to the untouched routed database, destroys wires only on nets
  whose pins changed or moved, routes incrementally with the flow's settings, repairs antennas, and
  stops with 6_eco_failed.odb if any marker remains.
* flow/eco_report.tcl times the result one corner a session on its extraction. make signoff runs
  two rounds (ECO_ROUNDS), since the repair's estimate of the nets that it changes reads optimistic.

.. list-table:: ECO rounds from run nomerge, OpenSTA on the extraction of each result
   :header-rows: 1

   * - Figure
     - nomerge
     - eco3 (round 1)
     - eco3b (round 2)
   * - Setup, slow: WNS / TNS (ns), endpoints
     - -1.994 / -39.107, 102
     - -0.161 / -1.936, 24
     - -0.037 / -0.059, 2
   * - Recovery, slow (ns)
     - -0.512
     - +0.072
     - +0.375
   * - Hold, fast / slow (ns)
     - +0.033 / +0.161
     - +0.053 / +0.225
     - +0.054 / +0.225
   * - Slew misses, slow
     - 62
     - 6
     - 0
   * - Capacitance misses, slow / fast
     - 24 / 4
     - 9 / 0
     - 4 / 0
   * - Change
     -
     - 101 buffers added, 19 resized, 1 removed, 148 wires destroyed
     - 23 buffers added, 4 resized, 1 removed, 32 wires destroyed
   * - Router violations by pass, antenna
     -
     - 2,453, 196, 153, 0. Antennas on 13 nets, then 0
     - 328, 13, 6, 0. No antenna repair needed
   * - Run time at 6 threads
     -
     - 43 min (route 31 min)
     - 36 min (route 24 min)

The repair predicted +0.067 and +0.102 ns where the extraction gave -0.161 and -0.037 ns. Legalization
moved one new buffer 231 um in round one. Neither round was judged by signoff run, by the kit's DRC deck
or by the clock report. The routed candidates of the current flow are judged in the run record
Routed candidates of the closure flow.
