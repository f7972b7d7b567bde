Castle-ELP design review
========================

The architecture plan was reviewed against the requirements before design work, by working concrete cases
through it. A second review covered the changes that followed. Each fault below was shown with a failing
case and fixed in the plan, and the fixes are part of the Castle-ELP implementation plan and the interface
specification.

The last column names the test or run that covers each finding: a testbench run (its plusargs from
design.json), a sign-off check, one of the project scripts, a protocol model of ``make model`` or a run record.
Where nothing covers a finding, or covers only part of it, the column says "no test". Results are given
only where a run record holds them. All ten testbench runs passed at the RTL freeze (commit b59e150,
RTL freeze record), in the sign-off run of release 1.0 at commit dd954f6 (run records, Release 1.0) and
in that of release 1.0.1 at commit 0207b0d (run records, Release 1.0.1),
which also recorded the workload figures and the layout figures quoted below. The model results are in the Castle-ELP
protocol models (Results).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Video ranked above the first container of a new frame. With video always valid no new frame starts,
       the 4 KB ingress buffer fills in 13.1 us and mac_rx_tready stays low.
     - serious
     - Priority is replay, then any Ethernet container (started frame, else first of an eligible frame),
       then video, then idle. Ethernet needs at most 62% of the slots.
     - +test=workload +seed=1 (video always valid, 45% of frames 113 bytes). Release 1.0:
       ingress_cycles_per_word 1.0, link_cycles_per_container 16.
   * - 2
     - Admission counted only a configured replay allowance and the container time. Four NACKs 160 ns apart
       push a 14-container frame 57 ns past its gate close, and the lead to word 0 and a full replay window
       also make a frame end late.
     - serious
     - A frame is eligible only if need(n) fits before the close, with r(n) replays at the minimum NACK
       spacing, and unacked + n is at most 64.
     - +test=gates +seed=5 and +test=gates +seed=3 (NACKs 160 ns apart while a frame is on the port,
       word 0 checked against need(n)), slot_pipeline.m
   * - 3
     - A new container written into the single-port replay SRAM as it is sent still writes words 14 and 15
       when the next slot's replay of a container in the same macro reads words 0 and 1.
     - serious
     - New containers are written in the same pipeline position as replay reads, and each SRAM then makes
       one access per cycle.
     - +test=replay +seed=4 (a replay in the same SRAM as the container sent before it, and the row
       block case), slot_pipeline.m
   * - 4
     - A request and acknowledge handshake delays a back-to-back NACK by 2 rev_clk, 48 ns over the target.
       A toggle alone gives a phantom NACK after a link reset and loses a NACK when rev_rst_n asserts
       between toggle and capture.
     - serious
     - Four-entry Gray-pointer FIFO with no acknowledge, cleared on both sides while either reset is
       asserted. NACKs outside the window are dropped and counted.
     - +test=replay +seed=4 (back-to-back NACKs, a NACK during a link reset, link resets 0 to 22 cycles
       after a NACK), +test=crossings +seed=8 (a reverse reset, alone or with the link reset, in each of 8
       link cycles after a NACK's second word), +test=resets +seed=7, link_messages.m
   * - 5
     - The NACK latency budget had no margin. Counted from the edge that launches the first word, the old
       steps reached exactly 331.4 ns before the output path, and a stopped build region added two wake
       cycles.
     - serious
     - Address loaded with the grant, replay queue always on, build region on while any container is
       unacknowledged. The budget, corrected by I2, is in the interface specification (Throughput and
       latency).
     - +test=workload +seed=1 (NACKs one or two at a time), FIGURE nack_replay_ns, and +test=video
       +seed=2 (six NACKs with back-to-back words while only video flows, held to the same bound).
       Release 1.0.1: 323.9 ns in the workload, 320.7 ns at most in the video run.
   * - 6
     - Per-class gate close times sat in the ingress region. After video-only traffic across gate-list
       entries the stored close time is stale, and two wake cycles cannot walk 32 entries.
     - serious
     - Gate state and time to close of each class are in the always-on group, updated at each cursor step.
     - +test=gates +seed=5 and +test=gates +seed=3 (a video-only gate-list entry, lists of 4, 12 and 32
       entries), scripts/clock_report.py. Release 1.0: 94.3% of link_clk flops behind a regional gate.
   * - 7
     - A frame that never fits its class window (1,522 bytes in a 1.0 us window) stays at the head of its
       queue. Small frames of the same class take the other pages, the free-page FIFO empties and every
       class stops.
     - serious
     - Per-class page quota. A frame arriving while its class holds its quota, or too long for its class's
       longest window, is dropped and counted.
     - +test=gates +seed=5 and +test=gates +seed=3 (a 400-cycle window, a class the list never opens),
       +test=ingress +seed=6 (quota drops and a class that fills the pool)
   * - 8
     - Enable registers on an undelayed ungated branch sit 0.7 to 0.9 ns ahead of their region's flops,
       which breaks the 0.6 ns skew target.
     - serious
     - Enable registers are clocked from an ungated branch delayed to the region's flop arrival, leaving
       about 4.4 ns of slack on the enable.
     - scripts/clock_report.py (skew over all regions with the enable registers) and the sign-off slack
       check (gating, both corners). Release 1.0: link_clk skew 0.563 ns slow, enables +2.528 ns setup and
       +2.379 ns hold slow, slack passes.
   * - 9
     - The centre column of 780 um was narrower than the 784.48 um replay SRAM, and the stated core gave
       51.6% utilization, not 53%.
     - minor
     - Centre column from 820 to 1,605 um, core about 2,122 by 1,326 um, recomputed from the first
       synthesis.
     - scripts/check_floorplan.py (make test). Run base: 29 items pass (First placement of the full RTL).
   * - 10
     - The always-on group was placed both at the trunk root and at the taps.
     - minor
     - Enable registers beside their gates at the taps, the rest of the always-on group near the root.
     - scripts/check_floorplan.py item always_on:east_band. It fails on the placement of release 1.0
       (459 flops at a mean x of 1,476 um, 291 west of the east band) and stands OPEN in
       signoff/pending. The enable registers beside their gates are not checked, since they reach
       their taps only at the clock tree stage.

The link_clk insertion to the far end of the ingress channels, estimated at 2.5 ns against the 2.7 ns
target, was noted as a risk without a fault. The trunk is planned by hand and measured by
scripts/clock_report.py. Release 1.0: 2.676 ns at the slow corner.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A gap in vid_tvalid during a video slot leaves the container short of words.
     - serious
     - The video buffer holds two whole containers, and a video slot starts only with 14 words held.
     - +test=video +seed=2 (random vid_tvalid gaps, link down with the buffer full)
   * - S2
     - When the ingress pages run out, a frame in reception can be neither finished nor dropped.
     - serious
     - mac_rx discards the frame through tlast and frees the pages it took. The quota is checked when the
       descriptor arrives.
     - +test=ingress +seed=6 (page exhaustion with ETH_ENABLE at 0)
   * - S3
     - A frame that passes the window drop test can stay ineligible forever, because decisions come only
       every 16 cycles.
     - serious
     - The drop test adds 48 cycles to need(n), which leaves at least one commit point in the window with
       one commit per slot, and the test is repeated at the queue head after each gate-list change.
     - +test=gates +seed=5 and +test=gates +seed=3 (frames near the window limit of their class),
       slot_pipeline.m
   * - S4
     - Without a replay timer one lost NACK stops Ethernet.
     - serious
     - An always-on replay timer replays the oldest unacknowledged container after 1024 cycles without
       progress, and r(n) counts one such replay.
     - +test=replay +seed=4 (a NACK lost in a reverse reset, three timer replays without ACKs),
       link_messages.m
   * - S5
     - A reset of one domain alone corrupts the page pool or leaks pages.
     - serious
     - Either reset clears the whole ingress path on both sides, and likewise the egress and reverse input
       paths.
     - +test=resets +seed=7 (each reset alone and together at 320 ns in mid-traffic, free pages back to
       64), +test=crossings +seed=8, scripts/random_start.py (the reset runs from random start states)
   * - S6
     - New containers reach the replay SRAM write register too late for their write cycle.
     - serious
     - The builder reads the ingress SRAMs speculatively from two cycles before the decision and discards
       the words if another source wins.
     - +test=workload +seed=1, +test=replay +seed=4, slot_pipeline.m

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - rev_nack was set only when the slot at expected was empty. With the first container of a frame at
       expected and a later container of it lost, no NACK is sent, rev_ack does not move and the far end's
       timer replays only the container we already hold. The reorder window then stops.
     - serious
     - rev_nack_seq is the lowest empty slot in the window below a valid one, extended by M1.
     - +test=reverse +seed=3 (containers held back and lost inside frames), +test=video +seed=2 (the last
       container of a frame held back)
   * - P2
     - A full replay queue made the NACK/ACK FIFO wait, which also held all ACKs behind the NACK.
     - minor
     - The FIFO is read in each cycle. A NACK that finds the queue full is dropped and counted.
     - no test for the drop on a full queue, which the reverse port cannot reach at the minimum NACK
       spacing. link_messages.m covers the recovery of a lost NACK through the replay timer.

Protocol models
---------------

The two Murphi models described in the Castle-ELP protocol models found these cases. Each was shown as a
counterexample, of a model or of a one-rule change to it, and both models pass with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - rev_ack named the release point. Take downstream frame {4 first, 5 last} with 5 lost and nothing
       more to send. Slot 4 is held, rev_nack therefore stays 0 and rev_ack stays 4, and the far end's
       timer resends 4 for ever.
     - serious
     - rev_ack is the first sequence number at or after expected whose slot is not held, and rev_nack_seq
       names it when a later slot is held. A container beyond expected+63 is dropped and sent again later.
     - link_messages.m (liveness), +test=video +seed=2 at the ports
   * - M2
     - The release was tried only when a container arrived. Lose 5, hold 6 (both one-container frames),
       then the replay of 5. Releasing 5 leaves frame 6 whole at the head, and it waits for unrelated
       traffic.
     - serious
     - The head of the reorder window is examined again after each release or drop.
     - link_messages.m (liveness), +test=video +seed=2 at the ports
   * - M3
     - A replay acknowledged after it was queued could be cancelled. Full window at ack_seq q, a timer
       replay and a NACK of q queued, then an ACK of q+1. Cancelling the head grants new container q+64
       over the rows of q, and the second entry sends q+64's payload under sequence number q.
     - serious
     - Each queued replay is sent. While the queue holds q no new container is granted.
     - slot_pipeline.m, link_messages.m, +test=replay +seed=4 at the ports (full window)
   * - M4
     - The ACK has no check word. With rev_rst_n released inside a CONTAINER message whose next payload
       word is 0x1001, rev_rx takes that word as ACK 1 while container 0 is still missing at the far end,
       and container 0 leaves the replay buffer unreceived.
     - serious
     - rev_rx takes an ACK only with bits 11:8 at 0, and rev_rst_n must be released only between reverse
       messages, a stated restriction on the far end. A check word would change the message format.
     - link_messages.m with RESYNC_GARBAGE (ownership), +test=replay +seed=4 at the ports (rev_rst_n
       inside a CONTAINER message)
   * - M5
     - An ACK queued in the NACK/ACK FIFO before a link reset pops after it and lands outside, or with more
       traffic inside, the new window.
     - serious
     - The link reset clears both sides of the FIFO. The far end restarts its sequence numbers while
       link_rst_n is asserted, and no reverse word sent before its restart arrives after the release.
     - link_messages.m (ACK outside the window), +test=replay +seed=4 (twelve link resets alone with an
       ACK and a NACK in the FIFO), +test=crossings +seed=8 (link and reverse resets together after a NACK)

Found at integration
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - I1
     - The plan's sched enable (phy_link_up, sched busy or build enabled) stops the sched region with the
       link down and no Ethernet. phy_tx_start then misses its 16-cycle period, and vid_tready stays at 1
       while the buffer is stopped, and the video words offered then are lost.
     - serious
     - wake_sched is tied to 1, and the sched region does not stop in func mode. Only ingress, build and
       reverse stop in video-only operation.
     - +test=video +seed=2 (link-down phase with the buffer filling to 28 words)
   * - I2
     - The decision reads registered flags only. A NACK whose replay queue entry appears at the decision
       edge itself waits 16 cycles for the next decision, one more than the budget table counted.
     - minor
     - The budget counts a 16-cycle wait, 2 rev_clk plus 23 link_clk in all, still inside the
       specification's bound.
     - +test=workload +seed=1, FIGURE nack_replay_ns. Release 1.0: 323.9 ns.
   * - I3
     - eligible is registered one cycle behind the class queues. mac_rst_n alone empties the queues at once,
       and a commit on eligible alone took the cleared head and sent a bogus frame of 16 containers.
     - serious
     - The builder commits class c only while eligible[c] and head_valid[c] are both 1.
     - +test=resets +seed=7 (mac_rst_n alone in mid-traffic), +test=crossings +seed=8
   * - I4
     - The sizing parameter at 8 classes gave 37,758 cells in the first synthesis, against about 32,000 in
       the requirements.
     - minor
     - NUM_CLASSES = 4 (34,696 cells). The class field keeps 3 bits, GCL gate bits 7:4 are ignored and QUOTA
       exists for classes 0 to 3. The CLASS_MAP reset maps PCP p to class p/2.
     - the sign-off size check, and all testbench runs at 4 classes (Sizing of NUM_CLASSES record)
   * - I5
     - A class open in all gate-list entries has no window limit, but the longest-window walk summed two
       passes over the list and capped the sum. With GCL_LENGTH 0 and entry 0 at 64 cycles the class got a
       window of 128 cycles, and each head frame with need(n) + 48 above it was dropped.
     - serious
     - The walk marks each class that meets a closed entry, and the window test drops a head only for a
       marked class.
     - +test=open_list +seed=9, which failed before the fix (RTL freeze record)

Clock gating of register banks
------------------------------

The bank clock gates, the tree sizing, the always-on region and the reset tree change of release 1.1 were
reviewed against the requirements and the plan, on the change as first written, its synthesized netlist
and the first candidate layouts. The review found no fault in the yosys gating of flops with
synchronous resets (a reset with priority over the enable is left ungated), in the first write after a
region wakes, in the hold of GATE and SCE, in the FIFO crossings behind bank gates or in the register
names that sign-off pairs.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The always-on region was not on the row and site grid. Six gate_control flops stuck 0.32 um past
       its east edge, and detailed placement stopped with DPL-0008 and DPL-0033.
     - serious
     - The region's edges are rounded to whole sites and rows from the core origin.
     - detailed placement's own region check in every run since, and the floorplan check's
       always_on:east_band item
   * - G2
     - Only the always-on flops were fenced, and legalization keeps their logic outside the region. At
       global placement the worst always-on path went from +2.23 to -0.21 ns.
     - serious
     - Fencing the logic that feeds only the group stopped the timing-driven placement with RSZ-2008 on a
       reset net that crosses the region. The region keeps the flops and their bank gates alone, and the
       paths are repaired like any other.
     - setup slack of the release run (sign-off timing), always-on paths among them
   * - G3
     - Where a branch was shallower than a bank's own tree, the bank gates joined at the branch head, and
       the bank's flops came out two stages below the branch's other flops, which the balance of branch
       middles does not see.
     - serious
     - A branch gets at least as many levels as its deepest bank needs to join in its place.
     - FLW-0903 levels per branch and the skew of the clock report (release run)
   * - G4
     - Nothing checked the slew at a bank gate's output. A size 1 gate driving eight buf_8 inputs
       gives 0.42 ns at the slow corner.
     - minor
     - Each gate copy drives one leaf buffer, and the leaf buffers are sized down, so that the gate
       drives one small input pin.
     - electrical check of sign-off (slew at every pin) and clock_slew_ps at the typical corner
   * - G5
     - The first change left the always-on banks ungated (about 2.4 mW in the video run), and the plan
       gave no reason for it, nor for the mac_clk banks.
     - minor
     - The always-on banks are gated too. The plan gives the reasons for mac_clk and rev_clk.
     - video_power in make signoff (release run)
   * - G6
     - Settings given on make's command line were not in the stage hash, so a changed value could leave a
       stage marked unchanged, and the plan's bank table missed the 72-flop bank.
     - minor
     - The settings that make may override are hashed into every stage (flow/flow.mk), and the table
       lists the bank.
     - no test

Floorplan change
----------------

The change of the west column and the column gap after the first global route was reviewed against the
requirements and the plan alone. The review was made on a first proposal, which sized the core at 51.5%
and kept the 117 um gap.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A core sized at 51.5% (2,273 x 1,421 um for 1.664 mm2 of cells and SRAMs) breaks the starting
       utilization of 53%, and the floorplan check would fail or need a wider target.
     - serious
     - The core stays at 53%, and the 60 um west channel is taken from the column gap, which narrows from
       117 to 57 um, still above the 40 um minimum. The east band keeps its 636 um.
     - run ``west53``, global route with no overflow and scripts/check_floorplan.py with 30 items passing
       (West channel at 53% record)
   * - F2
     - The evidence for the change was all at 51.5%, and none of it covered a version that meets the requirement,
       and only the overflow was reported, with no clock or slack figures.
     - moderate
     - The 53% version was run through the clock tree and global route, with its slack and clock figures
       in the run records.
     - run ``west53`` (West channel at 53% record, clock tree and repair)
   * - F3
     - RO at the west column's x would run 81.5 um into the gap, which a narrowed gap cannot take, and the
       plan's column positions went stale.
     - minor
     - RO stays at x 0 and ends 35 um short of the centre column. The plan and the floorplan check's
       settings give the new positions.
     - scripts/check_floorplan.py (macro positions, make test)

Resets of one domain
--------------------

Release 1.1 kept four faults in the reset paths, each shown by a reset of one domain during traffic. The
fixed design was reviewed in turn against the requirements, the plan and the specification, by working
each reset alone and together, at the minimum length, across every FIFO crossing and MAC handshake, with
one extra synchronizer edge wherever a pin is sampled as it changes. That review found no fault in the
order of the path clears: every read end clears before its write end (16.97 ns the smallest margin, at
the descriptor FIFO), no reader is released before the zero pointer reaches it, and the release order
needs no rule. Rows R5 to R12 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - mac_rst_n falls one or two link cycles after the builder commits a long frame. The commit reached
       the page pool through the class queues two edges later, the clear emptied them first, and the pool
       gave the frame's pages to the frames that followed the clear, which overwrote its payload.
     - serious
     - The builder's registered commit (first page and page count) starts the ownership walk, which only
       link_rst_n resets.
     - +test=commit_reset +seed=10, which fails on release 1.1
   * - R2
     - A link reset cuts a frame one word before its end. mac_rx raised tready to discard the tail before
       the pool's first page, took the tlast word and, one edge later, the first word of the next frame
       with no page, and dropped that frame.
     - moderate
     - Before the pool's first page, tready is 0 in the cycle after each tail word is taken, so tlast is
       registered before tready can rise again.
     - +test=reset_cuts +seed=11 (first part), which fails on release 1.1
   * - R3
     - The path clears asserted asynchronously into link logic that only link_rst_n resets. A clear within
       the settling time before an edge let ack_seq take a mix of two values (the replay window then stops
       Ethernet until a link reset), the reverse path take a stale CONFIG entry, or the builder commit a
       cleared queue head.
     - serious
     - Every reset pin is sampled by a two-stage synchronizer in each domain it clears, and every clear is
       a flop of the clock of the logic it clears, so readers see each clear at an edge.
     - scripts/reset_assertion.py (make own-checks), which fails on the netlist of release 1.1 with 3,357
       flops. No zero-delay simulation can show the fault itself.
   * - R4
     - link_rst_n falls late in a mac_clk cycle. mac_rx_tready fell at the pin about 8 ns after the edge,
       the MAC sampled it through its route as 1 and counted a word that mac_rx never took, and the frame
       was sent without its first word. mac_tx_tvalid had the same fault.
     - serious
     - The MAC-side clears are flops of mac_clk, so tready and tvalid change only just after an edge.
     - +test=reset_cuts +seed=11 (second part, a MAC model sampling through 8.3 ns of route), which fails on release 1.1
   * - R5
     - rev_rst_n is released between messages, and the far end starts a message at once. Its first words
       fall before rev_rx leaves its clear, and a payload word is parsed as an ACK or a CONFIG write.
     - serious
     - The far end presents no word before the fifth rev_clk edge after both resets are high, and then
       starts at a message boundary (specification, Far end). The same rule held with the fourth edge before.
     - no test, a rule for the far end
   * - R6
     - A frame offered right after a one-word discarded tail had no stated outcome, taken or dropped.
     - moderate
     - After the tail's tlast, tready stays 0 until the pool's first page (fix of R2), stated in the
       specification.
     - +test=reset_cuts +seed=11
   * - R7
     - The table of what each reset clears put mac_rx, and so its page links, under mac_rst_n, while the
       builder still reads the links of a committed frame.
     - moderate
     - The specification states that no reset clears the page links or the ingress buffer.
     - +test=commit_reset +seed=10 (payload of the committed frame)
   * - R8
     - A clock that stops during a reset leaves its side of each path uncleared, and the other side later
       reads stale words.
     - moderate
     - Every clock must run during a reset, rev_clk included (integration notes, Resets). No handshake
       between the two sides of a clear was added.
     - no test
   * - R9
     - A NACK written near the rev_rst_n boundary can go either way once a synchronizer samples as its input
       changes, which the boundary rule did not allow for.
     - minor
     - The specification allows either outcome within one link_clk edge of the boundary.
     - +test=crossings +seed=8 (zero-delay, exact boundary only)
   * - R10
     - The note on synchronizer uncertainty could be read as one more edge on every figure, which would take
       the reverse FIFOs past the 320 ns minimum.
     - minor
     - The note now says that the count can start one edge later only where the first stage samples the pin
       as it changes.
     - no test
   * - R11
     - Wording left from asynchronous assertion: a container cut "at once", domains that enter reset within
       three edges, pins that meet only the synchronizers.
     - minor
     - The specification and the integration notes give the edges of the table.
     - no test
   * - R12
     - A link reset withdraws a word that mac_tx offers while the MAC holds tready at 0, and the port outputs
       are unknown at power-up until each clock has run with its reset low.
     - minor
     - Both are stated in the integration notes (Resets). The withdrawn word was never taken and needs no
       null word.
     - no test
