// Page pool of the ingress buffer, which feeds free pages to the MAC side and takes them back.
module page_manager (
  input  logic         clk_ingress,
  input  logic         clear_n,              // ingress path clear
  input  logic         link_rst_n,           // link reset alone
  input  logic         feed_full,
  output logic         feed_write,
  output logic [5:0]   feed_page,
  input  logic [383:0] next_page,
  input  logic [5:0]   np_query,
  output logic [5:0]   np_result,
  input  logic         arrive_valid,
  input  logic [4:0]   arrive_pages,
  input  logic         drop_valid,
  input  logic [5:0]   drop_first_page,
  input  logic [4:0]   drop_pages,
  output logic         drop_ready,
  input  logic         commit_valid,
  input  logic [5:0]   commit_first_page,
  input  logic [4:0]   commit_pages,
  input  logic         free_valid,
  input  logic [5:0]   free_page,
  output logic [6:0]   free_count,
  output logic         feed_pending,
  output logic         busy
);

  logic [63:0] allocated;
  logic [63:0] owned;
  logic [63:0] free_map;
  logic        any_free;
  logic [7:0]  group_free;
  logic [7:0]  group_first;
  logic [7:0]  group_bits;
  logic [7:0]  bit_first;
  logic [63:0] select_map;
  logic [5:0]  first_free;
  logic        candidate_valid;
  logic [5:0]  candidate;
  logic        feed_push;
  logic        select;
  logic        drop_active;
  logic [5:0]  drop_page;
  logic [4:0]  drop_left;
  logic        own_pending;
  logic [5:0]  own_pending_page;
  logic [4:0]  own_pending_pages;
  logic        own_active;
  logic [5:0]  own_page;
  logic [4:0]  own_left;
  logic        own_busy;
  logic        drop_step;
  logic        own_step;
  logic        own_start;
  logic [5:0]  drop_link;
  logic [5:0]  own_link;
  logic [6:0]  queued_pages;
  logic [6:0]  owned_pages;

  // LINK LOOKUPS
  // Transmit uses np_result in the next cycle, and it must stay a plain mux from the link flops.
  assign np_result = next_page[6*np_query +: 6];
  assign drop_link = next_page[6*drop_page +: 6];
  assign own_link  = next_page[6*own_page +: 6];

  // FREE MAP
  // A page is free when the MAC side does not hold it and transmit does not own it. Ownership survives an
  // ingress clear. A frame that the builder has committed keeps its pages through a MAC reset.
  assign free_map = ~allocated & ~owned;
  assign any_free = |free_map;

  // FIRST FREE PAGE
  // Two levels of eight keep the 64-bit search short, and the one-hot result sets the page's bit.
  for (genvar g = 0; g < 8; g++) begin : g_groups
    assign group_free[g] = |free_map[8*g +: 8];
  end

  assign group_first = group_free & ~(group_free - 8'd1);

  always_comb begin
    group_bits = 8'd0;
    for (int g = 0; g < 8; g++) begin
      group_bits = group_bits | (group_first[g] ? free_map[8*g +: 8] : 8'd0);
    end
  end

  assign bit_first = group_bits & ~(group_bits - 8'd1);

  for (genvar g = 0; g < 8; g++) begin : g_select
    assign select_map[8*g +: 8] = group_first[g] ? bit_first : 8'd0;
  end

  always_comb begin
    first_free = 6'd0;
    for (int p = 0; p < 64; p++) begin
      first_free = first_free | (select_map[p] ? 6'(p) : 6'd0);
    end
  end

  // FEED TO THE MAC SIDE
  // Selection waits while an ownership walk runs, because its pages are marked one per cycle.
  assign feed_write = candidate_valid;
  assign feed_page  = candidate;
  assign feed_push  = candidate_valid & !feed_full;
  assign select     = (!candidate_valid | feed_push) & any_free & !own_busy;

  always_ff @(posedge clk_ingress or negedge clear_n) begin
    if (!clear_n) begin
      candidate_valid <= 1'b0;
      candidate       <= 6'd0;
    end else if (select) begin
      candidate_valid <= 1'b1;
      candidate       <= first_free;
    end else if (feed_push) begin
      candidate_valid <= 1'b0;
    end
  end

  assign feed_pending = candidate_valid ? !feed_full : any_free;

  // DROP WALK
  assign drop_ready = !drop_active;
  assign drop_step  = drop_active;

  always_ff @(posedge clk_ingress or negedge clear_n) begin
    if (!clear_n) begin
      drop_active <= 1'b0;
      drop_page   <= 6'd0;
      drop_left   <= 5'd0;
    end else if (drop_active) begin
      drop_page   <= drop_link;
      drop_left   <= drop_left - 5'd1;
      drop_active <= drop_left != 5'd1;
    end else if (drop_valid && drop_pages != 5'd0) begin
      drop_page   <= drop_first_page;
      drop_left   <= drop_pages;
      drop_active <= 1'b1;
    end
  end

  // OWNERSHIP WALK
  // Each page of a committed frame moves from the MAC side to transmit. A second commit that arrives
  // during a walk waits in the pending register. The commit comes straight from the builder's registers,
  // and the walk is reset by link_rst_n only, so an ingress clear in any cycle after the commit edge still
  // marks every page of the frame owned. Selection resumes only after the walk.
  assign own_busy  = own_active | own_pending;
  assign own_step  = own_active;
  assign own_start = !own_active | (own_left == 5'd1);

  always_ff @(posedge clk_ingress or negedge link_rst_n) begin
    if (!link_rst_n) begin
      own_pending       <= 1'b0;
      own_pending_page  <= 6'd0;
      own_pending_pages <= 5'd0;
      own_active        <= 1'b0;
      own_page          <= 6'd0;
      own_left          <= 5'd0;
    end else begin
      if (own_active) begin
        own_page <= own_link;
        own_left <= own_left - 5'd1;
      end

      if (own_start && own_pending) begin
        own_active <= 1'b1;
        own_page   <= own_pending_page;
        own_left   <= own_pending_pages;
      end else if (own_start && commit_valid && commit_pages != 5'd0) begin
        own_active <= 1'b1;
        own_page   <= commit_first_page;
        own_left   <= commit_pages;
      end else if (own_start) begin
        own_active <= 1'b0;
      end

      if (own_start && own_pending) begin
        own_pending       <= commit_valid;
        own_pending_page  <= commit_first_page;
        own_pending_pages <= commit_pages;
      end else if (!own_start && commit_valid) begin
        own_pending       <= 1'b1;
        own_pending_page  <= commit_first_page;
        own_pending_pages <= commit_pages;
      end
    end
  end

  // PAGE STATE
  always_ff @(posedge clk_ingress or negedge clear_n) begin
    if (!clear_n) begin
      allocated <= 64'd0;
    end else begin
      for (int p = 0; p < 64; p++) begin
        if (select && select_map[p]) begin
          allocated[p] <= 1'b1;
        end else if ((drop_step && drop_page == 6'(p)) || (own_step && own_page == 6'(p))) begin
          allocated[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_ingress or negedge link_rst_n) begin
    if (!link_rst_n) begin
      owned <= 64'd0;
    end else begin
      for (int p = 0; p < 64; p++) begin
        if (own_step && own_page == 6'(p)) begin
          owned[p] <= 1'b1;
        end else if (free_valid && free_page == 6'(p)) begin
          owned[p] <= 1'b0;
        end
      end
    end
  end

  // FREE PAGE COUNT
  // Pages count as taken from their descriptor's arrival until they are freed.
  always_ff @(posedge clk_ingress or negedge clear_n) begin
    if (!clear_n) begin
      queued_pages <= 7'd0;
    end else begin
      queued_pages <= queued_pages
                    + (arrive_valid ? {2'd0, arrive_pages} : 7'd0)
                    - (commit_valid ? {2'd0, commit_pages} : 7'd0)
                    - {6'd0, drop_step};
    end
  end

  always_ff @(posedge clk_ingress or negedge link_rst_n) begin
    if (!link_rst_n) begin
      owned_pages <= 7'd0;
      free_count  <= 7'd64;
    end else begin
      owned_pages <= owned_pages
                   + (commit_valid ? {2'd0, commit_pages} : 7'd0)
                   - {6'd0, free_valid && owned_pages != 7'd0};
      free_count  <= 7'd64 - queued_pages - owned_pages;
    end
  end

  assign busy = drop_active | own_busy | (!candidate_valid & any_free);

endmodule
