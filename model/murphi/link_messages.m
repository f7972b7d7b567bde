-- SIZES
-- Sequence numbers wrap at SEQ_MOD and each window holds a quarter of them, as 64 of 256 do
-- in the block.
const
  SEQ_MOD: 8;
  WINDOW: 2;           -- forward replay window and replay buffer entries
  REV_WINDOW: 2;       -- downstream reorder window, also the longest downstream frame
  FWD_WIRE: 2;         -- forward containers in flight
  REV_WIRE: 2;         -- reverse messages in flight
  FIFO_DEPTH: 4;       -- NACK/ACK FIFO
  QUEUE_DEPTH: 4;      -- replay queue

  -- Set to true to let rev_rx take a payload word of a cut message for an ACK after rev_rst_n.
  RESYNC_GARBAGE: false;

type
  seq_t: 0..SEQ_MOD-1;
  fwd_index: 0..FWD_WIRE-1;
  rev_index: 0..REV_WIRE-1;
  fifo_index: 0..FIFO_DEPTH-1;
  queue_index: 0..QUEUE_DEPTH-1;
  slot_t: 0..WINDOW-1;
  rev_slot_t: 0..REV_WINDOW-1;

  traffic_t: enum { FORWARD, DOWNSTREAM };
  fwd_kind: enum { ETH, IDLE };
  rev_kind: enum { ACK, NACK, CONT };

  fwd_container: record
    kind: fwd_kind;
    seq: seq_t;
    data: seq_t;         -- sequence number the payload was built for
    rev_ack: seq_t;
    rev_nack: boolean;
    rev_nack_seq: seq_t;
  end;

  rev_message: record
    kind: rev_kind;
    seq: seq_t;
    first: boolean;
    last: boolean;
  end;

  fifo_entry: record
    is_nack: boolean;
    seq: seq_t;
  end;

  reorder_slot: record
    valid: boolean;
    first: boolean;
    last: boolean;
    tag: seq_t;
  end;

  far_slot: record
    valid: boolean;
    data: seq_t;
  end;

  frame_flags: record
    first: boolean;
    last: boolean;
  end;

var
  traffic: traffic_t;

  -- TRANSMIT
  next_seq: seq_t;
  ack_seq: seq_t;
  replay_buffer: array [slot_t] of seq_t;
  queue: array [queue_index] of seq_t;
  queue_count: 0..QUEUE_DEPTH;

  -- NACK/ACK FIFO
  fifo: array [fifo_index] of fifo_entry;
  fifo_count: 0..FIFO_DEPTH;

  -- REVERSE PATH
  expected: seq_t;
  released: seq_t;     -- next downstream container owed to the MAC
  reorder: array [rev_slot_t] of reorder_slot;

  -- RESETS
  closed: boolean;     -- no further reset or new container
  link_reset: boolean;
  rev_reset: boolean;
  peer_restarted: boolean;
  garbage_pending: boolean;

  -- WIRES
  fwd_wire: array [fwd_index] of fwd_container;
  fwd_count: 0..FWD_WIRE;
  rev_wire: array [rev_index] of rev_message;
  rev_count: 0..REV_WIRE;

  -- FAR END RECEIVER
  far_expected: seq_t;
  far_store: array [slot_t] of far_slot;

  -- FAR END TRANSMITTER
  peer_next: seq_t;
  peer_ack: seq_t;
  peer_flags: array [rev_slot_t] of frame_flags;
  peer_open: boolean;
  peer_nack_valid: boolean;
  peer_nack_seq: seq_t;

-- HELPERS
function dist(start: seq_t; finish: seq_t): 0..SEQ_MOD-1;
begin
  return (finish + SEQ_MOD - start) % SEQ_MOD;
end;

function inc(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function unacked(): 0..SEQ_MOD-1;
begin
  return dist(ack_seq, next_seq);
end;

function in_window(q: seq_t): boolean;
begin
  return dist(ack_seq, q) < unacked();
end;

-- First container not yet held. Everything before it is received, whether released or
-- waiting in the window for the rest of its frame.
function hole(): seq_t;
var count: 0..REV_WINDOW;
begin
  count := 0;
  for i: rev_slot_t do
    if count = i & reorder[(expected + i) % REV_WINDOW].valid then
      count := i + 1;
    end;
  end;
  return (expected + count) % SEQ_MOD;
end;

function reorder_gap(): boolean;
begin
  return exists i: rev_slot_t do
    dist(expected, hole()) < i & reorder[(expected + i) % REV_WINDOW].valid
  end;
end;

-- WIRE QUEUES
procedure fwd_push(c: fwd_container);
begin
  fwd_wire[fwd_count] := c;
  fwd_count := fwd_count + 1;
end;

procedure fwd_pop();
begin
  for i: fwd_index do
    if i < fwd_count - 1 then
      fwd_wire[i] := fwd_wire[i + 1];
    end;
  end;
  undefine fwd_wire[fwd_count - 1];
  fwd_count := fwd_count - 1;
end;

procedure rev_push(kind: rev_kind; s: seq_t; first: boolean; last: boolean);
begin
  rev_wire[rev_count].kind := kind;
  rev_wire[rev_count].seq := s;
  if kind = CONT then
    rev_wire[rev_count].first := first;
    rev_wire[rev_count].last := last;
  end;
  rev_count := rev_count + 1;
end;

procedure rev_pop();
begin
  for i: rev_index do
    if i < rev_count - 1 then
      rev_wire[i] := rev_wire[i + 1];
    end;
  end;
  undefine rev_wire[rev_count - 1];
  rev_count := rev_count - 1;
end;

procedure fifo_push(is_nack: boolean; s: seq_t);
begin
  -- rev_rx has no ready, so a write while the FIFO is full is lost
  if fifo_count < FIFO_DEPTH then
    fifo[fifo_count].is_nack := is_nack;
    fifo[fifo_count].seq := s;
    fifo_count := fifo_count + 1;
  end;
end;

procedure fifo_pop();
begin
  for i: fifo_index do
    if i < fifo_count - 1 then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
end;

procedure queue_push(s: seq_t);
begin
  queue[queue_count] := s;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for i: queue_index do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- RESET STATE
procedure clear_link_side();
begin
  next_seq := 0;
  ack_seq := 0;
  undefine replay_buffer;
  undefine queue;
  queue_count := 0;
  expected := 0;
  released := 0;
  for i: rev_slot_t do
    reorder[i].valid := false;
    undefine reorder[i].first;
    undefine reorder[i].last;
    undefine reorder[i].tag;
  end;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure clear_peer();
begin
  far_expected := 0;
  for i: slot_t do
    far_store[i].valid := false;
    undefine far_store[i].data;
  end;
  peer_next := 0;
  peer_ack := 0;
  undefine peer_flags;
  peer_open := false;
  peer_nack_valid := false;
  undefine peer_nack_seq;
end;

-- FORWARD HEADER
procedure send_container(kind: fwd_kind; s: seq_t; data: seq_t);
var c: fwd_container;
begin
  undefine c;
  c.kind := kind;
  if kind = ETH then
    c.seq := s;
    c.data := data;
  end;
  c.rev_ack := hole();
  c.rev_nack := reorder_gap();
  if c.rev_nack then
    c.rev_nack_seq := hole();
  end;
  fwd_push(c);
end;

-- REORDER RELEASE
-- A frame leaves only when all containers from its first to its last are held. The test is
-- repeated after each frame, because the next frame can already be whole behind it and no
-- further arrival may come to start it.
function release_frame(): boolean;
var length: 0..REV_WINDOW;
var whole: boolean;
begin
  length := 0;
  whole := false;
  for i: rev_slot_t do
    if length = i & !whole then
      if reorder[(expected + i) % REV_WINDOW].valid then
        length := i + 1;
        if reorder[(expected + i) % REV_WINDOW].last then
          whole := true;
        end;
      end;
    end;
  end;

  if length > 0 then
    assert reorder[expected % REV_WINDOW].first "non-first container at the window head";
  end;

  if whole then
    for i: rev_slot_t do
      if i < length then
        assert reorder[expected % REV_WINDOW].tag = released "downstream container out of order";
        assert (i = 0) = reorder[expected % REV_WINDOW].first "frame start misplaced";
        reorder[expected % REV_WINDOW].valid := false;
        undefine reorder[expected % REV_WINDOW].first;
        undefine reorder[expected % REV_WINDOW].last;
        undefine reorder[expected % REV_WINDOW].tag;
        expected := inc(expected);
        released := inc(released);
      end;
    end;
  end;
  return whole;
end;

procedure try_release();
var more: boolean;
begin
  more := true;
  while more do
    more := release_frame();
  end;
end;

-- DOWNSTREAM CONTAINER ARRIVAL
procedure reverse_container(s: seq_t; first: boolean; last: boolean);
var slot: rev_slot_t;
begin
  slot := s % REV_WINDOW;
  if dist(expected, s) < REV_WINDOW then
    if !reorder[slot].valid then
      reorder[slot].valid := true;
      reorder[slot].first := first;
      reorder[slot].last := last;
      reorder[slot].tag := s;
      try_release();
    end;
  elsif dist(s, expected) >= 1 & dist(s, expected) <= REV_WINDOW then
    -- duplicate of a released container, dropped and counted
  elsif dist(expected, s) < 2 * REV_WINDOW then
    -- sent against an ACK of containers still held for their frame, dropped and counted
  else
    error "downstream container outside the window";
  end;
end;

-- LINK SIDE ACK AND NACK
procedure link_ack(s: seq_t);
begin
  if dist(ack_seq, s) >= 1 & dist(ack_seq, s) <= unacked() then
    while ack_seq != s do
      undefine replay_buffer[ack_seq % WINDOW];
      ack_seq := inc(ack_seq);
    end;
  elsif s = ack_seq | RESYNC_GARBAGE then
    -- repeated ACK, ignored and counted
  else
    error "ACK outside the window";
  end;
end;

procedure link_nack(s: seq_t);
begin
  if in_window(s) then
    queue_push(s);
  else
    error "NACK outside the window";
  end;
end;

-- FAR END FORWARD ARRIVAL
procedure far_receive(c: fwd_container);
var slot: slot_t;
begin
  -- live header fields first
  if dist(peer_ack, c.rev_ack) <= dist(peer_ack, peer_next) then
    while peer_ack != c.rev_ack do
      undefine peer_flags[peer_ack % REV_WINDOW];
      peer_ack := inc(peer_ack);
    end;
  else
    error "rev_ack ahead of the downstream sender";
  end;
  if c.rev_nack then
    assert c.rev_nack_seq = c.rev_ack "rev_nack_seq differs from rev_ack";
    if dist(peer_ack, c.rev_nack_seq) < dist(peer_ack, peer_next) then
      peer_nack_valid := true;
      peer_nack_seq := c.rev_nack_seq;
    else
      error "rev_nack_seq outside the downstream window";
    end;
  end;

  switch c.kind
  case IDLE:
  case ETH:
    slot := c.seq % WINDOW;
    if dist(far_expected, c.seq) < WINDOW then
      if !far_store[slot].valid then
        far_store[slot].valid := true;
        far_store[slot].data := c.data;
      end;
    elsif dist(c.seq, far_expected) >= 1 & dist(c.seq, far_expected) <= WINDOW then
      -- duplicate after a replay
    else
      error "forward container outside the far window";
    end;

    while far_store[far_expected % WINDOW].valid do
      assert far_store[far_expected % WINDOW].data = far_expected "forward data delivered out of order";
      far_store[far_expected % WINDOW].valid := false;
      undefine far_store[far_expected % WINDOW].data;
      far_expected := inc(far_expected);
    end;
  else
    error "unexpected forward container kind";
  end;
end;

-- The two directions share only the wires, whose delay and loss are free. Each start state
-- runs the traffic of one direction, and the checked space is the sum of both.
ruleset direction: traffic_t do
startstate "reset"
begin
  traffic := direction;
  clear_link_side();
  clear_fifo();
  clear_peer();
  closed := false;
  link_reset := false;
  rev_reset := false;
  peer_restarted := true;
  garbage_pending := false;
  undefine fwd_wire;
  fwd_count := 0;
  undefine rev_wire;
  rev_count := 0;
end;
end;

-- SCHEDULER SLOT
rule "slot replay"
  !link_reset & fwd_count < FWD_WIRE & queue_count > 0 & in_window(queue[0])
==>
begin
  send_container(ETH, queue[0], replay_buffer[queue[0] % WINDOW]);
  queue_pop();
end;

-- A queued sequence number that an ACK has since passed is still sent. Its buffer entry is
-- left undefined, so the far end must drop it as a duplicate without reading the payload.
rule "slot stale replay"
  !link_reset & fwd_count < FWD_WIRE & queue_count > 0 & !in_window(queue[0])
==>
begin
  send_container(ETH, queue[0], 0);
  undefine fwd_wire[fwd_count - 1].data;
  queue_pop();
end;

rule "slot new container"
  traffic = FORWARD & !closed & !link_reset & fwd_count < FWD_WIRE & queue_count = 0 & unacked() < WINDOW
==>
begin
  replay_buffer[next_seq % WINDOW] := next_seq;
  send_container(ETH, next_seq, next_seq);
  next_seq := inc(next_seq);
end;

rule "slot idle or video"
  !link_reset & fwd_count < FWD_WIRE & queue_count = 0
==>
begin
  send_container(IDLE, 0, 0);
end;

-- REPLAY TIMER
rule "replay timer"
  !link_reset & unacked() > 0 & queue_count = 0
==>
begin
  queue_push(ack_seq);
end;

-- NACK/ACK FIFO READ SIDE
rule "fifo pop"
  !link_reset & !rev_reset & fifo_count > 0 & (!fifo[0].is_nack | queue_count < QUEUE_DEPTH)
==>
begin
  if fifo[0].is_nack then
    link_nack(fifo[0].seq);
  else
    link_ack(fifo[0].seq);
  end;
  fifo_pop();
end;

-- REVERSE RECEIVE
rule "rev_rx message"
  rev_count > 0
==>
begin
  if link_reset | rev_reset then
    -- words presented in reset are lost
  else
    switch rev_wire[0].kind
    case ACK:
      fifo_push(false, rev_wire[0].seq);
    case NACK:
      fifo_push(true, rev_wire[0].seq);
    case CONT:
      reverse_container(rev_wire[0].seq, rev_wire[0].first, rev_wire[0].last);
    else
      error "unexpected reverse message kind";
    end;
  end;
  rev_pop();
end;

rule "reverse channel loss"
  rev_count > 0
==>
begin
  rev_pop();
end;

ruleset s: seq_t do
  rule "rev_rx framing garbage"
    garbage_pending & !link_reset & !rev_reset
  ==>
  begin
    fifo_push(false, s);
    garbage_pending := false;
  end;
end;

-- FORWARD LINK
rule "far end receive"
  fwd_count > 0 & peer_restarted
==>
begin
  far_receive(fwd_wire[0]);
  fwd_pop();
end;

rule "forward corruption"
  fwd_count > 0
==>
begin
  fwd_pop();
end;

-- FAR END SENDERS
rule "far end ACK"
  traffic = FORWARD & peer_restarted & rev_count < REV_WIRE
==>
begin
  rev_push(ACK, far_expected, false, false);
end;

rule "far end NACK"
  peer_restarted & rev_count < REV_WIRE &
  !far_store[far_expected % WINDOW].valid &
  exists i: slot_t do far_store[i].valid end
==>
begin
  rev_push(NACK, far_expected, false, false);
end;

ruleset last: boolean do
  rule "far end new container"
    traffic = DOWNSTREAM & (!closed | peer_open & last) & peer_restarted & rev_count < REV_WIRE &
    dist(peer_ack, peer_next) < REV_WINDOW &
    (last | !peer_open)
  ==>
  begin
    peer_flags[peer_next % REV_WINDOW].first := !peer_open;
    peer_flags[peer_next % REV_WINDOW].last := last;
    rev_push(CONT, peer_next, !peer_open, last);
    peer_open := !last;
    peer_next := inc(peer_next);
  end;
end;

rule "far end NACK replay"
  peer_restarted & rev_count < REV_WIRE & peer_nack_valid
==>
begin
  if dist(peer_ack, peer_nack_seq) < dist(peer_ack, peer_next) then
    rev_push(CONT, peer_nack_seq, peer_flags[peer_nack_seq % REV_WINDOW].first,
             peer_flags[peer_nack_seq % REV_WINDOW].last);
  end;
  peer_nack_valid := false;
  undefine peer_nack_seq;
end;

rule "far end timer replay"
  peer_restarted & rev_count < REV_WIRE & peer_ack != peer_next
==>
begin
  rev_push(CONT, peer_ack, peer_flags[peer_ack % REV_WINDOW].first,
           peer_flags[peer_ack % REV_WINDOW].last);
end;

-- RESETS
-- The link side, rev_rx and both sides of the NACK/ACK FIFO clear together.
rule "link_rst_n asserted"
  !closed & !link_reset
==>
begin
  link_reset := true;
  peer_restarted := false;
  clear_link_side();
  clear_fifo();
end;

-- The far end restarts once its forward wire is empty, because the port sends nothing in reset.
rule "far end restart"
  link_reset & !peer_restarted & fwd_count = 0
==>
begin
  clear_peer();
  peer_restarted := true;
  undefine rev_wire;
  rev_count := 0;
end;

rule "link_rst_n released"
  link_reset & peer_restarted
==>
begin
  link_reset := false;
end;

rule "rev_rst_n asserted"
  !closed & !rev_reset
==>
begin
  rev_reset := true;
  clear_fifo();
end;

rule "rev_rst_n released"
  rev_reset
==>
begin
  rev_reset := false;
  garbage_pending := RESYNC_GARBAGE;
end;

-- A reset empties both windows and a new container can push out a stuck one. Liveness is
-- checked on paths that take neither, except the far end closing its open frame.
rule "close traffic"
  !closed
==>
begin
  closed := true;
end;

-- PROPERTIES
invariant "window within its size"
  unacked() <= WINDOW;

invariant "no container freed before the far end holds it"
  dist(ack_seq, far_expected) <= unacked() | link_reset | !peer_restarted;

invariant "replay buffer holds every unacknowledged container"
  forall i: slot_t do
    i >= unacked() | replay_buffer[(ack_seq + i) % WINDOW] = (ack_seq + i) % SEQ_MOD
  end;

invariant "far end frees only what the reverse path holds"
  dist(peer_ack, hole()) <= dist(peer_ack, peer_next) | link_reset | !peer_restarted;

invariant "queue holds only sent containers"
  forall i: queue_index do
    i >= queue_count | (dist(queue[i], next_seq) >= 1 & dist(queue[i], next_seq) <= WINDOW)
  end;

liveness "every container acknowledged"
  closed & !link_reset & !rev_reset & ack_seq = next_seq & peer_ack = peer_next &
  expected = peer_next;
