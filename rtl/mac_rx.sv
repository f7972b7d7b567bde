// MAC receive side that writes frames into ingress buffer pages and posts one descriptor per frame.
module mac_rx (
  input  logic         clk_mac,
  input  logic         clear_n,          // ingress path clear
  input  logic         mac_rst_n,        // MAC reset alone
  input  logic [31:0]  mac_rx_tdata,
  input  logic [3:0]   mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic         mac_rx_tuser,
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,
  input  logic         page_empty,
  input  logic [5:0]   page_head,
  output logic         page_pop,
  input  logic         desc_full,
  output logic         desc_write,
  output logic [1:0]   desc_reason,
  output logic [5:0]   desc_first_page,
  output logic         desc_tagged,
  output logic [2:0]   desc_pcp,
  output logic [10:0]  desc_length,
  output logic [3:0]   buffer_select,
  output logic [7:0]   buffer_addr,
  output logic [31:0]  buffer_data,
  output logic [383:0] next_page
);

  localparam logic [1:0] REASON_OK      = 2'd0;
  localparam logic [1:0] REASON_ERROR   = 2'd1;
  localparam logic [1:0] REASON_LONG    = 2'd2;
  localparam logic [1:0] REASON_NO_PAGE = 2'd3;
  localparam int         DESC_WIDTH     = 23;

  logic                  beat_valid;
  logic [31:0]           beat_data;
  logic [3:0]            beat_keep;
  logic                  beat_last;
  logic                  beat_user;
  logic                  in_frame;
  logic                  in_frame_next;
  logic                  active;
  logic                  discard;
  logic [8:0]            word_count;
  logic [5:0]            current_page;
  logic [5:0]            first_page;
  logic                  vlan_tagged;
  logic [2:0]            pcp;
  logic                  page_valid;
  logic [5:0]            page;
  logic                  page_valid_next;
  logic                  pool_started;
  logic                  tail_ready;
  logic                  frame_start;
  logic                  frame_continue;
  logic [8:0]            word_index;
  logic                  too_long;
  logic                  page_boundary;
  logic                  page_needed;
  logic                  page_taken;
  logic                  page_missing;
  logic                  word_stored;
  logic [5:0]            write_page;
  logic                  tag_word;
  logic                  tag_found;
  logic [2:0]            last_bytes;
  logic                  desc_push;
  logic [1:0]            new_reason;
  logic [10:0]           new_length;
  logic [DESC_WIDTH-1:0] desc_new;
  logic [DESC_WIDTH-1:0] desc_out;
  logic                  slot0_valid;
  logic                  slot1_valid;
  logic [DESC_WIDTH-1:0] slot0;
  logic [DESC_WIDTH-1:0] slot1;
  logic                  desc_accepted;
  logic                  queue_empty_next;
  logic [5:0]            link_store [64];

  // INPUT REGISTERS
  // The beat flag is cleared by mac_rst_n alone. A beat in flight at a link-side clear must still move the
  // in-frame flag.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mac_rx_tvalid & mac_rx_tready;
    end
  end

  always_ff @(posedge clk_mac) begin
    beat_data <= mac_rx_tdata;
    beat_keep <= mac_rx_tkeep;
    beat_last <= mac_rx_tlast;
    beat_user <= mac_rx_tuser;
  end

  // FRAME TRACKING AT THE PORT
  assign in_frame_next = beat_valid ? !beat_last : in_frame;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
    end
  end

  // BEAT CLASSIFICATION
  // A beat inside a frame with no context is the tail of a frame cut by a link-side clear, and is dropped
  // without a descriptor.
  assign frame_start    = beat_valid & !in_frame;
  assign frame_continue = beat_valid & in_frame & active & !discard;
  assign word_index     = frame_start ? 9'd0 : word_count;
  assign too_long       = frame_continue & (word_count == 9'd384);
  assign page_boundary  = frame_continue & (word_count[3:0] == 4'd0) & !too_long;
  assign page_needed    = frame_start | page_boundary;
  assign page_taken     = page_needed & page_valid;
  assign page_missing   = page_needed & !page_valid;
  assign word_stored    = page_taken | (frame_continue & !too_long & !page_boundary);
  assign write_page     = page_needed ? page : current_page;

  // VLAN TAG
  assign tag_word  = word_stored & (word_index == 9'd3);
  assign tag_found = (beat_data[15:0] == 16'h0081) & (!beat_last | beat_keep[2]);

  // FRAME STATE
  always_ff @(posedge clk_mac or negedge clear_n) begin
    if (!clear_n) begin
      active       <= 1'b0;
      discard      <= 1'b0;
      word_count   <= 9'd0;
      current_page <= 6'd0;
      first_page   <= 6'd0;
      vlan_tagged  <= 1'b0;
      pcp          <= 3'd0;
    end else begin
      if (frame_start) begin
        active      <= !beat_last;
        discard     <= page_missing & !beat_last;
        first_page  <= page;
        vlan_tagged <= 1'b0;
      end else if (beat_valid && in_frame && active) begin
        if (beat_last) begin
          active  <= 1'b0;
          discard <= 1'b0;
        end else if (too_long || page_missing) begin
          discard <= 1'b1;
        end
      end

      if (word_stored) begin
        word_count <= word_index + 9'd1;
      end

      if (page_taken) begin
        current_page <= page;
      end

      if (tag_word) begin
        vlan_tagged <= tag_found;
        pcp         <= beat_data[23:21];
      end
    end
  end

  // PAGE PREFETCH
  // One page is held ahead for a frame start or a page boundary to take without a wait.
  assign page_pop        = !page_empty & (!page_valid | page_taken);
  assign page_valid_next = (page_valid & !page_taken) | !page_empty;

  always_ff @(posedge clk_mac or negedge clear_n) begin
    if (!clear_n) begin
      page_valid   <= 1'b0;
      page         <= 6'd0;
      pool_started <= 1'b0;
    end else begin
      page_valid   <= page_valid_next;
      pool_started <= pool_started | page_valid;
      if (page_pop) begin
        page <= page_head;
      end
    end
  end

  // PAGE LINKS
  always_ff @(posedge clk_mac) begin
    if (page_boundary && page_valid) begin
      link_store[current_page] <= page;
    end
  end

  for (genvar p = 0; p < 64; p++) begin : g_links
    assign next_page[6*p +: 6] = link_store[p];
  end

  // BUFFER WRITE REGISTERS
  always_ff @(posedge clk_mac or negedge clear_n) begin
    if (!clear_n) begin
      buffer_select <= 4'd0;
    end else if (word_stored) begin
      buffer_select <= 4'b0001 << {write_page[5], word_index[0]};
    end else begin
      buffer_select <= 4'd0;
    end
  end

  always_ff @(posedge clk_mac) begin
    buffer_addr <= {write_page[4:0], word_index[3:1]};
    buffer_data <= beat_data;
  end

  // DESCRIPTOR
  always_comb begin
    if (beat_keep[3]) begin
      last_bytes = 3'd4;
    end else if (beat_keep[2]) begin
      last_bytes = 3'd3;
    end else if (beat_keep[1]) begin
      last_bytes = 3'd2;
    end else begin
      last_bytes = {2'd0, beat_keep[0]};
    end
  end

  always_comb begin
    if (page_missing) begin
      new_reason = REASON_NO_PAGE;
      new_length = {word_index, 2'b00};
    end else if (too_long) begin
      new_reason = REASON_LONG;
      new_length = 11'd1536;
    end else begin
      new_reason = beat_user ? REASON_ERROR : REASON_OK;
      new_length = {word_index, 2'b00} + {8'd0, last_bytes};
    end
  end

  assign desc_push = (beat_last & word_stored) | too_long | page_missing;
  assign desc_new  = {new_reason,
                      frame_start ? page : first_page,
                      tag_word ? tag_found : vlan_tagged & !frame_start,
                      tag_word ? beat_data[23:21] : pcp,
                      new_length};

  // DESCRIPTOR QUEUE
  // A new descriptor goes straight into the FIFO when the queue is empty. Two slots cover the beats that
  // the registered tready lets in after the FIFO fills.
  assign desc_write    = slot0_valid | desc_push;
  assign desc_out      = slot0_valid ? slot0 : desc_new;
  assign desc_accepted = !desc_full;

  assign desc_reason     = desc_out[22:21];
  assign desc_first_page = desc_out[20:15];
  assign desc_tagged     = desc_out[14];
  assign desc_pcp        = desc_out[13:11];
  assign desc_length     = desc_out[10:0];

  always_ff @(posedge clk_mac or negedge clear_n) begin
    if (!clear_n) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      slot0       <= '0;
      slot1       <= '0;
    end else if (slot0_valid && desc_accepted) begin
      if (slot1_valid) begin
        slot0       <= slot1;
        slot1       <= desc_new;
        slot1_valid <= desc_push;
      end else begin
        slot0       <= desc_new;
        slot0_valid <= desc_push;
      end
    end else if (slot0_valid) begin
      if (desc_push) begin
        slot1       <= desc_new;
        slot1_valid <= 1'b1;
      end
    end else if (desc_push && !desc_accepted) begin
      slot0       <= desc_new;
      slot0_valid <= 1'b1;
    end
  end

  assign queue_empty_next = slot0_valid ? (desc_accepted & !slot1_valid & !desc_push)
                                        : (!desc_push | desc_accepted);

  // READY
  // A frame that starts without a page is discarded, not held back. After a clear the port waits for the
  // pool's first page, to avoid dropping frames while the pool starts up.
  // The tail of a frame cut by a link-side clear can arrive before that page. Each of its beats then drops
  // tready for one cycle, because tlast is known only once the beat is registered, and the word after the
  // tail must not be taken without a page.
  assign tail_ready = in_frame_next & !(mac_rx_tvalid & mac_rx_tready);

  always_ff @(posedge clk_mac or negedge clear_n) begin
    if (!clear_n) begin
      mac_rx_tready <= 1'b0;
    end else begin
      mac_rx_tready <= queue_empty_next & (tail_ready | page_valid_next | pool_started);
    end
  end

endmodule
