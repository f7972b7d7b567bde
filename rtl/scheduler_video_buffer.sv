// Video buffer of two containers, released to the scheduler only as whole containers.
module scheduler_video_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] vid_tdata,
  input  logic        vid_tvalid,
  output logic        vid_tready,
  input  logic        reserve,      // a video slot is granted, 14 words are taken
  input  logic        pop,
  output logic [63:0] pop_data,
  output logic        whole         // 14 words are held and not yet reserved
);

  localparam int DEPTH = 28;
  localparam logic [4:0] LAST_ENTRY = 5'(DEPTH - 1);

  // INPUT REGISTERS
  // The port is registered with no logic ahead. A word is stored one cycle after it is
  // taken, and vid_tready keeps a word of room for it.
  logic [63:0] input_data;
  logic        input_valid;
  logic        input_ready;
  logic        store;

  always_ff @(posedge clk) begin
    input_data <= vid_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= vid_tvalid;
      input_ready <= vid_tready;
    end
  end

  assign store = input_valid && input_ready;

  // STORAGE
  logic [63:0] entry [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;

  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_pointer] <= input_data;
    end
  end

  assign pop_data = entry[read_pointer];

  // POINTERS AND LEVELS
  logic [4:0] held;
  logic [4:0] unreserved;
  logic [4:0] held_next;
  logic [4:0] unreserved_next;

  assign held_next       = held + 5'(store) - 5'(pop);
  assign unreserved_next = unreserved + 5'(store) - (reserve ? 5'd14 : 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer   <= '0;
      read_pointer    <= '0;
      held            <= '0;
      unreserved      <= '0;
      vid_tready      <= 1'b0;
      whole           <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 5'd0 : write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 5'd0 : read_pointer + 5'd1;
      end
      held            <= held_next;
      unreserved      <= unreserved_next;
      vid_tready      <= (held_next + 5'(vid_tready)) < 5'(DEPTH);
      whole           <= unreserved_next >= 5'd14;
    end
  end

endmodule
