// Pipelined search of the reorder window for the lowest missing container.
module reverse_path_nack_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] slot_valid,
  input  logic [7:0]  expected,
  input  logic [6:0]  valid_count,
  output logic [7:0]  rev_ack,
  output logic        rev_nack,
  output logic [7:0]  rev_nack_seq
);

  logic [63:0]  window;         // slot_valid rotated so that bit 0 is slot expected
  logic [7:0]   window_base;
  logic [6:0]   window_count;
  logic [6:0]   gap_offset;     // 64 when all slots are valid
  logic [7:0]   gap_base;
  logic [6:0]   gap_count;

  logic [63:0]  rotated;
  logic [6:0]   first_empty;
  logic [7:0]   hole;

  // Six stages of fixed rotations, one per bit of expected.
  always_comb begin
    rotated = slot_valid;
    for (int k = 0; k < 6; k++) begin
      if (expected[k]) begin
        rotated = (rotated >> (1 << k)) | (rotated << (64 - (1 << k)));
      end
    end
  end

  always_comb begin
    first_empty = 7'd64;
    for (int i = 63; i >= 0; i--) begin
      if (!window[i]) begin
        first_empty = 7'(i);
      end
    end
  end

  // STAGE 1 ROTATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window       <= '0;
      window_base  <= '0;
      window_count <= '0;
    end else begin
      window       <= rotated;
      window_base  <= expected;
      window_count <= valid_count;
    end
  end

  // STAGE 2 FIRST EMPTY SLOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_offset <= 7'd0;
      gap_base   <= '0;
      gap_count  <= '0;
    end else begin
      gap_offset <= first_empty;
      gap_base   <= window_base;
      gap_count  <= window_count;
    end
  end

  // STAGE 3 ACK AND NACK FIELDS
  // rev_ack names the first container not held. A loss with nothing held after it still shows in the
  // acknowledgment, and the far end's timer resends it. A count above the offset means a later slot is
  // valid, because the slots before the first empty one are all valid.
  assign hole = gap_base + {1'b0, gap_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rev_ack      <= '0;
      rev_nack     <= 1'b0;
      rev_nack_seq <= '0;
    end else begin
      rev_ack      <= hole;
      rev_nack     <= gap_count > gap_offset;
      rev_nack_seq <= gap_count > gap_offset ? hole : 8'd0;
    end
  end

endmodule
