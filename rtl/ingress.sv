// Ethernet ingress from the MAC receive port to the admitted class heads.
module ingress #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                      clk_mac,
  input  logic                      clk_aon,
  input  logic                      clk_ingress,
  input  logic                      link_rst_n_q,
  input  logic                      ingress_clr_link_n,
  input  logic                      ingress_wr_clr_link_n,
  input  logic                      ingress_clr_mac_n,
  input  logic                      ingress_wr_clr_mac_n,
  input  logic                      mac_rst_q_n,
  input  logic [31:0]               mac_rx_tdata,
  input  logic [3:0]                mac_rx_tkeep,
  input  logic                      mac_rx_tlast,
  input  logic                      mac_rx_tuser,
  input  logic                      mac_rx_tvalid,
  output logic                      mac_rx_tready,
  input  logic                      ing_rd_en,
  input  logic [5:0]                ing_rd_page,
  input  logic [2:0]                ing_rd_word,
  output logic [63:0]               ing_rd_data,
  input  logic [5:0]                np_query,
  output logic [5:0]                np_result,
  input  logic                      commit_valid,
  input  logic [2:0]                commit_class,
  input  logic [5:0]                commit_first_page,
  input  logic [4:0]                commit_pages,
  input  logic                      free_valid,
  input  logic [5:0]                free_page,
  input  logic [2:0]                free_class,
  input  logic [6:0]                unacked,
  input  logic [1:0]                cfg_ctrl,
  input  logic [23:0]               cfg_class_map,
  input  logic [2:0]                cfg_untagged_pcp,
  input  logic [5:0]                cfg_gcl_length,
  input  logic [31:0]               cfg_base_time,
  input  logic [7*NUM_CLASSES-1:0]  cfg_quota,
  input  logic [1023:0]             cfg_gcl,
  input  logic                      cfg_gate_update,
  output logic [NUM_CLASSES-1:0]    head_valid,
  output logic [6*NUM_CLASSES-1:0]  head_first_page,
  output logic [11*NUM_CLASSES-1:0] head_length,
  output logic [4*NUM_CLASSES-1:0]  head_n,
  output logic [NUM_CLASSES-1:0]    eligible,
  output logic [31:0]               time_now,
  output logic [15:0]               stat_frames_dropped_mac,
  output logic [15:0]               stat_frames_dropped_quota,
  output logic [15:0]               stat_frames_dropped_window,
  output logic [6:0]                stat_free_pages,
  output logic                      wake_ingress,
  output logic                      desc_fifo_nonempty,
  output logic                      free_fifo_wants_page,
  output logic                      eth_candidate
);

  localparam int NC = NUM_CLASSES;

  // MAC SIDE
  logic                  page_empty;
  logic [5:0]            page_head;
  logic                  page_pop;
  logic                  desc_full;
  logic                  desc_write;
  logic [1:0]            desc_wr_reason;
  logic [5:0]            desc_wr_first_page;
  logic                  desc_wr_tagged;
  logic [2:0]            desc_wr_pcp;
  logic [10:0]           desc_wr_length;
  logic [3:0]            buffer_select;
  logic [7:0]            buffer_addr;
  logic [31:0]           buffer_data;
  logic [383:0]          next_page;

  // LINK SIDE
  logic                  desc_empty;
  logic                  desc_pop;
  logic [22:0]           desc_rd_data;
  logic                  feed_full;
  logic                  feed_write;
  logic [5:0]            feed_page;
  logic                  arrive_valid;
  logic [4:0]            arrive_pages;
  logic                  drop_valid;
  logic [5:0]            drop_first_page;
  logic [4:0]            drop_pages;
  logic                  drop_ready;
  logic [NC-1:0]         head_stable;
  logic [NC-1:0]         drop_request;
  logic                  queues_busy;
  logic                  pages_busy;
  logic                  feed_pending;

  // BUFFER READ PORT
  logic [1:0]            read_enable;
  logic [7:0]            read_addr;
  logic                  read_pair_sampled;
  logic                  read_pair_macro;
  logic                  read_pair_data;
  logic [31:0]           read_out [4];
  logic [31:0]           read_data [4];

  // MAC RECEIVE
  mac_rx u_mac_rx (
    .clk_mac         (clk_mac),
    .clear_n         (ingress_clr_mac_n),
    .mac_rst_n       (mac_rst_q_n),
    .mac_rx_tdata    (mac_rx_tdata),
    .mac_rx_tkeep    (mac_rx_tkeep),
    .mac_rx_tlast    (mac_rx_tlast),
    .mac_rx_tuser    (mac_rx_tuser),
    .mac_rx_tvalid   (mac_rx_tvalid),
    .mac_rx_tready   (mac_rx_tready),
    .page_empty      (page_empty),
    .page_head       (page_head),
    .page_pop        (page_pop),
    .desc_full       (desc_full),
    .desc_write      (desc_write),
    .desc_reason     (desc_wr_reason),
    .desc_first_page (desc_wr_first_page),
    .desc_tagged     (desc_wr_tagged),
    .desc_pcp        (desc_wr_pcp),
    .desc_length     (desc_wr_length),
    .buffer_select   (buffer_select),
    .buffer_addr     (buffer_addr),
    .buffer_data     (buffer_data),
    .next_page       (next_page)
  );

  // DESCRIPTOR FIFO
  async_fifo #(.WIDTH(23), .DEPTH_LOG2(3)) u_desc_fifo (
    .wr_clk      (clk_mac),
    .wr_sync_clk (clk_mac),
    .wr_rst_n    (ingress_wr_clr_mac_n),
    .wr_en       (desc_write),
    .wr_data     ({desc_wr_reason, desc_wr_first_page, desc_wr_tagged, desc_wr_pcp, desc_wr_length}),
    .wr_full     (desc_full),
    .rd_clk      (clk_ingress),
    .rd_sync_clk (clk_aon),
    .rd_rst_n    (ingress_clr_link_n),
    .rd_en       (desc_pop),
    .rd_data     (desc_rd_data),
    .rd_empty    (desc_empty)
  );

  // FREE-PAGE FIFO
  async_fifo #(.WIDTH(6), .DEPTH_LOG2(3)) u_free_fifo (
    .wr_clk      (clk_ingress),
    .wr_sync_clk (clk_aon),
    .wr_rst_n    (ingress_wr_clr_link_n),
    .wr_en       (feed_write),
    .wr_data     (feed_page),
    .wr_full     (feed_full),
    .rd_clk      (clk_mac),
    .rd_sync_clk (clk_mac),
    .rd_rst_n    (ingress_clr_mac_n),
    .rd_en       (page_pop),
    .rd_data     (page_head),
    .rd_empty    (page_empty)
  );

  // INGRESS BUFFER
  // Port A takes 32-bit words on clk_mac, and a link-side read returns both words of a pair at one row.
  for (genvar i = 0; i < 4; i++) begin : g_buffer
    sram_2p_256x32 u_sram (
      .clk_a  (clk_mac),
      .men_a  (buffer_select[i]),
      .wen_a  (buffer_select[i]),
      .addr_a (buffer_addr),
      .din_a  (buffer_data),
      .clk_b  (clk_ingress),
      .men_b  (read_enable[i/2]),
      .ren_b  (read_enable[i/2]),
      .addr_b (read_addr),
      .dout_b (read_out[i])
    );
  end

  // BUFFER READ PORT
  // The address register sits beside the macros, and each macro output goes straight into a
  // register. The pair select comes after the registers.
  always_ff @(posedge clk_ingress or negedge link_rst_n_q) begin
    if (!link_rst_n_q) begin
      read_enable       <= 2'd0;
      read_addr         <= 8'd0;
      read_pair_sampled <= 1'b0;
      read_pair_macro   <= 1'b0;
      read_pair_data    <= 1'b0;
    end else begin
      read_enable       <= ing_rd_en ? (ing_rd_page[5] ? 2'b10 : 2'b01) : 2'b00;
      read_addr         <= {ing_rd_page[4:0], ing_rd_word};
      read_pair_sampled <= ing_rd_page[5];
      read_pair_macro   <= read_pair_sampled;
      read_pair_data    <= read_pair_macro;
    end
  end

  always_ff @(posedge clk_ingress) begin
    for (int i = 0; i < 4; i++) begin
      read_data[i] <= read_out[i];
    end
  end

  assign ing_rd_data = read_pair_data ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};

  // PAGE POOL
  page_manager u_page_manager (
    .clk_ingress       (clk_ingress),
    .clear_n           (ingress_clr_link_n),
    .link_rst_n        (link_rst_n_q),
    .feed_full         (feed_full),
    .feed_write        (feed_write),
    .feed_page         (feed_page),
    .next_page         (next_page),
    .np_query          (np_query),
    .np_result         (np_result),
    .arrive_valid      (arrive_valid),
    .arrive_pages      (arrive_pages),
    .drop_valid        (drop_valid),
    .drop_first_page   (drop_first_page),
    .drop_pages        (drop_pages),
    .drop_ready        (drop_ready),
    .commit_valid      (commit_valid),
    .commit_first_page (commit_first_page),
    .commit_pages      (commit_pages),
    .free_valid        (free_valid),
    .free_page         (free_page),
    .free_count        (stat_free_pages),
    .feed_pending      (feed_pending),
    .busy              (pages_busy)
  );

  // CLASS QUEUES
  class_queues #(.NUM_CLASSES(NC)) u_class_queues (
    .clk_ingress                (clk_ingress),
    .clear_n                    (ingress_clr_link_n),
    .link_rst_n                 (link_rst_n_q),
    .desc_empty                 (desc_empty),
    .desc_reason                (desc_rd_data[22:21]),
    .desc_first_page            (desc_rd_data[20:15]),
    .desc_tagged                (desc_rd_data[14]),
    .desc_pcp                   (desc_rd_data[13:11]),
    .desc_length                (desc_rd_data[10:0]),
    .desc_pop                   (desc_pop),
    .cfg_class_map              (cfg_class_map),
    .cfg_untagged_pcp           (cfg_untagged_pcp),
    .cfg_quota                  (cfg_quota),
    .commit_valid               (commit_valid),
    .commit_class               (commit_class),
    .free_valid                 (free_valid),
    .free_class                 (free_class),
    .drop_request               (drop_request),
    .drop_ready                 (drop_ready),
    .arrive_valid               (arrive_valid),
    .arrive_pages               (arrive_pages),
    .drop_valid                 (drop_valid),
    .drop_first_page            (drop_first_page),
    .drop_pages                 (drop_pages),
    .head_valid                 (head_valid),
    .head_first_page            (head_first_page),
    .head_length                (head_length),
    .head_n                     (head_n),
    .head_stable                (head_stable),
    .stat_frames_dropped_mac    (stat_frames_dropped_mac),
    .stat_frames_dropped_quota  (stat_frames_dropped_quota),
    .stat_frames_dropped_window (stat_frames_dropped_window),
    .busy                       (queues_busy)
  );

  // GATE CONTROL
  gate_control #(.NUM_CLASSES(NC)) u_gate_control (
    .clk_aon         (clk_aon),
    .link_rst_n      (link_rst_n_q),
    .cfg_ctrl        (cfg_ctrl),
    .cfg_gcl_length  (cfg_gcl_length),
    .cfg_base_time   (cfg_base_time),
    .cfg_gcl         (cfg_gcl),
    .cfg_gate_update (cfg_gate_update),
    .head_valid      (head_valid),
    .head_stable     (head_stable),
    .head_n          (head_n),
    .unacked         (unacked),
    .commit_valid    (commit_valid),
    .commit_class    (commit_class),
    .eligible        (eligible),
    .eth_candidate   (eth_candidate),
    .drop_request    (drop_request),
    .time_now        (time_now)
  );

  // REGION REQUESTS
  // Each is a flop on the ungated clock because the enable registers read it.
  always_ff @(posedge clk_aon or negedge link_rst_n_q) begin
    if (!link_rst_n_q) begin
      wake_ingress         <= 1'b0;
      desc_fifo_nonempty   <= 1'b0;
      free_fifo_wants_page <= 1'b0;
    end else begin
      wake_ingress         <= queues_busy | pages_busy | (|drop_request);
      desc_fifo_nonempty   <= !desc_empty;
      free_fifo_wants_page <= feed_pending;
    end
  end

endmodule
