# Castle-ELP

Castle-ELP is the Ethernet link packetizer of an automotive camera serializer. It takes Ethernet frames
from the MAC on a 32-bit AXI4-Stream, sorts them into traffic classes, admits them through an 802.1Qbv
gate control list and cuts them into 128-byte containers of 64-bit link words. A scheduler merges these
with video containers on the serializer link, one container every 16 cycles of the 140 MHz link_clk,
and keeps the last 64 Ethernet containers for replay on a NACK. In the other direction the block reads
the reverse channel (acknowledgments, configuration writes and downstream containers) and returns
downstream frames to the MAC in order. It is built flat as one level, `castle_elp`, on IHP SG13G2 with
OpenROAD-flow-scripts: about 32,000 cells and nine SRAMs.

<img src="runs/release_1_2_layout.png" alt="Routed layout of release 1.2, before its ECO rounds" width="480">

**Release 1.2 is commit 66b1efe, and sign-off passes on it.** It mends four faults that release 1.1 showed
when one reset falls during traffic. Every reset pin is now sampled by a two-stage synchronizer in each
domain that it clears, and each side of a path between two clocks is cleared by a flop of its own clock,
the read end of each FIFO before its write end. Logic that a clear leaves running, and the MAC at its
port, therefore see every clear at a clock edge (scripts/reset_assertion.py checks the netlist for it).
The builder's own commit starts the page ownership walk, so a mac_rst_n clear just after a commit can no
longer hand the committed frame's pages to new frames, and mac_rx no longer takes the frame after a cut
tail without a page. The interface specification (Resets) gives the edge at which each clear takes effect.
One `make signoff THREADS=14` on a clean checkout of that commit, beside the locked limits so that the
lock check ran, ended its sign-off run with `SIGNOFF PASS castle_elp: 29 passed`, and every project check
passed (run record "Release 1.2"). `signoff run --release` in a checkout of that commit on the build of
the release run gave SIGNOFF PASS, 30 passed, as it had on the candidate build before it. The design
review table lists the four faults and the review of the new reset scheme (Resets of one domain). Chip
integration is described in the Castle-ELP integration notes.

## Targets and results

The figures come from the release run, which is `make signoff THREADS=14` on a clean checkout of commit
66b1efe with routed variant base_eco2 (run record "Release 1.2"), unless the row names another run.
Release 1.1's figure (commit bd03e15) is given beside it.

| Target | Limit | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Link cycles per container, ingress cycles per word (workload) | at most 16 and 1.0 | 16.0 and 1.0 | 16.0 and 1.0 | signoff bench, `+test=workload +seed=1` |
| NACK to first replayed word (RTL simulation) | at most 331.4 ns | 323.9 ns | 323.9 ns | signoff bench |
| Power on the workload | at most 60.0 mW | 52.7 mW, clock 18.0 mW | 56.2 mW, clock 21.0 mW | signoff power, goal in signoff/castle_elp.toml |
| Power in the video run | at most 33.0 mW | 26.4 mW, clock 10.4 mW | 26.8 mW, clock 10.6 mW | scripts/video_power.py, `+test=video +seed=2` |
| Setup, func, slow / typical / fast | 0 ns | +0.117 / +2.037 / +2.687 ns | +0.077 / +2.006 / +2.616 ns | signoff slack |
| Setup, shift, slow | 0 ns | +16.817 ns | +17.156 ns | signoff slack |
| Hold, func and shift, worst corner (fast) | 0 ns | +0.069 ns | +0.011 ns | signoff slack |
| Recovery / removal, slow and fast | 0 ns | +2.287 / +0.333 ns worst | +2.112 / +0.364 ns worst | signoff slack |
| Slew, capacitance, fanout | Liberty and SRAM limits | no pin over | no pin over | signoff electrical |
| Clock-pin slew, typical | at most 150 ps | 122.8 ps | 117.2 ps | signoff clocks |
| link_clk insertion and skew over the regional taps, slow | at most 2.7 ns and 0.6 ns | 2.515 and 0.509 ns | 2.605 and 0.552 ns | scripts/clock_report.py |
| link_clk insertion and skew, fast | at most 2.7 ns and 0.6 ns | 1.193 and 0.354 ns | 1.261 and 0.382 ns | scripts/clock_report.py |
| mac_clk insertion and skew, slow / fast | at most 2.7 ns and 0.5 ns | 1.353 and 0.411 / 0.575 and 0.172 ns | 1.437 and 0.389 / 0.590 and 0.144 ns | scripts/clock_report.py |
| link_clk flops behind a regional gate | at least 85% | 94.3% | 94.3% | scripts/clock_report.py |
| Gate enables, setup (slow) and hold (fast) | met, no exception | regional +3.027 / +1.076 ns, bank +0.157 / +0.280 ns | regional +2.978 / +1.138 ns, bank +0.077 / +0.266 ns | scripts/clock_report.py |
| Static IR drop per rail | at most 2% | 0.079% (0.95 mV) | 0.083% (1.0 mV) | signoff ir |
| Outline (locked die_area_um2) | at most 3,280,000 um2, 1.6:1 | 3,241,160 um2, pinned | 3,241,160 um2, pinned | signoff goals |
| Always-on group near the trunk root | Castle-ELP design review, finding 10 | met: 459 flops, none west of the east band | met: 469 flops, none west of the east band | scripts/check_floorplan.py (CI dry run) |
| Utilization | 53% at the start | 52.3% start, 61.5% final | 52.4% start, 62.0% final | flow/utilization.tcl, signoff |
| Cells (locked cells = 32000, at most 1.5 times that in logic cells) | about 32,000 | 29,781 logic cells, 34,112 with buffers and ties | 29,963 logic cells, 34,352 with buffers and ties | signoff size |
| Hold buffers, tree buffers, balancing delay cells | none | 710, 2,082 (46,605 um2), 81 | 601, 2,176 (53,643 um2), 92 | runs/release_counts.tcl |
| Every clear asserted at an edge of its flops' clock | Castle-ELP design review, R3 | not met (3,357 flops) | met: 3,354 flops with a clear, all driven by 8 clear flops of their own clock (synthesized netlist), 3,190 in the final netlist, where the floorplan has removed 164 flops without loads | scripts/reset_assertion.py |
| Line and branch coverage | 90% each | 98.9% and 99.2% | 99.2% and 99.5% | signoff coverage |
| Mutants caught, all and control | 85% and 70% | 90.0% and 95% | 86.7% and 95% | signoff mutants |
| LVS, DRC main rules | clean, no waiver | clean | clean | signoff lvs, drc |
| DRC, extra rules of the kit's deck | clean, no waiver | 862 rules, no marker | 862 rules, no marker (`make drc-extra` in a checkout of 66b1efe on the build of the release run) | `make drc-extra` |
| Scan chains | shift through every chain | 8 chains, 4 lockup latches | 8 chains, 4 lockup latches, no wrong or unknown bit | scripts/scan_shift.py |

## Status

Closed:
- Interface specification, implementation plan, design review table, constraints notes and
  integration notes (all in doc/).
- Two Murphi models of the replay, reorder and slot protocol, which pass (`make model`, outside CI).
- Full RTL with four traffic classes and a self-checking testbench of twelve runs that replays the
  counterexamples of the models.
- Scan with eight chains and lockup latches, a pinned outline with a west channel at 53%, the link_clk
  trunk with four regional taps, clock gates on 58 register banks, a tree sized to its loads and cut at
  the SRAMs, an always-on region at the trunk root, placed reset trees, routing, antennas, fill and GDS,
  and a post-route ECO in two rounds (run records of releases 1.0 to 1.1).
- In release 1.2:
  - resets sampled in each domain and path clears that act at clock edges, read ends first (Castle-ELP
    design review, R3 and R4; specification, Resets),
  - the ownership walk of a committed frame started by the builder's own commit (R1),
  - the tail of a frame cut by a link reset discarded without taking the next frame early (R2),
  - bench runs that fail on release 1.1 for R1, R2 and R4 (`+test=commit_reset +seed=10`,
    `+test=reset_cuts +seed=11`), a test-mode part of the resets run, and scripts/reset_assertion.py,
    which fails on the netlist of release 1.1 for R3,
  - a buffer at any SRAM output that still misses its capacitance limit after the ECO's repair,
  - the interface specification corrected in nine places (vid_tready, CLASS_MAP reset values, the 62% slot
    figure, replays outside the gate promise, ACK and timer timing, head drops, frames dropped before a
    mac_rst_n cut, free pages of dropped frames, CTRL writes while the list runs),
  - the locked cells setting of 32,000, which the size check meets with 29,963 logic cells.

Open or not checked:
- Power on the workload rose from 52.7 to 56.2 mW with the new placement, most of it in the clock
  tree (53,643 um2 of tree buffers against 46,605 um2), and still meets the 60.0 mW goal. The cause is
  the tree's late-branch step, which raises every level buffer of a late branch: it raised 17 of 33
  branches (13 in release 1.1), and the raised branches take 13.96 of the 17.45 mW of the branches on the
  workload. The flow was not changed (run record "Release 1.2", Clock power of the region trees).
- Hold at the fast corner passes with 11 ps to spare, and link_clk skew at the slow corner with
  48 ps (0.552 ns against 0.6 ns), and the bank gate enables at the slow corner with 77 ps.
- A clock that stops during a reset leaves its side of a path uncleared (design review, R8). The
  integration notes require every clock to run during a reset; no handshake between the two sides of a
  clear was added.
- The mutant check leaves the inverted rev_rst_n copy in the test_mode bypass alive, because its effect
  ends at the first link_clk edge after test_mode falls, and test_mode changes only under reset
  (verification notes).
- The bench checks the NACK boundary of rev_rst_n and the port clears at the edges of a zero-delay
  simulation, and accepts one edge more than the RTL takes for the clears. The one-edge window of a
  synchronizer that samples as its input changes is not simulated.
- The mutant check sets a mutant aside only when its proof ends inside a CPU limit of 23 s, which
  patience does not lengthen (run record "Mutant verdict").
- Metal fill and the DRC density rules are left to the chip (integration notes, Metal fill and density).
- Findings without a test are listed in the design review table.

## Use

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT`), Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and, for
`make model`, Debian's rumur. No substitute was installed for any of these. Where
`signoff` cannot serve the design, the item stays open in signoff/pending with a reason that starts with
`tool:`. No such row stands in this release. The project check scripts/idle_regions.py, which reads the
SRAM pins and region clocks, catches the mutants of the ingress wake term, the replay SRAM enable and the
ingress read enable, which no port shows.

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: `signoff` lock, design, bench, coverage and mutants, beside the flow through placement, `signoff --early` on the placed database, the floorplan and scan check, and the project checks with their self-tests |
| `make place` | synthesis, floorplan, scan insertion and placement (stages rerun when their inputs' content changes) |
| `make final` | the rest of the flow: clock tree with the link_clk trunk, global and detailed routing, antennas, fill and GDS |
| `make eco` | one round of the post-route ECO on a routed variant (ECO_SOURCE, ECO_VARIANT in flow/eco.mk) |
| `make views` | the hand-off views in build/views: GDS, abstract LEF, netlists, SPEF and Liberty per corner (one session each), SDC of both modes |
| `make signoff` | `make final`, two rounds of `make eco` (ECO_ROUNDS), `make views` of the result, the whole `signoff run`, and the project checks on it (clock report per corner, scan shift, four-state reset, reset assertion on the final netlist, idle regions, random start states, the views against the block, video-run power, utilization, TopMetal2); verdicts in build/signoff/own_checks.txt, where signoff_run reads PASS only for SIGNOFF PASS |
| `make drc-extra` | after `make signoff`: the kit's extra DRC rules on the sign-off layout, which sign-off leaves out at this size. At 3 threads it took 1 h 17 min on the build of the release run of release 1.2 (run record "Release 1.2"); its longest part runs on one thread for 1 h 14 min, which bounds it at any thread count |
| `make model` | the two Murphi models |
| `make four-state` | the four-state reset simulation in Icarus |

Pin `THREADS` (default 8), because a run repeats only at a fixed thread count. `make test` (.ci/run with an
empty HOME, 8 threads, on a clean clone) took 22.9 minutes (1,375 s) at commit 66b1efe, the release
commit, beside the first hour of the release run and `make drc-extra`, and 15.6 minutes (936 s) at commit
0fb2239 beside `make drc-extra`. `make signoff` took 1 h 51 min on a
clean checkout of release 1.2 at 14 threads, beside `make drc-extra` and `signoff run --release` of the
candidate build, and 2 h 16 min on release 1.1. Results go to `build/`,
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
| scripts/ | project checks: floorplan, four-state reset, reset assertion, idle regions, random start states, scan shift, clock report, views, video-run power, TopMetal2; and the scripts behind the sizing, the layer RC fit and the region pictures |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, plan, review table, integration notes, verification and constraints notes |
| runs/ | run table, run records and pictures |
