Protocol models
===============

Two Murphi models check the replay and reorder rules of the link before their RTL is written. The
message model (``model/murphi/link_messages.m``) covers both windows, the reverse messages, loss on
each wire and a reset of either side. The slot-pipeline model (``model/murphi/slot_pipeline.m``)
steps the scheduler and the replay buffer one link_clk edge at a time over the 16-cycle slot. Both
are run by ``make model`` through ``model/murphi/run.sh``, outside CI. The script needs the Debian
package rumur, generates the verifier with 4 threads, compiles it with ``cc -O2 -mcx16`` and runs
it with a limit of 300 s. A model that reports an error, is cut off by the limit or fails to build
makes the script fail.

Message model
-------------

We model our transmit window and replay queue, the NACK/ACK FIFO, rev_rx, our reorder window, and a
far end with a receive window and downstream sender. The forward wire carries Ethernet and
idle containers, each with the live rev_ack, rev_nack and rev_nack_seq fields. The reverse wire
carries ACK, NACK and CONTAINER messages in order. Either wire can drop the container or message at
its head at any time, which stands for a CRC error, a failed NACK check or a lost word. The reverse
channel is a serial stream and does not reorder. Reordering at a window comes only from replays.

Each message is handled in each state. A message that a state does not expect is an error, for
example an ACK beyond next_seq, a NACK outside [ack_seq, next_seq), a downstream container outside
the window and its duplicate range, or a non-first container at the head of the reorder window.

The far end is written to the rules that the protocol relies on:

* It acknowledges the next container it expects in order, at any time, and sends a NACK for that
  number when a later container is held.
* Its downstream sender resends a NACKed container once per NACK seen and, on its timer, the oldest
  container not yet acknowledged.
* It restarts its sequence numbers while link_rst_n is asserted.

Checked properties:

* Each forward container is delivered once and in order with the payload it was sent with (data).
* ack_seq does not pass the expected number of the far end, and the far end does not free a
  downstream container we do not hold (ownership).
* The replay buffer holds all unacknowledged containers, and the window does not exceed its size.
* Each downstream frame reaches the MAC whole and in order.
* From any reachable state, once resets and new containers stop, both windows drain and all
  downstream containers are released (liveness).

The two directions share only the wires, and the delay and loss of a wire are free. Each start
state therefore runs the traffic of one direction, and the space checked is the sum of both. Sizes
are cut only as far as requests still collide:

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Model
   * - sequence numbers
     - 256
     - 8
   * - forward window, replay entries
     - 64
     - 2
   * - reorder window, longest downstream frame
     - 64, 48 containers
     - 2, 2 containers
   * - NACK/ACK FIFO, replay queue
     - 4, 4
     - 4, 4
   * - containers in flight per wire
     - many
     - 2

The model leaves out the word level of the reverse channel (gaps, CONFIG messages, the CRC of a
container), video containers (they carry the header fields like idle ones), frame boundaries on the
forward link, and all timing. The replay timer may fire at any time while the window holds a
container and the replay queue is empty.

Slot-pipeline model
-------------------

The model has one rule, a link_clk edge, with all registers computed from their values before the
edge. It contains the replay queue, the window (next_seq, ack_seq), the decision at the end of slot
cycle 11, the replay SRAM address, output, mux and PHY registers, the write register and its two
delays, the ingress read pipeline of the builder with its prefetch from D-2, and the row blocks of
the replay SRAMs. The timeline is the one in the interface specification (Slot sources and
timeline). Each edge takes one input event (an ACK, a NACK of one container, a timer expiry or none) and, in the cycles
where it acts, a video-ready flag or an eligible frame of one or two containers.

Checked properties:

* At most one access per replay SRAM per cycle.
* A replay does not read a row that a new container has not yet written.
* Payload word p is in ing_rd_data when the write register loads it at edge D+p+1.
* Each word leaves the PHY register in its slot cycle and carries the payload of the container
  named in its header.
* The window does not exceed its size, and a started frame does not wait on it.
* The replay SRAMs hold all unacknowledged containers.
* A frame admitted with no spare time (ttc = need(n) in the cycle that loads the eligible register
  the builder samples) has its last word in the PHY register before the gate closes.

Slot timing, LEAD, r(n) and the NACK spacing are kept at full size. NACKs leave the FIFO at least 22
link cycles apart (160 ns at 7.142 ns, rounded down). REPLAY_TIMEOUT (1024 cycles) is longer than
need(14) (896 cycles). The timer therefore adds at most one replay to a frame, counting a timer replay
still queued at the commit. The model keeps that rule and lets the timer fire at will outside a
frame. The window and the row blocks are cut by sixteen, and the sequence space to twice the window:

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Model
   * - sequence numbers
     - 256
     - 8
   * - window
     - 64
     - 4
   * - replay SRAMs, row blocks in all
     - 4, 64
     - 2, 4
   * - containers per frame
     - 1 to 14
     - 1 to 2

The sequence space is only twice the window because this model takes only ACKs inside the window.
The message model covers stale and repeated ACKs. The margin in need(n) does not shrink with n (r(n)
exceeds the worst replay count by half a replay for each n), and two-container frames exercise the
same margin as long ones.

Two start states split the checks, and the space checked is their sum. The timing check lets each
NACK name the oldest container, since the deadline does not depend on which one is sent again. The
port check lets a NACK name any container in the window and skips the deadline. It takes a NACK or a
timer expiry only in the decision cycle, which feeds the same decision as any earlier cycle of the
slot, and at most one per slot, which the 22-cycle spacing already gives. In both checks an ACK is
taken only in the commit and decision cycles, the cycles in which the window is read.

The model leaves out the gate list and ttc (the worst case ttc = need(n) is assumed at each
commit), page crossings and next_page lookups in the builder, the CRC, video buffer contents, and
deadlock in the sense of a stuck state, because the clock rule is always enabled. Progress is
covered by the checks that a queued replay is taken at the next decision and that a started frame
does not wait. Liveness is checked in the message model only.

Results
-------

Both models pass under ``make model``, with 4 threads. The slot-pipeline model is the slower one and
stays within half of the 300 s limit.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - link_messages.m
     - 949,552
     - 5,966,788
     - 18 s
     - no error, liveness proved
   * - slot_pipeline.m
     - 16,146,860
     - 23,618,707
     - 137 s
     - no error

To show that the checks can fail, we ran each model once with a single rule changed. Each change
was caught:

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Caught by
   * - link_messages.m
     - no replay timer
     - liveness
   * - link_messages.m
     - link reset leaves the NACK/ACK FIFO full
     - ACK outside the window
   * - link_messages.m
     - rev_ack = expected (release point)
     - liveness
   * - link_messages.m
     - new container with a full window
     - window within its size
   * - link_messages.m
     - release tried only when a container arrives
     - liveness
   * - link_messages.m
     - ``RESYNC_GARBAGE = true`` (payload word taken as an ACK after rev_rst_n)
     - ownership
   * - slot_pipeline.m
     - builder prefetch from D-1
     - payload word missing at the write register
   * - slot_pipeline.m
     - admission with unacked + n <= 65
     - started frame waits on the replay window

Findings
--------

Each finding is written as a scenario that a testbench case can replay.

* The downstream ACK must name the first container that the reorder window does not hold, not the
  release point. With rev_ack = expected, frame {4 first, 5 last} with 5 lost and no later traffic
  deadlocks. Slot 4 is held, rev_nack stays 0, and the timer of the far end resends 4 for ever. We
  set rev_ack to the first sequence number at or after expected whose slot is empty, and rev_nack
  names that number when a later slot is held.
* The reorder window must try the release again after each frame. Otherwise a frame left whole at
  the head by the release of the one before it waits for an unrelated arrival (lose 5, hold 6,
  resend 5, then no traffic).
* A queued replay must always be sent and not cancelled. With queue [q, q] (a timer replay and a NACK
  of q), a full window and an ACK of q+1, cancelling the head lets new container q+64 be written over
  the rows of q. The second entry then sends the header fields and payload of q+64 under sequence
  number q. While the queue holds q no new container is granted, and a replay that is always sent
  reads intact rows.
* An ACK has no check word. A payload word with bits 15:12 = 1, seen after rev_rst_n is released in
  the middle of a message, frees containers that the far end did not receive. rev_rx requires bits
  11:8 = 0, and rev_rst_n must be released only between reverse messages.
* A link reset must clear both sides of the NACK/ACK FIFO, and the far end must restart while
  link_rst_n is asserted. Otherwise an ACK from before the reset pops against the new window.
* rev_nack is repeated in each forward header while a gap lasts, about 14 times per downstream
  container time. The far end must treat repeats of one number as one request. The duplicates that
  still arrive are dropped and counted (rev_containers_dropped).
* The slot timeline of the interface specification holds. Reads and writes of the replay SRAMs
  do not meet, the prefetch from D-2 is early enough (from D-1 it is not), and need(n) covers NACKs
  at 160 ns spacing plus one timer replay.

Decisions
---------

The models fix these points, which the interface specification must state:

.. list-table::
   :header-rows: 1

   * - Point
     - Reading
   * - next_seq update
     - at the decision edge D that grants the container, together with the SRAM address of word 0,
       which is written at D+1
   * - builder commit
     - eligible sampled at the edge at the end of slot cycle 6, eth_ready held from cycle 7 to D
   * - admission reference
     - ttc of slot cycle 6. The RTL compares ttc of slot cycle 4 with need(n) + 2, because the fit flag
       and the eligible register each lag one cycle.
   * - NACK/ACK FIFO pop
     - one entry per link cycle, held while the replay queue is full. The RTL drops and counts such a
       NACK instead, which the message model covers as a lost NACK recovered by the timer.

   * - replay of an acknowledged container
     - always sent
   * - rev_ack and rev_nack_seq
     - first sequence number whose reorder slot is empty
   * - reorder release
     - repeated while a whole frame is at the head
   * - rev_rst_n release
     - only between reverse messages
   * - link reset
     - the far end restarts while link_rst_n is asserted

The slot-pipeline model was written before the RTL and places two of these points one cycle later. It
samples eligible at the end of slot cycle 7 (eth_ready from cycle 8) and moves next_seq at D+1 with the
write of word 0. Its admission deadline and its decision edge D are those of the RTL. The model has not
been run with the commit cycle and the next_seq edge of the RTL.
