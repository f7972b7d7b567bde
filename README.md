# Castle-ELP

Castle-ELP is the Ethernet link packetizer of an automotive camera serializer. It takes Ethernet frames
from the MAC on a 32-bit AXI4-Stream, sorts them into traffic classes, admits them through an 802.1Qbv
gate control list and cuts them into 128-byte containers of 64-bit link words. A scheduler merges these
with video containers on the serializer link, one container every 16 cycles of the 140 MHz link_clk,
and keeps the last 64 Ethernet containers for replay on a NACK. In the other direction the block reads
the reverse channel (acknowledgments, configuration writes and downstream containers) and returns
downstream frames to the MAC in order. It is built flat as one level, `castle_elp`, on IHP SG13G2 with
OpenROAD-flow-scripts: about 32,000 cells and nine SRAMs.

<img src="runs/release_layout.png" alt="Routed layout of release 1.0" width="480">

**Release 1.1 is commit e0c0d60, and it is not signed off yet.** It cuts the power of release 1.0.1
with clock gates on register banks and a clock tree sized to its loads, on the same RTL, outline and
targets, and it places the always-on group at the trunk root and keeps the placed reset tree. Its
`make signoff THREADS=14` on a clean checkout beside the locked limits started at 08:23 UTC on 26 December
and had not ended when this was written. Its results go to the run record "Release 1.1". The link_clk
insertion and skew at the slow corner miss their targets and stand open in signoff/pending. Release
1.0.1 (commit 0207b0d) stays the last signed-off release, with every target met. Chip integration is
described in the Castle-ELP integration notes.

## Targets and results

Release 1.0.1 is signed off, and its figures are in the run record "Release 1.0.1". For release 1.1 the
figures so far come from the runs named in each row: the estimate at the clock tree of run cgO (run
record "Clock gating of register banks"), and the release run of e0c0d60 (run record "Release 1.1"),
routed before its ECO rounds for the clock figures and after both ECO rounds for the timing.

| Target | Limit | Release 1.0.1 | Release 1.1 so far | Source |
|---|---|---|---|---|
| Power on the workload | at most 60.0 mW | 72.4 mW | 53.1 mW, clock network 18.9 mW (cgO at the tree; release 1.0.1 read 72.0 mW there) | scripts/video_power.py --stage 4_cts |
| Power in the video run | at most 33.0 mW | 45.4 mW | 26.9 mW, clock network 11.0 mW (cgO at the tree) | scripts/video_power.py --stage 4_cts |
| link_clk insertion and skew, slow | at most 2.7 ns and 0.6 ns | 2.676 and 0.563 ns | 2.774 and 0.741 ns, missed (release run, routed) | scripts/clock_report.py |
| link_clk insertion and skew, fast | at most 2.7 ns and 0.6 ns | 1.313 and 0.393 ns | 1.313 and 0.427 ns (release run, routed) | scripts/clock_report.py |
| mac_clk insertion and skew, slow / fast | at most 2.7 ns and 0.5 ns | 1.300 and 0.272 / 0.624 and 0.181 ns | 1.678 and 0.576 ns, skew missed / 0.681 and 0.219 ns (release run, routed) | scripts/clock_report.py |
| link_clk flops behind a regional gate | at least 85% | 94.3% | 94.3% | scripts/clock_report.py |
| Gate enables, setup and hold | met, no exception | +2.528 / +0.935 ns worst | +0.115 ns slow / +0.287 ns fast worst, bank gates (release run, routed) | scripts/clock_report.py |
| Setup / hold, func, sign-off layout | 0 ns | +0.416 / +0.050 ns | +0.117 ns slow / +0.057 ns fast (release run, flow's report after both ECO rounds) | flow's ECO report |
| Recovery / removal | 0 ns | +0.653 / +0.231 ns | +2.127 ns slow / +0.344 ns fast (same report) | flow's ECO report |
| Hold buffers, tree buffers, balancing delay cells | none | 915, 2,181, 118 | 701, 2,190 (59,391 to 51,507 um2), 82 (release run, sign-off layout) | run record "Release 1.1" |
| Clock-pin slew, typical | at most 150 ps | 51.9 ps | 138.8 ps (cgO, routed) | own measurement on the SPEF |
| Always-on group near the trunk root | Castle-ELP design review, finding 10 | not met | met: 459 flops, mean x 1,961 um, none west of the east band | scripts/check_floorplan.py, CI dry run of e0c0d60 |
| Utilization at the start | 53% +- 1.5 | 53.6% | 52.3% | scripts/check_floorplan.py |
| Link reset tree | placed tree in the final layout | buf_1 chains | 338 buffers in 4 levels in 3_place and 6_final, as built | run record "Link reset tree" |

## Status

Closed:
- Interface specification, implementation plan, design review table, constraints notes and
  integration notes (all in doc/).
- Two Murphi models of the replay, reorder and slot protocol, which pass (`make model`, outside CI).
- Full RTL with four traffic classes, frozen at commit b59e150 (run record "RTL freeze"), and a
  self-checking testbench of ten runs that replays the counterexamples of the models. Since release
  1.0.1 the testbench and its vectors are fixed, so that power is judged on the same activity.
- Scan with eight chains and lockup latches, a pinned outline with a west channel at 53%, the link_clk
  trunk with four regional taps and fanout-8 branch trees, a wire model fitted to the extraction,
  routing, antennas, fill and GDS, and a post-route ECO in two rounds (run records of release 1.0).
- In release 1.1:
  - the power breakdown of release 1.0.1 ("Power breakdown of the released layout"),
  - clock gates on 58 register banks of the always-on group and the build and sched regions, copied
    to 423 gates near their flops, with their test enables on scan_en ("Clock gating of register
    banks"), reviewed in the design review table (Clock gating of register banks),
  - a tree whose leaves and levels are sized to their loads, with late branches raised in size before
    balancing, and SRAM clock pins 0.45 ns ahead of their registers (600 hold buffers at the tree of
    cgP),
  - the always-on group in a region at the trunk root (design review, finding 10),
  - the placed reset tree of link_rst_n_q in the final layout ("Link reset tree", section Release 1.1).

Open or not checked:
- link_clk insertion and skew at the slow corner miss their targets: 2.774 and 0.741 ns on the release
  run, against 2.7 and 0.6 ns. The bank gates add a stage to every path, and the routed clock nets in the replay channels
  take up to three times the capacitance that placement estimates, so the branch balanced at the tree
  comes out late after routing. Four attempts are recorded in "Clock gating of register banks". The
  misses stand in signoff/pending, which the clock report reads. The fast corner meets both.
- mac_clk skew at the slow corner reads 0.576 ns on the release run, against 0.5 ns. It is not listed
  in signoff/pending, so the clock report of make signoff fails on it. The mac_clk tree levels were
  sized down like those of link_clk, and release 1.0.1 read 0.272 ns with buf_16 levels.
- The release run of e0c0d60 had not ended when this was written, so its sign-off verdict, its project
  checks and the final figures are not in this file.
- The kit's extra DRC rules were not run on the layout of release 1.1.
- The mutant check sets mutant 27 aside only when its proof ends inside a CPU limit of 23 s, which
  patience does not lengthen (run record "Mutant verdict").
- Metal fill and the DRC density rules are left to the chip (integration notes, Metal fill and density).
- The power of video alone was not measured, since no bench run carries video alone. The video run is
  an upper bound for it.
- Findings without a test are listed in the design review table.

## Use

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and, for
`make model`, Debian's rumur. No substitute was installed for any of these. Where
`signoff` cannot serve the design, the item stays open in signoff/pending with a reason that starts with
`tool:`. No such row stands in this release. The project check scripts/idle_regions.py, which reads the
SRAM pins and region clocks, catches mutants 1, 3 and 27, which no port shows.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: `signoff` lock, design, bench, coverage and mutants, beside the flow through placement, `signoff --early` on the placed database, the floorplan and scan check, and the project checks with their self-tests |
| `make place` | synthesis, floorplan, scan insertion and placement (stages rerun when their inputs' content changes) |
| `make final` | the rest of the flow: clock tree with the link_clk trunk, global and detailed routing, antennas, fill and GDS |
| `make eco` | one round of the post-route ECO on a routed variant (ECO_SOURCE, ECO_VARIANT in flow/eco.mk) |
| `make views` | the hand-off views in build/views: GDS, abstract LEF, netlists, SPEF and Liberty per corner (one session each), SDC of both modes |
| `make signoff` | `make final`, two rounds of `make eco` (ECO_ROUNDS), `make views` of the result, the whole `signoff run`, and the project checks on it (clock report per corner, scan shift, four-state reset, idle regions, random start states, the views against the block, video-run power, utilization, TopMetal2); verdicts in build/signoff/own_checks.txt, where signoff_run reads PASS only for SIGNOFF PASS |
| `make drc-extra` | after `make signoff`: the kit's extra DRC rules on the sign-off layout, which sign-off leaves out at this size. Its signoff command, run by hand on the layout of release 1.0, took 2 h 5 min at 8 threads. The target itself was only dry-run (`make -n`), and it was not run on the layout of release 1.1 |
| `make model` | the two Murphi models |
| `make four-state` | the four-state reset simulation in Icarus |

Pin `THREADS` (default 8), because a run repeats only at a fixed thread count. `make test` (.ci/run with an
empty HOME, 8 threads, on a clean clone) took 25.5 minutes (1,527 s) at commit e0c0d60 with the release
run beside it, and 24.9 minutes at commit f4fa622 alone on the machine. `make signoff` took 2 h 29 min on a clean checkout of release 1.0.1 at 8 threads. Results go to `build/`,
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
| scripts/ | project checks: floorplan, four-state reset, idle regions, random start states, scan shift, clock report, views, video-run power, TopMetal2; and the scripts behind the sizing, the layer RC fit and the region pictures |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, plan, review table, integration notes, verification and constraints notes |
| runs/ | run table, run records and pictures |
