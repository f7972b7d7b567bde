// AXI4-Stream egress that sends downstream frames to the MAC without gaps.
module mac_tx (
  input  logic        clk_mac,
  input  logic        clear_n,
  input  logic        mac_rst_n,
  input  logic        fifo_empty,
  input  logic [67:0] fifo_data,
  output logic        fifo_rd_en,
  output logic [31:0] mac_tx_tdata,
  output logic [3:0]  mac_tx_tkeep,
  output logic        mac_tx_tlast,
  output logic        mac_tx_tvalid,
  input  logic        mac_tx_tready
);

  logic [63:0] hold_data;       // egress word being split into two AXI words
  logic        hold_last;
  logic [2:0]  hold_last_byte;  // index of the last valid byte when hold_last is set
  logic        hold_valid;
  logic        hold_upper;      // next AXI word comes from the upper half
  logic        streaming;
  logic        in_frame;
  logic [1:0]  start_wait;      // cycles the second egress word of a frame has been visible

  logic        output_free;
  logic        single_half;
  logic        start_ready;
  logic        send_word;
  logic        send_null;
  logic        hold_done;
  logic [2:0]  keep_bytes;
  logic [3:0]  keep_mask;

  assign output_free = !mac_tx_tvalid || mac_tx_tready;
  assign single_half = hold_last && !hold_last_byte[2];

  // A frame starts two cycles after its second egress word became visible. The link side writes faster
  // than the MAC reads, and this lead covers the pointer synchronizer's one-cycle uncertainty.
  assign start_ready = hold_valid && (hold_last || start_wait == 2'd2);

  // The null word closes a frame that a link-side clear cut short.
  assign send_null  = output_free && in_frame && !streaming && !mac_tx_tvalid;
  assign send_word  = output_free && !send_null && hold_valid && (streaming || start_ready);
  assign hold_done  = send_word && (hold_upper || single_half);
  assign fifo_rd_en = (hold_done || !hold_valid) && !fifo_empty;

  // LAST WORD KEEP
  assign keep_bytes = hold_upper ? {1'b0, hold_last_byte[1:0]} : hold_last_byte;

  always_comb begin
    case (keep_bytes)
      3'd0:    keep_mask = 4'b0001;
      3'd1:    keep_mask = 4'b0011;
      3'd2:    keep_mask = 4'b0111;
      default: keep_mask = 4'b1111;
    endcase
  end

  // HOLD REGISTER
  always_ff @(posedge clk_mac or negedge clear_n) begin
    if (!clear_n) begin
      hold_valid <= 1'b0;
      hold_upper <= 1'b0;
      streaming  <= 1'b0;
      start_wait <= 2'd0;
    end else begin
      if (fifo_rd_en) begin
        hold_valid <= 1'b1;
        hold_upper <= 1'b0;
      end else if (hold_done) begin
        hold_valid <= 1'b0;
      end else if (send_word) begin
        hold_upper <= 1'b1;
      end
      if (send_word) begin
        streaming <= !(hold_last && (hold_upper || single_half));
      end
      if (send_word) begin
        start_wait <= 2'd0;
      end else if (hold_valid && !fifo_empty && start_wait != 2'd2) begin
        start_wait <= start_wait + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_mac) begin
    if (fifo_rd_en) begin
      hold_data      <= fifo_data[63:0];
      hold_last_byte <= fifo_data[66:64];
      hold_last      <= fifo_data[67];
    end
  end

  // AXI OUTPUT
  always_ff @(posedge clk_mac or negedge clear_n) begin
    if (!clear_n) begin
      mac_tx_tvalid <= 1'b0;
      mac_tx_tdata  <= '0;
      mac_tx_tkeep  <= '0;
      mac_tx_tlast  <= 1'b0;
    end else if (send_null) begin
      mac_tx_tvalid <= 1'b1;
      mac_tx_tdata  <= '0;
      mac_tx_tkeep  <= 4'b0000;
      mac_tx_tlast  <= 1'b1;
    end else if (send_word) begin
      mac_tx_tvalid <= 1'b1;
      mac_tx_tdata  <= hold_upper ? hold_data[63:32] : hold_data[31:0];
      mac_tx_tlast  <= hold_last && (hold_upper || single_half);
      mac_tx_tkeep  <= hold_last && (hold_upper || single_half) ? keep_mask : 4'b1111;
    end else if (output_free) begin
      mac_tx_tvalid <= 1'b0;
    end
  end

  // FRAME STATE SEEN BY THE MAC
  // Only mac_rst_n clears this flag. A frame cut by a link-side clear is still known to be open.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      in_frame <= 1'b0;
    end else if (mac_tx_tvalid && mac_tx_tready) begin
      in_frame <= !mac_tx_tlast;
    end
  end

endmodule
