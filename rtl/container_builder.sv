// Container builder that reads committed frames from the ingress buffer onto the replay write bus.
module container_builder #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               slot,
  input  logic                     grant_eth,      // scheduler source register, held from D to the next D
  input  logic                     eth_enable,
  input  logic [NUM_CLASSES-1:0]   eligible,
  input  logic [NUM_CLASSES-1:0]   head_valid,
  input  logic [6*NUM_CLASSES-1:0] head_first_page,
  input  logic [11*NUM_CLASSES-1:0] head_length,
  input  logic [4*NUM_CLASSES-1:0] head_n,
  input  logic [63:0]              ing_rd_data,
  input  logic [5:0]               np_result,
  output logic                     ing_rd_en,
  output logic [5:0]               ing_rd_page,
  output logic [2:0]               ing_rd_word,
  output logic [5:0]               np_query,
  output logic                     commit_valid,
  output logic [2:0]               commit_class,
  output logic [5:0]               commit_first_page,
  output logic [4:0]               commit_pages,
  output logic                     free_valid,
  output logic [5:0]               free_page,
  output logic [2:0]               free_class,
  output logic                     eth_ready,
  output logic [63:0]              bus_word,
  output logic [15:0]              frames_sent,
  output logic                     busy
);

  localparam int NC = NUM_CLASSES;
  localparam logic [3:0] SLOT_COMMIT  = 4'd6;
  localparam logic [3:0] SLOT_REQUEST = 4'd8;
  localparam logic [3:0] SLOT_HEADER  = 4'd11;
  localparam logic [3:0] SLOT_GRANTED = 4'd12;
  localparam logic [3:0] LAST_REQUEST = 4'd13;

  // FRAME STATE
  logic        have_frame;
  logic [2:0]  frame_class;
  logic        first_container;
  logic [3:0]  containers_left;
  logic [10:0] bytes_left;
  logic [5:0]  start_page;
  logic [2:0]  start_word;
  logic        last_container;
  logic [6:0]  container_bytes;

  // REQUEST STAGE
  logic        request_active;
  logic [3:0]  request_index;
  logic [6:0]  request_bytes;   // bytes of the container not yet requested
  logic        request_last;    // the container being read is the frame's last
  logic [2:0]  request_class;
  logic [3:0]  request_word_bytes;
  logic        request_done;    // the request reads the last word of its page
  logic [5:0]  next_page;

  // READ PIPELINE
  logic [2:0]  pipe_done;
  logic [5:0]  pipe_page [3];
  logic [2:0]  pipe_class [3];
  logic [3:0]  pipe_bytes [3];

  // COMMIT SELECTION
  // A head is taken only while the queue still shows it. eligible is registered one cycle behind
  // the class queues, and a path clear empties the queues at once.
  logic        commit_now;
  logic [2:0]  pick_class;
  logic        pick_found;
  logic [10:0] pick_length;
  logic [4:0]  pick_pages;

  always_comb begin
    pick_class = '0;
    pick_found = 1'b0;
    for (int c = 0; c < NC; c++) begin
      if (eligible[c] && head_valid[c]) begin
        pick_class = 3'(c);
        pick_found = 1'b1;
      end
    end
  end

  assign commit_now = (slot == SLOT_COMMIT) && !have_frame && eth_enable && pick_found;

  // The page pool starts its ownership walk from the committed first page and page count, so a path
  // clear just after the commit edge cannot lose the walk.
  assign pick_length = head_length[11*pick_class +: 11];
  assign pick_pages  = 5'((pick_length + 11'd63) >> 6);

  // CONTAINER HEADER
  assign last_container  = containers_left == 4'd1;
  assign container_bytes = last_container ? bytes_left[6:0] : 7'd112;

  // NEXT REQUEST
  logic [2:0] advance_word;
  logic [5:0] advance_page;
  logic [6:0] step_bytes;
  logic [3:0] step_word_bytes;
  logic       step_done;
  logic       step_last_word;

  assign advance_word = ing_rd_word + 3'd1;
  assign advance_page = (ing_rd_word == 3'd7) ? next_page : ing_rd_page;

  assign step_word_bytes = (request_bytes > 7'd8) ? 4'd8 : request_bytes[3:0];
  assign step_bytes      = request_bytes - 7'(step_word_bytes);
  assign step_last_word  = request_last && (request_bytes <= 7'd8);
  assign step_done       = (request_bytes != 7'd0) && ((advance_word == 3'd7) || step_last_word);

  // FRAME AND CONTAINER CURSOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_frame        <= 1'b0;
      frame_class       <= '0;
      first_container   <= 1'b0;
      containers_left   <= '0;
      bytes_left        <= '0;
      start_page        <= '0;
      start_word        <= '0;
      commit_valid      <= 1'b0;
      commit_class      <= '0;
      commit_first_page <= '0;
      commit_pages      <= '0;
      frames_sent       <= '0;
    end else begin
      commit_valid <= commit_now;

      if (commit_now) begin
        have_frame        <= 1'b1;
        frame_class       <= pick_class;
        commit_class      <= pick_class;
        commit_first_page <= head_first_page[6*pick_class +: 6];
        commit_pages      <= pick_pages;
        first_container   <= 1'b1;
        containers_left   <= head_n[4*pick_class +: 4];
        bytes_left        <= pick_length;
        start_page        <= head_first_page[6*pick_class +: 6];
        start_word        <= 3'd0;
      end else begin
        if (slot == SLOT_GRANTED && grant_eth && have_frame) begin
          first_container <= 1'b0;
          containers_left <= containers_left - 4'd1;
          bytes_left      <= bytes_left - 11'd112;
          if (last_container) begin
            have_frame <= 1'b0;
            if (frames_sent != 16'hFFFF) begin
              frames_sent <= frames_sent + 16'd1;
            end
          end
        end
        if (request_active && request_index == LAST_REQUEST && grant_eth) begin
          start_page <= advance_page;
          start_word <= advance_word;
        end
      end
    end
  end

  assign eth_ready = have_frame;

  // INGRESS READ REQUESTS
  // A container's reads start three cycles before the decision. They are discarded and
  // repeated in the next slot when the decision picks another source.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active     <= 1'b0;
      request_index      <= '0;
      request_bytes      <= '0;
      request_last       <= 1'b0;
      request_class      <= '0;
      request_word_bytes <= '0;
      request_done       <= 1'b0;
      ing_rd_en          <= 1'b0;
      ing_rd_page        <= '0;
      ing_rd_word        <= '0;
    end else if (commit_now) begin
      request_active     <= 1'b0;
      request_word_bytes <= '0;
      request_done       <= 1'b0;
      ing_rd_en          <= 1'b0;
      ing_rd_page        <= head_first_page[6*pick_class +: 6];
      ing_rd_word        <= 3'd0;
    end else if (slot == SLOT_REQUEST && have_frame) begin
      request_active     <= 1'b1;
      request_index      <= 4'd0;
      request_last       <= last_container;
      request_class      <= frame_class;
      request_word_bytes <= (container_bytes > 7'd8) ? 4'd8 : container_bytes[3:0];
      request_bytes      <= container_bytes - ((container_bytes > 7'd8) ? 7'd8 : container_bytes);
      request_done       <= (start_word == 3'd7) || (last_container && container_bytes <= 7'd8);
      ing_rd_en          <= 1'b1;
      ing_rd_page        <= start_page;
      ing_rd_word        <= start_word;
    end else if (request_active && slot == SLOT_GRANTED && !grant_eth) begin
      request_active     <= 1'b0;
      request_word_bytes <= '0;
      request_done       <= 1'b0;
      ing_rd_en          <= 1'b0;
      ing_rd_page        <= start_page;
      ing_rd_word        <= start_word;
    end else if (request_active) begin
      ing_rd_page <= advance_page;
      ing_rd_word <= advance_word;
      if (request_index == LAST_REQUEST) begin
        request_active     <= 1'b0;
        request_word_bytes <= '0;
        request_done       <= 1'b0;
        ing_rd_en          <= 1'b0;
      end else begin
        request_index      <= request_index + 4'd1;
        request_word_bytes <= step_word_bytes;
        request_bytes      <= step_bytes;
        request_done       <= step_done;
        ing_rd_en          <= request_bytes != 7'd0;
      end
    end else begin
      request_word_bytes <= '0;
      request_done       <= 1'b0;
    end
  end

  // A page must be current for one cycle before the read pointer leaves it, because the page
  // link is registered. A container start is always current for at least two cycles.
  assign np_query = ing_rd_page;

  always_ff @(posedge clk) begin
    next_page <= np_result;
  end

  // READ PIPELINE
  // Stages follow each request to the cycle its data is on the bus, where the grant is known.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_done  <= '0;
      free_valid <= 1'b0;
      free_page  <= '0;
      free_class <= '0;
      for (int s = 0; s < 3; s++) begin
        pipe_page[s]  <= '0;
        pipe_class[s] <= '0;
        pipe_bytes[s] <= '0;
      end
    end else begin
      pipe_done[0]  <= request_done;
      pipe_page[0]  <= ing_rd_page;
      pipe_class[0] <= request_class;
      pipe_bytes[0] <= request_word_bytes;
      for (int s = 1; s < 3; s++) begin
        pipe_done[s]  <= pipe_done[s-1];
        pipe_page[s]  <= pipe_page[s-1];
        pipe_class[s] <= pipe_class[s-1];
        pipe_bytes[s] <= pipe_bytes[s-1];
      end
      free_valid <= pipe_done[2] && grant_eth;
      free_page  <= pipe_page[2];
      free_class <= pipe_class[2];
    end
  end

  // WRITE BUS
  logic [63:0] header_word;
  logic [63:0] byte_mask;

  assign header_word = {4'd1, 1'b0, first_container, last_container, frame_class, container_bytes, 47'd0};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_mask[8*b +: 8] = {8{pipe_bytes[2] > 4'(b)}};
    end
  end

  assign bus_word = (slot == SLOT_HEADER) ? header_word : (ing_rd_data & byte_mask);

  // The decision cycle counts as busy. The wake request reaches the regional gate two edges later,
  // and the eligible flag that held the clock on can fall at the decision edge itself.
  assign busy = commit_now || have_frame || request_active || (pipe_done != 3'd0) || free_valid || commit_valid;

endmodule
