-- SIZES
-- Slot timing, LEAD, r(n) and the NACK spacing are full size. The window and the row blocks
-- are cut by sixteen (window 4, 2 SRAMs of 2 row blocks), the sequence space to twice the
-- window, and a frame has one or two containers.
const
  SEQ_MOD: 8;
  WINDOW: 4;
  SRAMS: 2;              -- replay SRAM is q mod SRAMS
  BLOCKS: 4;             -- SRAM and row block together are q mod BLOCKS
  QUEUE_DEPTH: 4;
  MAX_N: 2;              -- containers per frame
  WORDS: 15;             -- stored words 0..14, word 15 is formed at the PHY register
  PAYLOAD: 14;
  DECISION: 11;          -- D is the edge at the end of this slot cycle
  COMMIT: 7;             -- builder samples eligible at the end of this slot cycle
  NACK_SPACING: 22;      -- 160 ns at 7.142 ns, rounded down
  LEAD: 32;
  BUDGET_MAX: 255;

type
  seq_t: 0..SEQ_MOD-1;
  cycle_t: 0..15;
  word_t: 0..15;
  payload_t: 0..PAYLOAD-1;
  block_t: 0..BLOCKS-1;
  queue_index: 0..QUEUE_DEPTH-1;
  container_t: 0..MAX_N-1;
  size_t: 1..MAX_N;
  source_t: enum { IDLE, VIDEO, REPLAY, NEW };
  check_t: enum { TIMING, PORTS };

  -- a word in flight, data names the container whose payload it carries
  word_reg: record
    source: source_t;
    seq: seq_t;
    data: seq_t;
    k: word_t;
  end;

  fetch_reg: record
    container: container_t;
    p: payload_t;
  end;

var
  check: check_t;
  cycle: cycle_t;

  -- WINDOW AND REPLAY QUEUE
  next_seq: seq_t;
  ack_seq: seq_t;
  queue: array [queue_index] of seq_t;
  queue_count: 0..QUEUE_DEPTH;
  nack_quiet: 0..NACK_SPACING;   -- cycles since the last NACK, saturating
  head_is_timer: boolean;        -- the timer only queues into an empty queue
  timer_in_budget: boolean;

  -- DECISION
  grant: source_t;
  grant_seq: seq_t;
  grant_k: 0..WORDS;             -- words of the granted slot started so far

  -- REPLAY SRAMS
  block_seq: array [block_t] of seq_t;
  writing: boolean;
  write_seq: seq_t;
  write_k: 0..WORDS;             -- rows of write_seq written so far

  -- PIPELINE REGISTERS
  read_addr: word_reg;           -- replay SRAM address register
  sram_out: word_reg;            -- SRAM output after its sampling edge
  read_data: word_reg;           -- SRAM output register
  write_reg: word_reg;           -- also carries video and idle words along the same delays
  delay1: word_reg;
  delay2: word_reg;
  mux_reg: word_reg;
  phy_reg: word_reg;

  -- BUILDER
  frame_active: boolean;
  frame_n: size_t;
  frame_next: container_t;       -- container offered by eth_ready
  eth_ready: boolean;
  fetching: boolean;             -- reads of a granted container continue after D
  fetch_container: container_t;
  fetch_next: 0..PAYLOAD;        -- next payload word to request
  fetch_addr: fetch_reg;         -- ingress SRAM address register
  fetch_sram: fetch_reg;
  fetch_data: fetch_reg;         -- ing_rd_data register
  write_container: container_t;  -- frame container in the write register stream

  -- ADMISSION CHECK
  budget_active: boolean;
  budget_elapsed: 0..BUDGET_MAX;
  budget_need: 0..BUDGET_MAX;
  last_seq: seq_t;               -- sequence number of the frame's last container

-- HELPERS
function dist(start: seq_t; finish: seq_t): 0..SEQ_MOD-1;
begin
  return (finish + SEQ_MOD - start) % SEQ_MOD;
end;

function unacked(): 0..SEQ_MOD-1;
begin
  return dist(ack_seq, next_seq);
end;

function need(n: size_t): 0..BUDGET_MAX;
begin
  return (n + (5 * n + 10) / 2) * 16 + LEAD;
end;

procedure queue_push(s: seq_t);
begin
  assert queue_count < QUEUE_DEPTH "replay queue full";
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

-- SRAM READ
function sram_row(b: block_t; k: word_t): seq_t;
begin
  if writing & write_seq % BLOCKS = b then
    assert k < write_k "replay reads a row that the new container has not written";
    return write_seq;
  end;
  return block_seq[b];
end;

procedure set_word(var r: word_reg; source: source_t; s: seq_t; k: word_t);
begin
  r.source := source;
  r.k := k;
  if source = NEW | source = REPLAY then
    r.seq := s;
  end;
  if source = NEW then
    r.data := s;
  end;
end;

-- ONE EDGE
-- Each register takes its next value from the values before the edge. The new values are
-- built in locals and copied at the end.
procedure clock_edge(nack: boolean; nack_offset: 0..WINDOW-1; ack_step: 0..WINDOW;
                     timer: boolean; video_ready: boolean; eligible: boolean; n: size_t);
var next_read_addr: word_reg;
var next_sram_out: word_reg;
var next_read_data: word_reg;
var next_write_reg: word_reg;
var next_delay1: word_reg;
var next_delay2: word_reg;
var next_mux: word_reg;
var next_phy: word_reg;
var next_fetch_addr: fetch_reg;
var next_fetch_sram: fetch_reg;
var next_fetch_data: fetch_reg;
var accesses: array [0..SRAMS-1] of 0..2;
var granted: boolean;
var replay_head: boolean;
begin
  undefine next_read_addr;
  undefine next_sram_out;
  undefine next_read_data;
  undefine next_write_reg;
  undefine next_delay1;
  undefine next_delay2;
  undefine next_mux;
  undefine next_phy;
  undefine next_fetch_addr;
  undefine next_fetch_sram;
  undefine next_fetch_data;
  for i: 0..SRAMS-1 do
    accesses[i] := 0;
  end;
  granted := false;
  if budget_active then
    budget_elapsed := budget_elapsed + 1;
  end;

  -- PHY REGISTER
  if !isundefined(mux_reg.source) then
    next_phy := mux_reg;
  elsif !isundefined(phy_reg.source) & phy_reg.k = WORDS - 1 then
    next_phy := phy_reg;
    next_phy.k := WORDS;
  end;
  if !isundefined(next_phy.source) then
    assert next_phy.k = (cycle + 1) % 16 "word leaves in the wrong slot cycle";
    if next_phy.source = NEW | next_phy.source = REPLAY then
      assert next_phy.data = next_phy.seq "payload of another container";
    end;
    if budget_active & next_phy.source = NEW & next_phy.k = WORDS then
      if !isundefined(last_seq) & next_phy.seq = last_seq then
        assert budget_elapsed < budget_need "frame ends after its gate closes";
        budget_active := false;
        undefine budget_elapsed;
        undefine budget_need;
        undefine last_seq;
        timer_in_budget := false;
      end;
    end;
  end;

  -- MUX REGISTER
  if !isundefined(read_data.source) then
    assert isundefined(delay2.source) "two sources at the mux";
    next_mux := read_data;
  elsif !isundefined(delay2.source) then
    next_mux := delay2;
  end;

  -- REPLAY READ
  next_read_data := sram_out;
  if !isundefined(read_addr.source) then
    accesses[read_addr.seq % SRAMS] := accesses[read_addr.seq % SRAMS] + 1;
    next_sram_out := read_addr;
    next_sram_out.data := sram_row(read_addr.seq % BLOCKS, read_addr.k);
    if read_addr.k < WORDS - 1 then
      next_read_addr := read_addr;
      next_read_addr.k := read_addr.k + 1;
    end;
  end;

  -- REPLAY WRITE
  if !isundefined(write_reg.source) then
    if write_reg.source = NEW then
      accesses[write_reg.seq % SRAMS] := accesses[write_reg.seq % SRAMS] + 1;
      if write_reg.k = 0 then
        -- the window takes the new container at its first SRAM cycle
        assert !writing "replay SRAM write still in progress";
        assert write_reg.seq = next_seq "next_seq moved between decision and SRAM cycle";
        writing := true;
        write_seq := write_reg.seq;
        write_k := 0;
        next_seq := (next_seq + 1) % SEQ_MOD;
      end;
      assert writing & write_seq = write_reg.seq & write_k = write_reg.k "write out of step";
      write_k := write_k + 1;
      if write_k = WORDS then
        block_seq[write_seq % BLOCKS] := write_seq;
        writing := false;
        undefine write_seq;
        write_k := 0;
      end;
    end;
    next_delay1 := write_reg;
  end;
  next_delay2 := delay1;

  for i: 0..SRAMS-1 do
    assert accesses[i] <= 1 "two accesses to one replay SRAM in a cycle";
  end;

  -- WRITE REGISTER AFTER D
  -- Payload word p must sit in ing_rd_data at edge D+p+1.
  if grant_k > 0 & grant_k < WORDS then
    if grant = NEW then
      assert !isundefined(fetch_data.p) "payload word missing at the write register";
      assert fetch_data.p = grant_k - 1 & fetch_data.container = write_container
        "wrong payload word at the write register";
      set_word(next_write_reg, NEW, grant_seq, grant_k);
      grant_k := grant_k + 1;
    elsif grant = VIDEO | grant = IDLE then
      set_word(next_write_reg, grant, 0, grant_k);
      grant_k := grant_k + 1;
    end;
  end;

  -- INGRESS READ PIPELINE
  if !isundefined(fetch_sram.p) then
    next_fetch_data := fetch_sram;
  end;
  if !isundefined(fetch_addr.p) then
    next_fetch_sram := fetch_addr;
  end;
  if fetching | eth_ready & cycle >= DECISION - 2 & cycle <= DECISION then
    if !fetching then
      fetch_container := frame_next;
    end;
    next_fetch_addr.container := fetch_container;
    next_fetch_addr.p := fetch_next;
    if fetch_next = PAYLOAD - 1 then
      fetching := false;
      fetch_next := 0;
      undefine fetch_container;
    else
      fetch_next := fetch_next + 1;
    end;
  end;

  -- DECISION
  if cycle = DECISION then
    -- A queued replay is sent even when an ACK has passed it. Its block cannot have been
    -- reused, because no new container is granted while the queue holds it.
    replay_head := queue_count > 0;

    undefine grant_seq;
    grant_k := 1;
    if replay_head then
      grant := REPLAY;
      grant_seq := queue[0];
      queue_pop();
      head_is_timer := false;
      set_word(next_read_addr, REPLAY, grant_seq, 0);
      grant_k := WORDS;
    elsif eth_ready & unacked() < WINDOW then
      grant := NEW;
      grant_seq := next_seq;
      granted := true;
      write_container := frame_next;
      set_word(next_write_reg, NEW, grant_seq, 0);
      if frame_next = frame_n - 1 then
        last_seq := grant_seq;
      end;
    elsif eth_ready then
      error "started frame waits on the replay window";
    elsif video_ready then
      grant := VIDEO;
      set_word(next_write_reg, VIDEO, 0, 0);
    else
      grant := IDLE;
      set_word(next_write_reg, IDLE, 0, 0);
    end;

    -- BUILDER AT D
    if granted then
      fetching := true;
      eth_ready := false;
      if frame_next = frame_n - 1 then
        frame_active := false;
        undefine frame_n;
        undefine frame_next;
      else
        frame_next := frame_next + 1;
      end;
    elsif eth_ready then
      -- prefetched words are dropped and read again next slot
      undefine fetch_container;
      fetch_next := 0;
      fetching := false;
    end;
  end;

  -- BUILDER COMMIT
  -- eth_ready rises at slot cycle 8 and holds to the decision.
  if cycle = COMMIT then
    if frame_active then
      eth_ready := true;
    elsif eligible & unacked() + n <= WINDOW & !budget_active then
      frame_active := true;
      frame_n := n;
      frame_next := 0;
      eth_ready := true;
      if check = TIMING then
        budget_active := true;
        budget_elapsed := 2;
        budget_need := need(n);
        timer_in_budget := head_is_timer;
      end;
    end;
  end;

  -- ACK, NACK AND TIMER
  for i: 1..WINDOW do
    if i <= ack_step then
      if !(exists j: queue_index do j < queue_count & queue[j] = ack_seq end) &
         !(writing & write_seq % BLOCKS = ack_seq % BLOCKS) &
         (isundefined(read_addr.source) | read_addr.seq != ack_seq) &
         (isundefined(next_read_addr.source) | next_read_addr.seq != ack_seq) then
        undefine block_seq[ack_seq % BLOCKS];
      end;
      ack_seq := (ack_seq + 1) % SEQ_MOD;
    end;
  end;
  if nack then
    queue_push((ack_seq + nack_offset) % SEQ_MOD);
    if check = TIMING then
      nack_quiet := 0;
    end;
  elsif nack_quiet < NACK_SPACING then
    nack_quiet := nack_quiet + 1;
  end;
  if timer then
    queue_push(ack_seq);
    head_is_timer := true;
    if budget_active then
      timer_in_budget := true;
    end;
  end;

  -- COPY REGISTERS
  read_addr := next_read_addr;
  sram_out := next_sram_out;
  read_data := next_read_data;
  write_reg := next_write_reg;
  delay1 := next_delay1;
  delay2 := next_delay2;
  mux_reg := next_mux;
  phy_reg := next_phy;
  fetch_addr := next_fetch_addr;
  fetch_sram := next_fetch_sram;
  fetch_data := next_fetch_data;
  cycle := (cycle + 1) % 16;
end;

-- The timing check lets each NACK name the oldest container, because the deadline does not
-- depend on which one is sent again. The port check lets a NACK name any container and skips
-- the deadline. Each start state runs one of them, and the space checked is their sum.
ruleset mode: check_t do
startstate "after reset"
begin
  check := mode;
  cycle := 0;
  next_seq := 0;
  ack_seq := 0;
  undefine queue;
  queue_count := 0;
  nack_quiet := NACK_SPACING;
  head_is_timer := false;
  timer_in_budget := false;
  grant := IDLE;
  undefine grant_seq;
  grant_k := WORDS;
  undefine block_seq;
  writing := false;
  undefine write_seq;
  write_k := 0;
  undefine read_addr;
  undefine sram_out;
  undefine read_data;
  undefine write_reg;
  undefine delay1;
  undefine delay2;
  undefine mux_reg;
  undefine phy_reg;
  frame_active := false;
  undefine frame_n;
  undefine frame_next;
  eth_ready := false;
  fetching := false;
  undefine fetch_container;
  fetch_next := 0;
  undefine fetch_addr;
  undefine fetch_sram;
  undefine fetch_data;
  undefine write_container;
  budget_active := false;
  undefine budget_elapsed;
  undefine budget_need;
  undefine last_seq;
end;
end;

-- CLOCK
-- REPLAY_TIMEOUT (1024) is longer than need(14) (896). The timer therefore adds one replay at most to
-- any frame, a pending one from before the commit included. The model keeps that rule and
-- lets the timer fire at will outside a frame.
-- One input event per cycle, because the NACK/ACK FIFO gives at most one ACK or NACK per
-- cycle and the timer waits for an idle queue. The second choice only acts at the decision
-- (video) or at the commit (a frame of one or two containers becomes eligible).
type
  event_t: enum { QUIET, ACK1, ACK2, ACK3, ACK4, NACK0, NACK1, NACK2, NACK3, TIMER };
  offer_t: enum { NONE, VIDEO_READY, FRAME1, FRAME2 };

function event_step(e: event_t): 0..WINDOW;
begin
  switch e
  case ACK1: return 1;
  case ACK2: return 2;
  case ACK3: return 3;
  case ACK4: return 4;
  case NACK1: return 1;
  case NACK2: return 2;
  case NACK3: return 3;
  else return 0;
  end;
end;

function event_is_nack(e: event_t): boolean;
begin
  return e = NACK0 | e = NACK1 | e = NACK2 | e = NACK3;
end;

function event_is_ack(e: event_t): boolean;
begin
  return e = ACK1 | e = ACK2 | e = ACK3 | e = ACK4;
end;

-- The window is read at the commit, at the decision and by a NACK or the timer. An ACK is
-- taken only in those cycles. The port check takes a NACK or the timer only in the decision
-- cycle, the latest one that feeds the same decision, and then at most one NACK per slot
-- stands for the 22-cycle spacing.
ruleset event: event_t; offer: offer_t do
  rule "link_clk edge"
    (!event_is_ack(event) | event_step(event) <= unacked() &
     (cycle = COMMIT | cycle = DECISION)) &
    (!event_is_nack(event) | event_step(event) < unacked() &
     (check = TIMING & nack_quiet = NACK_SPACING & event = NACK0 |
      check = PORTS & cycle = DECISION)) &
    (event != TIMER | unacked() > 0 & queue_count = 0 & !(budget_active & timer_in_budget) &
     (check = TIMING | cycle = DECISION)) &
    (offer != VIDEO_READY | cycle = DECISION) &
    (offer != FRAME1 & offer != FRAME2 | cycle = COMMIT & !frame_active)
  ==>
  begin
    clock_edge(event_is_nack(event), event_is_nack(event) ? event_step(event) : 0,
               event_is_ack(event) ? event_step(event) : 0, event = TIMER,
               offer = VIDEO_READY, offer = FRAME1 | offer = FRAME2,
               offer = FRAME2 ? 2 : 1);
  end;
end;

-- PROPERTIES
invariant "window within its size"
  unacked() <= WINDOW;

invariant "replay SRAMs hold every unacknowledged container"
  forall i: 0..WINDOW-1 do
    i >= unacked() |
    writing & write_seq = (ack_seq + i) % SEQ_MOD |
    block_seq[(ack_seq + i) % BLOCKS] = (ack_seq + i) % SEQ_MOD
  end;
