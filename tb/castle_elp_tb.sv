`timescale 1ns/1ps

module castle_elp_tb;

  // CLOCKS AND PINS
  real link_period = 7.142;
  real mac_period = 12.8;
  real rev_period = 80.0;

  logic link_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic rev_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;
  logic rev_rst_n = 1'b0;

  logic [31:0] mac_rx_tdata = '0;
  logic [3:0]  mac_rx_tkeep = '0;
  logic        mac_rx_tlast = 1'b0;
  logic        mac_rx_tuser = 1'b0;
  logic        mac_rx_tvalid = 1'b0;
  logic        mac_rx_tready;
  logic [31:0] mac_tx_tdata;
  logic [3:0]  mac_tx_tkeep;
  logic        mac_tx_tlast;
  logic        mac_tx_tvalid;
  logic        mac_tx_tready = 1'b0;
  logic [63:0] phy_tx_data;
  logic        phy_tx_start;
  logic        phy_link_up = 1'b1;
  logic [15:0] rc_data = '0;
  logic        rc_valid = 1'b0;
  logic [63:0] vid_tdata = '0;
  logic        vid_tvalid = 1'b0;
  logic        vid_tready;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_out;

  castle_elp dut (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .rev_clk       (rev_clk),
    .rev_rst_n     (rev_rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tuser  (mac_rx_tuser),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tready (mac_rx_tready),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_start  (phy_tx_start),
    .phy_link_up   (phy_link_up),
    .rc_data       (rc_data),
    .rc_valid      (rc_valid),
    .vid_tdata     (vid_tdata),
    .vid_tvalid    (vid_tvalid),
    .vid_tready    (vid_tready)
  );

  // The functional clocks stop low while the test mode run clocks every domain from scan_clk.
  bit functional_clocks_on = 1'b1;
  bit scan_clock_on = 1'b0;
  real scan_period = 40.0;

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      link_period = requested;
    forever #(link_period / 2.0) link_clk = ~link_clk & functional_clocks_on;
  end

  initial forever #(mac_period / 2.0) mac_clk = ~mac_clk & functional_clocks_on;
  initial forever #(rev_period / 2.0) rev_clk = ~rev_clk & functional_clocks_on;

  initial forever begin
    wait (scan_clock_on);
    #(scan_period / 2.0) scan_clk = 1'b1;
    #(scan_period / 2.0) scan_clk = 1'b0;
  end

  // MAC VIEW OF THE PORT
  // With a route delay the MAC model sees, at each mac_clk edge, the block's outputs as they were that
  // long before the edge. Every handshake of the MAC models is judged from this view.
  real mac_route_delay = 0.0;
  logic mac_rx_tready_late = 1'b0;
  logic [37:0] mac_tx_late = '0;

  always @(posedge mac_clk) begin
    if (mac_route_delay > 0.0) begin
      #(mac_period - mac_route_delay);
      mac_rx_tready_late = mac_rx_tready;
      mac_tx_late = {mac_tx_tvalid, mac_tx_tlast, mac_tx_tkeep, mac_tx_tdata};
    end
  end

  wire        mac_rx_tready_seen = (mac_route_delay > 0.0) ? mac_rx_tready_late : mac_rx_tready;
  wire        mac_tx_tvalid_seen = (mac_route_delay > 0.0) ? mac_tx_late[37] : mac_tx_tvalid;
  wire        mac_tx_tlast_seen  = (mac_route_delay > 0.0) ? mac_tx_late[36] : mac_tx_tlast;
  wire [3:0]  mac_tx_tkeep_seen  = (mac_route_delay > 0.0) ? mac_tx_late[35:32] : mac_tx_tkeep;
  wire [31:0] mac_tx_tdata_seen  = (mac_route_delay > 0.0) ? mac_tx_late[31:0] : mac_tx_tdata;

  // ERRORS
  int errors = 0;
  bit verbose = 1'b0;
  string test_name = "workload";
  int unsigned seed = 1;

  function automatic void error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors == 200) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // CRC-32
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  function automatic logic [31:0] container_crc(logic [63:0] words[16]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int w = 0; w < 15; w++)
      for (int b = 0; b < 8; b++)
        crc = crc_byte(crc, words[w][8*b +: 8]);
    for (int b = 4; b < 8; b++)
      crc = crc_byte(crc, words[15][8*b +: 8]);
    return ~crc;
  endfunction

  function automatic logic [31:0] message_crc(logic [15:0] words[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int w = 0; w < 18; w++) begin
      crc = crc_byte(crc, words[w][7:0]);
      crc = crc_byte(crc, words[w][15:8]);
    end
    return ~crc;
  endfunction

  // FRAMES
  class eth_frame;
    byte unsigned data[$];
    int cls;
    bit tuser;
    bit optional;
    bit expect_drop;
    int id;
  endclass

  class rev_message;
    logic [15:0] words[$];
    int kind;
    int seq;
    bit gaps;
    bit started;
    bit sent;
    realtime last_word_time;
    logic [7:0] bound[$];
    int bound_last = -1;
  endclass

  localparam int KIND_ACK = 1;
  localparam int KIND_NACK = 2;
  localparam int KIND_CONFIG = 3;
  localparam int KIND_CONTAINER = 4;
  localparam int KIND_RAW = 5;

  // CONFIGURATION MODEL
  localparam int NUM_CLASSES = 4;  // as built

  logic [1:0]  cfg_ctrl = 2'b10;
  logic [23:0] cfg_class_map = '0;
  logic [2:0]  cfg_untagged_pcp = 3'd0;
  int          cfg_gcl_length = 1;
  longint      cfg_base_time = 0;
  logic [31:0] cfg_gcl[32];
  int          cfg_quota[8];
  longint      gate_valid_cycle = 0;

  function automatic void config_model_reset();
    cfg_ctrl = 2'b10;
    cfg_class_map = class_map_for(1'b0);
    cfg_untagged_pcp = 3'd0;
    cfg_gcl_length = 1;
    cfg_base_time = 0;
    foreach (cfg_gcl[e])
      cfg_gcl[e] = 32'h000400FF;
    foreach (cfg_quota[c])
      cfg_quota[c] = 24;
  endfunction

  // PCP to class map
  function automatic logic [23:0] class_map_for(bit mirrored);
    logic [23:0] map;
    for (int p = 0; p < 8; p++) begin
      int cls;
      cls = p * NUM_CLASSES / 8;
      map[3*p +: 3] = mirrored ? 3'(NUM_CLASSES - 1 - cls) : 3'(cls);
    end
    return map;
  endfunction

  function automatic int frame_class(byte unsigned data[$]);
    int pcp;
    pcp = cfg_untagged_pcp;
    if (data.size() >= 15 && data[12] == 8'h81 && data[13] == 8'h00)
      pcp = data[14] >> 5;
    return ((cfg_class_map >> (3 * pcp)) & 7) & (NUM_CLASSES - 1);
  endfunction

  function automatic int gcl_duration(int entry);
    int duration;
    duration = cfg_gcl[entry][31:8];
    return (duration < 64) ? 64 : duration;
  endfunction

  function automatic bit gate_open_at(int cls, longint when);
    longint cycle_length;
    longint position;
    if (!cfg_ctrl[0])
      return 1'b1;
    if (when < cfg_base_time)
      return 1'b0;
    cycle_length = 0;
    for (int e = 0; e < cfg_gcl_length; e++)
      cycle_length += gcl_duration(e);
    position = (when - cfg_base_time) % cycle_length;
    for (int e = 0; e < cfg_gcl_length; e++) begin
      if (position < gcl_duration(e))
        return cfg_gcl[e][cls];
      position -= gcl_duration(e);
    end
    return 1'b0;
  endfunction

  // cycles until the gate closes
  function automatic longint cycles_to_close(int cls, longint when);
    longint cycle_length;
    longint position;
    longint remaining;
    int entry;
    if (!cfg_ctrl[0])
      return 64'd1 << 40;
    if (when < cfg_base_time)
      return 0;
    cycle_length = 0;
    for (int e = 0; e < cfg_gcl_length; e++)
      cycle_length += gcl_duration(e);
    position = (when - cfg_base_time) % cycle_length;
    entry = 0;
    while (position >= gcl_duration(entry)) begin
      position -= gcl_duration(entry);
      entry++;
    end
    if (!cfg_gcl[entry][cls])
      return 0;
    remaining = gcl_duration(entry) - position;
    for (int k = 1; k < cfg_gcl_length; k++) begin
      int next;
      next = (entry + k) % cfg_gcl_length;
      if (!cfg_gcl[next][cls])
        return remaining;
      remaining += gcl_duration(next);
    end
    return 64'd1 << 40;
  endfunction

  // longest open window, -1 if never closed
  function automatic longint longest_window(int cls);
    longint best;
    longint run;
    int open_entries;
    open_entries = 0;
    for (int e = 0; e < cfg_gcl_length; e++)
      open_entries += cfg_gcl[e][cls];
    if (open_entries == cfg_gcl_length)
      return -1;
    best = 0;
    run = 0;
    for (int k = 0; k < 2 * cfg_gcl_length; k++) begin
      int e;
      e = k % cfg_gcl_length;
      if (cfg_gcl[e][cls]) begin
        run += gcl_duration(e);
        if (run > best)
          best = run;
      end else begin
        run = 0;
      end
    end
    return best;
  endfunction

  function automatic int need_cycles(int n);
    return (n + ((5 * n + 10) >> 1)) * 16 + 32;
  endfunction

  // RESET STATE
  bit link_in_reset = 1'b1;
  bit mac_in_reset = 1'b1;

  // LINK CYCLE COUNT
  longint link_cycle = 0;
  realtime link_edge_time = 0;

  // Both update after the edge, so a sampling block reads the launch edge of the word it samples.
  always @(posedge link_clk) begin
    link_cycle <= link_cycle + 1;
    link_edge_time <= $realtime;
  end

  // FORWARD SCOREBOARD STATE
  eth_frame class_queue[8][$];
  eth_frame open_frame = null;
  int open_index = 0;
  int open_cls = 0;
  bit open_gate_checked = 1'b0;
  int frames_delivered = 0;
  int frames_skipped = 0;
  int eth_containers_new = 0;
  int eth_containers_replay = 0;
  int video_containers = 0;
  logic [63:0] sent_words[256][15];
  bit sent_valid[256];
  logic [7:0] next_rx = 8'd0;
  logic [7:0] last_ack_sent = 8'd0;
  longint last_ack_cycle = 0;
  logic [7:0] previous_ack = 8'd0;
  longint previous_ack_cycle = 0;
  int nack_pending[256];
  realtime nack_launch[256][$];
  int nack_replays_seen = 0;
  int timer_replays_seen = 0;
  int nacks_expected_replayed = 0;
  real nack_latency_worst = 0.0;
  real nack_latency_best = 1.0e9;
  bit nack_measure = 1'b0;
  bit nack_floor = 1'b0;
  longint timer_seen_cycle = -1;
  longint replay_any_until = 0;
  longint window_start_cycle = 0;
  longint window_first_word = 0;
  bit timer_start_check = 1'b0;

  // status words of the latest idle container
  logic [63:0] status[5];
  int status_count = 0;
  longint time_offset = 0;
  bit gate_check = 1'b0;
  int gate_checked_frames = 0;
  int gate_checked_class[NUM_CLASSES];

  // reverse header tracking
  logic [7:0] rev_ack_seen = 8'd0;
  logic [7:0] rev_ack_bound = 8'd0;
  bit rev_nack_allowed = 1'b0;
  int rev_nack_seen = 0;
  bit rev_nack_last = 1'b0;

  // video
  logic [63:0] video_queue[$];
  int video_words_in = 0;
  int video_words_out = 0;

  // link-up tracking, in link cycles
  longint link_low_since = -1;
  bit link_up_at[32];  // by link cycle

  // A container decided before phy_link_up fell may still leave, so only later ones are judged.
  function automatic bit link_was_down();
    return link_low_since >= 0 && container_cycle[0] - link_low_since >= 10;
  endfunction

  // MEASUREMENT WINDOW
  bit measuring = 1'b0;
  int measure_containers = 0;
  int measure_data_containers = 0;
  longint measure_mac_valid_cycles = 0;
  longint measure_mac_words = 0;

  // PHY MONITOR
  logic [63:0] container[16];
  longint container_cycle[16];
  int word_index = -1;
  longint last_start_cycle = -1;
  longint reset_release_cycle = 0;
  realtime container_launch = 0;

  // The link reset acts at the second or third link_clk edge after the pin falls, so the values launched
  // by the third edge on are those of the reset.
  int link_low_edges = 0;

  always @(posedge link_clk) begin
    link_low_edges = link_rst_n ? 0 : link_low_edges + 1;
    if (link_low_edges >= 4) begin
      if (phy_tx_start !== 1'b0 || phy_tx_data !== 64'd0)
        error("phy_tx_start or phy_tx_data not 0 in link reset");
      if (vid_tready !== 1'b0)
        error("vid_tready not 0 in link reset");
    end
    link_up_at[link_cycle % 32] = phy_link_up === 1'b1;
    if (phy_link_up !== 1'b1 && link_low_since < 0)
      link_low_since = link_cycle;
    else if (phy_link_up === 1'b1)
      link_low_since = -1;
    if (!link_rst_n) begin
      word_index = -1;
      last_start_cycle = -1;
      reset_release_cycle = link_cycle;
    end else begin
      if (phy_tx_start === 1'b1) begin
        if (last_start_cycle >= 0 && link_cycle - last_start_cycle != 16)
          error($sformatf("phy_tx_start %0d cycles after the previous one", link_cycle - last_start_cycle));
        if (last_start_cycle < 0 && link_cycle - reset_release_cycle > 33)
          error($sformatf("first phy_tx_start %0d cycles after link reset", link_cycle - reset_release_cycle));
        last_start_cycle = link_cycle;
        word_index = 0;
        container_launch = link_edge_time;
      end else if (phy_tx_start !== 1'b0) begin
        error("phy_tx_start unknown");
      end else if (word_index >= 0) begin
        word_index++;
      end
      if (last_start_cycle < 0 && link_cycle - reset_release_cycle == 34)
        error("no phy_tx_start within 32 cycles of link reset");
      if (last_start_cycle >= 0 && link_cycle - last_start_cycle > 16)
        error("PHY port idled between containers");
      if (word_index >= 0) begin
        container[word_index] = phy_tx_data;
        container_cycle[word_index] = link_cycle;
        if (word_index == 15) begin
          check_container();
          word_index = -1;
        end
      end
    end
  end

  function automatic void check_container();
    logic [3:0] kind;
    logic replay;
    logic first;
    logic last;
    logic [2:0] cls;
    logic [6:0] count;
    logic [7:0] rev_ack;
    logic rev_nack;
    logic [7:0] rev_nack_seq;
    logic [7:0] seq;
    kind = container[0][63:60];
    replay = container[0][59];
    first = container[0][58];
    last = container[0][57];
    cls = container[0][56:54];
    count = container[0][53:47];
    rev_ack = container[0][46:39];
    rev_nack = container[0][38];
    rev_nack_seq = container[0][37:30];
    seq = container[15][63:56];

    for (int w = 0; w < 16; w++)
      if ($isunknown(container[w]))
        error($sformatf("container word %0d unknown", w));
    if (container[15][31:0] !== container_crc(container))
      error($sformatf("bad CRC %08h, expected %08h (type %0d seq %0d)", container[15][31:0],
                      container_crc(container), kind, seq));
    if (container[15][55:32] != 24'd0)
      error("word 15 bits 55:32 not 0");
    if (container[0][29:0] != 30'd0)
      error("header bits 29:0 not 0");
    check_rev_fields(rev_ack, rev_nack, rev_nack_seq);
    if (measuring) begin
      measure_containers++;
      if (kind != 4'd0)
        measure_data_containers++;
    end

    if (kind != 4'd1 || !replay)
      replay_run_next = 0;
    else
      replay_run_next = replay_run + 1;

    case (kind)
      4'd0: check_idle(replay, first, last, cls, count, seq);
      4'd1: begin
        if (link_was_down())
          error("Ethernet container while phy_link_up is 0");
        if (replay)
          check_replay(seq, first, last, cls, count);
        else
          check_new_ethernet(seq, first, last, cls, count);
      end
      4'd2: check_video(replay, first, last, cls, count, seq);
      default: error($sformatf("illegal container type %0d", kind));
    endcase
    replay_run = replay_run_next;

    // An idle container decided while the link was down may arrive after it has come up again. The
    // decision D, 5 cycles before word 0 is seen, reads phy_link_up as sampled one edge earlier.
    if (open_frame != null && kind != 4'd1 && !(kind == 4'd0 && !link_up_at[(container_cycle[0] - 6) % 32]))
      error($sformatf("type %0d container inside an Ethernet frame", kind));
  endfunction

  function automatic void check_rev_fields(logic [7:0] rev_ack, logic rev_nack, logic [7:0] rev_nack_seq);
    logic [7:0] advance;
    logic [7:0] room;
    advance = rev_ack - rev_ack_seen;
    room = rev_ack_bound - rev_ack_seen;
    if (advance > room)
      error($sformatf("rev_ack %0d outside [%0d, %0d] in a type %0d container", rev_ack, rev_ack_seen, rev_ack_bound,
                      container[0][63:60]));
    else
      rev_ack_seen = rev_ack;
    if (!rev_nack && rev_nack_seq != 8'd0)
      error("rev_nack_seq not 0 with rev_nack 0");
    rev_nack_last = rev_nack;
    if (rev_nack) begin
      rev_nack_seen++;
      if (!rev_nack_allowed)
        error("rev_nack with no downstream gap");
      if (rev_nack_seq != rev_ack)
        error($sformatf("rev_nack_seq %0d differs from rev_ack %0d", rev_nack_seq, rev_ack));
    end
  endfunction

  function automatic void check_idle(logic replay, logic first, logic last, logic [2:0] cls, logic [6:0] count,
                                     logic [7:0] seq);
    if (replay || first || last || cls != 0 || count != 0 || seq != 0)
      error("idle header fields not 0");
    for (int w = 5; w < 15; w++)
      if (container[w] != 64'd0)
        error($sformatf("idle word %0d not 0", w));
    for (int w = 1; w < 5; w++)
      status[w] = container[w];
    status_count++;
    time_offset = longint'(container[4][63:32]) - container_cycle[4];
  endfunction

  function automatic void check_video(logic replay, logic first, logic last, logic [2:0] cls, logic [6:0] count,
                                      logic [7:0] seq);
    video_containers++;
    if (replay || first || last || cls != 0 || count != 7'd112 || seq != 0)
      error("video header fields wrong");
    if (link_was_down())
      error("video container while phy_link_up is 0");
    if (video_queue.size() < 14) begin
      error($sformatf("video container with only %0d words accepted", video_queue.size()));
      video_queue.delete();
      return;
    end
    for (int w = 1; w < 15; w++) begin
      logic [63:0] expected;
      expected = video_queue.pop_front();
      if (container[w] != expected)
        error($sformatf("video word %0d is %016h, expected %016h", w, container[w], expected));
    end
    video_words_out += 14;
  endfunction

  function automatic bit payload_matches(eth_frame frame, int index, logic first, logic last, logic [6:0] count);
    int offset;
    int remaining;
    int expected_count;
    offset = 112 * index;
    remaining = frame.data.size() - offset;
    if (remaining <= 0)
      return 1'b0;
    expected_count = (remaining > 112) ? 112 : remaining;
    if (count != expected_count || first != (index == 0) || last != (remaining <= 112))
      return 1'b0;
    for (int b = 0; b < 112; b++) begin
      logic [7:0] expected;
      expected = (b < expected_count) ? frame.data[offset + b] : 8'd0;
      if (container[1 + b / 8][8 * (b % 8) +: 8] != expected)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void report_difference(eth_frame frame, logic [6:0] count);
    for (int b = 0; b < 112 && b < frame.data.size(); b++)
      if (container[1 + b / 8][8 * (b % 8) +: 8] != frame.data[b]) begin
        $display("  frame %0d of %0d bytes: byte %0d is %02h, expected %02h (count %0d), word 1 %016h",
                 frame.id, frame.data.size(), b, container[1 + b / 8][8 * (b % 8) +: 8], frame.data[b], count,
                 container[1]);
        return;
      end
  endfunction

  function automatic void check_new_ethernet(logic [7:0] seq, logic first, logic last, logic [2:0] cls,
                                             logic [6:0] count);
    eth_containers_new++;
    if (verbose)
      $display("%0.1f new %0d class %0d first %0d last %0d count %0d", $realtime, seq, cls, first, last, count);
    if (seq != next_rx)
      error($sformatf("new container seq %0d, expected %0d", seq, next_rx));
    if (next_rx == last_ack_sent) begin
      window_start_cycle = link_cycle - 24;
      window_first_word = container_cycle[0];
    end
    if (8'(seq - last_ack_sent) >= 8'd64)
      error($sformatf("container %0d sent with the window full (last ACK %0d)", seq, last_ack_sent));
    for (int w = 0; w < 15; w++)
      sent_words[seq][w] = container[w];
    sent_valid[seq] = 1'b1;
    sent_valid[8'(seq + 8'd128)] = 1'b0;
    next_rx = seq + 8'd1;
    if (count == 0 || count > 112)
      error($sformatf("Ethernet count %0d", count));
    if (cls >= NUM_CLASSES)
      error($sformatf("container %0d of class %0d", seq, cls));

    if (open_frame == null) begin
      if (!first) begin
        error($sformatf("container %0d continues no frame", seq));
        return;
      end
      while (class_queue[cls].size() > 0) begin
        if (payload_matches(class_queue[cls][0], 0, first, last, count))
          break;
        if (!class_queue[cls][0].optional) begin
          error($sformatf("class %0d frame %0d missing or wrong (container %0d)", cls, class_queue[cls][0].id, seq));
          report_difference(class_queue[cls][0], count);
        end
        void'(class_queue[cls].pop_front());
        frames_skipped++;
      end
      if (class_queue[cls].size() == 0) begin
        error($sformatf("container %0d starts a frame that class %0d does not expect", seq, cls));
        return;
      end
      open_frame = class_queue[cls].pop_front();
      open_index = 0;
      open_cls = cls;
      open_gate_checked = gate_check && link_cycle > gate_valid_cycle;
      if (open_gate_checked)
        check_admission(cls, (open_frame.data.size() + 111) / 112, container_cycle[0] + time_offset);
    end else begin
      open_index++;
      if (cls != open_cls || first)
        error($sformatf("container %0d (class %0d first %0d) interleaves frame %0d of class %0d", seq, cls, first,
                        open_frame.id, open_cls));
      else if (!payload_matches(open_frame, open_index, first, last, count))
        error($sformatf("container %0d of frame %0d wrong", seq, open_frame.id));
    end

    if (open_gate_checked) begin
      for (int w = 0; w < 16; w++)
        if (!gate_open_at(open_cls, container_cycle[w] + time_offset)) begin
          error($sformatf("container %0d word %0d of class %0d leaves at time %0d with the gate closed", seq, w,
                          open_cls, container_cycle[w] + time_offset));
          break;
        end
    end

    if (last || open_frame == null) begin
      if (open_frame != null && open_gate_checked) begin
        gate_checked_frames++;
        gate_checked_class[open_cls]++;
      end
      open_frame = null;
      frames_delivered++;
    end
  endfunction

  // Word 0 leaves at most LEAD plus one slot after the commit, later only by the replays in between.
  longint admission_slack = 64'd1 << 40;
  int replay_run = 0;
  int replay_run_next = 0;

  function automatic void check_admission(int cls, int n, longint when);
    longint slack;
    slack = cycles_to_close(cls, when) - need_cycles(n) + 16 * replay_run;
    if (slack < -48)
      error($sformatf("frame of %0d containers in class %0d starts %0d cycles before its gate closes, need(n) is %0d",
                      n, cls, cycles_to_close(cls, when), need_cycles(n)));
    if (slack < admission_slack)
      admission_slack = slack;
  endfunction

  // REPLAY TIMER
  localparam int REPLAY_TIMEOUT = 1024;

  // The window opens at the decision D of its first container. The expiry at D+1024 is itself a decision
  // edge, which reads the flags of the cycle before, so the replay takes the slot after it.
  localparam int TIMER_FIRST_REPLAY = REPLAY_TIMEOUT + 16;

  // A timer replay may also name the ack_seq that an ACK has just replaced, if its decision came first.
  function automatic bit timer_replay_allowed(logic [7:0] seq);
    if (seq == last_ack_sent && link_cycle - last_ack_cycle >= REPLAY_TIMEOUT &&
        link_cycle - window_start_cycle >= REPLAY_TIMEOUT)
      return 1'b1;
    return (seq == previous_ack || seq == last_ack_sent) && link_cycle - last_ack_cycle < 200 &&
           last_ack_cycle - previous_ack_cycle >= REPLAY_TIMEOUT;
  endfunction

  function automatic void check_replay(logic [7:0] seq, logic first, logic last, logic [2:0] cls, logic [6:0] count);
    bit nack_too_early;
    eth_containers_replay++;
    if (verbose)
      $display("%0.1f replay %0d, %0d NACKs pending, last ACK %0d at cycle %0d", $realtime, seq, nack_pending[seq],
               last_ack_sent, last_ack_cycle);
    if (!sent_valid[seq] || 8'(next_rx - seq) > 8'd64 || seq == next_rx) begin
      error($sformatf("replay of container %0d that is not in the window", seq));
      return;
    end
    if (container[0][58:47] != sent_words[seq][0][58:47])
      error($sformatf("replay of %0d has header %03h, sent %03h", seq, container[0][58:47], sent_words[seq][0][58:47]));
    for (int w = 1; w < 15; w++)
      if (container[w] != sent_words[seq][w])
        error($sformatf("replay of %0d word %0d differs", seq, w));
    // A replay that leaves before a pending NACK could have crossed is the timer's.
    nack_too_early = nack_launch[seq].size() == 0 || container_launch - nack_launch[seq][0] < nack_latency_floor();
    if (nack_pending[seq] > 0 && !(nack_floor && nack_too_early && timer_replay_allowed(seq))) begin
      realtime launch;
      real latency;
      nack_pending[seq]--;
      nack_replays_seen++;
      launch = nack_launch[seq].pop_front();
      latency = container_launch - launch;
      if (nack_measure && latency > nack_latency_worst)
        nack_latency_worst = latency;
      if (nack_measure && latency > nack_latency_limit())
        error($sformatf("replay of %0d came %0.1f ns after its NACK, limit %0.1f ns", seq, latency,
                        nack_latency_limit()));
      if (nack_floor && latency < nack_latency_floor())
        error($sformatf("replay of %0d came %0.1f ns after its NACK, before the NACK could have crossed", seq,
                        latency));
      if (nack_floor && latency < nack_latency_best)
        nack_latency_best = latency;
    end else if (link_cycle < replay_any_until) begin
      // a reverse clear may have lost or kept any NACK in flight
    end else if (timer_replay_allowed(seq)) begin
      timer_replays_seen++;
      ack_again = 1'b1;
      if (timer_seen_cycle >= 0 && link_cycle - timer_seen_cycle < REPLAY_TIMEOUT)
        error($sformatf("timer replays %0d cycles apart", link_cycle - timer_seen_cycle));
      if (timer_start_check && container_cycle[0] - window_first_word != TIMER_FIRST_REPLAY)
        error($sformatf("first timer replay of a new window %0d cycles after its first container, expected %0d",
                        container_cycle[0] - window_first_word, TIMER_FIRST_REPLAY));
      timer_start_check = 1'b0;
      timer_seen_cycle = link_cycle;
    end else begin
      error($sformatf("replay of %0d that no NACK or timer asked for", seq));
    end
  endfunction

  // NACK to replay limit
  function automatic real nack_latency_limit();
    return 2.0 * rev_period + 24.0 * link_period;
  endfunction

  // The second NACK word is sampled at the second rev_clk edge after the launch. Three link cycles to the
  // queue head and four to the PHY register follow, less two for the phase of the clocks.
  function automatic real nack_latency_floor();
    return 2.0 * rev_period + 5.0 * link_period;
  endfunction

  // VIDEO SOURCE
  int video_valid_percent = 0;

  always @(posedge link_clk) begin
    if (link_rst_n && vid_tvalid && vid_tready === 1'b1) begin
      video_queue.push_back(vid_tdata);
      video_words_in++;
      vid_tdata <= {$urandom, $urandom};
    end
    vid_tvalid <= chance(video_valid_percent);
  end

  // MAC RECEIVE SOURCE
  eth_frame mac_pending[$];
  eth_frame mac_frame = null;
  int mac_beat = 0;
  int mac_gap_percent = 0;
  int mac_frame_gap = 0;
  int mac_gap_count = 0;
  eth_frame mac_frame_cut = null;
  bit mac_clear_window = 1'b0;
  int mac_hold_beat = -1;
  int mac_wait_cycles = 0;
  realtime mac_first_word_time = 0;
  realtime mac_tlast_time = 0;

  function automatic void mac_present();
    int beats;
    int base;
    int remaining;
    beats = (mac_frame.data.size() + 3) / 4;
    base = 4 * mac_beat;
    remaining = mac_frame.data.size() - base;
    for (int b = 0; b < 4; b++)
      mac_rx_tdata[8*b +: 8] <= (b < remaining) ? mac_frame.data[base + b] : 8'($urandom);
    mac_rx_tkeep <= (remaining >= 4) ? 4'hF : 4'((1 << remaining) - 1);
    mac_rx_tlast <= (mac_beat == beats - 1);
    mac_rx_tuser <= (mac_beat == beats - 1) ? mac_frame.tuser : 1'($urandom);
    mac_rx_tvalid <= 1'b1;
  endfunction

  function automatic void mac_frame_accepted(eth_frame frame);
    if (frame == mac_frame_cut) begin
      mac_frame_cut = null;
      return;
    end
    // taken after a link reset fell but before its clear acted
    if (mac_clear_window)
      frame.optional = 1'b1;
    if (frame.tuser || frame.data.size() > 1536)
      return;
    frame.cls = frame_class(frame.data);
    if (frame.expect_drop)
      return;
    if (verbose)
      $display("%0.1f frame %0d class %0d length %0d accepted", $realtime, frame.id, frame.cls, frame.data.size());
    class_queue[frame.cls].push_back(frame);
  endfunction

  always @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      mac_rx_tvalid <= 1'b0;
      mac_frame = null;
    end else begin
      if (measuring && mac_rx_tvalid) begin
        measure_mac_valid_cycles++;
        if (mac_rx_tready_seen === 1'b1)
          measure_mac_words++;
      end
      if (mac_rx_tvalid && mac_rx_tready_seen === 1'b1) begin
        if (mac_beat == 0)
          mac_first_word_time = $realtime;
        if (mac_rx_tlast) begin
          mac_tlast_time = $realtime;
          mac_frame_accepted(mac_frame);
        end
        mac_beat++;
        if (mac_rx_tlast) begin
          mac_frame = null;
          mac_gap_count = mac_frame_gap;
        end
      end
      if (mac_frame != null && mac_rx_tvalid && mac_rx_tready_seen !== 1'b1) begin
        mac_wait_cycles++;
        if (mac_wait_cycles == 4000)
          error($sformatf("mac_rx_tready low for 4000 cycles with frame %0d word %0d on offer", mac_frame.id,
                          mac_beat));
      end else begin
        mac_wait_cycles = 0;
        if (mac_frame == null && mac_gap_count > 0) begin
          mac_gap_count--;
          mac_rx_tvalid <= 1'b0;
        end else begin
          if (mac_frame == null && mac_pending.size() > 0) begin
            mac_frame = mac_pending.pop_front();
            mac_beat = 0;
          end
          if (mac_frame == null || chance(mac_gap_percent) || mac_beat == mac_hold_beat)
            mac_rx_tvalid <= 1'b0;
          else
            mac_present();
        end
      end
    end
  end

  // The MAC-side clear acts at the third or fourth mac_clk edge after a pin falls.
  int mac_low_edges = 0;

  always @(posedge mac_clk) begin
    mac_low_edges = (mac_rst_n && link_rst_n) ? 0 : mac_low_edges + 1;
    if (mac_low_edges >= 5) begin
      if (mac_rx_tready !== 1'b0)
        error("mac_rx_tready not 0 while the ingress path is cleared");
      if (mac_tx_tvalid !== 1'b0)
        error("mac_tx_tvalid not 0 while the egress path is cleared");
    end
  end

  // MAC TRANSMIT MONITOR
  logic [52:0] egress_queue[$];  // {frame number, tlast, tkeep, tdata}
  int egress_frame_count = 0;
  bit egress_optional[int];
  rev_message egress_last_message[int];
  int egress_frames_seen = 0;
  int egress_null_words = 0;
  int mac_ready_percent = 100;
  bit egress_in_frame = 1'b0;
  bit egress_null_expected = 1'b0;
  logic [36:0] egress_previous = '0;
  bit egress_stalled = 1'b0;

  function automatic void egress_drop_frame();
    while (egress_queue.size() > 0) begin
      logic [52:0] beat;
      beat = egress_queue.pop_front();
      if (beat[36])
        break;
    end
  endfunction

  function automatic void egress_expect(logic [36:0] beat, rev_message last_message);
    egress_queue.push_back({16'(egress_frame_count), beat});
    if (beat[36]) begin
      egress_optional[egress_frame_count] = 1'b0;
      egress_last_message[egress_frame_count] = last_message;
      egress_frame_count++;
    end
  endfunction

  function automatic bit egress_head_optional();
    return egress_queue.size() > 0 && egress_optional[int'(egress_queue[0][52:37])];
  endfunction

  // An egress clear may lose every frame whose last container had arrived, since its release may have begun.
  function automatic void egress_clear_losses();
    foreach (egress_queue[i]) begin
      int frame;
      frame = egress_queue[i][52:37];
      if (egress_last_message[frame] == null || egress_last_message[frame].sent)
        egress_optional[frame] = 1'b1;
    end
  endfunction

  // Words taken after link_rst_n falls and before its clear acts still count, so only the MAC's own
  // reset stops the monitor.
  always @(posedge mac_clk) begin
    logic [36:0] beat;
    beat = {mac_tx_tlast_seen, mac_tx_tkeep_seen, mac_tx_tdata_seen};
    if (!mac_rst_n) begin
      egress_stalled = 1'b0;
    end else begin
      if (link_rst_n && egress_stalled && (mac_tx_tvalid_seen !== 1'b1 || beat !== egress_previous))
        error("mac_tx word changed while it waited for tready");
      if (link_rst_n && egress_in_frame && mac_tx_tvalid_seen !== 1'b1)
        error("mac_tx_tvalid gap inside a frame");
      if (mac_tx_tvalid_seen === 1'b1 && mac_tx_tready) begin
        if ($isunknown(beat))
          error("mac_tx word unknown");
        if (verbose)
          $display("%0.1f mac_tx %010h, %0d words expected", $realtime, beat, egress_queue.size());
        if (egress_null_expected && beat == {1'b1, 4'h0, 32'h0}) begin
          egress_null_words++;
          egress_null_expected = 1'b0;
        end else begin
          if (egress_null_expected)
            error("no null word after a frame cut by link reset");
          egress_null_expected = 1'b0;
          if (!mac_tx_tlast_seen && mac_tx_tkeep_seen != 4'hF)
            error($sformatf("tkeep %h before tlast", mac_tx_tkeep_seen));
          if (mac_tx_tlast_seen && !(mac_tx_tkeep_seen inside {4'h1, 4'h3, 4'h7, 4'hF}))
            error($sformatf("tkeep %h on tlast", mac_tx_tkeep_seen));
          if (!egress_in_frame)
            while (egress_head_optional() && egress_queue[0][36:0] != beat)
              egress_drop_frame();
          if (egress_queue.size() == 0) begin
            error($sformatf("unexpected mac_tx word %010h", beat));
          end else begin
            logic [36:0] expected;
            expected = egress_queue.pop_front();
            if (beat != expected)
              error($sformatf("mac_tx word %010h, expected %010h", beat, expected));
          end
          egress_in_frame = !mac_tx_tlast_seen;
          if (mac_tx_tlast_seen)
            egress_frames_seen++;
        end
      end
      egress_stalled = link_rst_n && (mac_tx_tvalid_seen === 1'b1) && !mac_tx_tready;
      egress_previous = beat;
    end
    mac_tx_tready <= chance(mac_ready_percent);
  end

  // REVERSE CHANNEL DRIVER
  rev_message urgent_queue[$];
  rev_message bulk_queue[$];
  rev_message current_message = null;
  int message_word = 0;
  int rc_gap_percent = 0;
  bit ack_auto = 1'b0;
  int ack_hold = 0;
  int ack_interval = 0;
  bit ack_again = 1'b0;
  int acks_ignored_expected = 0;
  bit bulk_turn = 1'b0;
  bit nack_storm = 1'b0;
  bit nack_gaps = 1'b0;

  function automatic rev_message ack_message(logic [7:0] seq);
    rev_message message;
    message = new();
    message.kind = KIND_ACK;
    message.seq = seq;
    message.words.push_back({4'h1, 4'h0, seq});
    return message;
  endfunction

  function automatic rev_message nack_message(logic [7:0] seq);
    rev_message message;
    message = new();
    message.kind = KIND_NACK;
    message.seq = seq;
    message.words.push_back({4'h2, 4'h0, seq});
    message.words.push_back(~{4'h2, 4'h0, seq});
    message.gaps = nack_gaps;
    return message;
  endfunction

  function automatic rev_message config_message(logic [11:0] address, logic [31:0] data);
    rev_message message;
    message = new();
    message.kind = KIND_CONFIG;
    message.words.push_back({4'h3, address});
    message.words.push_back(data[31:16]);
    message.words.push_back(data[15:0]);
    message.gaps = 1'b1;
    return message;
  endfunction

  function automatic rev_message container_message(logic [7:0] seq, bit first, bit last, byte unsigned payload[$],
                                                   bit corrupt);
    rev_message message;
    logic [31:0] crc;
    message = new();
    message.kind = KIND_CONTAINER;
    message.seq = seq;
    message.gaps = 1'b1;
    message.words.push_back({4'h4, first, last, 2'b00, seq});
    message.words.push_back(16'(payload.size()));
    for (int i = 0; i < 16; i++) begin
      logic [7:0] low;
      logic [7:0] high;
      low = (2 * i < payload.size()) ? payload[2 * i] : 8'd0;
      high = (2 * i + 1 < payload.size()) ? payload[2 * i + 1] : 8'd0;
      message.words.push_back({high, low});
    end
    crc = message_crc(message.words);
    if (corrupt)
      crc[7] = ~crc[7];
    message.words.push_back(crc[15:0]);
    message.words.push_back(crc[31:16]);
    return message;
  endfunction

  function automatic void rev_started(rev_message message);
    if (verbose && message.kind != KIND_CONTAINER)
      $display("%0.1f reverse message kind %0d seq %0d word %04h", $realtime, message.kind, message.seq,
               message.words[0]);
    if (message.kind == KIND_NACK) begin
      nack_launch[message.seq].push_back($realtime);
    end
    if (message.kind == KIND_ACK) begin
      if (message.seq == last_ack_sent)
        acks_ignored_expected++;
      previous_ack = last_ack_sent;
      previous_ack_cycle = last_ack_cycle;
      last_ack_sent = message.seq;
      last_ack_cycle = link_cycle;
    end
  endfunction

  bit rev_pause = 1'b0;

  // a pause drops the message
  always @(posedge rev_clk) begin
    if (rev_pause && current_message != null) begin
      current_message.sent = 1'b1;
      current_message = null;
    end
    if (rev_pause) begin
      // nothing on the channel
    end else if (current_message == null) begin
      if (urgent_queue.size() > 0) begin
        current_message = urgent_queue.pop_front();
      end else if (ack_auto && ack_hold == 0 && (next_rx != last_ack_sent || ack_again) && !link_in_reset &&
                   !(nack_storm && open_frame != null) &&
                   link_cycle - last_ack_cycle >= ack_interval &&
                   (!bulk_turn || bulk_queue.size() == 0)) begin
        current_message = ack_message(next_rx);
        ack_again = 1'b0;
        bulk_turn = 1'b1;
      end else if (bulk_queue.size() > 0) begin
        current_message = bulk_queue.pop_front();
        bulk_turn = 1'b0;
      end
      message_word = 0;
    end
    if (rev_pause) begin
      rc_valid <= 1'b0;
    end else if (current_message != null && !(message_word > 0 && current_message.gaps && chance(rc_gap_percent))) begin
      if (message_word == 0) begin
        current_message.started = 1'b1;
        rev_started(current_message);
      end
      rc_valid <= 1'b1;
      rc_data <= current_message.words[message_word];
      if (current_message.bound.size() > message_word)
        rev_ack_bound <= current_message.bound[message_word];
      if (current_message.bound_last >= 0 && message_word == current_message.words.size() - 1 &&
          8'(current_message.bound_last - rev_ack_bound) < 8'd128)
        rev_ack_bound <= 8'(current_message.bound_last);
      message_word++;
      if (message_word == current_message.words.size()) begin
        current_message.last_word_time = $realtime;
        current_message.sent = 1'b1;
        current_message = null;
      end
    end else begin
      rc_valid <= 1'b0;
      rc_data <= 16'($urandom);
    end
  end

  function automatic void drop_queued_messages();
    foreach (urgent_queue[i])
      urgent_queue[i].sent = 1'b1;
    foreach (bulk_queue[i])
      bulk_queue[i].sent = 1'b1;
    urgent_queue.delete();
    bulk_queue.delete();
  endfunction

  task automatic send_urgent(rev_message message);
    urgent_queue.push_back(message);
  endtask

  task automatic send_bulk(rev_message message);
    bulk_queue.push_back(message);
  endtask

  task automatic wait_sent(rev_message message);
    while (!message.sent)
      @(posedge rev_clk);
  endtask

  task automatic wait_started(rev_message message);
    while (!message.started)
      @(posedge rev_clk);
  endtask

  task automatic wait_reverse_idle();
    while (urgent_queue.size() > 0 || bulk_queue.size() > 0 || current_message != null)
      @(posedge rev_clk);
  endtask

  // A write takes effect within 32 link cycles of the rev_clk edge that samples its last word.
  task automatic config_write(logic [11:0] address, logic [31:0] data);
    rev_message message;
    message = config_message(address, data);
    send_bulk(message);
    wait_sent(message);
    #(rev_period + 34 * link_period);
    case (address) inside
      12'h000: cfg_ctrl = data[1:0];
      12'h001: cfg_class_map = data[23:0];
      12'h002: cfg_untagged_pcp = data[2:0];
      12'h003: cfg_gcl_length = (data[5:0] == 0) ? 1 : ((data[5:0] > 32) ? 32 : data[5:0]);
      12'h004: cfg_base_time = data;
      [12'h010:12'h017]: cfg_quota[address[2:0]] = (data[6:0] > 64) ? 64 : data[6:0];
      [12'h100:12'h11F]: cfg_gcl[address[4:0]] = data;
      default: ;
    endcase
  endtask


  // DOWNSTREAM FRAMES
  logic [7:0] down_seq = 8'd0;
  rev_message down_sent[256];

  // containers of one downstream frame
  task automatic make_down_frame(int length, output rev_message pieces[$]);
    byte unsigned frame[$];
    int count;
    pieces.delete();
    for (int i = 0; i < length; i++)
      frame.push_back(8'($urandom));
    count = (length + 31) / 32;
    for (int j = 0; j < count; j++) begin
      byte unsigned payload[$];
      rev_message message;
      for (int i = 32 * j; i < length && i < 32 * j + 32; i++)
        payload.push_back(frame[i]);
      message = container_message(down_seq, j == 0, j == count - 1, payload, 1'b0);
      message.bound_last = 8'(down_seq + 8'd1);
      down_sent[down_seq] = message;
      down_seq++;
      pieces.push_back(message);
    end
    for (int i = 0; i < length; i += 4) begin
      logic [31:0] data;
      int valid;
      valid = (length - i >= 4) ? 4 : length - i;
      data = '0;
      for (int b = 0; b < valid; b++)
        data[8*b +: 8] = frame[i + b];
      egress_expect({i + 4 >= length, 4'((1 << valid) - 1), data}, down_sent[8'(down_seq - 8'd1)]);
    end
    if (verbose)
      $display("%0.1f downstream frame of %0d bytes queued, seq %0d", $realtime, length, down_seq);
  endtask

  task automatic queue_down_frame(int length);
    rev_message pieces[$];
    make_down_frame(length, pieces);
    foreach (pieces[j])
      send_bulk(pieces[j]);
  endtask

  // STATUS
  task automatic wait_status();
    int target;
    target = status_count + 2;
    while (status_count < target)
      @(posedge link_clk);
  endtask

  task automatic wait_link_cycles(int cycles);
    repeat (cycles) @(posedge link_clk);
  endtask

  task automatic wait_ethernet_drained(int limit_cycles);
    int waited;
    waited = 0;
    while ((mac_pending.size() > 0 || mac_frame != null || open_frame != null || expected_frames() > 0) &&
           waited < limit_cycles) begin
      @(posedge link_clk);
      waited++;
    end
    if (waited >= limit_cycles)
      error($sformatf("Ethernet traffic not drained: %0d frames still expected", expected_frames()));
  endtask

  function automatic int expected_frames();
    int total;
    total = 0;
    for (int c = 0; c < 8; c++)
      foreach (class_queue[c][i])
        if (!class_queue[c][i].optional)
          total++;
    return total;
  endfunction

  task automatic wait_egress_drained(int limit_cycles);
    int waited;
    waited = 0;
    while ((egress_queue.size() > 0 || egress_in_frame) && waited < limit_cycles) begin
      @(posedge link_clk);
      waited++;
      if (!egress_in_frame && mac_tx_tvalid !== 1'b1)
        while (egress_head_optional() && waited > 2000)
          egress_drop_frame();
    end
    if (waited >= limit_cycles)
      error($sformatf("downstream frames not delivered: %0d words still expected", egress_queue.size()));
  endtask

  task automatic ack_everything();
    wait_reverse_idle();
    if (next_rx != last_ack_sent)
      send_urgent(ack_message(next_rx));
    wait_reverse_idle();
    wait_link_cycles(64);
  endtask

  task automatic check_field(string name, int actual, int expected);
    if (actual != expected)
      error($sformatf("status %s is %0d, expected %0d", name, actual, expected));
  endtask

  // counters of a quiet port
  task automatic check_quiet_status();
    wait_status();
    check_field("free pages", status[4][31:24], 64);
    check_field("next_seq", status[4][15:8], next_rx);
    check_field("ack_seq", status[4][23:16], last_ack_sent);
    check_field("unacked", status[4][7:0], 8'(next_rx - last_ack_sent));
  endtask

  // FRAME MAKERS
  int frame_ids = 0;

  function automatic eth_frame make_frame(int length, int pcp);
    eth_frame frame;
    frame = new();
    frame.id = frame_ids++;
    for (int i = 0; i < length; i++)
      frame.data.push_back(8'($urandom));
    if (pcp >= 0 && length >= 15) begin
      frame.data[12] = 8'h81;
      frame.data[13] = 8'h00;
      frame.data[14] = {3'(pcp), frame.data[14][4:0]};
    end else if (length >= 14 && frame.data[12] == 8'h81 && frame.data[13] == 8'h00) begin
      frame.data[13] = 8'h01;
    end
    return frame;
  endfunction

  function automatic int pcp_for_class(int cls);
    for (int p = 0; p < 8; p++)
      if ((((cfg_class_map >> (3 * p)) & 7) & (NUM_CLASSES - 1)) == cls)
        return p;
    return -1;
  endfunction

  task automatic offer(eth_frame frame);
    mac_pending.push_back(frame);
  endtask

  // A source held back by mac_rx_tready is already reported, so the wait gives up after that check.
  task automatic wait_mac_idle();
    while ((mac_pending.size() > 0 || mac_frame != null) && mac_wait_cycles < 4000)
      @(posedge mac_clk);
    repeat (4) @(posedge mac_clk);
  endtask

  // RESETS
  task automatic reset_link_alone(realtime length);
    link_rst_n <= 1'b0;
    link_reset_state();
    #(length);
    link_clear_state();
    link_rst_n <= 1'b1;
    wait_link_cycles(4);
    link_in_reset = 1'b0;
  endtask

  function automatic void link_reset_state();
    link_in_reset = 1'b1;
    for (int c = 0; c < 8; c++)
      foreach (class_queue[c][i])
        class_queue[c][i].optional = 1'b1;
    mac_clear_window = 1'b1;
    open_frame = null;
    next_rx = 8'd0;
    last_ack_sent = 8'd0;
    foreach (sent_valid[s])
      sent_valid[s] = 1'b0;
    foreach (nack_pending[s]) begin
      nack_pending[s] = 0;
      nack_launch[s].delete();
    end
    video_queue.delete();
    rev_ack_seen = 8'd0;
    rev_ack_bound = 8'd0;
    down_seq = 8'd0;
    foreach (down_sent[q])
      down_sent[q] = null;
    drop_queued_messages();
    config_model_reset();
  endfunction

  // The MAC side of a link reset is judged while the pin is still low, once the clear has acted. A frame
  // that the MAC had started by then is discarded to its tlast, and an open transmit frame is closed by
  // the null word.
  function automatic void link_clear_state();
    if (mac_frame != null && mac_beat > 0 && mac_rst_n)
      mac_frame_cut = mac_frame;
    mac_clear_window = 1'b0;
    if (egress_in_frame && mac_rst_n)
      egress_null_expected = 1'b1;
    egress_in_frame = 1'b0;
    egress_queue.delete();
    egress_stalled = 1'b0;
  endfunction

  // TESTS
  task automatic start_up();
    config_model_reset();
    link_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    rev_rst_n = 1'b0;
    // minimum reset length
    #320.0;
    @(posedge link_clk);
    link_rst_n <= 1'b1;
    mac_rst_n <= 1'b1;
    rev_rst_n <= 1'b1;
    wait_link_cycles(4);
    link_in_reset = 1'b0;
    mac_in_reset = 1'b0;
    mac_ready_percent = 100;
    repeat (6) @(posedge rev_clk);
    wait_link_cycles(40);
  endtask

  function automatic eth_frame workload_frame();
    int pick;
    int length;
    pick = $urandom % 100;
    if (pick < 45)
      length = 113;
    else if (pick < 65)
      length = random_range(60, 130);
    else if (pick < 80)
      length = random_range(32, 59);
    else if (pick < 95)
      length = random_range(131, 450);
    else
      length = random_range(450, 700);
    return make_frame(length, chance(85) ? int'($urandom % 8) : -1);
  endfunction

  task automatic test_workload();
    realtime traffic_end;
    start_up();
    ack_auto = 1'b1;
    ack_interval = 140;
    video_valid_percent = 100;
    mac_frame_gap = 0;
    mac_gap_percent = 0;
    mac_ready_percent = 90;
    for (int i = 0; i < 30; i++)
      offer(workload_frame());
    queue_down_frame(100);
    queue_down_frame(64);
    wait_link_cycles(600);
    measuring = 1'b1;
    nack_measure = 1'b1;
    nack_floor = 1'b1;
    traffic_end = $realtime + 40000.0;
    while ($realtime < traffic_end) begin
      while (mac_pending.size() < 8)
        offer(workload_frame());
      if (chance(60) && ack_hold == 0)
        inject_nacks(chance(40) ? 2 : 1);
      if (chance(15) && bulk_queue.size() == 0)
        queue_down_frame(random_range(1, 200));
      #(random_range(400, 1600) * 1.0);
    end
    measuring = 1'b0;
    wait_mac_idle();
    video_valid_percent = 0;
    wait_ethernet_drained(20000);
    wait_egress_drained(40000);
    ack_everything();
    check_quiet_status();
    check_field("frames_sent", status[1][15:0], frames_delivered);
    check_field("frames_dropped_mac", status[1][31:16], 0);
    check_field("frames_dropped_quota", status[1][47:32], 0);
    check_field("frames_dropped_window", status[1][63:48], 0);
    check_field("nack_replays", status[2][15:0], nack_replays_seen);
    check_field("rev_frames_delivered", status[3][47:32], egress_frames_seen);
    if (nack_replays_seen < 10)
      error($sformatf("only %0d NACK replays in the workload", nack_replays_seen));
    $display("FIGURE link_cycles_per_container %0.3f",
             16.0 * real'(measure_containers) / real'(measure_data_containers));
    $display("FIGURE ingress_cycles_per_word %0.4f", real'(measure_mac_valid_cycles) / real'(measure_mac_words));
    $display("FIGURE nack_replay_ns %0.1f", nack_latency_worst);
    $display("workload: shortest NACK to replay %0.1f ns, floor %0.1f ns", nack_latency_best, nack_latency_floor());
    $display("workload: %0d frames, %0d new and %0d replayed containers, %0d video, %0d downstream frames",
             frames_delivered, eth_containers_new, eth_containers_replay, video_containers, egress_frames_seen);
  endtask

  // NACKs inside the window
  task automatic inject_nacks(int count);
    rev_message message;
    for (int k = 0; k < count; k++) begin
      logic [7:0] room;
      logic [7:0] seq;
      room = next_rx - last_ack_sent;
      if (room == 0)
        return;
      seq = last_ack_sent + 8'($urandom % room);
      nack_pending[seq]++;
      nacks_expected_replayed++;
      message = nack_message(seq);
      send_urgent(message);
    end
    hold_acks_after(message);
  endtask

  // hold ACKs until the replays are out
  task automatic hold_acks_after(rev_message message);
    ack_hold++;
    fork
      begin
        wait_sent(message);
        #800.0;
        ack_hold--;
      end
    join_none
  endtask


  // VIDEO RUN
  task automatic test_video();
    int held;
    start_up();
    ack_auto = 1'b1;
    for (int phase = 0; phase < 12; phase++) begin
      video_valid_percent = (phase % 4 == 3) ? 100 : random_range(10, 95);
      wait_link_cycles(random_range(100, 300));
    end

    // link down with video waiting
    video_valid_percent = 100;
    phy_link_up <= 1'b0;
    wait_link_cycles(400);
    held = video_queue.size();
    if (held != 28)
      error($sformatf("%0d video words held with the link down, expected 28", held));
    phy_link_up <= 1'b1;

    // video gaps under Ethernet
    for (int i = 0; i < 12; i++)
      offer(make_frame(random_range(1, 400), int'($urandom % 8)));
    for (int phase = 0; phase < 10; phase++) begin
      video_valid_percent = random_range(5, 100);
      wait_link_cycles(random_range(100, 300));
    end
    video_valid_percent = 0;
    wait_ethernet_drained(20000);
    wait_link_cycles(200);
    if (video_queue.size() >= 14)
      error($sformatf("%0d video words never sent", video_queue.size()));
    ack_everything();
    check_quiet_status();
    regions_idle_during_video();
    nacks_during_video();
    downstream_lost_containers();
    downstream_frame_too_long();
    if (video_containers < 100)
      error($sformatf("only %0d video containers", video_containers));
    $display("video: %0d words in, %0d out in %0d containers, longest NACK to replay %0.1f ns", video_words_in,
             video_words_out, video_containers, nack_latency_worst);
  endtask

  always @(posedge link_clk)
    if (video_queue.size() > 42)
      error($sformatf("%0d video words accepted and not sent", video_queue.size()));

  // Video alone lets the ingress, build and reverse clocks stop. Each wait below outlasts the stop, so
  // every frame after it must wake stopped regions.
  task automatic regions_idle_during_video();
    eth_frame frame;
    video_valid_percent = 100;
    wait_link_cycles(100);

    // longest bad frame
    frame = make_frame(1536, int'($urandom % 8));
    frame.tuser = 1'b1;
    offer(frame);
    wait_mac_idle();
    wait_link_cycles(100);

    offer(make_frame(random_range(60, 300), int'($urandom % 8)));
    wait_link_cycles(random_range(100, 400));
    queue_down_frame(random_range(1, 100));
    wait_mac_idle();
    wait_ethernet_drained(20000);
    wait_egress_drained(20000);
    ack_everything();
    wait_link_cycles(100);
    video_valid_percent = 0;
    wait_status();
    check_field("frames_dropped_mac after the bad frame", status[1][31:16], 1);
  endtask

  // NACKS DURING VIDEO
  // Each replay takes a slot from video, whose words stay in order. The latency limit holds only for
  // NACKs whose two words come back to back, so the NACKs with gaps are not measured.
  task automatic nacks_during_video();
    ack_auto = 1'b0;
    nack_gaps = 1'b1;
    rc_gap_percent = 60;
    wait_reverse_idle();
    for (int i = 0; i < 4; i++)
      offer(make_frame(random_range(113, 300), int'($urandom % 8)));
    wait_mac_idle();
    wait_ethernet_drained(20000);
    video_valid_percent = 100;
    wait_link_cycles(100);
    for (int i = 0; i < 12; i++) begin
      if (i == 6) begin
        wait_reverse_idle();
        wait_link_cycles(300);
        nack_gaps = 1'b0;
        nack_measure = 1'b1;
      end
      nack_now(last_ack_sent + 8'($urandom % 8'(next_rx - last_ack_sent)), 1'b1);
      wait_link_cycles(random_range(30, 120));
    end
    wait_reverse_idle();
    wait_link_cycles(300);
    nack_measure = 1'b0;
    video_valid_percent = 0;
    rc_gap_percent = 0;
    if (nack_replays_seen != nacks_expected_replayed)
      error($sformatf("%0d NACKs during video gave %0d replays", nacks_expected_replayed, nack_replays_seen));
    ack_auto = 1'b1;
    ack_everything();
    check_quiet_status();
    check_field("nack_replays", status[2][15:0], nack_replays_seen);
  endtask

  // held downstream containers
  task automatic downstream_lost_containers();
    rev_message pieces[$];
    rev_message lost[$];
    rev_message held[$];
    int frames_before;
    frames_before = egress_frames_seen;
    make_down_frame(64, pieces);
    send_bulk(pieces[0]);
    wait_sent(pieces[0]);
    wait_link_cycles(300);
    wait_status();
    check_field("rev_ack with a last container lost", rev_ack_seen, pieces[1].seq);
    if (rev_nack_last)
      error("rev_nack set with no later container held");
    if (egress_frames_seen != frames_before)
      error("downstream frame released without its last container");
    send_bulk(pieces[1]);
    wait_egress_drained(4000);
    check_field("downstream frames", egress_frames_seen, frames_before + 1);

    rev_nack_allowed = 1'b1;
    make_down_frame(random_range(1, 32), lost);
    make_down_frame(random_range(1, 32), held);
    send_bulk(held[0]);
    wait_sent(held[0]);
    wait_link_cycles(300);
    wait_status();
    check_field("rev_ack with a frame held behind a hole", rev_ack_seen, lost[0].seq);
    if (!rev_nack_last)
      error("rev_nack not set with a container held behind the hole");
    send_bulk(lost[0]);
    wait_egress_drained(4000);
    check_field("downstream frames", egress_frames_seen, frames_before + 3);
    wait_status();
    check_field("rev_ack after the resend", rev_ack_seen, down_seq);
    if (rev_nack_last)
      error("rev_nack still set after the resend");
    rev_nack_allowed = 1'b0;
  endtask

  // forty-eight containers with no last
  task automatic downstream_frame_too_long();
    int dropped_before;
    int frames_before;
    wait_status();
    dropped_before = status[3][31:16];
    frames_before = egress_frames_seen;
    for (int j = 0; j < 48; j++) begin
      byte unsigned payload[$];
      rev_message message;
      for (int i = 0; i < 32; i++)
        payload.push_back(8'($urandom));
      message = container_message(down_seq, j == 0, 1'b0, payload, 1'b0);
      message.bound_last = 8'(down_seq + 8'd1);
      down_sent[down_seq] = message;
      down_seq++;
      send_bulk(message);
    end
    queue_down_frame(random_range(1, 100));
    wait_reverse_idle();
    wait_egress_drained(4000);
    check_field("downstream frames", egress_frames_seen, frames_before + 1);
    wait_status();
    check_field("rev_containers_dropped", status[3][31:16], dropped_before + 48);
    check_field("rev_ack", rev_ack_seen, down_seq);
  endtask

  // REVERSE RUN
  logic [24:0] stream_entries[4096];
  logic [36:0] beat_entries[2048];
  logic [15:0] count_entries[7];

  task automatic test_reverse();
    rev_message stream;
    int entries;
    start_up();
    $readmemh("tests/cases/reverse_stream.hex", stream_entries);
    $readmemh("tests/cases/reverse_beats.hex", beat_entries);
    $readmemh("tests/cases/reverse_counts.hex", count_entries);
    rev_nack_allowed = 1'b1;
    entries = 0;
    stream = null;
    while (entries < count_entries[5]) begin
      if (stream_entries[entries][24]) begin
        if (stream != null)
          send_bulk(stream);
        stream = new();
        stream.kind = KIND_RAW;
        stream.gaps = 1'b1;
      end
      stream.words.push_back(stream_entries[entries][15:0]);
      stream.bound.push_back(stream_entries[entries][23:16]);
      entries++;
    end
    for (int i = 0; i < count_entries[6]; i++)
      egress_expect(beat_entries[i], null);
    rc_gap_percent = 10;
    mac_ready_percent = 60;
    send_bulk(stream);

    // forward traffic beside it
    ack_auto = 1'b1;
    ack_interval = 400;
    for (int i = 0; i < 6; i++)
      offer(make_frame(random_range(1, 300), int'($urandom % 8)));
    wait_sent(stream);
    wait_egress_drained(20000);
    wait_ethernet_drained(20000);
    ack_everything();
    check_quiet_status();
    check_field("rev_crc_errors", status[3][15:0], count_entries[0]);
    check_field("rev_containers_dropped", status[3][31:16], count_entries[1]);
    check_field("rev_frames_delivered", status[3][47:32], count_entries[2]);
    check_field("config_writes", status[3][63:48], count_entries[3]);
    check_field("rev_ack", rev_ack_seen, count_entries[4]);
    check_field("frames seen on mac_tx", egress_frames_seen, count_entries[2]);
    if (rev_nack_seen == 0)
      error("rev_nack never seen although downstream containers were lost");
    $display("reverse: %0d words, %0d frames to the MAC, %0d headers with rev_nack", entries, egress_frames_seen,
             rev_nack_seen);
  endtask

  // REPLAY RUN
  int nacks_dropped_expected = 0;

  function automatic rev_message raw_message(logic [15:0] first, logic [15:0] second, int words);
    rev_message message;
    message = new();
    message.kind = KIND_RAW;
    message.words.push_back(first);
    if (words > 1)
      message.words.push_back(second);
    return message;
  endfunction

  task automatic nack_now(logic [7:0] seq, bit in_window);
    rev_message message;
    message = nack_message(seq);
    if (in_window) begin
      nack_pending[seq]++;
      nacks_expected_replayed++;
    end else begin
      nacks_dropped_expected++;
    end
    send_urgent(message);
    hold_acks_after(message);
  endtask

  task automatic wait_received(int containers);
    int target;
    int waited;
    target = eth_containers_new + containers;
    waited = 0;
    while (eth_containers_new < target && waited < 20000) begin
      @(posedge link_clk);
      waited++;
    end
  endtask

  task automatic test_replay();
    int timer_before;
    logic [7:0] block_start;
    rev_message message;
    start_up();
    ack_auto = 1'b1;
    ack_interval = 300;
    video_valid_percent = 50;
    mac_frame_gap = 20;
    for (int i = 0; i < 40; i++)
      offer(make_frame(chance(50) ? 113 : random_range(1, 500), int'($urandom % 8)));
    wait_received(6);

    // back-to-back NACK pairs
    nack_floor = 1'b1;
    for (int round = 0; round < 12; round++) begin
      logic [7:0] room;
      wait_link_cycles(random_range(150, 400));
      room = next_rx - last_ack_sent;
      if (room < 2)
        continue;
      nack_now(last_ack_sent + 8'($urandom % room), 1'b1);
      nack_now((room >= 4) ? next_rx - 8'd4 : next_rx - 8'd1, 1'b1);
    end
    wait_link_cycles(300);

    // row block q to q+3 across the four replay SRAMs
    ack_hold++;
    for (int i = 0; i < 12; i++)
      offer(make_frame(200, int'($urandom % 8)));
    while (next_rx[1:0] != 2'd0)
      wait_received(1);
    block_start = next_rx;
    wait_received(4);
    if (next_rx != block_start + 8'd4)
      error("no new containers for the row block case");
    nack_now(block_start, 1'b1);
    nack_now(block_start + 8'd2, 1'b1);
    wait_received(12);
    if (next_rx != block_start + 8'd16)
      error("no new containers after the row block case");
    nack_now(block_start + 8'd1, 1'b1);
    nack_now(block_start + 8'd4, 1'b1);
    wait_link_cycles(300);
    ack_hold--;

    // stray and bad messages
    wait_reverse_idle();
    nack_now(next_rx + 8'd100, 1'b0);
    if (last_ack_sent != 8'd0)
      nack_now(last_ack_sent - 8'd1, 1'b0);
    send_urgent(raw_message({4'h2, 4'h0, last_ack_sent}, ~{4'h2, 4'h0, last_ack_sent} ^ 16'h0100, 2));
    send_urgent(raw_message({4'h1, 4'h0, next_rx + 8'd90}, 16'h0, 1));
    acks_ignored_expected++;
    send_urgent(raw_message({4'h1, 4'h0, last_ack_sent}, 16'h0, 1));
    acks_ignored_expected++;
    send_urgent(raw_message(16'h0000, 16'h0, 1));
    send_urgent(raw_message(16'hE123, 16'h0, 1));
    wait_reverse_idle();
    wait_link_cycles(200);

    // counters when quiet
    wait_mac_idle();
    wait_ethernet_drained(40000);
    video_valid_percent = 0;
    ack_everything();
    check_quiet_status();
    check_field("nack_replays", status[2][15:0], nack_replays_seen);
    check_field("timer_replays", status[2][31:16], timer_replays_seen);
    check_field("nacks_dropped", status[2][47:32], nacks_dropped_expected);
    check_field("acks_ignored", status[2][63:48], acks_ignored_expected);
    if (nack_replays_seen != nacks_expected_replayed)
      error($sformatf("%0d NACKs in the window gave %0d replays", nacks_expected_replayed, nack_replays_seen));

    // lost ACKs and a NACK lost in a reverse reset
    nack_floor = 1'b0;
    ack_auto = 1'b0;
    timer_before = timer_replays_seen;
    for (int i = 0; i < 3; i++)
      offer(make_frame(200, 3));
    wait_received(6);
    message = nack_message(last_ack_sent);
    send_urgent(message);
    wait_started(message);
    rev_rst_n <= 1'b0;
    rev_pause = 1'b1;
    #320.0;
    rev_rst_n <= 1'b1;
    repeat (5) @(posedge rev_clk);
    rev_pause = 1'b0;
    wait_link_cycles(3300);
    if (timer_replays_seen - timer_before != 3)
      error($sformatf("%0d timer replays in 3300 cycles without ACK, expected 3", timer_replays_seen - timer_before));
    ack_auto = 1'b1;
    ack_everything();
    wait_link_cycles(1200);
    if (timer_replays_seen - timer_before != 3)
      error("timer replay with every container acknowledged");

    replay_full_window();
    reverse_reset_inside_container();

    // NACK during a link reset, then the timer from 0
    ack_auto = 1'b0;
    for (int i = 0; i < 3; i++)
      offer(make_frame(300, 5));
    wait_received(3);
    wait_link_cycles(600);
    @(posedge link_clk);
    link_rst_n <= 1'b0;
    link_reset_state();
    send_urgent(raw_message({4'h2, 4'h0, 8'd1}, ~{4'h2, 4'h0, 8'd1}, 2));
    #320.0;
    link_clear_state();
    link_rst_n <= 1'b1;
    wait_link_cycles(4);
    link_in_reset = 1'b0;
    timer_before = timer_replays_seen;
    timer_start_check = 1'b1;
    offer(make_frame(200, 2));
    wait_received(2);
    wait_link_cycles(1300);
    timer_start_check = 1'b0;
    if (timer_replays_seen - timer_before != 1)
      error($sformatf("%0d timer replays in the 1300 cycles after a link reset, expected 1",
                      timer_replays_seen - timer_before));
    link_reset_with_messages_queued();
    ack_auto = 1'b1;
    for (int i = 0; i < 10; i++)
      offer(make_frame(random_range(1, 300), int'($urandom % 8)));
    wait_mac_idle();
    wait_ethernet_drained(40000);
    ack_everything();
    check_quiet_status();
    $display("replay: %0d NACK and %0d timer replays, %0d NACKs dropped", nack_replays_seen, timer_replays_seen,
             nacks_dropped_expected);
  endtask

  // Full window at ack_seq q, two NACKs of q and the timer expiry pending together, then the ACK of
  // q+1 with one-container frames waiting. Both NACK replays must carry q as stored, so container q+64
  // may not be granted while q is queued.
  task automatic replay_full_window();
    logic [7:0] oldest;
    longint timer_cycle;
    int waited;
    int replays_before;
    rev_message burst;
    ack_auto = 1'b0;
    wait_reverse_idle();
    replays_before = nack_replays_seen + timer_replays_seen;
    for (int i = 0; i < 68; i++)
      offer(make_frame(random_range(20, 60), pcp_for_class(i % NUM_CLASSES)));
    waited = 0;
    while (8'(next_rx - last_ack_sent) < 8'd64 && waited < 20000) begin
      @(posedge link_clk);
      waited++;
    end
    if (8'(next_rx - last_ack_sent) != 8'd64)
      error($sformatf("window holds %0d containers, expected 64", 8'(next_rx - last_ack_sent)));
    oldest = last_ack_sent;

    // The timer fires every 1024 cycles at the same slot phase, so the burst is aimed at the expiry
    // after the next timer replay.
    timer_cycle = timer_seen_cycle;
    while (timer_seen_cycle == timer_cycle)
      @(posedge link_clk);
    wait_link_cycles(960);
    nack_now(oldest, 1'b1);
    nack_now(oldest, 1'b1);
    burst = ack_message(oldest + 8'd1);
    send_urgent(burst);
    wait_sent(burst);
    wait_link_cycles(400);
    if (next_rx != oldest + 8'd65 || nack_pending[oldest] != 0)
      error($sformatf("after the ACK of %0d: next_seq %0d and %0d replays of %0d outstanding", oldest + 8'd1,
                      next_rx, nack_pending[oldest], oldest));
    ack_auto = 1'b1;
    wait_mac_idle();
    wait_ethernet_drained(20000);
    ack_everything();
    check_quiet_status();
    check_field("replays", status[2][15:0] + status[2][31:16], nack_replays_seen + timer_replays_seen);
    if (nack_replays_seen + timer_replays_seen - replays_before < 3)
      error("fewer than three replays in the full-window case");
  endtask

  // rev_rst_n released inside a CONTAINER message whose later words look like ACKs of the window with
  // bits 11:8 set. Each is taken as a message start and ignored, so the window keeps its containers.
  task automatic reverse_reset_inside_container();
    rev_message message;
    int ignored_before;
    ack_auto = 1'b0;
    wait_reverse_idle();
    for (int i = 0; i < 3; i++)
      offer(make_frame(random_range(113, 300), pcp_for_class(i)));
    wait_received(4);
    wait_status();
    ignored_before = status[2][63:48];
    message = new();
    message.kind = KIND_RAW;
    message.words.push_back({4'h4, 1'b1, 1'b1, 2'b00, 8'h00});
    message.words.push_back(16'd32);
    for (int k = 0; k < 24; k++)
      message.words.push_back({4'h1, 4'(1 + k % 15), 8'(next_rx - 8'(k % 3))});
    send_urgent(message);
    while (!(current_message == message && message_word >= 6))
      @(posedge rev_clk);
    rev_rst_n <= 1'b0;
    #320.0;
    rev_rst_n <= 1'b1;
    wait_sent(message);
    wait_link_cycles(100);
    wait_status();
    check_field("acks_ignored", status[2][63:48], ignored_before);
    check_field("ack_seq", status[4][23:16], last_ack_sent);
    check_field("unacked", status[4][7:0], 8'(next_rx - last_ack_sent));
    ack_auto = 1'b1;
    wait_mac_idle();
    wait_ethernet_drained(20000);
    ack_everything();
  endtask

  // An ACK and a NACK in the NACK/ACK FIFO at a link reset alone. The reset falls 0 to 22 link cycles
  // after the last word is sampled, which covers the crossing for either order.
  task automatic link_reset_with_messages_queued();
    ack_auto = 1'b0;
    for (int offset = 0; offset < 24; offset += 2) begin
      rev_message message;
      logic [15:0] ack;
      logic [15:0] nack;
      wait_reverse_idle();
      if (offset < 4)
        for (int i = 0; i < 2; i++)
          offer(make_frame(random_range(1, 200), int'($urandom % 8)));
      wait_link_cycles(200);
      ack = {4'h1, 4'h0, next_rx};
      nack = {4'h2, 4'h0, last_ack_sent};
      message = new();
      message.kind = KIND_RAW;
      if (offset % 4 == 0) begin
        message.words = '{ack, nack, ~nack};
      end else begin
        message.words = '{nack, ~nack, ack};
      end
      send_urgent(message);
      wait_sent(message);
      #(message.last_word_time + rev_period - $realtime);
      wait_link_cycles(offset);
      reset_link_alone(320.0);
      wait_mac_idle();
      wait_link_cycles(100);
      wait_status();
      check_field("acks_ignored after a link reset", status[2][63:48], 0);
      check_field("nacks_dropped after a link reset", status[2][47:32], 0);
      check_field("nack_replays after a link reset", status[2][15:0], 0);
      check_field("ack_seq after a link reset", status[4][23:16], 0);
    end
    ack_auto = 1'b1;
  endtask

  // GATE RUN
  int window_drops_expected = 0;
  int storm_nacks = 0;

  // NACKs back to back, 160 ns apart, while a frame is on the port, so that its replays use up the
  // margin that admission reserved for them.
  always @(posedge rev_clk)
    if (nack_storm && open_frame != null && urgent_queue.size() == 0 && next_rx != last_ack_sent &&
        !link_in_reset) begin
      nack_pending[8'(next_rx - 8'd1)]++;
      nacks_expected_replayed++;
      storm_nacks++;
      send_urgent(nack_message(next_rx - 8'd1));
    end

  function automatic eth_frame gate_frame(int cls, bit longest);
    eth_frame frame;
    int length;
    longint window;
    int n;
    case (cls)
      0: length = longest ? random_range(1300, 1536) : random_range(1, 400);
      1: length = longest ? 1536 : (chance(30) ? random_range(449, 700) : random_range(1, 440));
      2: length = chance(15) ? random_range(561, 620) : (chance(18) ? random_range(449, 560) : random_range(1, 200));
      default: length = random_range(15, 64);
    endcase
    frame = make_frame(length, pcp_for_class(cls));
    n = (length + 111) / 112;
    window = longest_window(frame_class(frame.data));
    if (window >= 0 && need_cycles(n) + 48 > window) begin
      frame.expect_drop = 1'b1;
      window_drops_expected++;
    end
    return frame;
  endfunction

  task automatic test_gates();
    longint start_time;
    int class_three_before;
    start_up();
    ack_auto = 1'b1;
    ack_interval = 200;
    wait_status();
    config_write(12'h101, {24'd400, 8'h02});
    config_write(12'h102, {24'd800, 8'h00});
    config_write(12'h103, {24'd450, 8'h05});
    config_write(12'h100, {24'd600, 8'h01});
    config_write(12'h003, 32'd4);
    config_write(12'h010, 32'd48);
    config_write(12'h011, 32'd40);
    config_write(12'h012, 32'd40);
    wait_status();
    start_time = link_cycle + time_offset + 700;
    config_write(12'h004, 32'(start_time));
    config_write(12'h000, 32'h3);
    gate_valid_cycle = link_cycle + 300;
    gate_check = 1'b1;
    if (link_cycle + time_offset >= start_time)
      error("gate list programmed too late for its start");

    // every class, with video in the closed periods
    video_valid_percent = 100;
    nack_storm = 1'b1;
    for (int step = 0; step < 48; step++) begin
      int pattern[6] = '{0, 1, 0, 2, 0, 3};
      offer(gate_frame(pattern[step % 6], step % 24 < 2));
      #(random_range(1800, 2800) * 1.0);

      // open class 3 while the list runs
      if (step == 23) begin
        wait_mac_idle();
        wait_ethernet_drained(20000);
        gate_check = 1'b0;
        config_write(12'h103, {24'd450, 8'h0C});
        config_write(12'h100, {24'd600, 8'h09});
        config_write(12'h101, {24'd400, 8'h0A});
        wait_link_cycles(300);
        gate_valid_cycle = link_cycle;
        gate_check = 1'b1;
      end
    end
    wait_mac_idle();
    wait_ethernet_drained(20000);
    nack_storm = 1'b0;
    video_valid_percent = 0;
    wait_link_cycles(200);
    if (gate_checked_class[3] == 0)
      error("no class 3 frame sent after the list opened class 3");

    // class 3 in entry 11 alone
    gate_check = 1'b0;
    config_write(12'h000, 32'h2);
    for (int e = 0; e < 11; e++)
      config_write(12'h100 + 12'(e), {24'd64, 8'h07});
    config_write(12'h10B, {24'd300, 8'h08});
    config_write(12'h003, 32'd12);
    wait_status();
    start_time = link_cycle + time_offset + 700;
    config_write(12'h004, 32'(start_time));
    config_write(12'h000, 32'h3);
    if (link_cycle + time_offset >= start_time)
      error("gate list programmed too late for its start");
    wait_link_cycles(300);
    gate_valid_cycle = link_cycle;
    gate_check = 1'b1;
    class_three_before = gate_checked_class[3];
    for (int i = 0; i < 6; i++) begin
      offer(gate_frame(3, 1'b0));
      #(random_range(600, 1600) * 1.0);
    end
    wait_mac_idle();
    wait_ethernet_drained(20000);
    if (gate_checked_class[3] - class_three_before != 6)
      error($sformatf("%0d of 6 class 3 frames sent in entry 11 of the list",
                      gate_checked_class[3] - class_three_before));

    // GCL_LENGTH 40 runs 32 entries
    restart_list(32'd40);
    for (int i = 0; i < 8; i++) begin
      offer(gate_frame(i % NUM_CLASSES, i < 2));
      #(random_range(600, 1600) * 1.0);
    end
    wait_mac_idle();
    wait_ethernet_drained(40000);
    wait_link_cycles(200);
    ack_everything();
    check_quiet_status();
    check_field("nack_replays", status[2][15:0], nack_replays_seen);
    if (nack_replays_seen != nacks_expected_replayed)
      error($sformatf("%0d NACKs in the window gave %0d replays", nacks_expected_replayed, nack_replays_seen));
    check_field("frames_dropped_window", status[1][63:48], window_drops_expected);
    check_field("frames_dropped_quota", status[1][47:32], 0);
    check_field("frames_dropped_mac", status[1][31:16], 0);
    check_field("frames_sent", status[1][15:0], frames_delivered);
    if (gate_checked_frames < 20)
      error($sformatf("only %0d frames checked against the gate list", gate_checked_frames));
    $display("gates: %0d frames checked against the list, %0d dropped by the window test, %0d NACKs",
             gate_checked_frames, window_drops_expected, storm_nacks);
    $display("gates: smallest time to close at word 0 less need(n): %0d cycles", admission_slack);
  endtask

  // new length and BASE_TIME
  task automatic restart_list(logic [31:0] length);
    longint start_time;
    gate_check = 1'b0;
    config_write(12'h000, 32'h2);
    config_write(12'h003, length);
    wait_status();
    start_time = link_cycle + time_offset + 700;
    config_write(12'h004, 32'(start_time));
    config_write(12'h000, 32'h3);
    if (link_cycle + time_offset >= start_time)
      error("gate list programmed too late for its start");
    wait_link_cycles(300);
    gate_valid_cycle = link_cycle;
    gate_check = 1'b1;
  endtask

  // OPEN LIST RUN
  // Every class is open in every entry, so the window test may drop no frame.
  task automatic test_open_list();
    start_up();
    ack_auto = 1'b1;
    ack_interval = 200;
    wait_status();

    // GCL_LENGTH 0 runs entry 0 alone
    config_write(12'h100, {24'd64, 8'h0F});
    restart_list(32'd0);
    open_list_traffic();

    // three entries, 314 cycles in all
    gate_check = 1'b0;
    config_write(12'h000, 32'h2);
    config_write(12'h100, {24'd100, 8'h0F});
    config_write(12'h101, {24'd64, 8'h1F});
    config_write(12'h102, {24'd150, 8'hFF});
    restart_list(32'd3);
    open_list_traffic();

    wait_link_cycles(200);
    ack_everything();
    check_quiet_status();
    check_field("frames_dropped_window", status[1][63:48], 0);
    check_field("frames_sent", status[1][15:0], frames_delivered);
    $display("open list: %0d frames checked against the list", gate_checked_frames);
  endtask

  task automatic open_list_traffic();
    for (int i = 0; i < 8; i++) begin
      offer(gate_frame(i % NUM_CLASSES, 1'b1));
      #(random_range(600, 1600) * 1.0);
    end
    wait_mac_idle();
    wait_ethernet_drained(40000);
  endtask

  // INGRESS RUN
  task automatic test_ingress();
    eth_frame frame;
    int class_one_offered;
    int class_one_before;
    int nopage_possible;
    start_up();
    ack_auto = 1'b1;
    ack_interval = 200;

    // class map, untagged PCP and tkeep
    config_write(12'h001, 32'(class_map_for(1'b1)));
    config_write(12'h002, 32'd5);
    mac_gap_percent = 20;
    for (int i = 0; i < 24; i++) begin
      case (i % 4)
        0: offer(make_frame(random_range(15, 400), int'($urandom % 8)));
        1: offer(make_frame(random_range(1, 400), -1));
        2: offer(make_frame(random_range(1, 14), -1));
        default: offer(make_frame(random_range(112, 116), int'($urandom % 8)));
      endcase
    end
    frame = make_frame(14, -1);
    frame.data[12] = 8'h81;
    frame.data[13] = 8'h00;
    offer(frame);

    // bad and longest frames
    for (int i = 0; i < 3; i++) begin
      frame = make_frame(random_range(1, 300), 2);
      frame.tuser = 1'b1;
      offer(frame);
      offer(make_frame(random_range(1, 300), 6));
    end
    offer(make_frame(1537, 1));
    offer(make_frame(1536, 1));
    offer(make_frame(2100, 3));
    offer(make_frame(1535, 3));
    offer(make_frame(1600, 4));
    wait_mac_idle();
    mac_gap_percent = 0;
    wait_ethernet_drained(20000);
    ack_everything();
    check_quiet_status();
    check_field("frames_dropped_mac", status[1][31:16], 6);
    config_write(12'h001, 32'(class_map_for(1'b0)));

    // untagged one-word frames back to back
    for (int i = 0; i < 20; i++)
      offer(make_frame(random_range(1, 4), -1));
    wait_mac_idle();
    wait_ethernet_drained(20000);
    ack_everything();
    check_quiet_status();
    check_field("frames_dropped_mac", status[1][31:16], 6);

    // quota drops, then an empty pool
    config_write(12'h000, 32'h0);
    config_write(12'h010, 32'd6);
    config_write(12'h011, 32'd64);
    mac_frame_gap = 60;
    for (int i = 0; i < 8; i++) begin
      frame = make_frame(64, pcp_for_class(0));
      frame.expect_drop = (i >= 6);
      offer(frame);
    end
    wait_mac_idle();
    wait_link_cycles(100);
    class_one_before = class_queue[1].size();
    class_one_offered = 0;
    for (int i = 0; i < 32; i++) begin
      frame = make_frame(128, pcp_for_class(1));
      frame.optional = (i >= 27);
      offer(frame);
      class_one_offered++;
    end
    wait_mac_idle();
    wait_link_cycles(200);
    wait_status();
    check_field("frames_dropped_quota", status[1][47:32], 2);
    if (status[4][31:24] > 2)
      error($sformatf("%0d pages free with the buffer full", status[4][31:24]));
    config_write(12'h000, 32'h2);
    wait_ethernet_drained(40000);
    nopage_possible = class_one_offered - (class_queue[1].size() - class_one_before);
    mac_frame_gap = 0;
    for (int i = 0; i < 8; i++)
      offer(make_frame(random_range(1, 200), int'($urandom % 8)));
    wait_mac_idle();
    wait_ethernet_drained(20000);
    ack_everything();
    check_quiet_status();
    check_field("frames_dropped_quota", status[1][47:32], 2);
    if (status[1][31:16] < 6 + 3 || status[1][31:16] > 6 + 5)
      error($sformatf("frames_dropped_mac %0d after the pool ran out, expected 9 to 11", status[1][31:16]));
    check_field("frames_sent", status[1][15:0], frames_delivered);
    $display("ingress: %0d frames delivered, %0d skipped as optional", frames_delivered, frames_skipped);
  endtask

  // RESET RUN
  bit traffic_running = 1'b0;

  task automatic traffic_process();
    fork
      while (traffic_running) begin
        if (mac_pending.size() < 3 && !mac_in_reset)
          offer(make_frame(chance(40) ? 113 : random_range(1, 400), int'($urandom % 8)));
        if (bulk_queue.size() == 0 && chance(20) && !link_in_reset)
          queue_down_frame(random_range(1, 100));
        #(random_range(200, 900) * 1.0);
      end
    join_none
  endtask

  task automatic traffic_start();
    ack_auto = 1'b1;
    ack_interval = 200;
    video_valid_percent = 70;
    mac_ready_percent = 80;
    mac_frame_gap = 3;
    traffic_running = 1'b1;
    traffic_process();
  endtask

  // drain and count pages
  task automatic traffic_quiet();
    traffic_running = 1'b0;
    wait_mac_idle();
    video_valid_percent = 0;
    wait_reverse_idle();
    wait_ethernet_drained(40000);
    wait_egress_drained(40000);
    wait_link_cycles(100);
    ack_everything();
    check_quiet_status();
  endtask

  function automatic void mac_reset_state();
    mac_in_reset = 1'b1;
    for (int c = 0; c < 8; c++)
      foreach (class_queue[c][i])
        class_queue[c][i].optional = 1'b1;
    mac_frame_cut = null;
    if (egress_in_frame)
      egress_drop_frame();
    egress_in_frame = 1'b0;
    egress_clear_losses();
    egress_null_expected = 1'b0;
    egress_stalled = 1'b0;
  endfunction

  // resend downstream from rev_ack
  task automatic resend_downstream();
    logic [7:0] seq;
    wait_link_cycles(100);
    seq = rev_ack_seen;
    while (seq != down_seq) begin
      if (down_sent[seq] != null) begin
        rev_message copy;
        copy = new();
        copy.kind = KIND_CONTAINER;
        copy.seq = seq;
        copy.words = down_sent[seq].words;
        copy.bound_last = down_sent[seq].bound_last;
        send_bulk(copy);
      end
      seq++;
    end
  endtask

  // The pins fall half a nanosecond after the calling edge, so every monitor has taken that edge's
  // transfers before the models follow the reset.
  // mac_rst_n alone for the minimum length, as pulse_resets gives it. A forked call of pulse_resets
  // stops Verilator 5.046 with an internal error (V3Localize) when the bench is built with --trace-saif.
  task automatic pulse_mac_reset();
    #0.5;
    mac_rst_n <= 1'b0;
    mac_reset_state();
    #320.0;
    mac_rst_n <= 1'b1;
    wait_link_cycles(4);
    mac_in_reset = 1'b0;
  endtask

  task automatic pulse_resets(bit link, bit mac, bit rev, realtime length);
    #0.5;
    if (link || rev)
      rev_pause = 1'b1;
    if (link) begin
      link_rst_n <= 1'b0;
      link_reset_state();
    end
    if (mac) begin
      mac_rst_n <= 1'b0;
      mac_reset_state();
    end
    if (rev) begin
      rev_rst_n <= 1'b0;
      replay_any_until = link_cycle + 4000;
      rev_nack_allowed = 1'b1;
    end
    if (link && !rev)
      replay_any_until = 0;
    #(length);
    if (link)
      link_clear_state();
    link_rst_n <= 1'b1;
    mac_rst_n <= 1'b1;
    rev_rst_n <= 1'b1;
    wait_link_cycles(4);
    link_in_reset = 1'b0;
    mac_in_reset = 1'b0;
    if (link || rev) begin
      // an ACK that may be lost
      @(posedge rev_clk);
      rev_pause = 1'b0;
      send_urgent(raw_message({4'h1, 4'h0, next_rx}, 16'h0, 1));
      @(posedge rev_clk);
      rev_pause = 1'b1;
      repeat (4) @(posedge rev_clk);
      rev_pause = 1'b0;
    end
    if (rev && !link)
      resend_downstream();
  endtask

  task automatic test_resets();
    int delivered_before;
    int down_before;
    start_up();
    traffic_start();
    wait_link_cycles(600);

    // each reset alone, then together
    for (int scenario = 0; scenario < 5; scenario++) begin
      delivered_before = frames_delivered;
      down_before = egress_frames_seen;
      #(random_range(0, 800) * 1.0);
      case (scenario)
        0: pulse_resets(1'b1, 1'b0, 1'b0, 320.0);
        1: pulse_resets(1'b0, 1'b1, 1'b0, 320.0);
        2: pulse_resets(1'b0, 1'b0, 1'b1, 320.0);
        3: pulse_resets(1'b1, 1'b1, 1'b1, 320.0);
        default: pulse_resets(1'b1, 1'b0, 1'b1, 320.0);
      endcase
      queue_down_frame(random_range(1, 100));
      wait_link_cycles(1200);
      traffic_quiet();
      if (frames_delivered == delivered_before)
        error($sformatf("no Ethernet frame after reset scenario %0d", scenario));
      if (egress_frames_seen == down_before)
        error($sformatf("no downstream frame after reset scenario %0d", scenario));
      traffic_start();
      wait_link_cycles(300);
    end
    traffic_quiet();
    $display("resets: %0d frames delivered, %0d skipped, %0d downstream frames, %0d null words", frames_delivered,
             frames_skipped, egress_frames_seen, egress_null_words);
  endtask

  // a reset in each cycle of each crossing
  task automatic test_crossings();
    int delivered_before;
    start_up();
    traffic_start();
    wait_link_cycles(600);
    for (int offset = 0; offset < 8; offset++) begin
      rev_message message;
      logic [7:0] room;
      room = next_rx - last_ack_sent;
      if (room > 0) begin
        message = nack_message(last_ack_sent);
        send_urgent(message);
        wait_sent(message);
        #(message.last_word_time + rev_period - $realtime);
        wait_link_cycles(offset);
        pulse_resets(offset % 2 == 1, 1'b0, 1'b1, 320.0);
      end
      wait_link_cycles(200);
      wait_mac_last();
      repeat (offset) @(posedge mac_clk);
      pulse_resets(offset % 2 == 1, 1'b1, 1'b0, 320.0);
      wait_link_cycles(300);
    end
    for (int offset = 0; offset < 6; offset++) begin
      rev_message message;
      message = null;
      queue_down_frame(random_range(40, 64));
      while (message == null || !message.sent) begin
        @(posedge rev_clk);
        if (current_message != null && current_message.kind == KIND_CONTAINER)
          message = current_message;
      end
      #(message.last_word_time + rev_period - $realtime);
      wait_link_cycles(offset);
      pulse_resets(1'b0, 1'b0, 1'b1, 320.0);
      wait_egress_start();
      repeat (offset) @(posedge mac_clk);
      pulse_resets(offset % 2 == 0, offset % 2 == 1, 1'b0, 320.0);
      wait_link_cycles(300);
    end
    wait_link_cycles(600);
    delivered_before = frames_delivered;
    wait_link_cycles(1500);
    traffic_quiet();
    if (frames_delivered == delivered_before)
      error("no Ethernet frame after the crossing resets");
    nack_at_reverse_reset();
    $display("crossings: %0d frames delivered, %0d skipped, %0d downstream frames, %0d null words", frames_delivered,
             frames_skipped, egress_frames_seen, egress_null_words);
  endtask

  // NACK AT A REVERSE RESET
  // The NACK is written at the rev_clk edge W that samples its second word, and the third link_clk edge
  // after W reads it into the replay queue. The link-side clear acts at the third link_clk edge after
  // rev_rst_n falls, so only a fall before the last link_clk edge ahead of W loses the NACK. An offset
  // counts the link_clk edges from that edge to the fall.
  localparam int NACK_READ_EDGE = 3;
  localparam int REVPATH_CLEAR_EDGE = 3;

  task automatic nack_at_reverse_reset();
    ack_auto = 1'b0;
    replay_any_until = 0;
    for (int offset = -2; offset < 4; offset++) begin
      rev_message message;
      logic [7:0] seq;
      int replays_before;
      int expected;
      realtime written;
      realtime fall;
      ack_everything();
      offer(make_frame(200, 2));
      wait_mac_idle();
      wait_received(2);
      seq = last_ack_sent;
      expected = (offset + REVPATH_CLEAR_EDGE >= NACK_READ_EDGE) ? 1 : 0;
      nack_pending[seq] = expected;
      replays_before = eth_containers_replay;
      message = nack_message(seq);
      message.gaps = 1'b0;
      send_urgent(message);
      wait_started(message);

      written = nack_launch[seq][nack_launch[seq].size() - 1] + 2.0 * rev_period;
      fall = written + 0.5;
      if (offset != 0)
        fall = next_edge(written, link_edge_time, link_period) + (offset - 1) * link_period + 0.5;
      #(fall - $realtime);
      rev_pause = 1'b1;
      rev_rst_n <= 1'b0;
      #320.0;
      rev_rst_n <= 1'b1;
      repeat (5) @(posedge rev_clk);
      rev_pause = 1'b0;

      wait_link_cycles(200);
      if (eth_containers_replay - replays_before != expected)
        error($sformatf("%0d replays of a NACK cut by rev_rst_n %0d link cycles after it was written, expected %0d",
                        eth_containers_replay - replays_before, offset, expected));
      nack_pending[seq] = 0;
      nack_launch[seq].delete();
    end
    ack_auto = 1'b1;
    ack_everything();
    check_quiet_status();
  endtask

  task automatic wait_egress_start();
    int waited;
    waited = 0;
    while (!egress_in_frame && waited < 4000) begin
      @(posedge mac_clk);
      waited++;
    end
  endtask

  task automatic wait_mac_last();
    int waited;
    waited = 0;
    while (!(mac_rx_tvalid && mac_rx_tready === 1'b1 && mac_rx_tlast) && waited < 2000) begin
      @(posedge mac_clk);
      waited++;
    end
    @(posedge mac_clk);
  endtask

  // MAC RESET AFTER A COMMIT
  // A short frame held in the builder while phy_link_up is 0 fixes the commit edge C of the long frame
  // behind it. C comes 11 edges after the decision for the short frame's container, that is 6 edges after
  // the edge that samples its word 0. After the long frame's first container the link goes down again,
  // so that the frames written after the clear reach the ingress buffer before its pages are read.
  int commit_offsets[$] = '{0, 1, -1, 2, 1, 0, 3};
  real commit_fall_ns[$] = '{0.5, 3.25, 6.0, 0.5, 6.0, 3.25, 0.5};

  task automatic wait_first_container(output longint start_edge, input int limit);
    start_edge = -1;
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge link_clk);
      if (phy_tx_start === 1'b1 && phy_tx_data[63:60] == 4'd1 && phy_tx_data[59:58] == 2'b01) begin
        start_edge = link_cycle;
        return;
      end
    end
  endtask

  task automatic test_commit_reset();
    int hits[int];
    start_up();
    ack_auto = 1'b1;
    ack_interval = 100;
    mac_frame_gap = 0;
    for (int c = 0; c < NUM_CLASSES; c++)
      config_write(12'h010 + 12'(c), 32'd64);

    foreach (commit_offsets[trial]) begin
      eth_frame held;
      eth_frame frame;
      longint held_start;
      longint frame_start;
      longint fall_edge;
      int offset;
      offset = commit_offsets[trial];
      @(posedge link_clk);
      phy_link_up <= 1'b0;
      held = make_frame(64, 7);
      frame = make_frame((trial == 4) ? 1536 : random_range(700, 900), 7);
      offer(held);
      offer(frame);
      wait_mac_idle();
      wait_link_cycles(40);
      phy_link_up <= 1'b1;
      wait_first_container(held_start, 40);
      if (held_start < 0) begin
        error("the held frame did not leave after phy_link_up rose");
        continue;
      end

      // mac_rst_n falls 0.5 to 6 ns after edge C + offset
      repeat (6 + offset) @(posedge link_clk);
      fall_edge = link_cycle;
      #(commit_fall_ns[trial] - 0.5);
      fork
        pulse_mac_reset();
      join_none
      #1.0;
      frame.optional = offset < 0;
      offer(make_frame(random_range(64, 700), int'($urandom % 8)));
      offer(make_frame((trial == 1) ? 1536 : random_range(64, 700), int'($urandom % 8)));

      wait_first_container(frame_start, 24);
      if (frame_start >= 0) begin
        phy_link_up <= 1'b0;
        hits[int'(fall_edge - (frame_start - 10))]++;
        if (verbose)
          $display("%0.1f commit_reset: mac_rst_n fell %0d cycles after edge C", $realtime,
                   fall_edge - (frame_start - 10));
        wait_link_cycles(250);
        phy_link_up <= 1'b1;
      end else if (offset >= 0) begin
        error($sformatf("frame %0d committed before mac_rst_n fell was not sent", frame.id));
      end
      wait_mac_idle();
      wait_ethernet_drained(4000);
    end

    for (int offset = 0; offset < 2; offset++)
      if (!hits.exists(offset))
        error($sformatf("no run with mac_rst_n falling after edge C+%0d", offset));
    ack_everything();
    check_quiet_status();
    check_field("frames_dropped_quota", status[1][47:32], 0);
    $display("commit_reset: %0d frames delivered, %0d skipped, %0d commit offsets hit", frames_delivered,
             frames_skipped, hits.num());
  endtask

  // LINK RESET ON THE LAST WORD
  // The MAC holds back the tlast word of a 64-byte frame, and offers it only once link_rst_n is low. The
  // next frame follows the tail back to back. The runs step the rise of link_rst_n through a grid of its
  // distances to the next mac_clk edge and to the next link_clk edge.
  function automatic realtime next_edge(realtime after, realtime anchor, real period);
    return anchor + period * $ceil((after - anchor) / period);
  endfunction

  task automatic test_tail_reset();
    int back_to_back;
    string delays;
    realtime mac_edge;
    start_up();
    ack_auto = 1'b1;
    ack_interval = 100;
    mac_frame_gap = 0;
    mac_gap_percent = 0;
    back_to_back = 0;
    delays = "";
    for (int trial = 0; trial < 30; trial++) begin
      eth_frame first;
      eth_frame second;
      realtime rise;
      real delay;
      real mac_lead;
      real link_lead;
      first = make_frame(64, int'($urandom % 8));
      second = make_frame(5, -1);
      mac_hold_beat = 15;
      offer(first);
      offer(second);
      while (!(mac_frame == first && mac_beat == 15))
        @(posedge mac_clk);
      mac_edge = $realtime;

      // rise mac_lead before a mac_clk edge and within 0.4 ns of link_lead before a link_clk edge
      mac_lead = 0.5 + (mac_period / 5.0) * (trial % 5);
      link_lead = (link_period / 6.0) * (0.5 + trial / 5);
      rise = next_edge($realtime + 330.0, mac_edge, mac_period) - mac_lead;
      while (next_edge(rise, link_edge_time, link_period) - rise - link_lead > 0.4 ||
             next_edge(rise, link_edge_time, link_period) - rise - link_lead < -0.4)
        rise += mac_period;
      #(rise - 320.5 - $realtime);
      fork
        begin
          repeat (6) @(posedge mac_clk);
          mac_hold_beat = -1;
        end
      join_none
      pulse_resets(1'b1, 1'b0, 1'b0, 320.0);
      wait_mac_idle();
      delay = (mac_first_word_time - rise) / link_period;
      delays = {delays, $sformatf(" %0.1f", delay)};
      if (mac_first_word_time - mac_tlast_time < mac_period + 0.1)
        back_to_back++;
      wait_ethernet_drained(1000);
      wait_status();
      check_field("frames_dropped_mac after a cut tail", status[1][31:16], 0);
    end
    if (back_to_back == 0)
      error("the second frame never followed the tail back to back");
    ack_everything();
    check_quiet_status();
    $display("tail_reset: second frame taken%s link cycles after link_rst_n rose, %0d back to back", delays,
             back_to_back);
  endtask

  // MAC ROUTE DELAY
  // The MAC models see the outputs 8.3 ns late. link_rst_n falls 7 to 9.5 ns after a mac_clk edge at which
  // the first or the last word of a frame is on offer, first on receive and then on transmit.
  task automatic test_route_reset();
    mac_route_delay = 8.3;
    start_up();
    ack_auto = 1'b1;
    ack_interval = 100;
    mac_frame_gap = 0;
    for (int trial = 0; trial < 8; trial++) begin
      bit last_word;
      last_word = trial % 2;
      forever begin
        while (mac_pending.size() < 4)
          offer(make_frame(random_range(5, 40), int'($urandom % 8)));
        @(posedge mac_clk);
        #1.0;
        if (mac_frame != null && mac_rx_tvalid && mac_rx_tready === 1'b1 &&
            (last_word ? (mac_rx_tlast && mac_beat > 0) : (mac_beat == 0 && !mac_rx_tlast)))
          break;
      end
      #(5.5 + 0.35 * trial);
      pulse_resets(1'b1, 1'b0, 1'b0, 320.0);
      wait_link_cycles(150);
    end
    wait_mac_idle();
    wait_ethernet_drained(4000);

    for (int trial = 0; trial < 4; trial++) begin
      bit last_word;
      last_word = trial % 2;
      mac_ready_percent = 0;
      queue_down_frame(last_word ? random_range(5, 12) : random_range(5, 60));
      for (int waited = 0; waited < 8000; waited++) begin
        @(posedge mac_clk);
        #1.0;
        if (mac_tx_tvalid === 1'b1) begin
          if (last_word ? mac_tx_tlast : !egress_in_frame)
            break;
          mac_tx_tready = 1'b1;
        end
      end
      if (mac_tx_tvalid !== 1'b1)
        error("no downstream word on offer for the transmit reset");
      mac_tx_tready = 1'b1;
      mac_ready_percent = 100;
      #(6.0 + 0.5 * trial);
      pulse_resets(1'b1, 1'b0, 1'b0, 320.0);
      queue_down_frame(random_range(1, 60));
      wait_egress_drained(8000);
    end
    ack_everything();
    check_quiet_status();
    $display("route_reset: %0d frames delivered, %0d skipped, %0d downstream frames, %0d null words",
             frames_delivered, frames_skipped, egress_frames_seen, egress_null_words);
  endtask

  // TEST MODE
  // Every domain runs from scan_clk and every reset pin acts on its logic with no synchronizer. The bench
  // monitors follow the functional clocks, which are stopped, so the checks here are made at the falling
  // edge of scan_clk, half a cycle away from the edges that launch the outputs.
  int scan_starts = 0;

  always @(negedge scan_clk)
    if (test_mode && phy_tx_start === 1'b1)
      scan_starts++;

  function automatic void check_scan_clear(string pin);
    if (mac_rx_tready !== 1'b0)
      error($sformatf("mac_rx_tready not 0 with %s low in test mode", pin));
    if (mac_tx_tvalid !== 1'b0)
      error($sformatf("mac_tx_tvalid not 0 with %s low in test mode", pin));
    if (pin == "link_rst_n" && (phy_tx_start !== 1'b0 || phy_tx_data !== 64'd0 || vid_tready !== 1'b0))
      error("phy_tx_start, phy_tx_data or vid_tready not 0 with link_rst_n low in test mode");
  endfunction

  task automatic wait_scan_ready(string after);
    for (int waited = 0; waited < 200 && mac_rx_tready !== 1'b1; waited++)
      @(negedge scan_clk);
    if (mac_rx_tready !== 1'b1)
      error($sformatf("mac_rx_tready not 1 within 200 scan_clk cycles after %s rose in test mode", after));
  endtask

  // The pin falls 10 ns ahead of a scan_clk edge, so a clear that waited for that edge would be seen.
  task automatic scan_pulse(string pin, int cycles);
    @(negedge scan_clk);
    #10.0;
    case (pin)
      "link_rst_n": link_rst_n = 1'b0;
      "mac_rst_n": mac_rst_n = 1'b0;
      default: rev_rst_n = 1'b0;
    endcase
    #1.0;
    if (pin == "rev_rst_n") begin
      if (mac_rx_tready !== 1'b1)
        error("mac_rx_tready fell with rev_rst_n in test mode");
    end else begin
      check_scan_clear(pin);
    end
    repeat (cycles) begin
      @(negedge scan_clk);
      if (pin == "rev_rst_n") begin
        if (mac_rx_tready !== 1'b1)
          error("mac_rx_tready fell while rev_rst_n was low in test mode");
      end else begin
        check_scan_clear(pin);
      end
    end
    link_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    rev_rst_n = 1'b1;
  endtask

  // one downstream container, sequence 0 after the link reset
  task automatic scan_downstream();
    byte unsigned payload[$];
    rev_message message;
    logic [36:0] expected[$];
    int taken;
    for (int i = 0; i < 10; i++)
      payload.push_back(8'($urandom));
    message = container_message(8'd0, 1'b1, 1'b1, payload, 1'b0);
    for (int i = 0; i < payload.size(); i += 4) begin
      logic [31:0] data;
      int valid;
      valid = (payload.size() - i >= 4) ? 4 : payload.size() - i;
      data = '0;
      for (int b = 0; b < valid; b++)
        data[8*b +: 8] = payload[i + b];
      expected.push_back({i + 4 >= payload.size(), 4'((1 << valid) - 1), data});
    end

    foreach (message.words[i]) begin
      @(negedge scan_clk);
      rc_data = message.words[i];
      rc_valid = 1'b1;
    end
    @(negedge scan_clk);
    rc_valid = 1'b0;

    taken = 0;
    for (int waited = 0; waited < 400 && taken < expected.size(); waited++) begin
      @(negedge scan_clk);
      if (mac_tx_tvalid === 1'b1) begin
        if ({mac_tx_tlast, mac_tx_tkeep, mac_tx_tdata} !== expected[taken])
          error($sformatf("mac_tx word %010h in test mode, expected %010h", {mac_tx_tlast, mac_tx_tkeep,
                                                                             mac_tx_tdata}, expected[taken]));
        taken++;
      end
    end
    if (taken < expected.size())
      error($sformatf("downstream frame in test mode gave %0d of %0d words", taken, expected.size()));
  endtask

  task automatic test_scan_mode();
    int delivered_before;

    // quiet ports, stop the functional clocks
    rev_pause = 1'b1;
    video_valid_percent = 0;
    repeat (2) @(posedge rev_clk);
    functional_clocks_on = 1'b0;
    #(rev_period);
    mac_rx_tvalid = 1'b0;
    mac_tx_tready = 1'b1;
    vid_tvalid = 1'b0;
    rc_valid = 1'b0;
    link_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    rev_rst_n = 1'b0;
    link_reset_state();
    mac_reset_state();

    // all resets, then the ingress path starts
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_clock_on = 1'b1;
    repeat (10) @(negedge scan_clk);
    link_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    rev_rst_n = 1'b1;
    repeat (200) @(negedge scan_clk);
    if (mac_rx_tready !== 1'b1 || mac_rx_tvalid !== 1'b0)
      error("mac_rx_tready not 1 200 scan_clk cycles after the resets rose in test mode");

    // each pin alone
    scan_pulse("mac_rst_n", 9);
    wait_scan_ready("mac_rst_n");
    scan_pulse("link_rst_n", 9);
    scan_starts = 0;
    wait_scan_ready("link_rst_n");
    repeat (40) @(negedge scan_clk);
    if (scan_starts == 0)
      error("no phy_tx_start after link_rst_n rose in test mode");
    scan_starts = 0;
    scan_pulse("rev_rst_n", 20);
    if (scan_starts == 0)
      error("no phy_tx_start while rev_rst_n was low in test mode");
    repeat (20) @(negedge scan_clk);
    if (mac_rx_tready !== 1'b1)
      error("mac_rx_tready not 1 after a rev_rst_n pulse in test mode");
    scan_downstream();

    // back to func mode
    link_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    rev_rst_n = 1'b0;
    link_reset_state();
    mac_reset_state();
    scan_clock_on = 1'b0;
    #(scan_period + 1.0);
    test_mode = 1'b0;
    functional_clocks_on = 1'b1;
    start_up();
    rev_pause = 1'b0;

    delivered_before = frames_delivered;
    offer(make_frame(random_range(64, 400), int'($urandom % 8)));
    wait_mac_idle();
    wait_ethernet_drained(4000);
    ack_everything();
    check_quiet_status();
    $display("test_mode: %0d frame delivered after the return to func mode", frames_delivered - delivered_before);
  endtask

  // WATCHDOG
  initial begin
    realtime limit;
    limit = 2.0e6;
    #(limit);
    $display("BENCH FAIL watchdog after %0.0f ns in test %s", limit, test_name);
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    foreach (nack_pending[s])
      nack_pending[s] = 0;
    foreach (sent_valid[s])
      sent_valid[s] = 1'b0;
    self_check_vectors();
    case (test_name)
      "workload": test_workload();
      "video": test_video();
      "reverse": test_reverse();
      "replay": test_replay();
      "gates": test_gates();
      "open_list": test_open_list();
      "ingress": test_ingress();
      "resets": begin
        test_resets();
        test_scan_mode();
      end
      "test_mode": test_scan_mode();
      "crossings": test_crossings();
      "commit_reset": test_commit_reset();
      "tail_reset": test_tail_reset();
      "route_reset": test_route_reset();
      "reset_cuts": begin
        test_tail_reset();
        test_route_reset();
      end
      default: error($sformatf("unknown test %s", test_name));
    endcase
    wait_link_cycles(20);
    if (errors == 0 && bench_did_work()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  function automatic bit bench_did_work();
    if (frames_delivered == 0 && video_containers == 0 && egress_frames_seen == 0) begin
      error("the run moved no traffic");
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // MODEL VECTORS
  logic [63:0] forward_vectors[13*16];

  task automatic self_check_vectors();
    logic [63:0] words[16];
    $readmemh("tests/cases/forward_containers.hex", forward_vectors);
    for (int c = 0; c < 13; c++) begin
      for (int w = 0; w < 16; w++)
        words[w] = forward_vectors[16 * c + w];
      if ($isunknown(words[15]) || container_crc(words) != words[15][31:0])
        error($sformatf("bench CRC disagrees with the model on vector container %0d", c));
    end
  endtask

endmodule
