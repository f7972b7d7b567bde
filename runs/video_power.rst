Power in video-only operation
=============================

In video-only operation the ingress, build and reverse regions of link_clk stop, and only the sched
region, the always-on trunk group, mac_clk and rev_clk stay clocked, as the camera housing's thermal
budget requires. Sign-off power measures only the workload run, so we measured the video run on the final
layout (variant base_eco2) with scripts/video_power.py, after checking the script on the workload run
against sign-off power. The figures below come from the release run of release 1.0.1, in which
``make signoff`` runs the script as its step video_power (run record "Release 1.0.1"). That layout is the
layout of release 1.0.

The run
-------

make signoff runs::

  python3 scripts/video_power.py --variant base_eco2 --threads 8 --work build/signoff/own/video_power
  python3 scripts/video_power.py --variant base_eco2 --work build/signoff/own/video_power --self-test

In the release run the first took 450 s and the self-test 47 s. Most of the time goes to the Verilator
build of the gate-level bench. Each run then takes about 15 s to simulate and about a minute for its
power. The steps are:

* The netlist is written from 6_final.odb without fill and decap cells (it matches the netlist view).
  Cell models come from the typical Liberty through yosys read_liberty, and the clock gate, whose Liberty
  function is a state table, has a latch model. The SRAMs use the kit's behavioural models.
* The testbench runs on the netlist in Verilator 5.046 with the plusargs +test=workload +seed=1 and
  +test=video +seed=2, at +period_ns=7.142, and writes SAIF over the whole run, from time 0 to $finish.
  Sign-off power sets no window either. Its workload run lasts 50,340.387 ns, and so does ours.
* OpenROAD reads 6_final.odb, the typ_1p20V_25C Liberty of the cells and SRAMs, sign-off's own SPEF of
  that corner (build/signoff/full/parasitics) and the final SDC. read_saif cannot take the flat names
  with '/', so the script turns the SAIF into one set_power_activity per pin. That activity takes
  precedence over the SDC's clocks, so a stopped gate stops its tree. A trial with the SDC's loads and
  drivers alone gave the same figures.
* Clock trees are found by a walk from each clock port through buffers, muxes and gates to the registers
  and SRAMs. A regional gate starts its region's tree, and everything before the gates is the trunk. The
  tree figures are the power of these cells, with the switching of the nets that they drive. The sinks
  are the registers and SRAMs on each tree. The trees must add up to the clock group of report_power
  within 0.5 %, and the instances to its total within 0.1 %.

Of the workload run's log::

  workload: +test=workload +seed=1, activity of 174299 pins over 0 to 50340.387 ns
  workload: 141 pins without activity, report_power total 72.4147 mW
  signoff power on +test=workload +seed=1: 72.4387 mW, this script 72.4159 mW (-0.03 %)

The 141 pins without activity are the output ports, the three clock ports, whose rate the SDC's clocks
give, and the outputs of the tree builder's dummy loads, which drive no net. The 153 drivers without
parasitics are those dummy loads and the unused A_DOUT pins of the ingress SRAMs.

Check against sign-off
----------------------

On the workload run the script gives 72.416 mW, 0.023 mW (0.03 %) below sign-off power's 72.439 mW. The
clock network is 29.660 mW in both. Registers take 34.117 mW against 34.138 mW, other logic 5.226 mW
against 5.223 mW and the SRAMs 3.412 mW against 3.417 mW. We compared each instance with sign-off's
instance table, and the pin activities agree to within one transition per pin. The difference is at the
ingress SRAMs, the registers that take their read data and the replay buffer's read registers. Sign-off power reads the SRAM Liberty with the clock-to-DOUT arcs rewritten as combinational,
and we read the kit's files as they are, so the slews on the read data differ.

Figures
-------

.. list-table:: Power at typ_1p20V_25C, sign-off SPEF, whole run (mW)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - test=workload,seed=1
     - test=video,seed=2
   * - Total
     - 72.416
     - 45.447
   * - Internal
     - 56.970
     - 35.978
   * - Switching
     - 15.430
     - 9.452
   * - Leakage
     - 0.016
     - 0.016
   * - Clock network
     - 29.660
     - 19.812
   * - Registers
     - 34.117
     - 22.922
   * - Other logic
     - 5.226
     - 2.563
   * - SRAM macros (estimate)
     - 3.412
     - 0.148
   * - Clock tree, trunk
     - 2.949
     - 2.949
   * - Clock tree, ingress
     - 8.624
     - 1.342
   * - Clock tree, build
     - 3.456
     - 0.512
   * - Clock tree, sched
     - 10.692
     - 10.692
   * - Clock tree, reverse
     - 1.172
     - 1.551
   * - Clock tree, mac_clk
     - 2.457
     - 2.457
   * - Clock tree, rev_clk
     - 0.310
     - 0.310
   * - Registers and SRAMs, ingress, build and reverse
     - 19.025
     - 4.357
   * - Clocked cycles, ingress / build / reverse (%)
     - 88.1 / 85.9 / 9.9
     - 13.7 / 12.7 / 13.1

The SRAM figures, and the sinks figures that contain SRAMs, rest on the SRAM Liberty alone and are
estimates.

Stopped regions
---------------

The video run is not video alone. Between its video phases it offers Ethernet frames, NACKs and
downstream frames, and each of these wakes the regions that it needs. The ingress, build and reverse
regions are therefore clocked in 12.7 to 13.7 % of the cycles, against 86 to 88 % for ingress and build
on the workload. The sched region and the trunk run in every cycle in both runs, and their tree power
does not change.

The trees of the three stopped regions take 3.40 mW in the video run against 13.25 mW on the workload,
9.85 mW (13.6 % of the workload's total) less. Their registers and SRAMs take 14.67 mW less. The reverse
tree is the one that rises, from 1.17 to 1.55 mW, because the workload has little reverse traffic. A
tree's power follows the rate of its gated clock, so the three trees would take about 25.7 mW if they
never stopped in the video run. That figure is scaled and not simulated.

The first run of the script, on the release-1.0 build with the testbench of release 1.0, gave 44.711 mW
for the video run (clock 19.493 mW), and the same workload figures. The testbench of release 1.0.1
sends six more NACKs in the video run, which wake the regions more often.

Not checked
-----------

* Glitch power. The bench runs without cell delays, as sign-off power does.
* Other corners, the shift mode and the IR drop at the video run's power.
* A run of video alone. Its power can be estimated from the clocked shares above, but no bench run gives it.
* The SRAM power beyond the Liberty tables.
* The script fails on a missing input and on an activity pin that the layout lacks (``--self-test``,
  which passed after the run above). Its other failures (a tool's exit status, an unread report line)
  were not provoked.
