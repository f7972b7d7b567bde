// Ethernet link packetizer of the camera serializer.
module castle_elp #(
  parameter int NUM_CLASSES = 4
) (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        mac_clk,
  input  logic        mac_rst_n,
  input  logic        rev_clk,
  input  logic        rev_rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [31:0] mac_rx_tdata,
  input  logic [3:0]  mac_rx_tkeep,
  input  logic        mac_rx_tlast,
  input  logic        mac_rx_tuser,
  input  logic        mac_rx_tvalid,
  output logic        mac_rx_tready,
  output logic [31:0] mac_tx_tdata,
  output logic [3:0]  mac_tx_tkeep,
  output logic        mac_tx_tlast,
  output logic        mac_tx_tvalid,
  input  logic        mac_tx_tready,
  output logic [63:0] phy_tx_data,
  output logic        phy_tx_start,
  input  logic        phy_link_up,
  input  logic [15:0] rc_data,
  input  logic        rc_valid,
  input  logic [63:0] vid_tdata,
  input  logic        vid_tvalid,
  output logic        vid_tready
);

  localparam int NC = NUM_CLASSES;

  // CLOCKS AND RESETS
  logic clk_aon;
  logic clk_ingress;
  logic clk_build;
  logic clk_sched;
  logic clk_reverse;
  logic clk_mac;
  logic clk_rev;
  logic link_rst_n_q;
  logic ingress_clr_link_n;
  logic ingress_clr_mac_n;
  logic ingress_wr_clr_link_n;
  logic ingress_wr_clr_mac_n;
  logic mac_rst_q_n;
  logic revpath_clr_rev_n;
  logic revpath_clr_link_n;
  logic egress_clr_link_n;
  logic egress_clr_mac_n;
  logic rev_rst_q_n;

  // REGION REQUESTS
  logic wake_ingress;
  logic desc_fifo_nonempty;
  logic free_fifo_wants_page;
  logic eth_candidate;
  logic wake_build;
  logic wake_sched;
  logic wake_reverse;
  logic rev_fifo_nonempty;

  // INGRESS TO TRANSMIT
  logic [63:0]      ing_rd_data;
  logic [5:0]       np_result;
  logic [NC-1:0]    head_valid;
  logic [6*NC-1:0]  head_first_page;
  logic [11*NC-1:0] head_length;
  logic [4*NC-1:0]  head_n;
  logic [NC-1:0]    eligible;
  logic [31:0]      time_now;
  logic [15:0]      stat_frames_dropped_mac;
  logic [15:0]      stat_frames_dropped_quota;
  logic [15:0]      stat_frames_dropped_window;
  logic [6:0]       stat_free_pages;

  // TRANSMIT TO INGRESS
  logic       ing_rd_en;
  logic [5:0] ing_rd_page;
  logic [2:0] ing_rd_word;
  logic [5:0] np_query;
  logic       commit_valid;
  logic [2:0] commit_class;
  logic [5:0] commit_first_page;
  logic [4:0] commit_pages;
  logic       free_valid;
  logic [5:0] free_page;
  logic [2:0] free_class;
  logic [6:0] unacked;

  // REVERSE TO THE OTHERS
  logic [7:0]    rev_ack;
  logic          rev_nack;
  logic [7:0]    rev_nack_seq;
  logic [1:0]    cfg_ctrl;
  logic [23:0]   cfg_class_map;
  logic [2:0]    cfg_untagged_pcp;
  logic [5:0]    cfg_gcl_length;
  logic [31:0]   cfg_base_time;
  logic [55:0]   cfg_quota;
  logic [1023:0] cfg_gcl;
  logic          cfg_gate_update;
  logic [15:0]   stat_rev_crc_errors;
  logic [15:0]   stat_rev_containers_dropped;
  logic [15:0]   stat_rev_frames_delivered;
  logic [15:0]   stat_config_writes;

  // ACK AND NACK FIFO
  logic       ack_fifo_wr_en;
  logic [8:0] ack_fifo_wr_data;
  logic       ack_fifo_full;
  logic       ack_fifo_rd_en;
  logic [8:0] ack_fifo_data;
  logic       ack_fifo_empty;

  // Scan chains are stitched by the flow. The RTL only reserves the outputs.
  assign scan_out = 8'd0;

  clock_reset u_clock_reset (
    .link_clk              (link_clk),
    .mac_clk               (mac_clk),
    .rev_clk               (rev_clk),
    .scan_clk              (scan_clk),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .link_rst_n            (link_rst_n),
    .mac_rst_n             (mac_rst_n),
    .rev_rst_n             (rev_rst_n),
    .wake_ingress          (wake_ingress),
    .desc_fifo_nonempty    (desc_fifo_nonempty),
    .free_fifo_wants_page  (free_fifo_wants_page),
    .eth_candidate         (eth_candidate),
    .wake_build            (wake_build),
    .wake_sched            (wake_sched),
    .wake_reverse          (wake_reverse),
    .rev_fifo_nonempty     (rev_fifo_nonempty),
    .clk_aon               (clk_aon),
    .clk_ingress           (clk_ingress),
    .clk_build             (clk_build),
    .clk_sched             (clk_sched),
    .clk_reverse           (clk_reverse),
    .clk_mac               (clk_mac),
    .clk_rev               (clk_rev),
    .link_rst_n_q          (link_rst_n_q),
    .ingress_clr_link_n    (ingress_clr_link_n),
    .ingress_wr_clr_link_n (ingress_wr_clr_link_n),
    .ingress_clr_mac_n     (ingress_clr_mac_n),
    .ingress_wr_clr_mac_n  (ingress_wr_clr_mac_n),
    .mac_rst_q_n           (mac_rst_q_n),
    .revpath_clr_rev_n     (revpath_clr_rev_n),
    .revpath_clr_link_n    (revpath_clr_link_n),
    .egress_clr_link_n     (egress_clr_link_n),
    .egress_clr_mac_n      (egress_clr_mac_n),
    .rev_rst_q_n           (rev_rst_q_n)
  );

  ingress #(.NUM_CLASSES(NC)) u_ingress (
    .clk_mac                    (clk_mac),
    .clk_aon                    (clk_aon),
    .clk_ingress                (clk_ingress),
    .link_rst_n_q               (link_rst_n_q),
    .ingress_clr_link_n         (ingress_clr_link_n),
    .ingress_wr_clr_link_n      (ingress_wr_clr_link_n),
    .ingress_clr_mac_n          (ingress_clr_mac_n),
    .ingress_wr_clr_mac_n       (ingress_wr_clr_mac_n),
    .mac_rst_q_n                (mac_rst_q_n),
    .mac_rx_tdata               (mac_rx_tdata),
    .mac_rx_tkeep               (mac_rx_tkeep),
    .mac_rx_tlast               (mac_rx_tlast),
    .mac_rx_tuser               (mac_rx_tuser),
    .mac_rx_tvalid              (mac_rx_tvalid),
    .mac_rx_tready              (mac_rx_tready),
    .ing_rd_en                  (ing_rd_en),
    .ing_rd_page                (ing_rd_page),
    .ing_rd_word                (ing_rd_word),
    .ing_rd_data                (ing_rd_data),
    .np_query                   (np_query),
    .np_result                  (np_result),
    .commit_valid               (commit_valid),
    .commit_class               (commit_class),
    .commit_first_page          (commit_first_page),
    .commit_pages               (commit_pages),
    .free_valid                 (free_valid),
    .free_page                  (free_page),
    .free_class                 (free_class),
    .unacked                    (unacked),
    .cfg_ctrl                   (cfg_ctrl),
    .cfg_class_map              (cfg_class_map),
    .cfg_untagged_pcp           (cfg_untagged_pcp),
    .cfg_gcl_length             (cfg_gcl_length),
    .cfg_base_time              (cfg_base_time),
    .cfg_quota                  (cfg_quota[7*NC-1:0]),
    .cfg_gcl                    (cfg_gcl),
    .cfg_gate_update            (cfg_gate_update),
    .head_valid                 (head_valid),
    .head_first_page            (head_first_page),
    .head_length                (head_length),
    .head_n                     (head_n),
    .eligible                   (eligible),
    .time_now                   (time_now),
    .stat_frames_dropped_mac    (stat_frames_dropped_mac),
    .stat_frames_dropped_quota  (stat_frames_dropped_quota),
    .stat_frames_dropped_window (stat_frames_dropped_window),
    .stat_free_pages            (stat_free_pages),
    .wake_ingress               (wake_ingress),
    .desc_fifo_nonempty         (desc_fifo_nonempty),
    .free_fifo_wants_page       (free_fifo_wants_page),
    .eth_candidate              (eth_candidate)
  );

  transmit #(.NUM_CLASSES(NC)) u_transmit (
    .clk_aon                     (clk_aon),
    .clk_build                   (clk_build),
    .clk_sched                   (clk_sched),
    .link_rst_n_q                (link_rst_n_q),
    .phy_link_up                 (phy_link_up),
    .vid_tdata                   (vid_tdata),
    .vid_tvalid                  (vid_tvalid),
    .vid_tready                  (vid_tready),
    .phy_tx_data                 (phy_tx_data),
    .phy_tx_start                (phy_tx_start),
    .ing_rd_data                 (ing_rd_data),
    .np_result                   (np_result),
    .head_valid                  (head_valid),
    .head_first_page             (head_first_page),
    .head_length                 (head_length),
    .head_n                      (head_n),
    .eligible                    (eligible),
    .time_now                    (time_now),
    .stat_frames_dropped_mac     (stat_frames_dropped_mac),
    .stat_frames_dropped_quota   (stat_frames_dropped_quota),
    .stat_frames_dropped_window  (stat_frames_dropped_window),
    .stat_free_pages             (stat_free_pages),
    .ack_fifo_empty              (ack_fifo_empty),
    .ack_fifo_data               (ack_fifo_data),
    .ack_fifo_rd_en              (ack_fifo_rd_en),
    .rev_ack                     (rev_ack),
    .rev_nack                    (rev_nack),
    .rev_nack_seq                (rev_nack_seq),
    .stat_rev_crc_errors         (stat_rev_crc_errors),
    .stat_rev_containers_dropped (stat_rev_containers_dropped),
    .stat_rev_frames_delivered   (stat_rev_frames_delivered),
    .stat_config_writes          (stat_config_writes),
    .cfg_ctrl                    (cfg_ctrl),
    .ing_rd_en                   (ing_rd_en),
    .ing_rd_page                 (ing_rd_page),
    .ing_rd_word                 (ing_rd_word),
    .np_query                    (np_query),
    .commit_valid                (commit_valid),
    .commit_class                (commit_class),
    .commit_first_page           (commit_first_page),
    .commit_pages                (commit_pages),
    .free_valid                  (free_valid),
    .free_page                   (free_page),
    .free_class                  (free_class),
    .unacked                     (unacked),
    .wake_build                  (wake_build),
    .wake_sched                  (wake_sched)
  );

  reverse #(.NUM_CLASSES(NC)) u_reverse (
    .clk_rev                     (clk_rev),
    .clk_aon                     (clk_aon),
    .clk_reverse                 (clk_reverse),
    .clk_mac                     (clk_mac),
    .rev_rst_q_n                 (rev_rst_q_n),
    .mac_rst_q_n                 (mac_rst_q_n),
    .revpath_clr_rev_n           (revpath_clr_rev_n),
    .revpath_clr_link_n          (revpath_clr_link_n),
    .link_rst_n_q                (link_rst_n_q),
    .egress_clr_link_n           (egress_clr_link_n),
    .egress_wr_clr_link_n        (ingress_wr_clr_link_n),
    .egress_clr_mac_n            (egress_clr_mac_n),
    .rc_data                     (rc_data),
    .rc_valid                    (rc_valid),
    .mac_tx_tready               (mac_tx_tready),
    .ack_fifo_full               (ack_fifo_full),
    .mac_tx_tdata                (mac_tx_tdata),
    .mac_tx_tkeep                (mac_tx_tkeep),
    .mac_tx_tlast                (mac_tx_tlast),
    .mac_tx_tvalid               (mac_tx_tvalid),
    .ack_fifo_wr_en              (ack_fifo_wr_en),
    .ack_fifo_wr_data            (ack_fifo_wr_data),
    .rev_ack                     (rev_ack),
    .rev_nack                    (rev_nack),
    .rev_nack_seq                (rev_nack_seq),
    .cfg_ctrl                    (cfg_ctrl),
    .cfg_class_map               (cfg_class_map),
    .cfg_untagged_pcp            (cfg_untagged_pcp),
    .cfg_gcl_length              (cfg_gcl_length),
    .cfg_base_time               (cfg_base_time),
    .cfg_quota                   (cfg_quota),
    .cfg_gcl                     (cfg_gcl),
    .cfg_gate_update             (cfg_gate_update),
    .stat_rev_crc_errors         (stat_rev_crc_errors),
    .stat_rev_containers_dropped (stat_rev_containers_dropped),
    .stat_rev_frames_delivered   (stat_rev_frames_delivered),
    .stat_config_writes          (stat_config_writes),
    .wake_reverse                (wake_reverse),
    .rev_fifo_nonempty           (rev_fifo_nonempty)
  );

  // NACKs are posted with no acknowledge, and both pointer sides clear on rev_rst_n or link_rst_n.
  async_fifo #(.WIDTH(9), .DEPTH_LOG2(2)) u_ack_fifo (
    .wr_clk      (clk_rev),
    .wr_sync_clk (clk_rev),
    .wr_rst_n    (revpath_clr_rev_n),
    .wr_en       (ack_fifo_wr_en),
    .wr_data     (ack_fifo_wr_data),
    .wr_full     (ack_fifo_full),
    .rd_clk      (clk_aon),
    .rd_sync_clk (clk_aon),
    .rd_rst_n    (revpath_clr_link_n),
    .rd_en       (ack_fifo_rd_en),
    .rd_data     (ack_fifo_data),
    .rd_empty    (ack_fifo_empty)
  );

endmodule
