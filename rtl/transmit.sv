// Forward transmit path from the class queues to the PHY port.
module transmit #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                      clk_aon,
  input  logic                      clk_build,
  input  logic                      clk_sched,
  input  logic                      link_rst_n_q,
  input  logic                      phy_link_up,
  input  logic [63:0]               vid_tdata,
  input  logic                      vid_tvalid,
  output logic                      vid_tready,
  output logic [63:0]               phy_tx_data,
  output logic                      phy_tx_start,
  input  logic [63:0]               ing_rd_data,
  input  logic [5:0]                np_result,
  input  logic [NUM_CLASSES-1:0]    head_valid,
  input  logic [6*NUM_CLASSES-1:0]  head_first_page,
  input  logic [11*NUM_CLASSES-1:0] head_length,
  input  logic [4*NUM_CLASSES-1:0]  head_n,
  input  logic [NUM_CLASSES-1:0]    eligible,
  input  logic [31:0]               time_now,
  input  logic [15:0]               stat_frames_dropped_mac,
  input  logic [15:0]               stat_frames_dropped_quota,
  input  logic [15:0]               stat_frames_dropped_window,
  input  logic [6:0]                stat_free_pages,
  input  logic                      ack_fifo_empty,
  input  logic [8:0]                ack_fifo_data,
  output logic                      ack_fifo_rd_en,
  input  logic [7:0]                rev_ack,
  input  logic                      rev_nack,
  input  logic [7:0]                rev_nack_seq,
  input  logic [15:0]               stat_rev_crc_errors,
  input  logic [15:0]               stat_rev_containers_dropped,
  input  logic [15:0]               stat_rev_frames_delivered,
  input  logic [15:0]               stat_config_writes,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                cfg_ctrl,           // bit 0 belongs to the gate list
  // verilator lint_on UNUSEDSIGNAL
  output logic                      ing_rd_en,
  output logic [5:0]                ing_rd_page,
  output logic [2:0]                ing_rd_word,
  output logic [5:0]                np_query,
  output logic                      commit_valid,
  output logic [2:0]                commit_class,
  output logic [5:0]                commit_first_page,
  output logic [4:0]                commit_pages,
  output logic                      free_valid,
  output logic [5:0]                free_page,
  output logic [2:0]                free_class,
  output logic [6:0]                unacked,
  output logic                      wake_build,
  output logic                      wake_sched
);

  logic [3:0]   slot;
  logic         take_replay;
  logic         take_eth;
  logic         grant_eth;
  logic         eth_ready;
  logic [63:0]  bus_word;
  logic [15:0]  frames_sent;
  logic         builder_busy;
  logic         replay_valid;
  logic [7:0]   replay_seq;
  logic [7:0]   next_seq;
  logic [7:0]   ack_seq;
  logic         window_room;
  logic [255:0] read_data;
  logic [15:0]  nack_replays;
  logic [15:0]  timer_replays;
  logic [15:0]  nacks_dropped;
  logic [15:0]  acks_ignored;
  logic         replay_busy;

  container_builder #(.NUM_CLASSES(NUM_CLASSES)) u_builder (
    .clk               (clk_build),
    .rst_n             (link_rst_n_q),
    .slot              (slot),
    .grant_eth         (grant_eth),
    .eth_enable        (cfg_ctrl[1]),
    .eligible          (eligible),
    .head_valid        (head_valid),
    .head_first_page   (head_first_page),
    .head_length       (head_length),
    .head_n            (head_n),
    .ing_rd_data       (ing_rd_data),
    .np_result         (np_result),
    .ing_rd_en         (ing_rd_en),
    .ing_rd_page       (ing_rd_page),
    .ing_rd_word       (ing_rd_word),
    .np_query          (np_query),
    .commit_valid      (commit_valid),
    .commit_class      (commit_class),
    .commit_first_page (commit_first_page),
    .commit_pages      (commit_pages),
    .free_valid        (free_valid),
    .free_page         (free_page),
    .free_class        (free_class),
    .eth_ready         (eth_ready),
    .bus_word          (bus_word),
    .frames_sent       (frames_sent),
    .busy              (builder_busy)
  );

  replay_buffer u_replay (
    .clk_aon        (clk_aon),
    .clk_build      (clk_build),
    .rst_n          (link_rst_n_q),
    .ack_fifo_empty (ack_fifo_empty),
    .ack_fifo_data  (ack_fifo_data),
    .ack_fifo_rd_en (ack_fifo_rd_en),
    .take_replay    (take_replay),
    .take_eth       (take_eth),
    .bus_word       (bus_word),
    .replay_valid   (replay_valid),
    .replay_seq     (replay_seq),
    .next_seq       (next_seq),
    .ack_seq        (ack_seq),
    .unacked        (unacked),
    .window_room    (window_room),
    .read_data      (read_data),
    .nack_replays   (nack_replays),
    .timer_replays  (timer_replays),
    .nacks_dropped  (nacks_dropped),
    .acks_ignored   (acks_ignored),
    .busy           (replay_busy)
  );

  scheduler u_scheduler (
    .clk                    (clk_sched),
    .rst_n                  (link_rst_n_q),
    .phy_link_up            (phy_link_up),
    .phy_tx_data            (phy_tx_data),
    .phy_tx_start           (phy_tx_start),
    .vid_tdata              (vid_tdata),
    .vid_tvalid             (vid_tvalid),
    .vid_tready             (vid_tready),
    .replay_valid           (replay_valid),
    .replay_seq             (replay_seq),
    .eth_ready              (eth_ready),
    .window_room            (window_room),
    .next_seq               (next_seq),
    .ack_seq                (ack_seq),
    .unacked                (unacked),
    .bus_word               (bus_word),
    .read_data              (read_data),
    .rev_ack                (rev_ack),
    .rev_nack               (rev_nack),
    .rev_nack_seq           (rev_nack_seq),
    .time_now               (time_now),
    .frames_sent            (frames_sent),
    .frames_dropped_mac     (stat_frames_dropped_mac),
    .frames_dropped_quota   (stat_frames_dropped_quota),
    .frames_dropped_window  (stat_frames_dropped_window),
    .nack_replays           (nack_replays),
    .timer_replays          (timer_replays),
    .nacks_dropped          (nacks_dropped),
    .acks_ignored           (acks_ignored),
    .rev_crc_errors         (stat_rev_crc_errors),
    .rev_containers_dropped (stat_rev_containers_dropped),
    .rev_frames_delivered   (stat_rev_frames_delivered),
    .config_writes          (stat_config_writes),
    .free_pages             (stat_free_pages),
    .slot                   (slot),
    .take_replay            (take_replay),
    .take_eth               (take_eth),
    .grant_eth              (grant_eth)
  );

  // REGION REQUESTS
  // The sched region never stops because the PHY port carries a container in each slot.
  assign wake_sched = 1'b1;

  always_ff @(posedge clk_aon or negedge link_rst_n_q) begin
    if (!link_rst_n_q) begin
      wake_build <= 1'b1;
    end else begin
      wake_build <= builder_busy || replay_busy;
    end
  end

endmodule
