# Castle-ELP

Castle-ELP is the Ethernet link packetizer of an automotive camera serializer. It takes Ethernet frames
from the MAC on a 32-bit AXI4-Stream, sorts them into traffic classes, admits them through an 802.1Qbv
gate control list and cuts them into 128-byte containers of 64-bit link words. A scheduler merges these
with video containers on the serializer link, one container every 16 cycles of the 140 MHz link_clk,
and keeps the last 64 Ethernet containers for replay on a NACK. In the other direction the block reads
the reverse channel (acknowledgments, configuration writes and downstream containers) and returns
downstream frames to the MAC in order. It is built flat as one level, `castle_elp`, on IHP SG13G2 with
OpenROAD-flow-scripts: about 32,000 cells and nine SRAMs.

<img src="runs/release_1_1_layout.png" alt="Routed layout of release 1.1, before its ECO rounds" width="480">

**Release 1.1 is commit bd03e15, and sign-off passes on it.** It cuts the power of release 1.0.1 with
clock gates on register banks and a clock tree sized to its loads, on the same RTL, outline and targets,
and it places the always-on group at the trunk root and keeps the placed reset tree. One
`make signoff THREADS=14` on a clean checkout of that commit, beside the locked limits so that the lock
check ran, ended its sign-off run with `SIGNOFF PASS castle_elp: 29 passed`, and every project check
passed, the clock report at both corners included (run record "Release 1.1"). `signoff run --release`
on that build gave SIGNOFF PASS, 30 passed.
A first release run of commit e0c0d60 missed link_clk and mac_clk skew at the slow corner; the tree of
bd03e15 cuts its groups at the SRAMs, and its post-route repair takes delay cells off late branches
(run record "Clock gating of register banks", cgR). Chip integration is described in the Castle-ELP
integration notes.

## Targets and results

The figures come from the release run, which is `make signoff THREADS=14` on a clean checkout of commit
bd03e15 with routed variant base_eco2 (run record "Release 1.1"), unless the row names another run.
Release 1.0.1's figure is given beside it.

| Target | Limit | Release 1.0.1 | Release 1.1 | Source |
|---|---|---|---|---|
| Link cycles per container, ingress cycles per word (workload) | at most 16 and 1.0 | 16.0 and 1.0 | 16.0 and 1.0 | signoff bench, `+test=workload +seed=1` |
| NACK to first replayed word (RTL simulation) | at most 331.4 ns | 323.9 ns | 323.9 ns | signoff bench |
| Power on the workload | at most 60.0 mW | 72.4 mW, clock 29.7 mW | 52.7 mW, clock 18.0 mW | signoff power, goal in signoff/castle_elp.toml |
| Power in the video run | at most 33.0 mW | 45.4 mW, clock 19.8 mW | 26.4 mW, clock 10.4 mW | scripts/video_power.py, `+test=video +seed=2` |
| Setup, func, slow / typical / fast | 0 ns | +0.416 / +1.971 / +2.582 ns | +0.117 / +2.037 / +2.687 ns | signoff slack |
| Setup, shift, slow | 0 ns | +17.115 ns | +16.817 ns | signoff slack |
| Hold, func and shift, worst corner (fast) | 0 ns | +0.050 ns | +0.069 ns | signoff slack |
| Recovery / removal, slow and fast | 0 ns | +0.653 / +0.231 ns | +2.287 / +0.333 ns worst | flow's report of the sign-off layout |
| Slew, capacitance, fanout | Liberty and SRAM limits | no pin over | no pin over | signoff electrical |
| Clock-pin slew, typical | at most 150 ps | 51.9 ps | 122.8 ps | signoff clocks |
| link_clk insertion and skew over the regional taps, slow | at most 2.7 ns and 0.6 ns | 2.676 and 0.563 ns | 2.515 and 0.509 ns | scripts/clock_report.py |
| link_clk insertion and skew, fast | at most 2.7 ns and 0.6 ns | 1.313 and 0.393 ns | 1.193 and 0.354 ns | scripts/clock_report.py |
| mac_clk insertion and skew, slow / fast | at most 2.7 ns and 0.5 ns | 1.300 and 0.272 / 0.624 and 0.181 ns | 1.353 and 0.411 / 0.575 and 0.172 ns | scripts/clock_report.py |
| link_clk flops behind a regional gate | at least 85% | 94.3% | 94.3% | scripts/clock_report.py |
| Gate enables, setup (slow) and hold (fast) | met, no exception | +2.528 / +0.935 ns | regional +3.027 / +1.076 ns, bank +0.157 / +0.280 ns | scripts/clock_report.py |
| Static IR drop per rail | at most 2% | 0.086% | 0.079% (0.95 mV) | signoff ir |
| Outline (locked die_area_um2) | at most 3,280,000 um2, 1.6:1 | 3,241,160 um2 | 3,241,160 um2, pinned | signoff goals |
| Utilization | 53% at the start | 53.6% start, 62.5% final | 52.3% start, 61.5% final | scripts/check_floorplan.py, signoff |
| Always-on group near the trunk root | Castle-ELP design review, finding 10 | not met | met: 459 flops, none west of the east band | scripts/check_floorplan.py (CI dry run) |
| Cells | about 32,000 | 31,895 logic cells, 36,771 with buffers and ties | 29,781 logic cells, 34,112 with buffers and ties | signoff size |
| Hold buffers, tree buffers, balancing delay cells | none | 915, 2,181 (59,391 um2), 118 | 710, 2,082 (46,605 um2), 81 | run record "Release 1.1" |
| Line and branch coverage | 90% each | 98.9% and 99.2% | 98.9% and 99.2% | signoff coverage |
| Mutants caught, all and control | 85% and 70% | 86.7% and 95% | 90.0% and 95% | signoff mutants |
| LVS, DRC main rules | clean, no waiver | clean | clean | signoff lvs, drc |
| DRC, extra rules of the kit's deck | clean, no waiver | 862 rules, no marker | 862 rules, no marker (`make drc-extra` in the build of candidate cgR, whose layout equals the release layout) | `make drc-extra` |
| Scan chains | shift through every chain | 8 chains, 4 lockup latches | 8 chains, 4 lockup latches, no wrong or unknown bit | scripts/scan_shift.py |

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
    to 379 gates near their flops, with their test enables on scan_en ("Clock gating of register
    banks"), reviewed in the design review table (Clock gating of register banks),
  - a tree whose leaves and levels are sized to their loads and whose groups are cut at the SRAMs that
    they lie across, with late branches raised in size before balancing, SRAM clock pins 0.45 ns ahead
    of their registers, and delay cells taken off branches that are still late after routing; hold
    buffers went from 915 to 710, and link_clk insertion from 2.676 to 2.515 ns at the slow corner,
  - the always-on group in a region at the trunk root (design review, finding 10),
  - the placed reset tree of link_rst_n_q in the final layout ("Link reset tree", section Release 1.1),
  - the kit's extra DRC rules on the release layout, with no marker ("Release 1.1").

Open or not checked:
- The clock skews at the slow corner meet their targets with 91 ps (link_clk, 0.509 ns) and 89 ps
  (mac_clk, 0.411 ns) to spare. The tree is balanced on placement estimates, and the build region's
  root net into the replay channels routes slower than estimated, so that the first post-route repair
  round takes delay cells off three branches to meet the target. Repeaters at the mouths of the replay
  channels were not tried.
- `make drc-extra` ran in the build of candidate cgR, whose databases are byte for byte those of the
  release build and whose GDS KLayout finds equal, and not in the release checkout.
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
| `make drc-extra` | after `make signoff`: the kit's extra DRC rules on the sign-off layout, which sign-off leaves out at this size. At 6 threads it took 2 h 0 min on the layout of release 1.1 (run record "Release 1.1"); its longest part runs on one thread for 1 h 55 min, which bounds it at any thread count |
| `make model` | the two Murphi models |
| `make four-state` | the four-state reset simulation in Icarus |

Pin `THREADS` (default 8), because a run repeats only at a fixed thread count. `make test` (.ci/run with an
empty HOME, 8 threads, on a clean clone) took 29.2 minutes (1,749 s) at commit cb43584, whose files that CI
reads are those of release 1.1, with `signoff run --release` and the end of the release run beside it, and
24.9 minutes at commit f4fa622 alone on the machine. `make signoff` took 2 h 16 min on a clean checkout of
release 1.1 at 14 threads, and 2 h 29 min on release 1.0.1 at 8 threads. Results go to `build/`,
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
