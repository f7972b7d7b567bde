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

**Release 1.0.1 is commit 0207b0d, and it is signed off.** One `make signoff` on a clean checkout of
that commit, with the locked limits beside it so that the lock check ran (8 threads, 2 h 29 min), built
the layout, ran two rounds of the post-route ECO, wrote the hand-off views and ended with
`SIGNOFF PASS castle_elp: 30 passed`, with all project checks passing (run record "Release 1.0.1").
`signoff run --release` on that build gave SIGNOFF PASS, 30 passed. Its layout is that of release 1.0
(commit dd954f6). The routed databases of both builds are the same file, byte for byte, and their GDS
files differ only in time stamps. Chip integration is described in the Castle-ELP integration notes.

## Targets and results

The figures come from the release run, which is `make signoff THREADS=8` on a clean checkout of commit
0207b0d with routed variant base_eco2 (run record "Release 1.0.1"), unless the row names another run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Link cycles per container (workload) | at most 16 | 16.0 | signoff bench, `+test=workload +seed=1` |
| MAC cycles per ingress word (workload) | at most 1.0 | 1.0 | signoff bench, `+test=workload +seed=1` |
| NACK to first replayed word (RTL simulation) | at most 331.4 ns | 323.9 ns (workload), 320.7 ns at most (video run) | signoff bench, `+test=workload +seed=1` and `+test=video +seed=2` |
| Setup, func, slow / typical / fast | 0 ns | +0.416 / +1.971 / +2.582 ns | signoff slack |
| Setup, shift, slow | 0 ns | +17.115 ns | signoff slack |
| Hold, func and shift, worst corner (fast) | 0 ns | +0.050 ns | signoff slack |
| Recovery / removal, slow and fast | 0 ns | +0.653 / +0.231 ns worst | signoff slack |
| Slew, capacitance, fanout | Liberty and SRAM limits | no pin over | signoff electrical |
| Clock-pin slew, typical | at most 150 ps | 51.9 ps worst | signoff clocks |
| Port-register skew, func, slow | 0.5 ns (link, mac), 2.4 ns (rev) | 0.089, 0.143, 0.118 ns | signoff clocks |
| link_clk insertion and skew over the regional taps, slow / fast | at most 2.7 ns and 0.6 ns | 2.676 and 0.563 ns / 1.313 and 0.393 ns | scripts/clock_report.py |
| mac_clk insertion and skew, slow / fast | at most 2.7 ns and 0.5 ns | 1.300 and 0.272 ns / 0.624 and 0.181 ns | scripts/clock_report.py |
| link_clk flops behind a regional gate | at least 85% | 94.3% | scripts/clock_report.py |
| Regional gate enables, setup and hold | met, no exception | +2.528 / +2.379 ns worst (slow), +5.309 / +0.935 ns (fast), no exception | scripts/clock_report.py, runs/gate_enable_paths.tcl |
| Idle regions: clock stop bound, wake, SRAM enables while stopped | Castle-ELP interface specification, Idle regions | met (36 of 40, 16 of 20, 17 of 26 cycles) | scripts/idle_regions.py, RTL |
| Static IR drop per rail | at most 2% | 0.086% VSS (1.03 mV), 0.077% VDD | signoff ir |
| Power on the workload | none | 72.4 mW (clock 29.7 mW) | signoff power |
| Power in the video run | none | 45.4 mW, clock 19.8 mW. The ingress, build and reverse trees take 3.4 mW, against 13.25 mW on the workload | scripts/video_power.py, `+test=video +seed=2` |
| Outline (locked die_area_um2) | at most 3,280,000 um2, 1.6:1 | 3,241,160 um2, 2,250.7 x 1,402.4 um core, pinned | signoff goals |
| Utilization | 53% at the start | 53.6% at the start, 62.5% final | scripts/check_floorplan.py, flow/utilization.tcl |
| Cells | about 32,000 | 31,895 logic cells, 36,771 with buffers and ties (synthesis) | signoff size |
| Line and branch coverage | 90% each | 98.9% and 99.2% | signoff coverage |
| Mutants caught, all and control | 85% and 70% | 26 of 30 (86.7%) and 19 of 20 | signoff mutants |
| Liberty models against the block, port slacks | within 0.05 ns | +0.013 / +0.015 / +0.016 ns (slow / typical / fast) | scripts/check_views.py |
| LVS | clean | clean, 294,926 instances | signoff lvs |
| DRC, main rules of the kit's deck | clean, no waiver | 590 rules, no marker | signoff drc |
| DRC, extra rules of the kit's deck | clean, no waiver | 862 rules, no marker, 2 h 5 min at 8 threads (run on the layout of release 1.0, which is that of 1.0.1) | signoff drc with extra_rules on, as `make drc-extra` runs it |
| Always-on group near the trunk root | Castle-ELP design review, finding 10 | not met: 291 of 459 flops west of the east band (open in signoff/pending) | scripts/check_floorplan.py |
| TopMetal2 on the block, TM2.bR | none | no shape, no break | scripts/check_topmetal2.py |

## Status

Closed:
- Interface specification, implementation plan, design review table, constraints notes and
  integration notes (all in doc/).
- Two Murphi models of the replay, reorder and slot protocol, which pass (`make model`, outside CI).
- Full RTL with four traffic classes, frozen at commit b59e150 (run record "RTL freeze"), and a
  self-checking testbench of ten runs that replays the counterexamples of the models. The reset runs
  also pass from random start states (scripts/random_start.py).
- Scan with eight chains and lockup latches, a pinned outline with a west channel at 53%
  ("West channel at 53%"), the link_clk trunk with four regional taps and fanout-8 branch trees
  ("link_clk trunk" and "Clock branches, regions and mac_clk"), a wire model fitted to the extraction
  ("RC correlation, global route against extraction"), routing, antennas, fill and GDS, and a
  post-route ECO in two rounds ("Post-route ECO").
- Hand-off views with Liberty models checked against the block (scripts/check_views.py) and the clock
  report of the release (runs/clock_report_release_1_0_slow.txt, _fast.txt, which release 1.0.1
  repeats line for line).
- In release 1.0.1:
  - a testbench check that catches the late reverse-path clear (mutant 21), so that the mutant bar holds
    whether or not the check sets mutant 27 aside (run record "Mutant verdict"),
  - the first timer replay checked to the cycle, and the NACK latency checked in the video run too,
  - the power of the video run ("Power in video-only operation"),
  - the extra DRC rules on the released layout ("Extra DRC rules"),
  - the cause of the link reset tree ("Link reset tree"),
  - `make signoff` recording the verdict word of `signoff run`.

Open or not checked:
- The always-on group of link_clk is not placed near the trunk root (design review, finding 10). The
  floorplan check's item for it fails on the layout, and the miss stands in signoff/pending, since the
  layout of this release is that of release 1.0.
- The placed reset tree of link_rst_n is removed by the timing-driven placement and rebuilt as buf_1
  chains (run record "Link reset tree"). Recovery is met by 0.653 ns, and the fix waits for the next
  change of the layout.
- The mutant check sets mutant 27 aside only when its proof ends inside a CPU limit of 23 s, which
  patience does not lengthen (run record "Mutant verdict"). The count is 26 or 27 of 30, and both meet
  the bar.
- Metal fill and the DRC density rules are left to the chip (integration notes, Metal fill and density).
- The power of video alone was not measured, since no bench run carries video alone. The video run
  (45.4 mW) is an upper bound for it.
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
| `make drc-extra` | after `make signoff`: the kit's extra DRC rules on the sign-off layout, which sign-off leaves out at this size. Its signoff command, run by hand on the layout of release 1.0, took 2 h 5 min at 8 threads. The target itself was only dry-run (`make -n`) |
| `make model` | the two Murphi models |
| `make four-state` | the four-state reset simulation in Icarus |

Pin `THREADS` (default 8), because a run repeats only at a fixed thread count. `make test` (.ci/run with an
empty HOME, 8 threads, on a clean clone) took 20.5 minutes at commit 0207b0d with the release build
beside it, and 24.9 minutes (1,491 s) at commit f4fa622 alone on the machine. `make signoff` took 2 h 29 min on a clean checkout. Results go to `build/`,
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
