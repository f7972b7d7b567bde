// Reverse channel receiver that frames messages and forwards them to the link clock.
module rev_rx (
  input  logic        clk_rev,
  input  logic        clear_n,
  input  logic [15:0] rc_data,
  input  logic        rc_valid,
  input  logic        ack_fifo_full,
  output logic        ack_fifo_wr_en,
  output logic [8:0]  ack_fifo_wr_data,
  input  logic        data_fifo_full,
  output logic        data_fifo_wr_en,
  output logic [65:0] data_fifo_wr_data
);

  import castle_elp_pkg::*;

  localparam logic [1:0] TAG_HEADER = 2'd0;
  localparam logic [1:0] TAG_DATA   = 2'd1;
  localparam logic [1:0] TAG_END    = 2'd2;
  localparam logic [1:0] TAG_CONFIG = 2'd3;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;

  typedef enum logic [2:0] {
    IDLE,
    NACK_WAIT,
    NACK_SKIP,
    CONFIG,
    CONTAINER
  } state_t;

  // Reflected CRC-32 over one word, low byte first.
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 16; i++) begin
      if (value[0] ^ word[i]) begin
        value = (value >> 1) ^ CRC_POLYNOMIAL;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  logic [15:0] word;
  logic        word_valid;
  state_t      state;
  logic [4:0]  word_index;
  logic [15:0] nack_word;       // first NACK word while the second is late
  logic [11:0] config_addr;
  logic [15:0] config_high;
  logic [7:0]  header_seq;
  logic        header_first;
  logic        header_last;
  logic [31:0] crc;
  logic [15:0] crc_low;
  logic [47:0] payload;         // first three words of a payload quarter

  logic [3:0]  word_type;
  logic        message_start;
  logic        nack_armed;
  logic [15:0] nack_first;
  logic        nack_match;
  logic        ack_write;
  logic        payload_word;
  logic [63:0] payload_next;
  logic        data_write;
  logic        crc_match;

  // INPUT REGISTER
  always_ff @(posedge clk_rev or negedge clear_n) begin
    if (!clear_n) begin
      word       <= '0;
      word_valid <= 1'b0;
    end else begin
      word       <= rc_data;
      word_valid <= rc_valid;
    end
  end

  assign word_type     = word[15:12];
  assign message_start = word_valid && state == IDLE;

  // NACK SECOND WORD
  // The second word is compared straight from the port so that the NACK is written in the cycle it arrives.
  assign nack_armed = (message_start && word_type == MSG_NACK) || state == NACK_WAIT;
  assign nack_first = state == NACK_WAIT ? nack_word : word;
  assign nack_match = nack_armed && rc_valid && rc_data == ~nack_first;

  // An ACK has no check word. Its reserved bits must be 0 to limit what a stray word can acknowledge.
  assign ack_write  = message_start && word_type == MSG_ACK && word[11:8] == 4'd0;

  assign ack_fifo_wr_en   = (nack_match || ack_write) && !ack_fifo_full;
  assign ack_fifo_wr_data = nack_match ? {1'b1, nack_first[7:0]} : {1'b0, word[7:0]};

  // CONTAINER CHECKS
  assign payload_word = state == CONTAINER && word_index >= 5'd2 && word_index <= 5'd17;
  assign payload_next = {word, payload};
  assign crc_match    = {word, crc_low} == ~crc;

  // FRAMING
  always_ff @(posedge clk_rev or negedge clear_n) begin
    if (!clear_n) begin
      state      <= IDLE;
      word_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (word_valid) begin
            word_index <= 5'd1;
            if (word_type == MSG_NACK && rc_valid) begin
              state <= NACK_SKIP;
            end else if (word_type == MSG_NACK) begin
              state <= NACK_WAIT;
            end else if (word_type == MSG_CONFIG) begin
              state <= CONFIG;
            end else if (word_type == MSG_CONTAINER) begin
              state <= CONTAINER;
            end
          end
        end
        NACK_WAIT: begin
          if (rc_valid) begin
            state <= NACK_SKIP;
          end
        end
        NACK_SKIP: begin
          if (word_valid) begin
            state <= IDLE;
          end
        end
        CONFIG: begin
          if (word_valid) begin
            word_index <= word_index + 5'd1;
            if (word_index == 5'd2) begin
              state <= IDLE;
            end
          end
        end
        CONTAINER: begin
          if (word_valid) begin
            word_index <= word_index + 5'd1;
            if (word_index == 5'd19) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MESSAGE FIELDS
  always_ff @(posedge clk_rev) begin
    if (message_start) begin
      nack_word    <= word;
      config_addr  <= word[11:0];
      header_seq   <= word[7:0];
      header_first <= word[11];
      header_last  <= word[10];
      crc          <= crc_step(32'hFFFFFFFF, word);
    end
    if (word_valid && state == CONFIG && word_index == 5'd1) begin
      config_high <= word;
    end
    if (word_valid && state == CONTAINER && word_index <= 5'd17) begin
      crc <= crc_step(crc, word);
    end
    if (word_valid && state == CONTAINER && word_index == 5'd18) begin
      crc_low <= word;
    end
    if (word_valid && payload_word) begin
      payload <= payload_next[63:16];
    end
  end

  // DATA FIFO WRITE
  assign data_fifo_wr_en = data_write && !data_fifo_full;

  always_comb begin
    data_write        = 1'b0;
    data_fifo_wr_data = {TAG_DATA, payload_next};
    if (word_valid && state == CONFIG && word_index == 5'd2) begin
      data_write        = 1'b1;
      data_fifo_wr_data = {TAG_CONFIG, 20'd0, config_addr, config_high, word};
    end
    if (word_valid && state == CONTAINER && word_index == 5'd1) begin
      data_write        = 1'b1;
      data_fifo_wr_data = {TAG_HEADER, 48'd0, header_seq, header_first, header_last, word[5:0]};
    end
    if (word_valid && payload_word && word_index[1:0] == 2'd1) begin
      data_write = 1'b1;
    end
    if (word_valid && state == CONTAINER && word_index == 5'd19) begin
      data_write        = 1'b1;
      data_fifo_wr_data = {TAG_END, 63'd0, crc_match};
    end
  end

endmodule
