// Gray-pointer FIFO between two asynchronous clocks, with first-word fall-through.
module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_sync_clk,   // clocks the read-pointer synchronizer, ungated
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_sync_clk,   // clocks the write-pointer synchronizer, ungated
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] wr_binary;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_binary;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_gray_at_rd;
  logic [DEPTH_LOG2:0] wr_binary_next;
  logic [DEPTH_LOG2:0] rd_binary_next;
  logic                push;
  logic                pop;

  // WRITE SIDE
  assign wr_full = wr_gray == {~rd_gray_at_wr[DEPTH_LOG2 -: 2], rd_gray_at_wr[DEPTH_LOG2-2:0]};
  assign push = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray_sync (
    .clk   (wr_sync_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // READ SIDE
  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign pop = rd_en && !rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data = storage[rd_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray_sync (
    .clk   (rd_sync_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

endmodule
