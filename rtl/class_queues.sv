// Frame queues of the traffic classes.
module class_queues #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                     clk_ingress,
  input  logic                     clear_n,            // ingress path clear
  input  logic                     link_rst_n,         // link reset alone, for the counters
  input  logic                     desc_empty,
  input  logic [1:0]               desc_reason,
  input  logic [5:0]               desc_first_page,
  input  logic                     desc_tagged,
  input  logic [2:0]               desc_pcp,
  input  logic [10:0]              desc_length,
  output logic                     desc_pop,
  input  logic [23:0]              cfg_class_map,
  input  logic [2:0]               cfg_untagged_pcp,
  input  logic [7*NUM_CLASSES-1:0] cfg_quota,
  input  logic                     commit_valid,
  input  logic [2:0]               commit_class,
  input  logic                     free_valid,
  input  logic [2:0]               free_class,
  input  logic [NUM_CLASSES-1:0]   drop_request,
  input  logic                     drop_ready,
  output logic                     arrive_valid,
  output logic [4:0]               arrive_pages,
  output logic                     drop_valid,
  output logic [5:0]               drop_first_page,
  output logic [4:0]               drop_pages,
  output logic [NUM_CLASSES-1:0]   head_valid,
  output logic [6*NUM_CLASSES-1:0] head_first_page,
  output logic [11*NUM_CLASSES-1:0] head_length,
  output logic [4*NUM_CLASSES-1:0] head_n,
  output logic [NUM_CLASSES-1:0]   head_stable,
  output logic [15:0]              stat_frames_dropped_mac,
  output logic [15:0]              stat_frames_dropped_quota,
  output logic [15:0]              stat_frames_dropped_window,
  output logic                     busy
);

  localparam int NC         = NUM_CLASSES;
  localparam int CLASS_BITS = $clog2(NC);

  // Pages of a frame of the given length in bytes.
  function automatic logic [4:0] page_count(input logic [10:0] length);
    return 5'((length + 11'd63) >> 6);
  endfunction

  // Containers of 112 payload bytes for a frame of the given length.
  function automatic logic [3:0] container_count(input logic [10:0] length);
    logic [3:0] count;
    count = 4'd1;
    for (int k = 1; k < 14; k++) begin
      if (length > 11'(112 * k)) begin
        count = 4'(k + 1);
      end
    end
    return count;
  endfunction

  // Lowest set bit of a class mask.
  function automatic logic [CLASS_BITS-1:0] lowest_class(input logic [NC-1:0] mask);
    logic [CLASS_BITS-1:0] index;
    index = '0;
    for (int c = NC - 1; c >= 0; c--) begin
      if (mask[c]) begin
        index = CLASS_BITS'(c);
      end
    end
    return index;
  endfunction

  // FRAME POOL
  // Entries are indexed by a frame's first page and are read only for frames that are linked.
  logic [10:0]           frame_length [64];
  logic [5:0]            next_frame [64];
  logic [63:0]           length_write;       // one-hot entry enables, decoded in stage 2
  logic [63:0]           link_write;

  // QUEUE STATE
  logic [5:0]            head_page [NC];
  logic [10:0]           head_bytes [NC];
  logic [3:0]            head_containers [NC];
  logic [4:0]            head_pages [NC];
  logic [NC-1:0]         head_loaded;
  logic [NC-1:0]         settle_first;
  logic [NC-1:0]         settle_second;
  logic [NC-1:0]         nonempty;
  logic [5:0]            tail_page [NC];
  logic [6:0]            held_pages [NC];
  logic [NC-1:0]         fetch_needed;

  // DESCRIPTOR PIPELINE
  logic                  stage1_valid;
  logic [1:0]            stage1_reason;
  logic [5:0]            stage1_first;
  logic                  stage1_tagged;
  logic [2:0]            stage1_pcp;
  logic [10:0]           stage1_length;
  logic                  stage2_valid;
  logic                  stage2_drop_mac;
  logic [CLASS_BITS-1:0] stage2_class;
  logic [5:0]            stage2_first;
  logic [10:0]           stage2_length;
  logic [4:0]            stage2_pages;
  logic [3:0]            stage2_containers;
  logic                  stage3_valid;
  logic                  stage3_drop_mac;
  logic                  stage3_quota_fail;
  logic [CLASS_BITS-1:0] stage3_class;
  logic [5:0]            stage3_first;
  logic [10:0]           stage3_length;
  logic [4:0]            stage3_pages;
  logic [3:0]            stage3_containers;
  logic                  pipeline_busy;
  logic [2:0]            stage1_pcp_used;
  logic [2:0]            stage1_class_field;
  logic [7:0]            stage2_demand;
  logic                  stage3_drop;
  logic                  stage3_walk;
  logic                  stage3_take;
  logic                  append;

  // QUEUE OPERATIONS
  logic [CLASS_BITS-1:0] commit_index;
  logic                  commit_select;
  logic [NC-1:0]         drop_candidates;
  logic [CLASS_BITS-1:0] drop_index;
  logic                  drop_select;
  logic                  pop;
  logic                  pop_commit;
  logic [CLASS_BITS-1:0] pop_index;
  logic [5:0]            pop_page;
  logic                  pop_single;
  logic [5:0]            pop_next;
  logic                  drop_take;
  logic [NC-1:0]         head_change;

  // HEAD FETCH
  logic                  fetch_busy;
  logic [CLASS_BITS-1:0] fetch_index;
  logic [5:0]            fetch_page;
  logic                  load_valid;
  logic [10:0]           load_length;

  // DESCRIPTOR PIPELINE
  // One descriptor is in flight at a time, which lets the quota test see the held pages of all earlier
  // frames.
  assign pipeline_busy = stage1_valid | stage2_valid | stage3_valid;
  assign desc_pop      = !desc_empty & !pipeline_busy;

  assign stage1_pcp_used    = stage1_tagged ? stage1_pcp : cfg_untagged_pcp;
  assign stage1_class_field = cfg_class_map[3*stage1_pcp_used +: 3];
  assign stage2_demand      = {1'b0, held_pages[stage2_class]} + {3'd0, stage2_pages};

  assign stage3_drop = stage3_drop_mac | stage3_quota_fail;
  assign stage3_walk = stage3_drop & (stage3_pages != 5'd0);
  assign stage3_take = stage3_valid & !pop & (!stage3_walk | drop_ready);
  assign append      = stage3_take & !stage3_drop;

  always_ff @(posedge clk_ingress or negedge clear_n) begin
    if (!clear_n) begin
      stage1_valid      <= 1'b0;
      stage1_reason     <= 2'd0;
      stage1_first      <= 6'd0;
      stage1_tagged     <= 1'b0;
      stage1_pcp        <= 3'd0;
      stage1_length     <= 11'd0;
      stage2_valid      <= 1'b0;
      stage2_drop_mac   <= 1'b0;
      stage2_class      <= '0;
      stage2_first      <= 6'd0;
      stage2_length     <= 11'd0;
      stage2_pages      <= 5'd0;
      stage2_containers <= 4'd0;
      stage3_valid      <= 1'b0;
      stage3_drop_mac   <= 1'b0;
      stage3_quota_fail <= 1'b0;
      stage3_class      <= '0;
      stage3_first      <= 6'd0;
      stage3_length     <= 11'd0;
      stage3_pages      <= 5'd0;
      stage3_containers <= 4'd0;
    end else begin
      stage1_valid <= desc_pop;
      if (desc_pop) begin
        stage1_reason <= desc_reason;
        stage1_first  <= desc_first_page;
        stage1_tagged <= desc_tagged;
        stage1_pcp    <= desc_pcp;
        stage1_length <= desc_length;
      end

      stage2_valid <= stage1_valid;
      if (stage1_valid) begin
        stage2_drop_mac   <= stage1_reason != 2'd0;
        stage2_class      <= stage1_class_field[CLASS_BITS-1:0];
        stage2_first      <= stage1_first;
        stage2_length     <= stage1_length;
        stage2_pages      <= page_count(stage1_length);
        stage2_containers <= container_count(stage1_length);
      end

      if (stage2_valid) begin
        stage3_valid      <= 1'b1;
        stage3_drop_mac   <= stage2_drop_mac;
        stage3_quota_fail <= stage2_demand > {1'b0, cfg_quota[7*stage2_class +: 7]};
        stage3_class      <= stage2_class;
        stage3_first      <= stage2_first;
        stage3_length     <= stage2_length;
        stage3_pages      <= stage2_pages;
        stage3_containers <= stage2_containers;
      end else if (stage3_take) begin
        stage3_valid <= 1'b0;
      end
    end
  end

  // OPERATION SELECT
  // A pop is chosen in one cycle and carried out in the next, which keeps the head mux and the 64:1 link
  // lookup in separate cycles. A commit is always taken. A head drop is chosen only in a cycle without a
  // commit, a pop or a descriptor waiting to act, which keeps the two users of the page walker apart.
  assign commit_index    = commit_class[CLASS_BITS-1:0];
  assign commit_select   = commit_valid & head_loaded[commit_index];
  assign drop_candidates = drop_request & head_loaded & head_stable;
  assign drop_index      = lowest_class(drop_candidates);
  assign drop_select     = !commit_valid & !pop & !stage3_valid & (|drop_candidates) & drop_ready;

  always_ff @(posedge clk_ingress or negedge clear_n) begin
    if (!clear_n) begin
      pop        <= 1'b0;
      pop_commit <= 1'b0;
      pop_index  <= '0;
      pop_page   <= 6'd0;
    end else begin
      pop        <= commit_select | drop_select;
      pop_commit <= commit_select;
      pop_index  <= commit_select ? commit_index : drop_index;
      pop_page   <= commit_select ? head_page[commit_index] : head_page[drop_index];
    end
  end

  assign pop_single = pop_page == tail_page[pop_index];
  assign pop_next   = next_frame[pop_page];
  assign drop_take  = pop & !pop_commit;

  assign drop_valid      = drop_take | (stage3_take & stage3_walk);
  assign drop_first_page = drop_take ? pop_page : stage3_first;
  assign drop_pages      = drop_take ? head_pages[pop_index] : stage3_pages;

  assign arrive_valid = stage3_take;
  assign arrive_pages = stage3_pages;

  // FRAME POOL WRITES
  // Both entries are written in the first stage 3 cycle, before the descriptor is taken, from enables
  // decoded in stage 2. This keeps pop and the page decode out of the 64 write enables. It is safe because
  // a new frame's own entry is read only once the frame is queued, and the link entry of a queue's tail is
  // read only after the next append has written it again, even when a quota drop wrote it first. A tail
  // popped during stage 2 is held by transmit or the drop walk and cannot be queued again a cycle later.
  always_ff @(posedge clk_ingress or negedge clear_n) begin
    if (!clear_n) begin
      length_write <= 64'd0;
      link_write   <= 64'd0;
    end else begin
      for (int p = 0; p < 64; p++) begin
        length_write[p] <= stage2_valid & !stage2_drop_mac & (stage2_first == 6'(p));
        link_write[p]   <= stage2_valid & !stage2_drop_mac & nonempty[stage2_class]
                         & (tail_page[stage2_class] == 6'(p));
      end
    end
  end

  always_ff @(posedge clk_ingress) begin
    for (int p = 0; p < 64; p++) begin
      if (length_write[p]) begin
        frame_length[p] <= stage3_length;
      end

      if (link_write[p]) begin
        next_frame[p] <= stage3_first;
      end
    end
  end

  // HEAD FETCH
  // After a pop the next frame's first page is known at once, and its length is read from the pool in the
  // following two cycles. The page is registered with the class to give the 64:1 read mux a flop select.
  always_ff @(posedge clk_ingress or negedge clear_n) begin
    if (!clear_n) begin
      fetch_busy  <= 1'b0;
      fetch_index <= '0;
      fetch_page  <= 6'd0;
      load_valid  <= 1'b0;
      load_length <= 11'd0;
    end else begin
      if (!fetch_busy && !load_valid && |fetch_needed) begin
        fetch_busy  <= 1'b1;
        fetch_index <= lowest_class(fetch_needed);
        fetch_page  <= head_page[lowest_class(fetch_needed)];
      end else if (fetch_busy) begin
        fetch_busy <= 1'b0;
      end

      load_valid <= fetch_busy;
      if (fetch_busy) begin
        load_length <= frame_length[fetch_page];
      end
    end
  end

  // HEADS AND QUEUES
  for (genvar c = 0; c < NC; c++) begin : g_class
    logic       pop_here;
    logic       append_here;
    logic       load_here;
    logic       free_here;
    logic       drop_here;
    logic       release_here;
    logic [6:0] held_delta;

    assign pop_here     = pop & (pop_index == CLASS_BITS'(c));
    assign append_here  = append & (stage3_class == CLASS_BITS'(c));
    assign load_here    = load_valid & (fetch_index == CLASS_BITS'(c));
    assign free_here    = free_valid & (free_class[CLASS_BITS-1:0] == CLASS_BITS'(c));
    assign drop_here    = drop_take & (pop_index == CLASS_BITS'(c));

    assign head_change[c] = pop_here | (append_here & !nonempty[c]) | load_here;

    // An append and a head drop never share a cycle. A free of a class that holds nothing belongs to a
    // frame sent across a MAC reset and is ignored.
    assign release_here = free_here & (held_pages[c] != 7'd0)
                        & !(drop_here & (held_pages[c] == {2'd0, head_pages[c]}));
    assign held_delta   = append_here ? {2'd0, stage3_pages}
                        : drop_here   ? -{2'd0, head_pages[c]}
                        : 7'd0;

    always_ff @(posedge clk_ingress or negedge clear_n) begin
      if (!clear_n) begin
        head_page[c]       <= 6'd0;
        head_bytes[c]      <= 11'd0;
        head_containers[c] <= 4'd0;
        head_pages[c]      <= 5'd0;
        head_loaded[c]     <= 1'b0;
        settle_first[c]    <= 1'b0;
        settle_second[c]   <= 1'b0;
        nonempty[c]        <= 1'b0;
        tail_page[c]       <= 6'd0;
        held_pages[c]      <= 7'd0;
        fetch_needed[c]    <= 1'b0;
      end else begin
        settle_first[c]  <= head_change[c];
        settle_second[c] <= settle_first[c];

        // A pop never meets an append or a head load of its class, and the head fields below are
        // written without regard to it.
        if (pop_here) begin
          head_loaded[c] <= 1'b0;
        end else if ((append_here && !nonempty[c]) || load_here) begin
          head_loaded[c] <= 1'b1;
        end

        if (pop_here && !pop_single) begin
          head_page[c] <= pop_next;
        end else if (append_here && !nonempty[c]) begin
          head_page[c] <= stage3_first;
        end

        if (append_here && !nonempty[c]) begin
          head_bytes[c]      <= stage3_length;
          head_containers[c] <= stage3_containers;
          head_pages[c]      <= stage3_pages;
        end else if (load_here) begin
          head_bytes[c]      <= load_length;
          head_containers[c] <= container_count(load_length);
          head_pages[c]      <= page_count(load_length);
        end

        if (pop_here && !pop_single) begin
          fetch_needed[c] <= 1'b1;
        end else if (load_here) begin
          fetch_needed[c] <= 1'b0;
        end

        if (append_here) begin
          tail_page[c] <= stage3_first;
          nonempty[c]  <= 1'b1;
        end else if (pop_here && pop_single) begin
          nonempty[c] <= 1'b0;
        end

        held_pages[c] <= held_pages[c] + held_delta - {6'd0, release_here};
      end
    end

    assign head_valid[c]              = head_loaded[c];
    assign head_stable[c]             = !settle_first[c] & !settle_second[c] & !(pop & pop_index == CLASS_BITS'(c));
    assign head_first_page[6*c +: 6]  = head_page[c];
    assign head_length[11*c +: 11]    = head_bytes[c];
    assign head_n[4*c +: 4]           = head_containers[c];
  end

  // DROP COUNTERS
  always_ff @(posedge clk_ingress or negedge link_rst_n) begin
    if (!link_rst_n) begin
      stat_frames_dropped_mac    <= 16'd0;
      stat_frames_dropped_quota  <= 16'd0;
      stat_frames_dropped_window <= 16'd0;
    end else begin
      if (stage3_take && stage3_drop_mac && stat_frames_dropped_mac != 16'hFFFF) begin
        stat_frames_dropped_mac <= stat_frames_dropped_mac + 16'd1;
      end

      if (stage3_take && !stage3_drop_mac && stage3_quota_fail && stat_frames_dropped_quota != 16'hFFFF) begin
        stat_frames_dropped_quota <= stat_frames_dropped_quota + 16'd1;
      end

      if (drop_take && stat_frames_dropped_window != 16'hFFFF) begin
        stat_frames_dropped_window <= stat_frames_dropped_window + 16'd1;
      end
    end
  end

  assign busy = pipeline_busy | pop | fetch_busy | load_valid | (|fetch_needed) | (|settle_first) | (|settle_second);

endmodule
