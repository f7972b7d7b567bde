// Slot scheduler that picks the source of each container and drives the PHY port.
module scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phy_link_up,
  output logic [63:0]  phy_tx_data,
  output logic         phy_tx_start,
  input  logic [63:0]  vid_tdata,
  input  logic         vid_tvalid,
  output logic         vid_tready,
  input  logic         replay_valid,
  input  logic [7:0]   replay_seq,
  input  logic         eth_ready,
  input  logic         window_room,
  input  logic [7:0]   next_seq,
  input  logic [7:0]   ack_seq,
  input  logic [6:0]   unacked,
  input  logic [63:0]  bus_word,
  input  logic [255:0] read_data,
  input  logic [7:0]   rev_ack,
  input  logic         rev_nack,
  input  logic [7:0]   rev_nack_seq,
  input  logic [31:0]  time_now,
  input  logic [15:0]  frames_sent,
  input  logic [15:0]  frames_dropped_mac,
  input  logic [15:0]  frames_dropped_quota,
  input  logic [15:0]  frames_dropped_window,
  input  logic [15:0]  nack_replays,
  input  logic [15:0]  timer_replays,
  input  logic [15:0]  nacks_dropped,
  input  logic [15:0]  acks_ignored,
  input  logic [15:0]  rev_crc_errors,
  input  logic [15:0]  rev_containers_dropped,
  input  logic [15:0]  rev_frames_delivered,
  input  logic [15:0]  config_writes,
  input  logic [6:0]   free_pages,
  output logic [3:0]   slot,
  output logic         take_replay,
  output logic         take_eth,
  output logic         grant_eth
);

  localparam logic [1:0] SOURCE_IDLE   = 2'd0;
  localparam logic [1:0] SOURCE_ETH    = 2'd1;
  localparam logic [1:0] SOURCE_VIDEO  = 2'd2;
  localparam logic [1:0] SOURCE_REPLAY = 2'd3;

  localparam logic [3:0] SLOT_DECISION = 4'd11;
  localparam logic [3:0] SLOT_MUX_SOURCE = 4'd13;
  localparam logic [3:0] SLOT_LAST_WORD = 4'd14;
  localparam logic [3:0] SLOT_FIRST_WORD = 4'd15;

  // SLOT COUNTER
  // The counter leaves reset at the decision cycle. The first container starts five cycles
  // after reset, and the PHY register shows zeros until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= SLOT_DECISION;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  // DECISION
  logic       link_up;
  logic       decide;
  logic       eth_ok;
  logic       take_video;
  logic [1:0] source;
  logic [7:0] slot_seq;
  logic       video_whole;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= phy_link_up;
    end
  end

  assign decide      = slot == SLOT_DECISION;
  assign eth_ok      = eth_ready && window_room;
  assign take_replay = decide && link_up && replay_valid;
  assign take_eth    = decide && link_up && !replay_valid && eth_ok;
  assign take_video  = decide && link_up && !replay_valid && !eth_ok && video_whole;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source   <= SOURCE_IDLE;
      slot_seq <= '0;
    end else if (decide) begin
      slot_seq <= take_replay ? replay_seq : next_seq;
      if (take_replay) begin
        source <= SOURCE_REPLAY;
      end else if (take_eth) begin
        source <= SOURCE_ETH;
      end else if (take_video) begin
        source <= SOURCE_VIDEO;
      end else begin
        source <= SOURCE_IDLE;
      end
    end
  end

  assign grant_eth = source == SOURCE_ETH;

  // NEW CONTAINER DELAY
  // A new container's word k reaches the mux three cycles after the write bus carries it,
  // the same delay as a replay read through its SRAM.
  logic [63:0] eth_delay [3];

  always_ff @(posedge clk) begin
    eth_delay[0] <= bus_word;
    eth_delay[1] <= eth_delay[0];
    eth_delay[2] <= eth_delay[1];
  end

  // VIDEO BUFFER
  logic        video_pop;
  logic [63:0] video_word;

  scheduler_video_buffer u_video_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .vid_tdata  (vid_tdata),
    .vid_tvalid (vid_tvalid),
    .vid_tready (vid_tready),
    .reserve    (take_video),
    .pop        (video_pop),
    .pop_data   (video_word),
    .whole      (video_whole)
  );

  // MUX REGISTER
  // The mux register takes word k at the end of slot cycle k-2. The source and sequence
  // number of a container are copied two cycles after its decision and held for its 16 words.
  logic [1:0]  mux_source;
  logic [7:0]  mux_seq;
  logic [3:0]  mux_word;
  logic [63:0] mux_data;
  logic [63:0] mux_next;
  logic [63:0] replay_word;
  logic [63:0] payload_word;
  logic [63:0] status_word;
  logic [11:0] header_fields;
  logic [3:0]  header_type;
  logic        ethernet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mux_source <= SOURCE_IDLE;
      mux_seq    <= '0;
    end else if (slot == SLOT_MUX_SOURCE) begin
      mux_source <= source;
      mux_seq    <= slot_seq;
    end
  end

  assign mux_word    = slot + 4'd2;
  assign ethernet    = (mux_source == SOURCE_ETH) || (mux_source == SOURCE_REPLAY);
  assign replay_word = read_data[64*mux_seq[1:0] +: 64];
  assign video_pop   = (mux_source == SOURCE_VIDEO) && (mux_word != 4'd0) && (mux_word != 4'd15);

  // Status words of an idle container
  // Word 4 leaves two cycles after the mux register takes it, and its time field is the time
  // counter value of that cycle. The sum is registered a cycle earlier to keep the adder off
  // the mux path.
  logic [31:0] time_ahead;

  always_ff @(posedge clk) begin
    time_ahead <= time_now + 32'd3;
  end

  always_comb begin
    case (mux_word)
      4'd1:    status_word = {frames_dropped_window, frames_dropped_quota, frames_dropped_mac, frames_sent};
      4'd2:    status_word = {acks_ignored, nacks_dropped, timer_replays, nack_replays};
      4'd3:    status_word = {config_writes, rev_frames_delivered, rev_containers_dropped, rev_crc_errors};
      4'd4:    status_word = {time_ahead, 1'b0, free_pages, ack_seq, next_seq, 1'b0, unacked};
      default: status_word = 64'd0;
    endcase
  end

  always_comb begin
    case (mux_source)
      SOURCE_REPLAY: payload_word = replay_word;
      SOURCE_ETH:    payload_word = eth_delay[2];
      SOURCE_VIDEO:  payload_word = video_word;
      default:       payload_word = status_word;
    endcase
  end

  always_comb begin
    case (mux_source)
      SOURCE_REPLAY: header_fields = replay_word[58:47];
      SOURCE_ETH:    header_fields = eth_delay[2][58:47];
      SOURCE_VIDEO:  header_fields = {5'd0, 7'd112};
      default:       header_fields = 12'd0;
    endcase
  end

  assign header_type = ethernet ? 4'd1 : ((mux_source == SOURCE_VIDEO) ? 4'd2 : 4'd0);

  always_comb begin
    if (mux_word == 4'd0) begin
      mux_next = {header_type, mux_source == SOURCE_REPLAY, header_fields, rev_ack, rev_nack,
                  rev_nack ? rev_nack_seq : 8'd0, 30'd0};
    end else if (mux_word == 4'd15) begin
      mux_next = {ethernet ? mux_seq : 8'd0, 56'd0};
    end else begin
      mux_next = payload_word;
    end
  end

  always_ff @(posedge clk) begin
    mux_data <= mux_next;
  end

  // CRC AND PHY REGISTER
  logic [31:0] crc;
  logic [31:0] crc_in;
  logic [31:0] crc_word;
  logic [31:0] crc_final;
  logic        started;

  assign crc_in = (slot == SLOT_FIRST_WORD) ? 32'hFFFFFFFF : crc;

  scheduler_crc u_crc (
    .crc_in    (crc_in),
    .data      (mux_data),
    .crc_word  (crc_word),
    .crc_final (crc_final)
  );

  always_ff @(posedge clk) begin
    crc <= crc_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      phy_tx_start <= 1'b0;
      phy_tx_data  <= '0;
    end else begin
      phy_tx_start <= slot == SLOT_FIRST_WORD;
      if (slot == SLOT_FIRST_WORD) begin
        started <= 1'b1;
      end
      if (!started && slot != SLOT_FIRST_WORD) begin
        phy_tx_data <= '0;
      end else if (slot == SLOT_LAST_WORD) begin
        phy_tx_data <= {mux_data[63:32], crc_final};
      end else begin
        phy_tx_data <= mux_data;
      end
    end
  end

endmodule
