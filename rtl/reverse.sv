// Reverse channel path from the receiver to the MAC egress port.
module reverse #(
  parameter int NUM_CLASSES = 8
) (
  input  logic           clk_rev,
  input  logic           clk_aon,
  input  logic           clk_reverse,
  input  logic           clk_mac,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           rev_rst_q_n,         // the rev_clk flops here are on the cleared path
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           revpath_clr_rev_n,
  input  logic           revpath_clr_link_n,
  input  logic           link_rst_n_q,
  input  logic           egress_clr_link_n,
  input  logic           egress_wr_clr_link_n,
  input  logic           egress_clr_mac_n,
  input  logic           mac_rst_q_n,
  input  logic [15:0]    rc_data,
  input  logic           rc_valid,
  input  logic           mac_tx_tready,
  input  logic           ack_fifo_full,
  output logic [31:0]    mac_tx_tdata,
  output logic [3:0]     mac_tx_tkeep,
  output logic           mac_tx_tlast,
  output logic           mac_tx_tvalid,
  output logic           ack_fifo_wr_en,
  output logic [8:0]     ack_fifo_wr_data,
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
  output logic           wake_reverse,
  output logic           rev_fifo_nonempty
);

  logic        data_wr_en;
  logic [65:0] data_wr_data;
  logic        data_rd_en;
  logic [65:0] data_rd_data;
  logic        data_rd_empty;
  logic        data_wr_full;
  logic        egress_wr_en;
  logic [67:0] egress_wr_data;
  logic        egress_wr_full;
  logic        egress_rd_en;
  logic [67:0] egress_rd_data;
  logic        egress_rd_empty;

  // REVERSE CHANNEL RECEIVER
  rev_rx u_rev_rx (
    .clk_rev           (clk_rev),
    .clear_n           (revpath_clr_rev_n),
    .rc_data           (rc_data),
    .rc_valid          (rc_valid),
    .ack_fifo_full     (ack_fifo_full),
    .ack_fifo_wr_en    (ack_fifo_wr_en),
    .ack_fifo_wr_data  (ack_fifo_wr_data),
    .data_fifo_full    (data_wr_full),
    .data_fifo_wr_en   (data_wr_en),
    .data_fifo_wr_data (data_wr_data)
  );

  async_fifo #(.WIDTH(66), .DEPTH_LOG2(2)) u_data_fifo (
    .wr_clk      (clk_rev),
    .wr_sync_clk (clk_rev),
    .wr_rst_n    (revpath_clr_rev_n),
    .wr_en       (data_wr_en),
    .wr_data     (data_wr_data),
    .wr_full     (data_wr_full),
    .rd_clk      (clk_reverse),
    .rd_sync_clk (clk_aon),
    .rd_rst_n    (revpath_clr_link_n),
    .rd_en       (data_rd_en),
    .rd_data     (data_rd_data),
    .rd_empty    (data_rd_empty)
  );

  // Registered on the ungated clock to wake the reverse region while that region is stopped.
  always_ff @(posedge clk_aon or negedge revpath_clr_link_n) begin
    if (!revpath_clr_link_n) begin
      rev_fifo_nonempty <= 1'b0;
    end else begin
      rev_fifo_nonempty <= !data_rd_empty;
    end
  end

  // REORDER WINDOW AND CONFIGURATION
  reverse_path #(.NUM_CLASSES(NUM_CLASSES)) u_reverse_path (
    .clk                         (clk_reverse),
    .rst_n                       (link_rst_n_q),
    .egress_clear_n              (egress_clr_link_n),
    .entry_empty                 (data_rd_empty),
    .entry_data                  (data_rd_data),
    .entry_rd_en                 (data_rd_en),
    .egress_full                 (egress_wr_full),
    .egress_wr_en                (egress_wr_en),
    .egress_wr_data              (egress_wr_data),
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
    .wake_reverse                (wake_reverse)
  );

  // EGRESS
  async_fifo #(.WIDTH(68), .DEPTH_LOG2(3)) u_egress_fifo (
    .wr_clk      (clk_reverse),
    .wr_sync_clk (clk_aon),
    .wr_rst_n    (egress_wr_clr_link_n),
    .wr_en       (egress_wr_en),
    .wr_data     (egress_wr_data),
    .wr_full     (egress_wr_full),
    .rd_clk      (clk_mac),
    .rd_sync_clk (clk_mac),
    .rd_rst_n    (egress_clr_mac_n),
    .rd_en       (egress_rd_en),
    .rd_data     (egress_rd_data),
    .rd_empty    (egress_rd_empty)
  );

  mac_tx u_mac_tx (
    .clk_mac       (clk_mac),
    .clear_n       (egress_clr_mac_n),
    .mac_rst_n     (mac_rst_q_n),
    .fifo_empty    (egress_rd_empty),
    .fifo_data     (egress_rd_data),
    .fifo_rd_en    (egress_rd_en),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready)
  );

endmodule
