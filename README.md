# Castle-ELP

Castle-ELP is the Ethernet link packetizer of an automotive camera serializer. It takes Ethernet frames
from the MAC on a 32-bit AXI4-Stream, sorts them into traffic classes, admits them through an 802.1Qbv
gate control list and cuts them into 128-byte containers of 64-bit link words. A scheduler merges these
with video containers on the serializer link, one container every 16 cycles of the 140 MHz link_clk,
and keeps the last 64 Ethernet containers for replay on a NACK. In the other direction the block reads
the reverse channel (acknowledgments, configuration writes and downstream containers) and returns
downstream frames to the MAC in order. It is built flat as one level, `castle_elp`, on IHP SG13G2 with
OpenROAD-flow-scripts: about 35,000 cells and nine SRAMs.

![Placed design, run base](runs/first_placement.png)

The block is **not signed off**. It has been synthesized, floorplanned and placed. The clock tree,
routing, GDS and the whole sign-off run are still open (see Status).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Link cycles per container (workload) | at most 16 | 16.0 | bench `+test=workload +seed=1`, commit 5545ef5 |
| MAC cycles per ingress word (workload) | at most 1.0 | 1.0 | bench `+test=workload +seed=1`, commit 5545ef5 |
| NACK to first replayed word (RTL simulation) | at most 331.4 ns | 323.1 ns (328.2 ns worst by budget, with the output path) | bench `+test=workload +seed=1`; budget in doc/interface.rst |
| Setup, slow corner, func, placed with ideal clocks | 0 ns at sign-off, -0.36 ns at placement | -0.193 ns | flow run `base` (runs/first_placement.rst) |
| Hold, both corners | 0 ns | not measured after a clock tree | open |
| link_clk insertion and skew over the regional taps | at most 2.7 ns and 0.6 ns | not measured (no clock tree yet) | open |
| mac_clk insertion and skew | at most 2.7 ns and 0.5 ns | not measured | open |
| link_clk flops behind a regional gate | at least 85% | 94.2% | scripts/clock_report.py on run `base` |
| Static IR drop per rail | at most 2% | not run | open |
| Starting utilization | 53% | 53.5% | flow run `base`, scripts/check_floorplan.py |
| Outline | 1.6:1, long side east-west | 2,240.6 x 1,398.6 um core (1.602) | flow run `base` |
| Cells | about 32,000 | 34,696 (flat synthesis, 4 classes); 31,520 without buffers in the flow | runs/sizing.rst, run `base` |

## Status

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table (doc/design_review.rst) and
  integration notes (doc/integration.rst).
- Two Murphi models of the replay, reorder and slot protocol, which pass (`make model`, outside CI).
- Full RTL with four traffic classes, and a self-checking testbench whose nine runs pass.
- Mutants: 26 of 30 caught over all modules and 19 of 20 in control logic (`signoff` mutants check).
- Constraints for both modes, scan insertion (eight chains), and placement within the placement target.

Open (each stands in signoff/pending or below):
- The protocol models' counterexamples are not all replayed by the bench yet (signoff/pending).
- Global routing after the clock tree has not converged on the committed floorplan. The cause was found
  (the tree's spacing rule on clock nets, and dead-end ingress channels), the tree rule is now off, and a
  trial floorplan reached zero overflow only at 51.5% utilization, so it is not adopted (runs/clock_tree_route.rst).
- Clock tree targets, hold, routing, GDS, DRC and LVS, power and IR drop, and the whole `signoff run`.
- Coverage is not in CI yet, because RTL freeze has not been declared.

## Use

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT`), Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and, for
`make model`, Debian's rumur.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: `signoff` lock, design, bench and mutants; the flow through placement; `signoff --early` on the placed database; the floorplan and scan check; the own checks and their self-tests |
| `make place` | synthesis, floorplan, scan insertion and placement (stages rerun when their inputs' content changes) |
| `make model` | the two Murphi models |
| `make four-state` | the four-state reset simulation in Icarus |

Results go to `build/`, which is best made a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench |
| model/ | Python reference model and the Murphi models |
| tests/cases/ | vectors written by the reference model |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and hook scripts |
| scripts/ | own checks: floorplan, four-state reset, scan shift, clock report, TopMetal2 |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, plan, review table, integration notes, verification and constraints notes |
| runs/ | run table, run records and pictures |
