# Castle-ELP

Castle-ELP is the Ethernet link packetizer of an automotive camera serializer. It takes Ethernet frames
from the MAC on a 32-bit AXI4-Stream, sorts them into traffic classes, admits them through an 802.1Qbv
gate control list and cuts them into 128-byte containers of 64-bit link words. A scheduler merges these
with video containers on the serializer link, one container every 16 cycles of the 140 MHz link_clk,
and keeps the last 64 Ethernet containers for replay on a NACK. In the other direction the block reads
the reverse channel (acknowledgments, configuration writes and downstream containers) and returns
downstream frames to the MAC in order. It is built flat as one level, `castle_elp`, on IHP SG13G2 with
OpenROAD-flow-scripts: about 32,000 cells and nine SRAMs.

![Routed layout, run base_eco2](runs/final_layout.png)

The block is **not signed off**. The final layout (candidate B after two rounds of the post-route ECO,
run `base_eco2`, runs/candidates.rst) meets timing, slew, capacitance, fanout and the clock targets at
every corner. `signoff run` with every check but DRC gave SIGNOFF PARTIAL on it, 28 checks passed
(runs/signoff.csv). DRC had not finished when this was written, and the mutant check passes or fails by
whether its own analysis finishes (both in signoff/pending).
`make signoff` rebuilds the block from a clean checkout through the ECO rounds and runs the whole
sign-off; the recorded run was built by `make final` and `make eco` in a copy of the repository and
judged by `signoff run` with DRC in a run of its own.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Link cycles per container (workload) | at most 16 | 16.0 | bench `+test=workload +seed=1` |
| MAC cycles per ingress word (workload) | at most 1.0 | 1.0 | bench `+test=workload +seed=1` |
| NACK to first replayed word (RTL simulation) | at most 331.4 ns | 323.1 ns | bench `+test=workload +seed=1` |
| Setup, func, slow / fast corner | 0 ns | +0.256 / +2.594 ns | run `base_eco2`, OpenSTA on its extraction (flow/eco_report.tcl), signoff slack passes |
| Recovery, slow | 0 ns | +0.654 ns | run `base_eco2`, flow/eco_report.tcl |
| Hold, func and shift, every corner | 0 ns | +0.073 ns worst (fast) | run `base_eco2`, flow/eco_report.tcl, signoff slack passes |
| Slew, capacitance, fanout | Liberty and SRAM limits | no pin over | signoff electrical, run `base_eco2` |
| Clock-pin slew, typical | at most 150 ps | no pin over | signoff clocks, run `base_eco2` |
| link_clk insertion and skew over the regional taps, slow / fast | at most 2.7 ns and 0.6 ns | 2.658 and 0.544 ns / 1.300 and 0.379 ns | scripts/clock_report.py, run `base_eco2` |
| mac_clk insertion and skew, slow / fast | at most 2.7 ns and 0.5 ns | 1.300 and 0.272 ns / 0.624 and 0.181 ns | scripts/clock_report.py, run `base_eco2` |
| link_clk flops behind a regional gate | at least 85% | 94.3% | scripts/clock_report.py, run `base_eco2` |
| Regional gate enables, setup and hold | met, no exception | +2.528 / +2.379 ns worst (slow) | scripts/clock_report.py, run `base_eco2` |
| Idle regions: clock stop bound, wake, SRAM enables while stopped | doc/interface.rst, Idle regions | met (36 of 40, 16 of 20, 23 of 26 cycles) | scripts/idle_regions.py, RTL |
| Static IR drop per rail | at most 2% | 0.09% (1.08 mV) | signoff ir, run `base_eco2` |
| Power on the workload | none | 75.8 mW (clock 31.2 mW) | signoff power, run `base_eco2` |
| Outline (locked die_area_um2) | at most 3,280,000 um2, 1.6:1 | 3,241,160 um2, 2,250.7 x 1,402.4 um core, pinned | signoff goals, run `base_eco2` |
| Utilization | 53% at the start | 53.6% at the start, 62.5% final | scripts/check_floorplan.py, flow/utilization.tcl, run `base_eco2` |
| Cells | about 32,000 | 31,895 logic cells, 36,771 with buffers and ties (synthesis) | signoff size |
| Line and branch coverage | 90% each | 99.2% and 99.3% | signoff coverage |
| Mutants caught, all and control | 85% and 70% | 25 or 26 of 30 by the run (the check's set-aside), 19 of 20 | signoff mutants, `tool:` row |
| LVS | clean | clean | signoff lvs, run `base_eco2` |
| DRC | clean, no waiver | running on `base_eco2`; clean on run `base` | signoff drc |

## Status

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table (doc/design_review.rst) and
  integration notes (doc/integration.rst).
- Two Murphi models of the replay, reorder and slot protocol, which pass (`make model`, outside CI).
- Full RTL with four traffic classes, frozen at commit b59e150 (runs/rtl_freeze.rst), and a
  self-checking testbench of ten runs that replays the models' counterexamples.
- Coverage and mutants in CI; scan with eight chains and lockup latches; a pinned outline with a west
  channel at 53% (runs/west_channel.rst); the link_clk trunk with four regional taps and fanout-8
  branch trees (runs/clock_trunk.rst, runs/clock_regions.rst); a wire model fitted to the extraction
  (runs/rc_correlation.rst); placed reset trees; routing, antennas, fill and GDS; a post-route ECO in
  two rounds (runs/eco.rst); hand-off views.

Open (each stands in signoff/pending):
- DRC of the final layout with the kit's deck (about 2 h 20 min a run).
- Mutants: three survivors change only when a region clock stops and which SRAM enables are high while
  idle, which no port shows. The check sets two of them aside by its own rule, but its analysis does not
  always finish, so it reads 25 or 26 of 30 against 26 by the run (a `tool:` row). The own check
  scripts/idle_regions.py catches all three.

## Use

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and, for
`make model`, Debian's rumur. Where `signoff` cannot serve the design, the item stays open in
signoff/pending with a reason that starts with `tool:` (the mutant check's set-aside analysis, which
does not always finish on this design); the own check scripts/idle_regions.py stands in for it.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: `signoff` lock, design, bench, coverage and mutants; the flow through placement; `signoff --early` on the placed database; the floorplan and scan check; the own checks and their self-tests |
| `make place` | synthesis, floorplan, scan insertion and placement (stages rerun when their inputs' content changes) |
| `make final` | the rest of the flow: clock tree with the link_clk trunk, global and detailed routing, antennas, fill and GDS |
| `make eco` | one round of the post-route ECO on a routed variant (ECO_SOURCE, ECO_VARIANT in flow/eco.mk) |
| `make views` | the hand-off views in build/views: GDS, abstract LEF, netlists, SPEF and Liberty per corner (one session each), SDC of both modes |
| `make signoff` | `make final`, two rounds of `make eco` (ECO_ROUNDS), `make views` of the result, the whole `signoff run`, and the own scripts on it (clock report per corner, scan shift, four-state reset, idle regions, utilization, TopMetal2); verdicts in build/signoff/own_checks.txt |
| `make model` | the two Murphi models |
| `make four-state` | the four-state reset simulation in Icarus |

Pin `THREADS` (default 8): runs repeat exactly only at a fixed thread count. `make test` took 25 minutes
on a clean clone (.ci/run, 8 threads, with other runs on the machine). Results go to `build/`,
which is best made a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench |
| model/ | Python reference model and the Murphi models |
| tests/cases/ | vectors written by the reference model |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and hook scripts |
| scripts/ | own checks: floorplan, four-state reset, idle regions, scan shift, clock report, TopMetal2 |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, plan, review table, integration notes, verification and constraints notes |
| runs/ | run table, run records and pictures |
