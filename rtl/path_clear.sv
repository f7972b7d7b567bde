// Clear of one side of a path between two clock domains, made from synchronized resets.
module path_clear #(
  parameter int WRITE_DELAY = 0   // cycles from the logic clear to the clear of the FIFO write ends
) (
  input  logic clk,
  input  logic test_mode,
  input  logic resets_n,          // both resets, synchronized to clk
  input  logic pins_n,            // both reset pins, for scan
  output logic clear_n,           // logic and FIFO read ends
  output logic write_clear_n      // FIFO write ends
);

  logic late_n;
  logic clear_q_n;

  // WRITE-END DELAY
  // A write end clears only once the far read end is clear, so that no reader sees the write pointer
  // return to zero. The logic stays clear until the write ends release.
  if (WRITE_DELAY == 0) begin : g_no_delay
    assign late_n = resets_n;
  end else begin : g_delay
    logic [WRITE_DELAY-1:0] delay_n;

    always_ff @(posedge clk) begin
      delay_n <= WRITE_DELAY'({delay_n, resets_n});
    end

    assign late_n = delay_n[WRITE_DELAY-1];
  end

  always_ff @(posedge clk) begin
    clear_q_n <= resets_n & late_n;
  end

  assign clear_n       = test_mode ? pins_n : clear_q_n;
  assign write_clear_n = test_mode ? pins_n : late_n;

endmodule
