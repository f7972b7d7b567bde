`timescale 1ns/1ps

module four_state_reset_tb;

  localparam real LINK_HALF_NS = 3.571;
  localparam real MAC_HALF_NS  = 6.4;
  localparam real REV_HALF_NS  = 40.0;
  localparam real SCAN_HALF_NS = 20.0;
  localparam real RESET_NS     = 320.0;   // the specification's minimum reset length
  localparam real RUN_NS       = 2000.0;  // checked time after the release

  logic        link_clk = 1'b0;
  logic        mac_clk  = 1'b0;
  logic        rev_clk  = 1'b0;
  logic        scan_clk = 1'b0;
  logic        link_rst_n;
  logic        mac_rst_n;
  logic        rev_rst_n;
  wire         link_rst_pin;
  wire  [7:0]  scan_out;
  wire         mac_rx_tready;
  wire  [31:0] mac_tx_tdata;
  wire  [3:0]  mac_tx_tkeep;
  wire         mac_tx_tlast;
  wire         mac_tx_tvalid;
  wire  [63:0] phy_tx_data;
  wire         phy_tx_start;
  wire         vid_tready;

  always #(LINK_HALF_NS) link_clk = ~link_clk;
  always #(MAC_HALF_NS)  mac_clk  = ~mac_clk;
  always #(REV_HALF_NS)  rev_clk  = ~rev_clk;
  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // The self-test leaves the link reset pin floating to keep the link domain at X.
`ifdef OPEN_LINK_RESET
  assign link_rst_pin = 1'bz;
`else
  assign link_rst_pin = link_rst_n;
`endif

  castle_elp dut (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_pin),
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .rev_clk       (rev_clk),
    .rev_rst_n     (rev_rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .mac_rx_tdata  (32'd0),
    .mac_rx_tkeep  (4'd0),
    .mac_rx_tlast  (1'b0),
    .mac_rx_tuser  (1'b0),
    .mac_rx_tvalid (1'b0),
    .mac_rx_tready (mac_rx_tready),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (1'b0),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_start  (phy_tx_start),
    .phy_link_up   (1'b0),
    .rc_data       (16'd0),
    .rc_valid      (1'b0),
    .vid_tdata     (64'd0),
    .vid_tvalid    (1'b0),
    .vid_tready    (vid_tready)
  );

  // CHECKED OUTPUTS
  localparam int OUTPUTS = 8;

  string  names [OUTPUTS];
  wire [OUTPUTS-1:0] unknown;
  real    first_ns [OUTPUTS];
  int     samples [OUTPUTS];
  logic   checking = 1'b0;
  logic   container_seen = 1'b0;
  real    release_ns;
  real    first_start_ns;
  int     failures;

  initial begin
    names[0] = "mac_rx_tready";
    names[1] = "mac_tx_tvalid";
    names[2] = "mac_tx_tlast";
    names[3] = "mac_tx_tkeep";
    names[4] = "phy_tx_start";
    names[5] = "vid_tready";
    names[6] = "scan_out";
    names[7] = "phy_tx_data";
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      first_ns[i] = -1.0;
    end
  end

  // A vector with any X or Z bit reduces to X.
  assign unknown[0] = (^mac_rx_tready) === 1'bx;
  assign unknown[1] = (^mac_tx_tvalid) === 1'bx;
  assign unknown[2] = (^mac_tx_tlast) === 1'bx;
  assign unknown[3] = (^mac_tx_tkeep) === 1'bx;
  assign unknown[4] = (^phy_tx_start) === 1'bx;
  assign unknown[5] = (^vid_tready) === 1'bx;
  assign unknown[6] = (^scan_out) === 1'bx;
  assign unknown[7] = (^phy_tx_data) === 1'bx;

  task automatic record(input int index);
    if (unknown[index]) begin
      if (samples[index] == 0) begin
        first_ns[index] = $realtime;
      end
      samples[index] = samples[index] + 1;
    end
  endtask

  // SAMPLING
  // Outputs are sampled at the falling edge of their clock, half a cycle after they change.
  always @(negedge link_clk) begin
    if (checking) begin
      if (phy_tx_start === 1'b1 && !container_seen) begin
        container_seen = 1'b1;
        first_start_ns = $realtime;
      end
      record(4);
      record(5);
      record(6);
      if (container_seen) begin
        record(7);
      end
    end
  end

  always @(negedge mac_clk) begin
    if (checking) begin
      record(0);
      record(1);
      record(2);
      record(3);
      record(6);
    end
  end

  // RESET AND RUN
  initial begin
    link_rst_n = 1'b0;
    mac_rst_n  = 1'b0;
    rev_rst_n  = 1'b0;
    #(RESET_NS);
    link_rst_n = 1'b1;
    mac_rst_n  = 1'b1;
    rev_rst_n  = 1'b1;
    release_ns = $realtime;
    checking   = 1'b1;
    #(RUN_NS);
    checking = 1'b0;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] != 0) begin
        $display("UNKNOWN %s: %0d samples, first at %.3f ns (%.3f ns after release)",
                 names[i], samples[i], first_ns[i], first_ns[i] - release_ns);
        failures = failures + 1;
      end
    end
    if (container_seen) begin
      $display("first phy_tx_start at %.3f ns (%.3f ns after release)", first_start_ns,
               first_start_ns - release_ns);
    end else begin
      $display("NO CONTAINER: phy_tx_start never rose, so phy_tx_data was not checked");
      failures = failures + 1;
    end
    $display("checked from %.3f ns to %.3f ns", release_ns, release_ns + RUN_NS);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
