# Castle-ELP

Castle-ELP is the Ethernet link packetizer of an automotive camera serializer. It takes Ethernet frames
from the MAC on a 32-bit AXI4-Stream, sorts them into traffic classes, admits them through an 802.1Qbv
gate control list and cuts them into 128-byte containers of 64-bit link words. A scheduler merges these
with video containers on the serializer link, one container every 16 cycles of the 140 MHz link_clk,
and keeps the last 64 Ethernet containers for replay on a NACK. In the other direction the block reads
the reverse channel (acknowledgments, configuration writes and downstream containers) and returns
downstream frames to the MAC in order. It is built flat as one level, `castle_elp`, on IHP SG13G2 with
OpenROAD-flow-scripts: about 32,000 cells and nine SRAMs.

![Routed layout, run nomerge](runs/final_layout.png)

The block is **not signed off**. It is routed to GDS, and the whole `signoff run` has been run on it,
with every miss listed in signoff/pending (runs/signoff_first.rst, runs/signoff_final.rst). Setup at the
slow corner, slew and capacitance on a few long wires, the clock-pin slew and the clock insertion targets
are still missed. `make signoff` rebuilds the block from a clean checkout and runs the whole sign-off;
the recorded run `nomerge` was built by `make final` with the same settings and judged by `signoff run`
directly, with DRC in a run of its own.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Link cycles per container (workload) | at most 16 | 16.0 | bench `+test=workload +seed=1` |
| MAC cycles per ingress word (workload) | at most 1.0 | 1.0 | bench `+test=workload +seed=1` |
| NACK to first replayed word (RTL simulation) | at most 331.4 ns | 323.1 ns | bench `+test=workload +seed=1` |
| Setup, func, slow / typical / fast corner | 0 ns | -1.994 / +1.822 / +2.591 ns (102 endpoints miss at slow) | signoff, run `nomerge` |
| Hold, func and shift, every corner | 0 ns | +0.033 ns worst (fast, func) | signoff, run `nomerge` |
| link_clk insertion and skew over the regional taps, slow | at most 2.7 ns and 0.6 ns | 3.136 ns and 0.614 ns (fast 1.448 and 0.342 ns) | scripts/clock_report.py, run `nomerge` |
| mac_clk insertion and skew, slow | at most 2.7 ns and 0.5 ns | 2.773 ns and 0.229 ns | scripts/clock_report.py, run `nomerge` |
| link_clk flops behind a regional gate | at least 85% | 94.3% | scripts/clock_report.py, run `nomerge` |
| Static IR drop per rail | at most 2% | 0.22% | signoff, run `nomerge` |
| Power on the workload | none | 94.0 mW | signoff, run `nomerge` |
| Starting utilization | 53% | 53.6% at the start, 64.1% final | scripts/check_floorplan.py, flow/utilization.tcl, run `nomerge` |
| Outline | 1.6:1, long side east-west | 2,250.7 x 1,402.4 um core | run `nomerge` |
| Cells | about 32,000 | 31,895 logic cells, 36,771 with buffers and ties (synthesis) | signoff size, run `nomerge` |
| Line and branch coverage | 90% each | 99.2% and 99.5% | signoff coverage |
| Mutants caught, all and control | 85% and 70% | 83.3% and 95% (tool row in signoff/pending) | signoff mutants |
| DRC, LVS | clean | LVS clean on both; DRC clean on run `base` (8,400 s), not finished on run `nomerge` | signoff, runs `base` and `nomerge` |

## Status

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst), review table (doc/design_review.rst) and
  integration notes (doc/integration.rst).
- Two Murphi models of the replay, reorder and slot protocol, which pass (`make model`, outside CI).
- Full RTL with four traffic classes, frozen at commit b59e150 (runs/rtl_freeze.rst), and a
  self-checking testbench of ten runs that replays the models' counterexamples.
- Coverage and mutants in CI; scan with eight chains and lockup latches; a floorplan with a west channel
  at 53% (runs/west_channel.rst); the planned link_clk trunk with four regional taps
  (runs/clock_trunk.rst); global and detailed routing, antennas, fill and GDS; hand-off views.

Open (each stands in signoff/pending):
- Setup at the slow corner (-1.994 ns, 102 endpoints), the reset recovery at the slow corner
  (-0.512 ns), slew, capacitance and two clock-buffer fanouts, and clock-pin slew at the typical corner.
  These need a repair on the routed layout; the scripted ECO (flow/eco.tcl) is written but has not yet
  completed a pass (runs/signoff_final.rst).
- link_clk insertion (3.136 ns) and skew (0.614 ns), and mac_clk insertion (2.773 ns), at the slow corner.
- DRC of the final layout: the kit's deck had not finished (it took 8,400 s on the first routed layout,
  which it passed).
- Mutants: 25 of 30 in most runs, because the check's set-aside analysis of two idle-SRAM mutants does
  not always finish (a `tool:` row).
- The locked limits set cells = 64000, twice the requirements' "about 32,000 cells" (row limits_cells).

## Use

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and, for
`make model`, Debian's rumur. Where `signoff` cannot serve the design, the item stays open in
signoff/pending with a reason that starts with `tool:` (the mutant check's set-aside analysis, which
does not always finish on this design).

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: `signoff` lock, design, bench, coverage and mutants; the flow through placement; `signoff --early` on the placed database; the floorplan and scan check; the own checks and their self-tests |
| `make place` | synthesis, floorplan, scan insertion and placement (stages rerun when their inputs' content changes) |
| `make final` | the rest of the flow: clock tree with the link_clk trunk, global and detailed routing, antennas, fill and GDS |
| `make views` | the hand-off views in build/views: GDS, abstract LEF, netlists, SPEF and Liberty per corner (one session each), SDC of both modes |
| `make signoff` | `make final` and `make views`, the whole `signoff run`, and the own scripts on the final layout (clock report per corner, scan shift, four-state reset, utilization, TopMetal2); verdicts in build/signoff/own_checks.txt |
| `make model` | the two Murphi models |
| `make four-state` | the four-state reset simulation in Icarus |

Pin `THREADS` (default 8): runs repeat exactly only at a fixed thread count. Results go to `build/`,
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
| scripts/ | own checks: floorplan, four-state reset, scan shift, clock report, TopMetal2 |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, plan, review table, integration notes, verification and constraints notes |
| runs/ | run table, run records and pictures |
