// Link side of the reverse channel, which returns downstream frames to the MAC in order.
module reverse_path #(
  parameter int NUM_CLASSES = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           egress_clear_n,
  input  logic           entry_empty,
  input  logic [65:0]    entry_data,
  output logic           entry_rd_en,
  input  logic           egress_full,
  output logic           egress_wr_en,
  output logic [67:0]    egress_wr_data,
  output logic [7:0]     rev_ack,
  output logic           rev_nack,
  output logic [7:0]     rev_nack_seq,
  output logic [1:0]     cfg_ctrl,
  output logic [23:0]    cfg_class_map,
  output logic [2:0]     cfg_untagged_pcp,
  output logic [5:0]     cfg_gcl_length,
  output logic [31:0]    cfg_base_time,
  output logic [55:0]    cfg_quota,
  output logic [1023:0]  cfg_gcl,
  output logic           cfg_gate_update,
  output logic [15:0]    stat_rev_crc_errors,
  output logic [15:0]    stat_rev_containers_dropped,
  output logic [15:0]    stat_rev_frames_delivered,
  output logic [15:0]    stat_config_writes,
  output logic           wake_reverse
);

  localparam logic [1:0] TAG_HEADER = 2'd0;
  localparam logic [1:0] TAG_DATA   = 2'd1;
  localparam logic [1:0] TAG_END    = 2'd2;
  localparam logic [1:0] TAG_CONFIG = 2'd3;

  localparam int MAX_FRAME_CONTAINERS = 48;

  typedef enum logic [1:0] {
    PROBE,
    RELEASE,
    DROP
  } walk_t;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ENTRY REGISTER
  logic [65:0] entry;
  logic        entry_valid;
  logic [1:0]  entry_tag;
  logic [7:0]  entry_seq;
  logic [5:0]  entry_count;
  logic        entry_first;
  logic        entry_last;

  // CONTAINER BEING RECEIVED
  logic        accept;
  logic [5:0]  receive_slot;
  logic        receive_first;
  logic        receive_last;
  logic [4:0]  receive_last_byte;  // byte count minus one
  logic [1:0]  receive_word;

  // SLOT STATE
  logic [63:0] slot_valid;
  logic [63:0] slot_first;
  logic [63:0] slot_last;
  logic [4:0]  slot_last_byte [64];
  logic [6:0]  valid_count;
  logic [7:0]  expected;

  // RELEASE WALKER
  walk_t       walk;
  logic [5:0]  probe_slot;
  logic [5:0]  probe_offset;
  logic        probe_fresh;        // view registers hold the slot under the probe
  logic        view_valid;
  logic        view_first;
  logic        view_last;
  logic [4:0]  view_last_byte;
  logic [5:0]  containers_left;
  logic        drop_counted;
  logic [1:0]  read_word;
  logic [1:0]  final_words;        // words minus one in the frame's last container
  logic [2:0]  final_last_byte;

  // SRAM PORT AND READ PIPELINE
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_dout;
  logic [63:0] sram_data;
  logic [2:0]  read_valid;
  logic [3:0]  read_meta [3];      // {frame last, last byte index} beside each read stage

  // STAGING BUFFER
  logic [67:0] stage [2];
  logic [1:0]  stage_count;
  logic        stage_head;
  logic        stage_tail;
  logic        stage_write;

  logic [1:0]  hold;
  logic        crc_error_event;
  logic [1:0]  drop_events;
  logic        delivered_event;

  logic        header;
  logic        data_word;
  logic        end_word;
  logic        config_word;
  logic        in_window;
  logic        egress_open;
  logic        count_legal;
  logic        sram_write;
  logic        crc_error;
  logic        mark;
  logic        end_drop;
  logic        probe_valid;
  logic        probe_advance;
  logic        probe_moved;
  logic        walk_done;
  logic        probe_first;
  logic        probe_last;
  logic        head_drop;
  logic        final_container;
  logic [1:0]  word_limit;
  logic        container_done;
  logic [1:0]  credit_used;
  logic        read_issue;
  logic        free_head;
  logic        walk_drop;
  logic        busy;
  logic        push;

  // ENTRY CAPTURE
  assign entry_rd_en = !entry_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= !entry_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!entry_empty) begin
      entry <= entry_data;
    end
  end

  assign entry_tag   = entry[65:64];
  assign entry_seq   = entry[15:8];
  assign entry_first = entry[7];
  assign entry_last  = entry[6];
  assign entry_count = entry[5:0];

  assign header      = entry_valid && entry_tag == TAG_HEADER;
  assign data_word   = entry_valid && entry_tag == TAG_DATA;
  assign end_word    = entry_valid && entry_tag == TAG_END;
  assign config_word = entry_valid && entry_tag == TAG_CONFIG;

  // HEADER CHECK
  // A valid slot inside the window can only hold the same sequence number and marks a duplicate.
  assign in_window   = 8'(entry_seq - expected) < 8'd64;
  assign count_legal = entry_count != 6'd0 && entry_count <= 6'd32 && (entry_last || entry_count == 6'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept       <= 1'b0;
      receive_word <= '0;
    end else if (header) begin
      accept       <= in_window && !slot_valid[entry_seq[5:0]] && count_legal;
      receive_word <= '0;
    end else if (end_word) begin
      accept <= 1'b0;
    end else if (sram_write) begin
      receive_word <= receive_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      receive_slot      <= entry_seq[5:0];
      receive_first     <= entry_first;
      receive_last      <= entry_last;
      receive_last_byte <= 5'(entry_count - 6'd1);
    end
  end

  assign sram_write = data_word && accept;
  assign crc_error  = end_word && !entry[0];
  assign mark       = end_word && entry[0] && accept;
  assign end_drop   = end_word && entry[0] && !accept;

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_first  <= '0;
      slot_last   <= '0;
      valid_count <= '0;
      expected    <= '0;
    end else begin
      if (mark) begin
        slot_valid[receive_slot] <= 1'b1;
        slot_first[receive_slot] <= receive_first;
        slot_last[receive_slot]  <= receive_last;
      end
      if (free_head) begin
        slot_valid[expected[5:0]] <= 1'b0;
        expected                  <= expected + 8'd1;
      end
      if (mark && !free_head) begin
        valid_count <= valid_count + 7'd1;
      end else if (free_head && !mark) begin
        valid_count <= valid_count - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark) begin
      slot_last_byte[receive_slot] <= receive_last_byte;
    end
  end

  // RELEASE WALKER
  // egress_open rises one cycle after the egress path clear ends, and the walker reads only this copy.
  always_ff @(posedge clk or negedge egress_clear_n) begin
    if (!egress_clear_n) begin
      egress_open <= 1'b0;
    end else begin
      egress_open <= 1'b1;
    end
  end

  // The slot under the probe is read into view registers, and the walker acts on them one cycle later.
  // A moved probe waits for its view, and a slot marked valid meanwhile is seen in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_fresh <= 1'b0;
      view_valid  <= 1'b0;
      view_first  <= 1'b0;
      view_last   <= 1'b0;
    end else begin
      probe_fresh <= !probe_moved;
      view_valid  <= slot_valid[probe_slot];
      view_first  <= slot_first[probe_slot];
      view_last   <= slot_last[probe_slot];
    end
  end

  always_ff @(posedge clk) begin
    view_last_byte <= slot_last_byte[probe_slot];
  end

  assign probe_valid = probe_fresh && view_valid;
  assign probe_first = view_first;
  assign probe_last  = view_last;
  assign head_drop   = walk == PROBE && probe_valid && probe_offset == 6'd0 && !probe_first;

  assign final_container = containers_left == 6'd1;
  assign word_limit      = final_container ? final_words : 2'd3;
  assign container_done  = read_word == word_limit;

  // Reads are issued against a credit of two words held between the SRAM and the egress FIFO.
  assign credit_used = {1'b0, read_valid[0]} + {1'b0, read_valid[1]} + {1'b0, read_valid[2]} + stage_count;
  assign read_issue  = walk == RELEASE && egress_open && !sram_write && credit_used < 2'd2;
  assign free_head   = head_drop || (read_issue && container_done) || walk == DROP;
  assign walk_drop   = head_drop || (walk == DROP && drop_counted);

  assign probe_advance = walk == PROBE && probe_valid && !head_drop && !(probe_offset != 6'd0 && probe_first) && !probe_last && probe_offset != 6'(MAX_FRAME_CONTAINERS - 1);
  assign walk_done     = (read_issue && container_done && final_container) || (walk == DROP && final_container);
  assign probe_moved   = head_drop || probe_advance || walk_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk            <= PROBE;
      probe_slot      <= '0;
      probe_offset    <= '0;
      containers_left <= '0;
      drop_counted    <= 1'b0;
      read_word       <= '0;
      final_words     <= '0;
      final_last_byte <= '0;
    end else begin
      case (walk)
        PROBE: begin
          if (head_drop) begin
            probe_slot <= probe_slot + 6'd1;
          end else if (probe_valid && probe_offset != 6'd0 && probe_first) begin
            walk            <= DROP;
            containers_left <= probe_offset;
            drop_counted    <= 1'b1;
          end else if (probe_valid && probe_last) begin
            if (egress_open) begin
              walk            <= RELEASE;
              containers_left <= probe_offset + 6'd1;
              read_word       <= '0;
              final_words     <= view_last_byte[4:3];
              final_last_byte <= view_last_byte[2:0];
            end
          end else if (probe_valid && probe_offset == 6'(MAX_FRAME_CONTAINERS - 1)) begin
            walk            <= DROP;
            containers_left <= 6'(MAX_FRAME_CONTAINERS);
            drop_counted    <= 1'b1;
          end else if (probe_advance) begin
            probe_slot   <= probe_slot + 6'd1;
            probe_offset <= probe_offset + 6'd1;
          end
        end
        RELEASE: begin
          // A clear of the egress path discards the rest of the frame, uncounted.
          if (!egress_open) begin
            walk         <= DROP;
            drop_counted <= 1'b0;
          end else if (read_issue) begin
            read_word <= container_done ? 2'd0 : read_word + 2'd1;
            if (container_done) begin
              containers_left <= containers_left - 6'd1;
            end
            if (container_done && final_container) begin
              walk         <= PROBE;
              probe_slot   <= expected[5:0] + 6'd1;
              probe_offset <= '0;
            end
          end
        end
        DROP: begin
          containers_left <= containers_left - 6'd1;
          if (final_container) begin
            walk         <= PROBE;
            probe_slot   <= expected[5:0] + 6'd1;
            probe_offset <= '0;
          end
        end
        default: begin
          walk <= PROBE;
        end
      endcase
    end
  end

  // SRAM PORT
  // Container writes win the single port, and a release read waits one cycle behind them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= sram_write || read_issue;
      sram_wen <= sram_write;
      sram_ren <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= sram_write ? {receive_slot, receive_word} : {expected[5:0], read_word};
    sram_din  <= entry[63:0];
  end

  sram_1p_256x64 u_reorder_sram (
    .clk  (clk),
    .men  (sram_men),
    .wen  (sram_wen),
    .ren  (sram_ren),
    .addr (sram_addr),
    .din  (sram_din),
    .dout (sram_dout)
  );

  always_ff @(posedge clk) begin
    sram_data <= sram_dout;
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge egress_clear_n) begin
    if (!egress_clear_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_meta[0] <= final_container && container_done ? {1'b1, final_last_byte} : 4'b0111;
    read_meta[1] <= read_meta[0];
    read_meta[2] <= read_meta[1];
  end

  // STAGING BUFFER
  assign stage_write    = read_valid[2];
  assign push           = stage_count != 2'd0 && !egress_full;
  assign egress_wr_en   = push;
  assign egress_wr_data = stage[stage_head];

  always_ff @(posedge clk or negedge egress_clear_n) begin
    if (!egress_clear_n) begin
      stage_count <= '0;
      stage_head  <= 1'b0;
      stage_tail  <= 1'b0;
    end else begin
      stage_count <= stage_count + {1'b0, stage_write} - {1'b0, push};
      if (push) begin
        stage_head <= !stage_head;
      end
      if (stage_write) begin
        stage_tail <= !stage_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      stage[stage_tail] <= {read_meta[2], sram_data};
    end
  end

  // STATUS COUNTERS
  // Events are registered first to start the counter carry chains at flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_error_event <= 1'b0;
      drop_events     <= '0;
      delivered_event <= 1'b0;
    end else begin
      crc_error_event <= crc_error;
      drop_events     <= {1'b0, end_drop} + {1'b0, walk_drop};
      delivered_event <= push && egress_wr_data[67];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_rev_crc_errors         <= '0;
      stat_rev_containers_dropped <= '0;
      stat_rev_frames_delivered   <= '0;
    end else begin
      stat_rev_crc_errors         <= saturating_add(stat_rev_crc_errors, {1'b0, crc_error_event});
      stat_rev_containers_dropped <= saturating_add(stat_rev_containers_dropped, drop_events);
      stat_rev_frames_delivered   <= saturating_add(stat_rev_frames_delivered, {1'b0, delivered_event});
    end
  end

  // REGION WAKE
  // The region stays on for a few cycles after the last activity so the window scan settles and pulses end.
  assign busy = !entry_empty || entry_valid || walk != PROBE || !probe_fresh || probe_valid || read_valid != 3'd0 || stage_count != 2'd0 || sram_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold         <= '0;
      wake_reverse <= 1'b0;
    end else begin
      if (busy) begin
        hold <= 2'd3;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
      wake_reverse <= busy || hold != 2'd0;
    end
  end

  // CONFIGURATION AND WINDOW STATUS
  reverse_path_config #(.NUM_CLASSES(NUM_CLASSES)) u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .write_en           (config_word),
    .write_addr         (entry[43:32]),
    .write_data         (entry[31:0]),
    .cfg_ctrl           (cfg_ctrl),
    .cfg_class_map      (cfg_class_map),
    .cfg_untagged_pcp   (cfg_untagged_pcp),
    .cfg_gcl_length     (cfg_gcl_length),
    .cfg_base_time      (cfg_base_time),
    .cfg_quota          (cfg_quota),
    .cfg_gcl            (cfg_gcl),
    .cfg_gate_update    (cfg_gate_update),
    .stat_config_writes (stat_config_writes)
  );

  reverse_path_nack_scan u_nack_scan (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_valid   (slot_valid),
    .expected     (expected),
    .valid_count  (valid_count),
    .rev_ack      (rev_ack),
    .rev_nack     (rev_nack),
    .rev_nack_seq (rev_nack_seq)
  );

endmodule
