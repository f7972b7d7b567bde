// Clock roots, regional link clock gates and reset synchronizers.
module clock_reset (
  input  logic link_clk,
  input  logic mac_clk,
  input  logic rev_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic link_rst_n,
  input  logic mac_rst_n,
  input  logic rev_rst_n,
  input  logic wake_ingress,
  input  logic desc_fifo_nonempty,
  input  logic free_fifo_wants_page,
  input  logic eth_candidate,
  input  logic wake_build,
  input  logic wake_sched,
  input  logic wake_reverse,
  input  logic rev_fifo_nonempty,
  output logic clk_aon,
  output logic clk_ingress,
  output logic clk_build,
  output logic clk_sched,
  output logic clk_reverse,
  output logic clk_mac,
  output logic clk_rev,
  output logic link_rst_n_q,
  output logic ingress_clr_link_n,
  output logic ingress_wr_clr_link_n,
  output logic ingress_clr_mac_n,
  output logic ingress_wr_clr_mac_n,
  output logic mac_rst_q_n,
  output logic revpath_clr_rev_n,
  output logic revpath_clr_link_n,
  output logic egress_clr_link_n,
  output logic egress_clr_mac_n,
  output logic rev_rst_q_n
);

  logic link_mac_rst_n;
  logic link_rev_rst_n;
  logic link_mac_sync_n;
  logic link_rev_sync_n;
  logic mac_link_sync_n;
  logic rev_link_sync_n;
  logic link_mac_resets_n;
  logic link_rev_resets_n;
  logic mac_resets_n;
  logic rev_resets_n;
  logic enable_ingress;
  logic enable_build;
  logic enable_sched;
  logic enable_reverse;

  // CLOCK ROOTS
  clock_mux u_link_root (
    .clk_func (link_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk      (clk_aon)
  );

  clock_mux u_mac_root (
    .clk_func (mac_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk      (clk_mac)
  );

  clock_mux u_rev_root (
    .clk_func (rev_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk      (clk_rev)
  );

  // RESET SYNCHRONIZERS
  // Each pin is sampled in every domain that it clears, so each clear asserts and releases at an edge of
  // the clock of the logic it clears. Logic that a clear leaves running reads the cleared state only at
  // its edges.
  reset_sync u_link_rst (
    .clk       (clk_aon),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n_q)
  );

  reset_sync u_link_mac_rst (
    .clk       (clk_aon),
    .rst_n_in  (mac_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_mac_sync_n)
  );

  reset_sync u_link_rev_rst (
    .clk       (clk_aon),
    .rst_n_in  (rev_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rev_sync_n)
  );

  reset_sync u_mac_rst (
    .clk       (clk_mac),
    .rst_n_in  (mac_rst_n),
    .test_mode (test_mode),
    .rst_n_out (mac_rst_q_n)
  );

  reset_sync u_mac_link_rst (
    .clk       (clk_mac),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (mac_link_sync_n)
  );

  reset_sync u_rev_rst (
    .clk       (clk_rev),
    .rst_n_in  (rev_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rev_rst_q_n)
  );

  reset_sync u_rev_link_rst (
    .clk       (clk_rev),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rev_link_sync_n)
  );

  // PATH CLEARS
  // A shared path is held clear on both sides while either of its two resets is asserted. Each FIFO's
  // read end clears before its write end: the link side clears its logic at edge 3 and its write ends at
  // edge 10, the MAC side at edges 3 and 4 of its slower clock, and the reverse side at edge 3 of rev_clk.
  assign link_mac_rst_n    = link_rst_n & mac_rst_n;
  assign link_rev_rst_n    = link_rst_n & rev_rst_n;
  assign link_mac_resets_n = link_rst_n_q & link_mac_sync_n;
  assign link_rev_resets_n = link_rst_n_q & link_rev_sync_n;
  assign mac_resets_n      = mac_link_sync_n & mac_rst_q_n;
  assign rev_resets_n      = rev_link_sync_n & rev_rst_q_n;

  path_clear #(.WRITE_DELAY(8)) u_ingress_clr_link (
    .clk           (clk_aon),
    .test_mode     (test_mode),
    .resets_n      (link_mac_resets_n),
    .pins_n        (link_mac_rst_n),
    .clear_n       (ingress_clr_link_n),
    .write_clear_n (ingress_wr_clr_link_n)
  );

  path_clear #(.WRITE_DELAY(2)) u_ingress_clr_mac (
    .clk           (clk_mac),
    .test_mode     (test_mode),
    .resets_n      (mac_resets_n),
    .pins_n        (link_mac_rst_n),
    .clear_n       (ingress_clr_mac_n),
    .write_clear_n (ingress_wr_clr_mac_n)
  );

  path_clear #(.WRITE_DELAY(0)) u_revpath_clr_link (
    .clk           (clk_aon),
    .test_mode     (test_mode),
    .resets_n      (link_rev_resets_n),
    .pins_n        (link_rev_rst_n),
    .clear_n       (revpath_clr_link_n),
    .write_clear_n ()
  );

  path_clear #(.WRITE_DELAY(0)) u_revpath_clr_rev (
    .clk           (clk_rev),
    .test_mode     (test_mode),
    .resets_n      (rev_resets_n),
    .pins_n        (link_rev_rst_n),
    .clear_n       (revpath_clr_rev_n),
    .write_clear_n ()
  );

  // The egress FIFO and mac_tx are cleared by the same pair of resets as the ingress path.
  assign egress_clr_link_n = ingress_clr_link_n;
  assign egress_clr_mac_n  = ingress_clr_mac_n;

  // REGION ENABLES
  // Each request is a registered flag, which keeps the enable paths flop to flop.
  always_ff @(posedge clk_aon or negedge link_rst_n_q) begin
    if (!link_rst_n_q) begin
      enable_ingress <= 1'b1;
      enable_build   <= 1'b1;
      enable_sched   <= 1'b1;
      enable_reverse <= 1'b1;
    end else begin
      enable_ingress <= wake_ingress | desc_fifo_nonempty | free_fifo_wants_page | wake_build | eth_candidate;
      enable_build   <= wake_build | eth_candidate;
      enable_sched   <= wake_sched | wake_build | eth_candidate;
      enable_reverse <= wake_reverse | rev_fifo_nonempty;
    end
  end

  // REGIONAL GATES
  clock_gate u_gate_ingress (
    .clk         (clk_aon),
    .enable      (enable_ingress),
    .test_enable (scan_en),
    .gclk        (clk_ingress)
  );

  clock_gate u_gate_build (
    .clk         (clk_aon),
    .enable      (enable_build),
    .test_enable (scan_en),
    .gclk        (clk_build)
  );

  clock_gate u_gate_sched (
    .clk         (clk_aon),
    .enable      (enable_sched),
    .test_enable (scan_en),
    .gclk        (clk_sched)
  );

  clock_gate u_gate_reverse (
    .clk         (clk_aon),
    .enable      (enable_reverse),
    .test_enable (scan_en),
    .gclk        (clk_reverse)
  );

endmodule
