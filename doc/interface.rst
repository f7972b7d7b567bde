Castle-ELP interface specification
==================================

Castle-ELP is the Ethernet link packetizer of the camera serializer. It takes Ethernet frames from the MAC,
sorts them into traffic classes, cuts them into 128-byte containers and sends them on the serializer link
together with video containers, one container every 16 link_clk cycles. The last 64 Ethernet containers are
kept for replay when the far end reports a loss. In the other direction the block reads the reverse channel,
which carries acknowledgments, configuration writes and 32-byte downstream containers, and returns the
downstream frames to the MAC in order.

We describe the block here as it is seen at its ports and in its configuration registers. The parameter
NUM_CLASSES is 4 or 8 traffic classes: it must be a power of two, since a written CLASS_MAP field keeps
only its low bits. The block is built and tested with NUM_CLASSES = 4, classes 0 to 3, and the rules are
written for that value.

Ports
-----

Outputs come straight from flip-flops, and inputs go into a flip-flop in the first stage that they
meet. The exceptions are the handshake inputs mac_rx_tvalid and mac_tx_tready, which feed a little logic,
and the second word of a NACK, which is decoded from rc_data before it is registered. scan_out is driven by
the last flop of each scan chain.

.. list-table:: Interfaces
   :header-rows: 1
   :widths: 14 7 9 26 22 22

   * - Interface
     - Edge
     - Clock
     - Inputs
     - Outputs
     - Budget in func mode
   * - MAC receive
     - west
     - mac_clk
     - mac_rx_tdata, mac_rx_tkeep, mac_rx_tlast, mac_rx_tuser, mac_rx_tvalid
     - mac_rx_tready
     - 8.32 ns in and out, taken at the clock pin
   * - MAC transmit
     - west
     - mac_clk
     - mac_tx_tready
     - mac_tx_tdata, mac_tx_tkeep, mac_tx_tlast, mac_tx_tvalid
     - 8.32 ns in and out, taken at the clock pin
   * - PHY
     - east
     - link_clk
     - phy_link_up
     - phy_tx_data, phy_tx_start
     - 2.9 ns in, 3.2 ns out
   * - Reverse channel
     - east
     - rev_clk
     - rc_data, rc_valid
     -
     - 36 ns in
   * - Video
     - north
     - link_clk
     - vid_tdata, vid_tvalid
     - vid_tready
     - 2.5 ns in and out
   * - Test
     - south
     - scan_clk
     - test_mode, scan_en, scan_in
     - scan_out
     - 25% of the scan_clk period in and out

Budgets other than the MAC ones count from the mean clock arrival at the port registers. The minimum
delays are 0. In shift mode each port has 25% of the scan_clk period each way. Inputs are driven by
sg13g2_buf_4 and outputs drive 20 fF.

.. list-table:: Port list
   :header-rows: 1
   :widths: 18 6 6 9 27 34

   * - Port
     - Dir
     - Width
     - Clock
     - While its logic is in reset
     - Meaning
   * - link_clk
     - in
     - 1
     -
     -
     - link clock, east edge (middle)
   * - link_rst_n
     - in
     - 1
     - async
     -
     - link reset, active low, east
   * - mac_clk
     - in
     - 1
     -
     -
     - MAC clock, west
   * - mac_rst_n
     - in
     - 1
     - async
     -
     - MAC reset, active low, west
   * - rev_clk
     - in
     - 1
     -
     -
     - reverse channel clock, east
   * - rev_rst_n
     - in
     - 1
     - async
     -
     - reverse channel reset, active low, east
   * - scan_clk
     - in
     - 1
     -
     -
     - scan shift clock, south
   * - test_mode
     - in
     - 1
     - static
     -
     - 1 in shift mode, 0 in func mode
   * - scan_en
     - in
     - 1
     - scan_clk
     -
     - scan enable, also opens every clock gate, 0 in func mode
   * - scan_in
     - in
     - 8
     - scan_clk
     -
     - one bit per scan chain
   * - scan_out
     - out
     - 8
     - scan_clk
     - not defined
     - last flop of each scan chain (0 in the RTL, where the chains are not stitched yet). In func mode
       it carries no meaning.
   * - mac_rx_tdata
     - in
     - 32
     - mac_clk
     - ignored
     - receive data, byte 0 in bits 7:0
   * - mac_rx_tkeep
     - in
     - 4
     - mac_clk
     - ignored
     - byte enables
   * - mac_rx_tlast
     - in
     - 1
     - mac_clk
     - ignored
     - last word of a frame
   * - mac_rx_tuser
     - in
     - 1
     - mac_clk
     - ignored
     - frame error, read with tlast
   * - mac_rx_tvalid
     - in
     - 1
     - mac_clk
     - ignored
     - receive handshake
   * - mac_rx_tready
     - out
     - 1
     - mac_clk
     - 0 (ingress path)
     - receive handshake
   * - mac_tx_tdata
     - out
     - 32
     - mac_clk
     - 0 (egress path)
     - transmit data, byte 0 in bits 7:0
   * - mac_tx_tkeep
     - out
     - 4
     - mac_clk
     - 0 (egress path)
     - byte enables
   * - mac_tx_tlast
     - out
     - 1
     - mac_clk
     - 0 (egress path)
     - last word of a frame
   * - mac_tx_tvalid
     - out
     - 1
     - mac_clk
     - 0 (egress path)
     - transmit handshake
   * - mac_tx_tready
     - in
     - 1
     - mac_clk
     - ignored
     - transmit handshake
   * - phy_tx_data
     - out
     - 64
     - link_clk
     - 0 (link reset), and 0 until the first word 0
     - link word, byte i in bits 8i+7:8i
   * - phy_tx_start
     - out
     - 1
     - link_clk
     - 0 (link reset)
     - 1 with word 0 of every container
   * - phy_link_up
     - in
     - 1
     - link_clk
     - ignored
     - the serializer link is up, registered before the slot decision reads it
   * - rc_data
     - in
     - 16
     - rev_clk
     - ignored (reverse input path)
     - reverse channel word
   * - rc_valid
     - in
     - 1
     - rev_clk
     - ignored (reverse input path)
     - rc_data holds a word in this cycle
   * - vid_tdata
     - in
     - 64
     - link_clk
     - ignored
     - video word
   * - vid_tvalid
     - in
     - 1
     - link_clk
     - ignored
     - video handshake
   * - vid_tready
     - out
     - 1
     - link_clk
     - 0 (link reset)
     - video handshake

The reset column names the path whose clear holds the port (see Resets). An input marked ignored may take
any value while that path is cleared.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Period
     - Setup uncertainty
     - Source
   * - link_clk
     - 7.142 ns (140 MHz)
     - 0.215 ns
     - serializer PHY PLL divider
   * - mac_clk
     - 12.8 ns (78.125 MHz)
     - 0.384 ns
     - Ethernet MAC, asynchronous to link_clk
   * - rev_clk
     - 80 ns (12.5 MHz)
     - 2.4 ns
     - reverse channel receiver, asynchronous to both
   * - scan_clk
     - 40 ns (25 MHz)
     - 1.2 ns
     - test controller, shift mode only

Hold uncertainty is 0.05 ns for all four clocks. In func mode test_mode and scan_en are 0. In shift mode
both are 1, all domains are clocked by scan_clk and all clock gates are open. Capture is not a timed mode.

Idle regions
~~~~~~~~~~~~

The link_clk logic is split into an always-on group and four regions, each behind a clock gate
(ingress, build, sched and reverse). The sched region runs whenever the link is out of reset. The other
three stop when they have no work, so that in video-only operation only the sched region and the always-on
group are clocked, as the camera's thermal budget requires. Inside the regions, a register bank of 8 or
more flops that loads on one enable has a clock gate of its own, which passes an edge only in the cycles
in which the bank loads. The bank gates change no value seen at a port or register, and in shift mode
they are open like the regional gates.

We count from the last activity at the ports, which is the latest of these events: a rising edge of
mac_clk with mac_rx_tvalid or mac_tx_tvalid at 1, a rising edge of rev_clk that samples rc_valid at 1, the
link_clk cycle of word 15 of an Ethernet container on phy_tx_data, and any cycle with a reset pin low.
Video transfers and idle or video containers are not activity. When all Ethernet containers have been
acknowledged, no frame is held in the ingress buffer and no downstream frame waits, each region gives its
last clock pulse within the bound below, counted in link_clk cycles after the last activity, and stays
stopped until the next one.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - Region
     - Clock stops within
     - SRAM macros and enable pins
     - Pulses after a restart before an SRAM enable
   * - ingress
     - 40 cycles
     - u_ingress.g_buffer[0..3].u_sram.u_macro, B_MEN and B_REN (men_b, ren_b)
     - 2
   * - build
     - 20 cycles
     - u_transmit.u_replay.g_macro[0..3].u_sram.u_macro, A_MEN, A_WEN and A_REN (macro_men, macro_wen,
       macro_ren)
     - 2
   * - reverse
     - 26 cycles
     - u_reverse.u_reverse_path.u_reorder_sram.u_macro, A_MEN, A_WEN and A_REN (sram_men, sram_wen,
       sram_ren)
     - 1

The ingress bound is set by a 1536-byte frame that is dropped on the link side, whose 24 pages are freed
one per cycle. The build bound is set by the ACK that empties the replay window, and the reverse bound by a
downstream container or configuration write that ends the reverse traffic. The ingress region is enabled
whenever the build region is, and it does not stop before the build region.

While the clock of a region is stopped, all enable pins of its SRAMs are 0. Port A of the ingress SRAMs is
clocked by mac_clk, which has no gate, and its A_MEN and A_WEN (men_a, wen_a) are 0 from the ingress bound
on as well.

A region wakes before its next work. After its clock has stopped for at least one cycle, a region gets
the number of pulses in the last column before any of its SRAMs is enabled. The reverse region is woken by
the not-empty flag of the reverse data FIFO, which the region also reads. Its first entry can therefore be
taken at the first pulse and the reorder SRAM enabled at the second. The entry waits in the FIFO until then,
and no word is lost.

Resets
------

The three resets are active low. Each pin is sampled by a two-stage synchronizer in every clock domain
that it clears, so logic enters and leaves reset just after an edge of its own clock. Every clock must run
while a reset is asserted. Each reset must be held low for at least 320 ns (four rev_clk cycles), which
covers the slowest clock, the order of the path clears below and the two pointer synchronizer stages of
each FIFO that the reset clears. Resets may be asserted and released in any order and may overlap. With
test_mode = 1 the synchronizers are bypassed, and each reset pin acts directly on its logic in shift mode.
test_mode changes only while all three resets are asserted.

A path that crosses between two domains is cleared on both sides while either of its resets is low. A
reset of one domain therefore cannot leave half a transfer in a crossing. Each side of a path is cleared
at an edge of its own clock, and the read end of each FIFO is cleared before its write end, so that no
reader sees a write pointer return to zero. Logic that a clear leaves running, and the MAC at its port,
therefore see every clear at a clock edge.

.. list-table:: When each clear takes effect
   :header-rows: 1
   :widths: 40 12 24 24

   * - Clear
     - Clock
     - Asserted after edge, counted from the first pin that falls
     - Released after edge, counted from the last pin that rises
   * - link-side state of link_rst_n
     - link_clk
     - 2
     - 2
   * - in-frame flags of mac_rx and mac_tx (mac_rst_n)
     - mac_clk
     - 2
     - 2
   * - ingress and egress paths, link side
     - link_clk
     - 3
     - 11
   * - free-page and egress FIFO write ends
     - link_clk
     - 10
     - 10
   * - ingress and egress paths, MAC side (mac_rx_tready and mac_tx_tvalid fall)
     - mac_clk
     - 3
     - 5
   * - descriptor FIFO write end
     - mac_clk
     - 4
     - 4
   * - reverse input path, link side
     - link_clk
     - 3
     - 3
   * - reverse input path, rev_clk side (rev_rx)
     - rev_clk
     - 3
     - 3

Edge n is the nth rising edge of that clock after the pin changes. Where the first stage of a synchronizer
samples the pin just as it changes, the count can start one edge later.

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 46 18 18 18

   * - Logic
     - link_rst_n
     - mac_rst_n
     - rev_rst_n
   * - replay window, sequence numbers, replay queue and timer, scheduler, video buffer, reorder window,
       configuration registers, time counter and gate list, status counters
     - cleared
     - kept
     - kept
   * - ingress path: mac_rx, descriptor and free-page FIFOs, page pool, class queues
     - cleared
     - cleared
     - kept
   * - egress path: egress FIFO, mac_tx
     - cleared
     - cleared
     - kept
   * - reverse input path: rev_rx, NACK/ACK FIFO, reverse data FIFO
     - cleared
     - kept
     - cleared

The in-frame flags of mac_rx and mac_tx are cleared by mac_rst_n only (see below). The page links that
mac_rx writes, like the ingress buffer itself, are cleared by no reset, because the builder still reads the
links of a committed frame after a mac_rst_n clear.

No port accepts a transfer while the logic behind it is cleared:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - While cleared
   * - mac_rx_tready
     - 0 while the ingress path is cleared
   * - mac_tx_tvalid
     - 0 while the egress path is cleared
   * - vid_tready
     - 0 during link reset
   * - phy_tx_start, phy_tx_data
     - 0 during link reset
   * - rc_data, rc_valid
     - ignored while the reverse input path is cleared (the channel has no ready, so these words are lost)

Transfers cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~~

A frame or message cut by a reset or a path clear is counted in no status counter. A frame that mac_rx has
already dropped (more than 1536 bytes or no free page) when mac_rst_n cuts it may or may not be counted in
frames_dropped_mac.

* link_rst_n alone. All link-side state returns to its reset value. Our sequence numbers and the
  reorder window restart at 0, and the far end must restart its sequence numbers while link_rst_n is
  asserted (see Far end). Frames queued in the ingress buffer are lost. If mac_rx was inside a frame, it
  accepts the rest of that frame after the clear ends and discards it through tlast. Until the pool has
  delivered its first page, tready is 0 in the cycle after each word of that tail is taken, and after the
  tail's tlast it stays 0 until that page arrives. Once the page has arrived tready stays 1. If mac_tx was inside a
  frame, that is the MAC had accepted at least one of its words but not its tlast word, the first word it
  offers after the clear ends is one null word (tlast = 1, tkeep = 4'b0000, tdata = 0), which closes the
  truncated frame. A reverse message in progress is lost.
* mac_rst_n alone. Frames being received or queued are lost and their pages return to the pool. A frame
  that the builder has already committed keeps its pages and is sent whole, payload included, and its
  pages return to the pool as the builder reads them. The clear resets the page count of each class.
  Until those pages are freed, a class can therefore hold up to that many pages beyond its quota. mac_tx sends
  nothing more of a frame it was sending, not even the null word. A downstream frame whose release into
  the egress FIFO has begun is discarded to its end, and other releases wait until the clear ends. The
  replay window, the reorder window, the configuration and the counters are kept.
* rev_rst_n alone. A message in progress, ACKs and NACKs in the NACK/ACK FIFO, and a downstream container
  or CONFIG write in the reverse data FIFO are lost. A lost CONFIG write leaves its register unchanged. A
  lost ACK or NACK is recovered by the replay timer and a lost downstream container by our NACK. All
  stored slots of the reorder window are kept, because the far end does not restart its sequence numbers
  for our receiver's reset. The configuration and the link-side state are kept too. rev_rst_n must be
  released only between reverse messages (see Far end). A NACK leaves the NACK/ACK FIFO for the replay
  queue at the third link_clk edge after the rev_clk edge that writes it (the synchronizer step of the
  NACK-to-replay budget). The NACK is lost if the third link_clk edge after rev_rst_n falls, which clears
  the link side of the reverse input path, comes before that edge, and replayed otherwise. Because either
  count can start one edge later (see the note under the table above), a NACK within one link_clk edge of
  the boundary may go either way.

No page is lost or duplicated by any reset. Once traffic has stopped, the free page count in the idle
status word returns to 64.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

* mac_rx_tready rises when the ingress path leaves its clear and the pool has delivered its first page.
  The first word accepted is the first word of a frame, except in the discard case above.
* The first word mac_tx offers after a clear is either the null word or the first word of a frame.
* vid_tready rises after the link reset, and the first word accepted is word 1 of a video container.
* An rc word is taken if it is sampled at the fifth or a later rev_clk rising edge after both rev_rst_n
  and link_rst_n are high. Earlier words may be lost. The first word taken is parsed as the start of a
  message, and the far end must restart at a message boundary.
* The first phy_tx_start comes within 32 link_clk cycles after link_rst_n is released.
* A CONFIG write takes effect, that is the register holds the new value, within 32 link_clk cycles of the
  rev_clk edge that samples its last word. This holds for the first message after a reset too.

Forward link
------------

Containers
~~~~~~~~~~

A container is 16 link words of 64 bits, word 0 first, and phy_tx_start is 1 with word 0. Containers follow
back to back from the first one after reset. phy_tx_start is therefore 1 in one cycle out of each 16, and
the port does not idle. We number the cycles of a slot 0 to 15 at the port, and word k leaves in slot cycle k.

.. list-table:: Word 0, header
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - type
     - 0 idle, 1 Ethernet, 2 video
   * - 59
     - replay
     - 1 in an Ethernet container sent again
   * - 58
     - first
     - the container holds the first byte of its frame
   * - 57
     - last
     - the container holds the last byte of its frame
   * - 56:54
     - class
     - traffic class of an Ethernet frame, 0 to 3
   * - 53:47
     - count
     - valid payload bytes, 1 to 112 for Ethernet, 112 for video, 0 for idle
   * - 46:39
     - rev_ack
     - first downstream sequence number not held (see Reorder window)
   * - 38
     - rev_nack
     - downstream container rev_ack is missing and a later one is held
   * - 37:30
     - rev_nack_seq
     - equal to rev_ack when rev_nack = 1, else 0
   * - 29:0
     - 0
     -

Video and idle containers have replay, first, last and class at 0. All containers carry the current
rev_ack, rev_nack and rev_nack_seq, replays included.

Words 1 to 14 are the payload:

* Ethernet. The j-th container of a frame (j from 0) holds frame bytes 112j to 112j+111, with byte 0 of
  word 1 first. All containers but the last hold 112 bytes. Bytes past the count are 0.
* Video. Fourteen words from vid_tdata, in the order they were accepted.
* Idle. Status words 1 to 4 (below), and words 5 to 14 are 0.

Word 15 holds the sequence number in bits 63:56 (Ethernet only, else 0), zeros in bits 55:32 and the
CRC-32 in bits 31:0.

CRC-32
~~~~~~

The CRC is the IEEE 802.3 CRC-32 as computed by zlib.crc32 (reflected polynomial 0x04C11DB7, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF). It covers 124 bytes: bytes 0 to 7 of words 0 to 14 in order, then bytes
4 to 7 of word 15. The integer result is stored in word 15 bits 31:0, and CRC byte 0 is bits 7:0.

As a worked example, take a 60-byte frame of bytes 0x00, 0x01, ... 0x3B in class 3, sent as sequence number
0x21 while rev_ack = 0x07 and rev_nack = 0. The container is:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Word
     - Value
     - Note
   * - 0
     - 0x16DE038000000000
     - type 1, first, last, class 3, count 60, rev_ack 0x07
   * - 1
     - 0x0706050403020100
     - frame bytes 0 to 7
   * - 2 to 7
     - 0x0F0E0D0C0B0A0908 ... 0x3736353433323130
     - frame bytes 8 to 55
   * - 8
     - 0x000000003B3A3938
     - frame bytes 56 to 59, then zeros
   * - 9 to 14
     - 0
     -
   * - 15
     - 0x21000000FE7F4476
     - sequence number 0x21, CRC 0xFE7F4476

Status words
~~~~~~~~~~~~

The counters are 16 bits wide, saturate at 0xFFFF and are reset by link_rst_n only. Fields are sampled in
some cycle between the slot's decision and the word leaving, except the time counter, which is the value
of the time counter in the cycle in which word 4 is on phy_tx_data. The testbench uses it to map each PHY
cycle to a time counter value.

.. list-table::
   :header-rows: 1
   :widths: 8 12 24 56

   * - Word
     - Bits
     - Field
     - Counts
   * - 1
     - 15:0
     - frames_sent
     - Ethernet frames whose last container was granted for the first time
   * - 1
     - 31:16
     - frames_dropped_mac
     - frames with tuser set, longer than 1536 bytes, or without a free page
   * - 1
     - 47:32
     - frames_dropped_quota
     - frames that did not fit their class's quota at descriptor arrival
   * - 1
     - 63:48
     - frames_dropped_window
     - head frames dropped by the window test
   * - 2
     - 15:0
     - nack_replays
     - replay slots granted for a NACK
   * - 2
     - 31:16
     - timer_replays
     - replay slots granted for the replay timer
   * - 2
     - 47:32
     - nacks_dropped
     - NACKs outside the window or with the replay queue full
   * - 2
     - 63:48
     - acks_ignored
     - ACKs outside (ack_seq, next_seq]
   * - 3
     - 15:0
     - rev_crc_errors
     - downstream containers with a bad CRC
   * - 3
     - 31:16
     - rev_containers_dropped
     - downstream containers dropped for any other reason
   * - 3
     - 47:32
     - rev_frames_delivered
     - downstream frames whose last word was written to the egress FIFO
   * - 3
     - 63:48
     - config_writes
     - CONFIG messages, including those to unused addresses
   * - 4
     - 7:0
     - unacked
     - containers in the replay window, 0 to 64
   * - 4
     - 15:8
     - next_seq
     - sequence number of the next new Ethernet container
   * - 4
     - 23:16
     - ack_seq
     - oldest unacknowledged sequence number
   * - 4
     - 31:24
     - free pages
     - 64 less the pages of frames whose descriptor has reached the link side and that are not freed
       yet (64 whenever traffic has stopped). Frames dropped in mac_rx send a descriptor too and count
       until their pages are back in the pool.
   * - 4
     - 63:32
     - time
     - time counter bits 31:0

Slot sources and timeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The source of the next slot is decided at the link_clk edge at the end of slot cycle 11 (edge D), from
registered state only. Word k of the chosen container is on phy_tx_data from edge D+4+k, and word 0 leaves
in slot cycle 0 of the next slot. The sources are taken in this order:

#. Replay, the head of the replay queue, else a pending timer replay, if phy_link_up is 1.
#. Ethernet, the next container of a started frame, else the first container of a committed frame, if
   phy_link_up is 1 and fewer than 64 containers are unacknowledged.
#. Video, if phy_link_up is 1 and the video buffer holds a whole container (14 words).
#. Idle.

phy_link_up is registered, and the decision at edge D uses the value sampled at edge D-1. The containers
of one frame go out in consecutive slots, and only replays can sit between them. If phy_link_up falls
during a frame, its remaining containers follow when it rises again.

Sequence numbers are 8 bits. Each new Ethernet container takes next_seq, and the first one after link
reset is 0. next_seq increments at the decision edge D that grants the container. The replay window,
which holds the containers in [ack_seq, next_seq) and at most 64, contains it from that edge.

Ethernet ingress
----------------

Frames arrive on a 32-bit AXI4-Stream, byte 0 in tdata[7:0]. tkeep is all ones except on the tlast word,
where it is contiguous from bit 0 (4'h1, 4'h3, 4'h7 or 4'hF). Frames are 1 to 1536 bytes. For frames of 32
bytes and longer, mac_rx accepts one word per mac_clk cycle sustained, page boundaries and frame boundaries
included. A flood of shorter frames can fill the descriptor FIFO, and mac_rx_tready then falls, inside a
frame too, until a descriptor has crossed to the link side.

The priority code point is byte 14 bits 7:5 (tdata[23:21] of word 3) when bytes 12 and 13 are 0x81, 0x00.
For any other frame, and for a frame shorter than 15 bytes, it is UNTAGGED_PCP. The class is CLASS_MAP
field PCP, fixed when the frame's descriptor reaches the link side.

The ingress buffer holds 64 pages of 64 bytes. A frame takes ceil(length / 64) pages, and its class holds
them from the descriptor's arrival until the link side has read each page for the last time. mac_rx_tready
is 1 whenever the ingress path is out of reset and mac_rx has a page with room, a free page to take, or is
discarding. Right after the ingress path leaves a clear, tready stays 0 until the pool has delivered its first
page, so that frames offered while the pool starts are not dropped. The tail of a frame cut by a link
reset is the one exception (see Transfers cut by a reset). A frame is dropped in these cases, and its
pages go back to the pool:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Case
     - Where
     - Counter
   * - tuser = 1 on the tlast word
     - mac_rx
     - frames_dropped_mac
   * - more than 1536 bytes (tready stays 1 through tlast)
     - mac_rx
     - frames_dropped_mac
   * - no free page at a page boundary, the first word included (tready stays 1 through tlast)
     - mac_rx
     - frames_dropped_mac
   * - held pages of its class plus the frame's pages exceed QUOTA at descriptor arrival
     - class queues
     - frames_dropped_quota
   * - window test at the head of its queue (below)
     - class queues
     - frames_dropped_window

Frames of one class leave in the order they arrived.

Gates and admission
-------------------

Gate control list
~~~~~~~~~~~~~~~~~

The time counter is 32 bits wide, 0 in the first cycle after link reset, and counts every link_clk cycle.
With GATE_ENABLE = 0 all gates are open and stay open. With GATE_ENABLE = 1 all gates are closed until the
time counter equals BASE_TIME. From that cycle entry 0 is in force for its duration, then entry 1, and after
entry GCL_LENGTH-1 the list starts again at entry 0. Each entry gives the gate bits (bit c opens class c,
and bits 7:4 are ignored) and a duration in link cycles. Note that a BASE_TIME in the past starts the list
only after the counter wraps, 2^32 cycles (30.7 s) later. The gates of entry 0 open four cycles after the
match, at time BASE_TIME+4, and entry 0 still ends at BASE_TIME plus its duration. These four cycles
therefore read closed. Clearing GATE_ENABLE stops the list and opens all gates at once. Setting it again starts the
list from entry 0 at the next match with BASE_TIME. A CTRL write that keeps GATE_ENABLE at 1 does not
restart the list.

For a class c and the list in force we define:

* ttc[c], the number of cycles until gate c closes, 0 while it is closed and saturating at 2^24-1. It does
  not read high. It can read low for up to 16 cycles after each change of the running entry, and after a
  gate-list write until it has been recomputed.
* longest_window[c], the longest run of consecutive entries (taken cyclically over the list) in which gate
  c is open, in link cycles. It is 0 for a class that the list does not open and has no limit for a class
  open in all entries.

Admission test
~~~~~~~~~~~~~~

A frame of n containers (n = ceil(length / 112), 1 to 14) is given time for the worst number of replays
that can land inside it, r(n) = (5n + 10) >> 1. This counts NACKs at the minimum spacing of 160 ns and one
timer replay. With LEAD = 32 link cycles for the wait for the next decision and the pipeline,

   need(n) = (n + r(n)) x 16 + LEAD

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 66

   * - n
     - r(n)
     - need(n)
     - need(n) + 48
   * - 1
     - 7
     - 160
     - 208
   * - 2
     - 10
     - 224
     - 272
   * - 4
     - 15
     - 336
     - 384
   * - 7
     - 22
     - 496
     - 544
   * - 10
     - 30
     - 672
     - 720
   * - 14
     - 40
     - 896
     - 944

The head frame of class c is eligible when gate c is open, need(n) <= ttc[c] and unacked + n <= 64. The
builder commits at one edge of each slot, the edge at the end of slot cycle 6, five cycles before the
decision edge D. It commits a head there if its previous frame is done, ETH_ENABLE is 1, the class is
eligible and its queue still holds that head. A head that a path clear has removed is therefore not
committed, even while its registered eligible flag is still 1. The classes are in strict priority. When
several are eligible, the highest class number is committed (class 3 first). A committed frame is sent
to its end.

When no replay takes the slot, word 0 of a frame's first container leaves at most 25 cycles after its
eligible flag rose (16 to the commit edge, 5 to D and 4 to the port), inside LEAD. The eligible flags lag
ttc by about two cycles and the commit comes once per 16 cycles. A frame with less than about 18 cycles
to spare, or 34 within 16 cycles of an entry change, may therefore wait for a later run of its gate.

With GATE_ENABLE = 1, a head frame is dropped when need(n) + 48 > longest_window[c]. The 48 cycles cover
the once-per-slot commit and the lag of ttc. A frame that passes the test therefore finds at least one
commit point in its longest window while the builder is free. The test is repeated at the head after each
gate-list change. From a gate-list write until longest_window has been recomputed, at most 256 link
cycles after the write takes effect, no frame is dropped by it. Frames that are neither
eligible nor dropped wait at the head of their queue.

The block guarantees that every word of a class-c Ethernet frame leaves the PHY port while gate c is open,
taking the gate state at the time counter value of that cycle. This holds for frames committed after the
last gate-list write took effect, while phy_link_up stays 1 and NACKs arrive at least 160 ns apart.
The promise covers each container's first transmission. Replays are sent at any gate state.

Gate-list writes
~~~~~~~~~~~~~~~~

A write to a GCL entry, GCL_LENGTH or BASE_TIME while GATE_ENABLE = 1 takes effect at once, and the list
keeps running from the entry in force:

* The gates of the running entry are read again at once, and its new duration applies from its next
  start.
* If GCL_LENGTH is lowered to or below the running entry's index, the list goes to entry 0 when that entry
  ends.
* BASE_TIME is used only when the list starts, and a write while it runs is kept for the next start.

Replay
------

ACKs and NACKs from the reverse channel reach the link side through a four-entry FIFO in the order they
were received. The FIFO is read in each cycle in which it is not empty, one message per cycle:

* An ACK with sequence number a sets ack_seq to a if a is in (ack_seq, next_seq] modulo 256. Otherwise it
  is counted in acks_ignored, an ACK equal to ack_seq included.
* A NACK with sequence number q is put into the replay queue if q is in [ack_seq, next_seq) and the queue
  holds fewer than four entries. Otherwise it is counted in nacks_dropped.

An ACK is written into the FIFO at the rev_clk edge after the one that samples it, and leaves the FIFO at the
third link_clk edge after that write, as a NACK does. The FIFO does not wait for the replay queue, and an ACK
is not held behind a NACK. A NACK dropped on a full queue is recovered by the replay timer. With
phy_link_up = 1 and NACKs at least 160 ns apart the queue holds at most two entries. A NACK is therefore
dropped this way only when NACKs come faster or the link is down.

Each accepted NACK gives one replay, even when the same number is already queued. A replay of container q
sends its stored header fields and payload again with replay = 1, the same sequence number, the current
rev_ack fields and a new CRC. Every queued replay is sent, even if an ACK has covered its container since
it was queued. A replay wins each decision. While the queue holds q, no new container is granted and the
rows of q stay intact. Cancelling a stale entry would let a new container q+64 take those rows, and a
second entry for q would then send the header fields and payload of the new container under sequence
number q.

The replay timer counts link cycles while the window is not empty. It restarts at 0 when ack_seq moves, when
the window is empty and when it fires. It requests a timer replay at the 1024th link_clk edge after it
restarts (REPLAY_TIMEOUT), and the replay waits while the replay queue holds a NACK. At most one timer replay
is pending, and an expiry while one is pending is merged with it. The timer also runs while phy_link_up = 0.

A timer replay names no fixed container. It sends container ack_seq as it stands at the decision that
grants it, which is always in the window. A pending timer replay is withdrawn when the window empties.

Reverse channel
---------------

The reverse channel carries one 16-bit word in each rev_clk cycle with rc_valid = 1. Gaps with
rc_valid = 0 may fall between and inside messages. The type is in bits 15:12 of a message's first word.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Type
     - Words
     - Format
   * - 1 ACK
     - 1
     - w0 = {4'h1, 4'h0, seq[7:0]}. All forward containers before seq have been received in order. A
       word of type 1 with bits 11:8 not 0 is ignored like an unknown type.
   * - 2 NACK
     - 2
     - w0 = {4'h2, 4'h0, seq[7:0]}, w1 = ~w0. Container seq is to be sent again.
   * - 3 CONFIG
     - 3
     - w0 = {4'h3, addr[11:0]}, w1 = data[31:16], w2 = data[15:0].
   * - 4 CONTAINER
     - 20
     - w0 = {4'h4, first, last, 2'b00, seq[7:0]}, w1 = {10'b0, count[5:0]}, w2 to w17 = 32 payload
       bytes (byte 2i in bits 7:0 and byte 2i+1 in bits 15:8 of w(i+2)), w18 = crc[15:0],
       w19 = crc[31:16].
   * - other
     - 1
     - ignored and counted nowhere. The next word is parsed as a message start.

The CONTAINER CRC is the same CRC-32 over the 36 bytes of w0 to w17, each word low byte first. A container
with a bad CRC is dropped and counted in rev_crc_errors only. A NACK whose w1 is not ~w0 is dropped and
counted nowhere, and its w1 is consumed. The count field gives the valid bytes, 1 to 32.

The ACK has no check word. Its reserved bits 11:8 catch most stray words, but a payload word that is taken
as a message start can still acknowledge containers that the far end did not receive. The block therefore
relies on each message start being a real one, which is why rev_rst_n and link_rst_n may be released only
between messages.

Far end
~~~~~~~

The protocol is safe only if the far end keeps these rules.

* An ACK of a means that all forward containers before a have been received in order, not that they have
  been released as a frame. Our timer resends only ack_seq, and an ACK that waited for a frame to be
  released could stop the link.
* A lost ACK is recovered only when the far end sends its ACK again. It must do so at least whenever it
  receives a forward container that it already holds, such as our timer replay.
* Downstream, rev_ack and rev_nack_seq are levels. rev_nack is repeated in each forward header (once per
  16 link cycles) while the gap lasts, and a downstream container takes 20 rev_clk cycles (1.6 us). The far
  end therefore sees about 14 copies while it resends one container. It must treat repeats of one number as one
  request. Duplicates that still arrive are dropped and counted in rev_containers_dropped.
* The far end must resend its oldest downstream container not covered by rev_ack when rev_ack has not
  moved for a while. This is the only recovery when the last container of a frame is lost and nothing
  follows it. A container sent beyond expected+63 (see Reorder window) is dropped and counted, and must be
  kept until rev_ack covers it.
* The far end restarts its sequence numbers in both directions, to 0, while link_rst_n is asserted, and no
  reverse word that it sent before its restart may arrive after link_rst_n is released. Otherwise an old
  ACK could free a new container.
* rev_rst_n is released only between reverse messages. After either reset the far end presents no word
  before the fifth rev_clk edge after both resets are high (see First access after a reset), and its first
  word from then on is the first word of a message.

Configuration registers
-----------------------

CONFIG messages write the registers below in the link domain. The registers are write-only and are reset by
link_rst_n. The address is compared in all 12 bits, writes to other addresses are ignored, and each CONFIG
message is counted in config_writes. Bits that the table does not list are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - Address
     - Name
     - Bits
     - Reset
   * - 0x000
     - CTRL
     - [0] GATE_ENABLE, [1] ETH_ENABLE (0 stops new Ethernet frames from being committed)
     - 0x0000_0002
   * - 0x001
     - CLASS_MAP
     - [3p+2:3p] class for PCP p
     - 0x006D_2240 with 4 classes (class p/2 for PCP p), 0x00FA_C688 with 8 (class p)
   * - 0x002
     - UNTAGGED_PCP
     - [2:0] PCP for frames without a VLAN tag
     - 0
   * - 0x003
     - GCL_LENGTH
     - [5:0] entries in use, 1 to 32 (0 acts as 1, above 32 as 32)
     - 1
   * - 0x004
     - BASE_TIME
     - [31:0] time counter value at which the list starts
     - 0
   * - 0x010 + c, c = 0 to 3
     - QUOTA[c]
     - [6:0] pages that class c may hold, 0 to 64 (above 64 acts as 64)
     - 24
   * - 0x100 + e
     - GCL[e]
     - [3:0] gate bits (bit c opens class c), [7:4] ignored, [31:8] duration in link cycles (below 64 acts
       as 64)
     - 0x0004_00FF (all open, 1024 cycles)

A value out of range is stored limited (GCL_LENGTH 0 as 1 and above 32 as 32, QUOTA above 64 as 64, a
duration below 64 as 64, and a CLASS_MAP field masked to its two low bits, where a field of 5 selects
class 1). Because the registers are write-only, this is seen only in the behaviour. Writes to 0x014 to 0x017,
the QUOTA addresses of classes that this build does not have, are counted in config_writes and have no
effect.

A QUOTA lowered below the pages that a class already holds keeps the frames queued, and new frames of that
class are dropped until they fit again. A change of CLASS_MAP or UNTAGGED_PCP does not move frames that
are already queued.

Downstream frames
-----------------

Reorder window
~~~~~~~~~~~~~~

Downstream containers carry separate sequence numbers, and expected is the first one not yet released
or dropped (0 after link reset). The window and expected are reset by link_rst_n only. The window covers
[expected, expected+63]. A container with a good CRC is stored if its sequence number is in the window and
its slot is free. It is dropped and counted in rev_containers_dropped if it is outside the window, a
duplicate of a stored container, has count 0 or above 32, or is not last and has a count other than 32.

The header of each forward container reports the window through the hole, the first sequence number at
or after expected whose slot is not held (expected+64 when all slots are held):

* rev_ack is the hole. All containers before it have been received, and each is either released or
  waiting for the rest of its frame.
* rev_nack is 1 and rev_nack_seq is the hole when some slot after the hole in the window is held.
  Otherwise both are 0.

rev_ack does not wait for a frame to be released, because a frame whose last container is lost with no
traffic behind it would otherwise not be named, and the far end would resend only containers we hold.
The window of the far end then runs from the hole, and the far end can send containers beyond
expected+63, which are dropped and counted. The three fields follow a change of the window within three link_clk cycles, and a
header carries their values of some cycle between its slot's decision and its word 0 leaving.

Release
~~~~~~~

A frame is released when its containers are all stored in order, with first at expected, last at
expected+k and no first in between. Its bytes are written to the egress FIFO, the slots are freed and
expected advances by k+1. Containers at the head that cannot form a frame are dropped, each counted in
rev_containers_dropped, freeing its slot and advancing expected:

* a container at expected that is not first,
* the containers from expected up to a later first that comes before any last, when every slot up to it
  is held,
* 48 containers from expected with first at expected and no last among them, since a frame has at most 48
  containers (1536 bytes).

The head is examined again after each release or drop, not only when a container arrives. A frame that
the release before it leaves whole at the head is released without waiting for more traffic.

MAC transmit
~~~~~~~~~~~~

The bytes of a frame are those of its containers in order, 32 bytes from each container but the last. Once
mac_tx_tvalid rises for the first word of a frame it stays 1 up to and including the tlast word. tkeep is
all ones except on the tlast word, where it is contiguous from bit 0. mac_tx_tready may be low in any cycle,
and the word offered then waits. Frames leave in sequence order.

Video
-----

Video words are accepted on vid_tdata when vid_tvalid and vid_tready are both 1. The video buffer holds 28
words (two containers). vid_tready is 1 while the link is out of reset and two or more words are free, and in
every other cycle while one word is free. vid_tvalid may fall in any cycle. A video slot starts only when 14
words are held, and a gap in vid_tvalid therefore does not split a container. Video words leave in the order
they were accepted.

Throughput and latency
----------------------

The PHY port carries one container in each slot of 16 link_clk cycles. An Ethernet slot carries up to
112 payload bytes, which is 7.84 Gb/s against the 2.5 Gb/s that the MAC port can deliver at one word per
mac_clk cycle. Ethernet therefore needs at most 62% of the slots (113-byte frames), and video takes the
rest. This holds for frames of 57 bytes or more, which covers every Ethernet frame of minimum size. Shorter
frames back to back can need more slots, and a frame that then finds no free page is dropped and counted in
frames_dropped_mac.

The NACK latency is measured from the rev_clk edge that launches a NACK's first word on rc_data to the
link_clk edge after which phy_tx_data carries word 0 of the replay. It is at most the specification's
2 rev_clk plus 24 link_clk, 331.4 ns, with phy_link_up = 1, the two NACK words in consecutive rev_clk
cycles and NACKs at least 160 ns apart.

.. list-table:: NACK-to-replay budget
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - ns
   * - two reverse words, the second decoded from the port into the FIFO
     - 2 rev_clk
     - 160.0
   * - FIFO pointer synchronizer and queue head visible
     - 3 link_clk
     - 21.4
   * - wait for the next decision, worst case
     - 16 link_clk
     - 114.3
   * - decision to the PHY output register
     - 4 link_clk
     - 28.6
   * - PHY output path
     -
     - 3.94
   * - total
     - 2 rev_clk + 23 link_clk
     - 328.2

The decision reads registered flags only. A NACK that reaches the head of the replay queue at the
decision edge itself is not seen by that decision and waits a whole slot of 16 cycles. In RTL simulation
the output path does not appear, and the testbench therefore reads at most 324.3 ns. Because NACKs come at least
160 ns apart, more than one slot, a NACK does not wait behind another replay.

Concurrent requests
-------------------

Wherever two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - replay, Ethernet and video ready at one decision
     - the order of Slot sources (replay, Ethernet, video). Video waits, and vid_tready stays 0 while
       28 words are held (see Video).
   * - ACK and NACK in one cycle
     - cannot happen at the link side, because both come through one FIFO, one message per cycle. They act
       in the order in which they were received on rc_data.
   * - rev_ack and rev_nack in one forward header
     - rev_nack_seq equals rev_ack, and the header reads as all containers before rev_ack received and
       rev_ack itself missing
   * - ACK or NACK read from the FIFO in the cycle that ends at edge D
     - not seen by that decision, which uses the window and replay queue of the cycle before. A timer
       replay granted at that edge sends the old ack_seq, even if the ACK covers it and empties the window.
   * - NACK while a replay is being sent, of the same container or another
     - the running replay is sent unchanged, and the NACK is queued and replayed from the next decision on
   * - NACK arriving with four entries queued, in the cycle of a queue pop
     - dropped and counted in nacks_dropped, because the test uses the count before the pop
   * - ACK and replay timer expiry in one cycle
     - the ACK is taken, the timer restarts at 0 and no timer replay is requested
   * - NACK of a container that an earlier ACK covers
     - dropped and counted in nacks_dropped
   * - ACK covering a container whose NACK is already queued
     - the replay is sent
   * - window empties while a timer replay is pending
     - the timer replay is withdrawn
   * - timer replay and NACK pending together
     - the NACK goes first, and the timer replay follows when the queue is empty, even if it names the
       same container
   * - replay queue full
     - the new NACK is dropped and counted, and ACKs behind it are not delayed
   * - replay and new container in one replay SRAM
     - no conflict, because each uses the SRAM only in the cycles of its slot. A replay in the slot
       after a new container of the same SRAM reads complete data.
   * - NACK of the container granted in the current slot
     - replayed from the next decision on, after all its words are stored
   * - MAC write and link-side read of one ingress SRAM in one cycle
     - no conflict, because they use ports A and B. A page is read only after its frame's descriptor has
       passed the class queues, several link cycles after its last word was written.
   * - two frees of one page
     - cannot happen, because each page has one owner. Frees of two different pages in one cycle both act.
   * - builder frees after mac_rst_n alone
     - the pages of a frame committed before the clear stay out of the pool until the builder frees them,
       and no page enters the pool twice
   * - config write to the gate list while it runs
     - as in Gate-list writes, and frames already committed are finished as they are
   * - config write to QUOTA or CLASS_MAP while a descriptor arrives
     - the old or the new value applies (the order is free)
   * - frame arriving while its class is at its quota
     - dropped at the descriptor, counted in frames_dropped_quota, pages returned
   * - frame with tuser set, too long or without a page that would also exceed its quota
     - counted in frames_dropped_mac only
   * - window drop and commit due in one cycle
     - the commit is taken and the drop waits for a later cycle. Of several heads due for a window drop,
       the lowest class number goes first.
   * - several classes eligible at the commit edge
     - the highest class number is committed (strict priority, class 3 first)
   * - path clear removing a head while its eligible flag is still 1
     - the head is not committed
   * - two CONFIG writes to one address
     - applied in the order received, and the later value stays
   * - counter event or CONFIG message while an idle container's status words are sampled
     - the word shows the value of one cycle between the decision and its leaving, so the event may or may
       not be in it (the order is free). The next idle container shows it.
   * - downstream duplicate, stored or already released
     - dropped and counted in rev_containers_dropped
   * - downstream container beyond expected+63
     - dropped and counted in rev_containers_dropped, and sent again later by the far end
   * - rev_nack repeated in many headers
     - one request at the far end
   * - downstream container during a release that reads the reorder SRAM
     - the write goes first and the release waits a cycle, without a gap on mac_tx
   * - ETH_ENABLE cleared during a frame
     - the frame is finished, and no new frame is committed
   * - downstream header read in the cycle in which expected advances
     - judged against the window of that cycle, and a container at the far edge of the window may be stored
       or dropped (the order is free)
   * - mac_tx_tready low for a long time
     - releases wait, and containers are still stored. The reverse channel is not held back.

   * - a reset during any transfer
     - as in Transfers cut by a reset. A link reset cuts the container on the PHY port, because
       phy_tx_data is 0 from the second (or third) link_clk edge after link_rst_n falls.
