// Reset synchronizer that samples the pin, so the reset asserts and releases at an edge of its clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan controls the reset straight from the pin.
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
