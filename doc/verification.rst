Castle-ELP verification
=======================

The top-level testbench (``tb/castle_elp_tb.sv``, module ``castle_elp_tb``) drives all ports of
``castle_elp`` from the interface specification and checks all outputs with a scoreboard. It was written
from the specification and the port list only. A Python reference model (``model/castle_elp_model.py``)
writes the vectors that the testbench reads from ``tests/cases/``.

The testbench runs in Verilator with ``--binary --timing``. The design is instantiated once as ``dut`` with
its default parameters, and nothing inside it is read. Clocks are link_clk 7.142 ns (or the value of
``+period_ns``), mac_clk 12.8 ns and rev_clk 80 ns. scan_clk, test_mode and scan_en stay at 0. Inputs change
just after the rising edge of their clock and outputs are sampled at the rising edge, and the bench behaves
like a set of flip-flops in each domain.

Reference model
---------------

The model implements the container format and CRC-32 (checked against the worked example of the
specification), class selection, r(n) and need(n), the four reverse-channel messages and the reorder window
with its release rules. ``python3 model/castle_elp_model.py --cases tests/cases`` writes these files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - forward_containers.hex
     - 13 sealed containers (Ethernet, video, idle), used to check the CRC and framing checks of the bench
   * - reverse_stream.hex
     - reverse-channel words with message starts and the model's rev_ack after each word
   * - reverse_beats.hex
     - the mac_tx words that the stream must produce, {tlast, tkeep, tdata}
   * - reverse_counts.hex
     - the model's final rev_crc_errors, rev_containers_dropped, rev_frames_delivered, config_writes and
       rev_ack, and the two file lengths

The stream holds 12 downstream frames of 1 to 1536 bytes in 74 containers. Containers arrive out of order
within groups of up to five, about one in twelve is held back until after the next group, one in ten comes
first with a bad CRC and one in ten is sent twice. A container that is not first opens the stream, then a
frame of two containers is abandoned by the first container of the next frame, two
containers with an illegal count (0, and 20 in a container that is not last) take the sequence numbers of
containers still to come, config writes go to an unused address and to UNTAGGED_PCP, unknown message types
are mixed in, and the last container is sent again after its frame has been released. The outcome does not
depend on the design's latency, because no container is sent near the edge of the window.

Checks
------

Each run applies all of the checks below. A run passes only when none fails and the run moved traffic.

PHY port:

* phy_tx_start comes within 32 cycles of the link reset release and then in one cycle out of each 16.
  phy_tx_start and phy_tx_data are 0 during link reset.
* Each container has a correct CRC, a legal type, zero reserved bits and header fields as the type
  requires. Idle containers have words 5 to 14 at 0, and their status words are kept for the checks below.
* rev_ack does not move backwards or pass the first sequence number that the downstream words sent
  so far leave unheld (the model's value in the reverse run, the next container in the others).
  rev_nack_seq equals rev_ack with rev_nack = 1 and is 0 otherwise. rev_nack is an error while the bench
  sends downstream containers in order.

Ethernet:

* New containers carry next_seq in order and at most 64 past the last ACK sent.
* The containers of a frame match the frame sent at the MAC port in bytes, count, first and last, in arrival
  order per class, and only replays sit between them.
* A replay repeats the stored header fields and payload with replay = 1. Each must answer a NACK that the
  bench sent inside the window, or be a timer replay of ack_seq after 1024 cycles without an ACK and with
  the window not empty. Each NACK inside the window must give one replay and no more. As the far end must, the
  bench sends its ACK again after each timer replay.
* A NACK replay must not leave before the NACK could have reached the link side. The second word is sampled
  at the second rising rev_clk edge after the launch, and the NACK-to-replay budget of the specification
  puts at least seven link_clk cycles after that edge. The bench allows two of them for the phase of the
  clocks. Word 0 of the replay must therefore leave at least 2 rev_clk plus 5 link_clk (195.7 ns) after
  the launch edge of the NACK. This is checked in the workload run and in the first part of the replay run. A replay that
  comes earlier while a timer replay of the same container is due is taken as the timer replay.
* With the gate list on, each word of a frame of class c leaves while gate c is open. The time counter of
  each PHY cycle is found from word 4 of the last idle container. Class 3 frames must leave once a list
  write has opened class 3.
* mac_rx_tready and mac_tx_tvalid are 0 from the fifth mac_clk edge after link_rst_n or mac_rst_n falls,
  and phy_tx_start, phy_tx_data and vid_tready from the fourth link_clk edge after link_rst_n falls, one
  edge later than the specification's table (Resets) to allow for a synchronizer. mac_rx_tready does not
  hold a frame back for 4000 cycles.
* The MAC models judge each handshake from the MAC's view of the port, behind a route delay where a run
  sets one, and a word taken after a reset pin falls but before its clear acts counts as taken.

Reverse channel and MAC transmit:

* Downstream frames leave on mac_tx in sequence order and match the expected words.
* tvalid has no gap inside a frame, an offered word holds while tready is low, and tkeep is all ones
  before tlast and contiguous on it.
* After a link reset that cuts a frame, the first word is the null word (tlast = 1, tkeep = 0), and no
  null word comes otherwise.

Video:

* The payload of each video container is the next 14 words accepted on vid_tdata, and at most 28 words are
  held in the block.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Plusargs
     - What the run does
   * - +test=workload +seed=1
     - Back-to-back Ethernet at one word per mac_clk cycle (45% of frames 113 bytes, 32 to 700 bytes), video
       always valid, downstream frames, NACKs in the window one or two at a time. Prints the figures.
   * - +test=video +seed=2
     - Video with random vid_tvalid gaps, a period with phy_link_up = 0 in which only idle containers may
       leave and the buffer must fill to 28 words, then video under Ethernet. Then, with video alone, the
       regions are given time to stop before each of these: a 1536-byte frame with tuser set, which must be
       counted in frames_dropped_mac, an Ethernet frame and a downstream frame, which must be delivered, and
       the ACK of the Ethernet frame. Then six NACKs with gaps between their two words while only video
       flows, and six with back-to-back words, whose replays are held to the NACK latency limit as in the
       workload run. Then two downstream cases with nothing sent after them. In
       the first, the last container of a two-container frame is held back, and rev_ack must name it with
       rev_nack at 0 until it is sent. In the second, a one-container frame is held back behind a complete
       one, and rev_ack and rev_nack_seq must name the hole, and its late arrival must release both frames.
       Last, 48 containers from a first with no last must all be dropped and counted, and the frame after
       them released.
   * - +test=reverse +seed=3
     - The model's reverse stream with gaps inside messages and mac_tx_tready low 40% of the time. The
       status counters and rev_ack must equal the model's at the end.
   * - +test=replay +seed=4
     - Back-to-back NACK pairs, and NACKs of the container sent in the same replay SRAM just before. Then four
       containers q to q+3 (q a multiple of 4) fill one row block across the four replay SRAMs, q and q+2
       are NACKed once the block is complete, and q+1 and q+4 three blocks later. Then NACKs outside the
       window or already acknowledged, a NACK with a wrong second word, ACKs outside the window, unknown
       messages, the replay timer with no ACKs and a NACK lost in a reverse reset. Then a full window of 64
       containers at ack_seq q, where two NACKs of q and the ACK of q+1 arrive around a timer expiry with
       one-container frames waiting. Both NACK replays must carry q as stored, and q+64 may leave only after
       them. Then rev_rst_n is pulsed inside a CONTAINER message whose remaining words look like ACKs of the
       window with bits 11:8 set, and ack_seq and acks_ignored must not move. Last come a NACK presented
       during a link reset, which must not be replayed, the first timer replay after a link reset that cut
       a running timer, which must leave exactly 1,040 cycles (REPLAY_TIMEOUT and one slot) after word 0 of
       the container that opens the new window, and twelve link resets that fall 0 to 22 link cycles after an ACK and a NACK have
       been sampled. After each of these resets acks_ignored, nacks_dropped, nack_replays and ack_seq must
       be 0.
   * - +test=gates +seed=5, +test=gates +seed=3
     - A four-entry gate list started at BASE_TIME with a video-only entry, a class whose window (400 cycles)
       is shorter than a 1536-byte frame, a class that is never opened and classes whose window spans the
       end of the list. NACKs arrive back to back, 160 ns apart, while any frame is on the port, and the
       replays use up the margin that admission reserves. Halfway through, writes to the running list open the
       class that was never opened and close class 0 in one entry. Frames that fail need(n) + 48 against
       the longest window must be dropped and all others delivered within their gates. Word 0 of each
       frame must leave with at least need(n) less 48 cycles to the gate's close, plus 16 for each replay
       granted just before it. Last, the list is stopped and started again from a new BASE_TIME with twelve
       entries, in which only entry 11 (300 cycles) opens class 3, and six short class 3 frames must all
       leave in that entry. Then the list is started again with GCL_LENGTH = 40, which runs 32 entries, and
       entries 12 to 31 take part with their reset value.
   * - +test=open_list +seed=9
     - Two short lists that open all classes in all entries, GCL_LENGTH = 0 with entry 0 at 64 cycles and
       three entries of 314 cycles in all (with gate bits 7:4 set in two of them). Such a class has no
       window limit, and no frame may be dropped by the window test, 1536-byte frames included.
   * - +test=ingress +seed=6
     - A remapped CLASS_MAP and UNTAGGED_PCP, short and tagged frames, tvalid gaps, tuser errors, frames of
       1535, 1536, 1537, 1600 and 2100 bytes. Then twenty one-word frames back to back, which fill the
       descriptor FIFO and must all be delivered. Then ETH_ENABLE = 0 with QUOTA[0] = 6 (two frames dropped by
       quota) and class 1 filling the pool (three to five frames dropped without a page), and all held
       frames delivered once ETH_ENABLE is set again.
   * - +test=resets +seed=7
     - Each reset alone at a random time in mid-traffic, all three together, and link with reverse, each
       for 320 ns. Sources stay active through each reset, and the first cycle after each release
       carries a transfer. After each scenario the traffic must recover and the free page count must return
       to 64.
   * - +test=crossings +seed=8
     - Resets of 320 ns in each link cycle after a NACK's second word is sampled, after a downstream
       container's last word is sampled, in each mac_clk cycle after a frame's tlast and in each mac_clk
       cycle after a downstream frame's first word, alternating the reset that hits. Last, rev_rst_n alone
       falls from two link edges before to three after the edge that writes a NACK into the NACK/ACK FIFO.
       The NACK must be lost when the reverse path's link-side clear, at the third link edge after the
       fall, comes before the third edge after the write, which reads the NACK into the replay queue, and
       replayed otherwise.
   * - +test=commit_reset +seed=10
     - QUOTA 64 for every class and the gates open. A PCP 7 frame of 700 to 900 bytes (one of 1536) is
       committed behind a short frame held while phy_link_up is 0, and mac_rst_n falls for 320 ns from
       one cycle before to three cycles after its commit edge. Frames of 64 to 700 bytes (one of 1536)
       follow back to back, and the link goes down for 250 cycles after the first container, so that the
       new frames are written before the committed frame's pages are read. The committed frame must arrive
       whole (unless the reset came before its commit), and the run fails unless resets 0 and 1 cycle
       after the commit edge were hit.
   * - +test=tail_reset +seed=11
     - A 64-byte frame is cut by a link reset of 320 ns with its tlast word still to come, and a 5-byte
       frame follows the tail back to back. The release steps through 30 phases against the mac_clk and
       link_clk edges. The short frame must be delivered and frames_dropped_mac must stay 0.
   * - +test=route_reset +seed=12
     - The MAC model sees the MAC port outputs 8.3 ns late, as through the route that the requirements
       allow, and link_rst_n falls 7 to 9.5 ns after a mac_clk edge at which a frame's first or last word is
       on offer, eight times on receive and four on transmit. Frames are judged as the MAC model sees them:
       none may be shortened or joined, and each transmit frame cut after a word was taken must be closed by
       the null word.

Protocol model cases
~~~~~~~~~~~~~~~~~~~~

The counterexamples M1 to M5 of the protocol models (Castle-ELP design review, Protocol models) are
replayed at the ports inside the runs above.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Case
     - Run
     - What must hold
   * - M1
     - video
     - rev_ack names the lost last container of a downstream frame, and rev_nack stays 0
   * - M2
     - video
     - the late container of a lost frame releases it and the complete frame held behind it, with no
       further traffic
   * - M3
     - replay
     - with the window full, both NACK replays of q carry q as stored after the ACK of q+1, and q+64 leaves
       only after them
   * - M4
     - replay
     - ACK-like words with bits 11:8 set, taken as message starts after rev_rst_n, change nothing
   * - M5
     - replay
     - an ACK and a NACK in the NACK/ACK FIFO at a link reset alone are neither acted on nor counted after it

The block is built with four traffic classes, and the testbench follows that number (PCP p goes to class
p / 2 after reset). The status counters are checked at quiet points: frames_sent, the drop counters, nack_replays,
timer_replays, nacks_dropped, acks_ignored, the reverse counters, and next_seq, ack_seq, unacked and the
free page count against the values the bench tracks.

Figures
-------

The workload run prints three figures over a window of 40 us after a warm-up.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Measured as
     - Bound
   * - link_cycles_per_container
     - 16 times the containers in the window over those that carry data
     - at most 16
   * - ingress_cycles_per_word
     - mac_clk cycles with mac_rx_tvalid high over words accepted
     - at most 1.0
   * - nack_replay_ns
     - worst time from the rev_clk edge that launches a NACK's first word to the link_clk edge that launches
       word 0 of its replay, in the workload run. The NACKs with back-to-back words of the video run are
       held to the same bound.
     - at most 331.4 ns

Results
-------

The table gives the bench step of release 1.0.1 (``make signoff`` at commit 0207b0d), which ran the ten
runs with Verilator 5.046. They took 1.0 s of simulation together, without the build.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Run
     - Result
     - Note
   * - +test=workload +seed=1
     - pass
     - link_cycles_per_container 16.000, ingress_cycles_per_word 1.0000, nack_replay_ns 323.9,
       shortest NACK to replay 212.4 ns against the floor of 195.7 ns
   * - +test=video +seed=2
     - pass
     - M1 and M2 replayed, rev_ack names the hole in both. Longest NACK to replay of the back-to-back
       NACKs 320.7 ns
   * - +test=reverse +seed=3
     - pass
     - counters and rev_ack equal the model's
   * - +test=replay +seed=4
     - pass
     - each replay of the row block case repeats the container it names. In the full-window case the timer
       replay and both NACK replays of q leave back to back, and q+64 follows them.
   * - +test=gates +seed=5
     - pass
     - smallest time to close at word 0 less need(n) is 30 cycles. Over seeds 1 to 16 on an RTL before
       the gate_control fix it was -2 cycles.
   * - +test=gates +seed=3
     - pass
     - failed on an earlier RTL with a zero payload and two lost pages after back-to-back commits of one
       class
   * - +test=ingress +seed=6
     - pass
     -
   * - +test=resets +seed=7
     - pass
     -
   * - +test=crossings +seed=8
     - pass
     -
   * - +test=open_list +seed=9
     - pass
     - failed on an earlier RTL. Each frame whose need(n) + 48 exceeded two passes over the list was
       dropped by the window test, because the longest-window walk did not treat a class open in all
       entries as unlimited (Castle-ELP design review, I5).

The eight other tests passed with seeds 1 to 12 on the RTL before the gate_control fix, and that sweep
was not repeated after it.

In the release run of release 1.2 (``make signoff`` at commit 66b1efe) all twelve runs passed, with the
same workload figures (16.000 link cycles per container, 1.0000 ingress cycles per word, 323.9 ns NACK
to replay). On the RTL of release 1.1 with this testbench, commit_reset fails with 25 errors, reset_cuts
with 31 and crossings with 3 (the NACK boundary of rev_rst_n), and the other runs pass. commit_reset,
tail_reset and route_reset (the two parts of reset_cuts, each run alone) also fail on release 1.1 with
seeds 1 to 5, and resets and crossings pass on the RTL of release 1.2
with seeds 1, 2, 3 and 21.

The mutant check draws 30 mutants over all modules (the bar is 26, which is 85%) and 20 in control logic
(the bar is 14). With the testbench of release 1.0.1 it caught 26 of 30 and 19 of 20 in the release run,
and 26 or 27 of 30 and 19 of 20 in four other runs (Castle-ELP run records, Mutant verdict, and
Release 1.0.1). The crossings run now catches the late link-side
clear of the reverse path (mutant 21), which survived in release 1.0. Mutant 27, the ingress read enable
held high, is set aside by the check's rule for unused RAM reads only when its proof ends inside a CPU
limit of 23 s. That proof takes about 20 s of CPU, so the count is 27 of 30 in some runs and 26 of 30 in
others, and both meet the bar. The first, second and fourth survivors below change only what the
idle-region probe sees (see Idle regions), and no run of the testbench can catch them.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - wake term of the ingress clock gate stuck at 1
     - the gate stays open longer, which costs power only
   * - replay SRAM enable stuck at 1
     - write and read enables stay per macro, and an enabled macro with both at 0 does nothing
   * - ingress SRAM 3 write clock inverted
     - not visible in zero-delay simulation
   * - ingress read enable held high outside the builder's requests
     - the extra reads go to the read port of the buffer only, and their data is not used
   * - rev_rst_n copy of the link domain inverted in its test_mode bypass (release 1.2)
     - in test mode that copy feeds only the register of the reverse path's link-side clear, whose output
       the bypass does not select. The register takes its value again at the first link_clk edge after
       test_mode falls, and test_mode changes only while the resets are asserted (specification, Resets)
   * - replay timer count not reset (control)
     - the count loads 0 on each link edge while the window is empty, and a link reset empties the
       window, so the count is 0 when the window opens again

In release 1.2 the draw changed with the reset logic. The function check of commit cb5887c and the
release run of commit 66b1efe each caught 26 of 30 and 19 of 20 (the bars are 26 and 14). Its survivors were the wake term of the ingress clock gate, the
replay SRAM enable, the ingress SRAM 3 write clock, the inverted rev_rst_n copy in the bypass and the
replay timer count (control). The ingress read enable mutant was not drawn, and one mutant was set aside
by rule. The path clear held in the clear state in test mode,
which that draw also made, is caught by the test mode part of the resets run.

The replay SRAM mutant holds the enable of macro 3 only. Its visible effect is the busy flag, which keeps
the build clock gate open. It is therefore a power mutant like the first one.

In release 1.0.1 (``make signoff`` at commit 0207b0d), as in release 1.0, coverage of all ten runs reaches 98.9% of lines
(1,409 of 1,424) and 99.2% of branches (607 of 612), after seven exclusions in signoff/castle_elp.toml.
They cover counter saturation, the test_mode select of the reset synchronizers, two defensive state
defaults, the GCL_LENGTH limit in the gate control (the register already stores it limited) and the
NACK_SKIP state without a word, none of which the ports can reach. Three branches of the page owner walk
in the page manager, a commit that arrives while the previous frame's pages are still being walked, are
not reached. Nor are two branches of the release walk in the reverse path: a whole frame at the head of
the reorder window while the egress path is closed, and a clear of the egress path during a release. The
report names the four lines of the page owner walk among the 15 lines not covered, and does not list the
other eleven. A second gap cycle between the two words of a NACK (the NACK_WAIT state of rev_rx with
rc_valid at 0), which an earlier run missed, was reached in the release run.

Idle regions
------------

The stop bounds, the SRAM enables and the wake rule of the specification (Castle-ELP interface
specification, Idle regions) are checked by the project check scripts/idle_regions.py (Project checks,
Idle regions). No port shows the clock of a region or an SRAM pin, and the design check of the sign-off
fails a testbench that reaches inside the design (item bench/inside). The testbench itself therefore stays
at the ports. Its video run makes the regions stop and checks that the traffic after each stop is handled.
The project check builds the same testbench under a wrapper top that reads the clock and enable pins of the 13 SRAM
macro ports, and judges the rule on that run.

.. list-table:: Idle regions, project check on +test=video +seed=2 in make signoff of release 1.0.1 (0207b0d)
   :header-rows: 1
   :widths: 16 24 12 24 24

   * - Region
     - Most cycles from the last activity to the last pulse
     - Bound
     - Fewest pulses after a restart before an SRAM enable
     - Enables while the clock is stopped
   * - ingress
     - 36
     - 40
     - 12 (at least 2)
     - 0
   * - build
     - 16
     - 20
     - 6 (at least 2)
     - 0
   * - reverse
     - 17
     - 26
     - 2 (at least 1)
     - 0

An earlier sweep with a probe bound into the SRAM models, which is not kept, ran seeds 1 to 60 of all
nine tests (540 runs) within the same bounds. It found at most 36, 18 and 23 cycles and at least 4, 6 and
1 pulses. It was recorded with commit 7aabac7, whose RTL is that of the table but whose testbench still
held the first reset for 400 ns, and its figures are maxima over all runs, not those of the video run.

The mutant check of the sign-off sees only the ports. Three of its survivors, which change nothing but
these pins and the region clocks, therefore cannot be caught there. The self-test of the project check
applies each of them to a copy of the RTL, and the check fails on all three:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Surviving mutant
     - Project check on the video run
   * - wake term of the ingress gate stuck at 1
     - the ingress clock runs on, up to 3,015 cycles after the last activity
   * - enable of replay SRAM 3 stuck at 1
     - the build and ingress clocks run on, and the enable is high while the build clock is stopped
   * - ingress read enable held at 1 outside the builder's requests
     - the ingress SRAM enables are high while the ingress clock is stopped

Random start states
-------------------

In Verilator the testbench on the RTL starts from zeros. The gate-level check of the sign-off starts each
run on the netlists from three random states and from all ones. The project check scripts/random_start.py
(Project checks, Random start states) does the same on the RTL for the three runs that apply the resets at
the minimum length of the specification (resets, crossings and replay), with all flops and SRAM words
starting from a seeded random value or from ones. All twelve runs pass.

A lost reset of cfg_untagged_pcp, whose reset value is 0, passes all runs from zeros. From random starts
it fails the resets and crossings runs wherever the start value sends untagged frames to another class.
Each run of the testbench begins with the three resets held together for the minimum length of 320 ns.
The first reset that meets the start state is therefore the shortest one allowed.

Limits of the bench
-------------------

* Frames queued when a reset hits may be lost, as the specification allows, and they are not required
  after a reset. A frame that has started on the PHY port when mac_rst_n alone hits must still be whole.
* The replay queue cannot be filled from the reverse port at the minimum NACK spacing. The full-queue
  drop is therefore not reached.
* Only a gate-bit write to an entry of the running list is exercised. Duration, length and BASE_TIME
  writes are made only while GATE_ENABLE is 0, before the list is started again.
* Outside the last step of the crossings run, the bench accepts any replay for 4,000 cycles after a
  reverse reset, so the timing of replays inside those windows is not judged.
* The NACKs of the video run whose two words come with gaps are not held to the latency limit, which
  the specification gives for back-to-back words only.
