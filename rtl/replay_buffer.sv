// Replay buffer of the last 64 Ethernet containers.
module replay_buffer (
  input  logic         clk_aon,
  input  logic         clk_build,
  input  logic         rst_n,
  input  logic         ack_fifo_empty,
  input  logic [8:0]   ack_fifo_data,
  output logic         ack_fifo_rd_en,
  input  logic         take_replay,     // decision cycle only
  input  logic         take_eth,        // decision cycle only
  input  logic [63:0]  bus_word,
  output logic         replay_valid,
  output logic [7:0]   replay_seq,
  output logic [7:0]   next_seq,
  output logic [7:0]   ack_seq,
  output logic [6:0]   unacked,
  output logic         window_room,
  output logic [255:0] read_data,
  output logic [15:0]  nack_replays,
  output logic [15:0]  timer_replays,
  output logic [15:0]  nacks_dropped,
  output logic [15:0]  acks_ignored,
  output logic         busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [9:0] TIMER_LAST = 10'd1023;

  // REVERSE MESSAGES
  logic       message;
  logic       is_nack;
  logic [7:0] message_seq;
  logic [7:0] offset;
  logic       ack_accept;
  logic       nack_accept;
  logic       window_nonempty;

  logic [7:0] queue [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic       queue_nonempty;
  logic       queue_pop;

  assign message     = !ack_fifo_empty;
  assign is_nack     = ack_fifo_data[8];
  assign message_seq = ack_fifo_data[7:0];
  assign offset      = message_seq - ack_seq;

  assign ack_fifo_rd_en = message;

  assign window_nonempty = unacked != 7'd0;
  assign ack_accept      = message && !is_nack && (offset != 8'd0) && (offset <= {1'b0, unacked});
  assign nack_accept     = message && is_nack && (offset < {1'b0, unacked}) && (queue_count != 3'(QUEUE_DEPTH));

  // The drop events are registered before they are counted, to keep the counters off the
  // window compare path.
  logic nack_dropped;
  logic ack_ignored;

  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      nack_dropped  <= 1'b0;
      ack_ignored   <= 1'b0;
      nacks_dropped <= '0;
      acks_ignored  <= '0;
    end else begin
      nack_dropped <= message && is_nack && !nack_accept;
      ack_ignored  <= message && !is_nack && !ack_accept;
      if (nack_dropped && nacks_dropped != 16'hFFFF) begin
        nacks_dropped <= nacks_dropped + 16'd1;
      end
      if (ack_ignored && acks_ignored != 16'hFFFF) begin
        acks_ignored <= acks_ignored + 16'd1;
      end
    end
  end

  // REPLAY QUEUE
  // A queued replay is sent even after an ACK covers it. Replays win each decision, and no
  // new container can reuse the row block of a queued one.
  logic [2:0] push_index;

  assign queue_nonempty = queue_count != 3'd0;
  assign queue_pop      = take_replay && queue_nonempty;
  assign push_index     = queue_count - 3'(queue_pop);

  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      queue_count <= queue_count + 3'(nack_accept) - 3'(queue_pop);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (nack_accept && push_index == 3'(i)) begin
          queue[i] <= message_seq;
        end else if (queue_pop && i < QUEUE_DEPTH - 1) begin
          queue[i] <= queue[(i + 1) % QUEUE_DEPTH];
        end
      end
    end
  end

  // REPLAY TIMER
  logic [9:0] timer_count;
  logic       timer_pending;
  logic       timer_fire;

  assign timer_fire = window_nonempty && !ack_accept && timer_count == TIMER_LAST;

  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      timer_count   <= '0;
      timer_pending <= 1'b0;
    end else begin
      if (!window_nonempty || ack_accept || timer_fire) begin
        timer_count <= '0;
      end else begin
        timer_count <= timer_count + 10'd1;
      end
      if (!window_nonempty) begin
        timer_pending <= 1'b0;
      end else if (timer_fire) begin
        timer_pending <= 1'b1;
      end else if (take_replay && !queue_nonempty) begin
        timer_pending <= 1'b0;
      end
    end
  end

  assign replay_valid = queue_nonempty || (timer_pending && window_nonempty);
  assign replay_seq   = queue_nonempty ? queue[0] : ack_seq;

  // WINDOW
  logic [7:0] next_seq_next;
  logic [7:0] ack_seq_next;
  logic [6:0] unacked_next;

  assign next_seq_next = next_seq + 8'(take_eth);
  assign ack_seq_next  = ack_accept ? message_seq : ack_seq;
  assign unacked_next  = 7'(next_seq_next - ack_seq_next);

  always_ff @(posedge clk_build or negedge rst_n) begin
    if (!rst_n) begin
      next_seq      <= '0;
      ack_seq       <= '0;
      unacked       <= '0;
      window_room   <= 1'b1;
      nack_replays  <= '0;
      timer_replays <= '0;
    end else begin
      next_seq    <= next_seq_next;
      ack_seq     <= ack_seq_next;
      unacked     <= unacked_next;
      window_room <= unacked_next[6] == 1'b0;
      if (take_replay && queue_nonempty && nack_replays != 16'hFFFF) begin
        nack_replays <= nack_replays + 16'd1;
      end
      if (take_replay && !queue_nonempty && timer_replays != 16'hFFFF) begin
        timer_replays <= timer_replays + 16'd1;
      end
    end
  end

  // SRAM ACCESS SEQUENCE
  // Container q is stored in SRAM q[1:0] at rows {q[5:2], k}. A slot reads or writes words 0 to 14
  // in the cycles D+1 to D+15 after its decision. A macro never sees two accesses in one cycle.
  logic       access_start;
  logic [5:0] start_seq;
  logic       access_active;
  logic [3:0] access_word;
  logic [5:0] access_seq;
  logic       access_write;
  logic [7:0] address_bus;
  logic [1:0] enable_macro;
  logic       enable_any;
  logic       write_any;

  assign access_start = take_replay || take_eth;
  assign start_seq    = take_replay ? replay_seq[5:0] : next_seq[5:0];
  assign address_bus  = access_start ? {start_seq[5:2], 4'd0} : {access_seq[5:2], access_word};
  assign enable_macro = access_start ? start_seq[1:0] : access_seq[1:0];
  assign enable_any   = access_start || access_active;
  assign write_any    = access_start ? take_eth : access_write;

  always_ff @(posedge clk_build or negedge rst_n) begin
    if (!rst_n) begin
      access_active <= 1'b0;
      access_word   <= '0;
      access_seq    <= '0;
      access_write  <= 1'b0;
    end else if (access_start) begin
      access_active <= 1'b1;
      access_word   <= 4'd1;
      access_seq    <= start_seq;
      access_write  <= take_eth;
    end else if (access_active) begin
      access_word <= access_word + 4'd1;
      if (access_word == 4'd14) begin
        access_active <= 1'b0;
      end
    end
  end

  // REPLAY SRAMS
  // Each macro has address, control and data registers beside it, all loaded from the
  // common buses, and its output goes straight into a register.
  logic [3:0]  macro_men;
  logic [3:0]  macro_wen;
  logic [3:0]  macro_ren;
  logic [7:0]  macro_addr [4];
  logic [63:0] macro_din [4];
  logic [63:0] macro_dout [4];
  logic [63:0] macro_out [4];

  always_ff @(posedge clk_build or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= '0;
      macro_wen <= '0;
      macro_ren <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        macro_men[m] <= enable_any && enable_macro == 2'(m);
        macro_wen[m] <= enable_any && enable_macro == 2'(m) && write_any;
        macro_ren[m] <= enable_any && enable_macro == 2'(m) && !write_any;
      end
    end
  end

  always_ff @(posedge clk_build) begin
    for (int m = 0; m < 4; m++) begin
      macro_addr[m] <= address_bus;
      macro_din[m]  <= bus_word;
      macro_out[m]  <= macro_dout[m];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_1p_256x64 u_sram (
      .clk  (clk_build),
      .men  (macro_men[m]),
      .wen  (macro_wen[m]),
      .ren  (macro_ren[m]),
      .addr (macro_addr[m]),
      .din  (macro_din[m]),
      .dout (macro_dout[m])
    );

    assign read_data[64*m +: 64] = macro_out[m];
  end

  assign busy = window_nonempty || queue_nonempty || timer_pending || access_active || (macro_men != 4'd0);

endmodule
