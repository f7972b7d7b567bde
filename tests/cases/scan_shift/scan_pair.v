module scan_pair (link_clk, mac_clk, scan_clk, test_mode, scan_en, link_rst_n, mac_rst_n, data_in, data_out, scan_in, scan_out);
  input link_clk;
  input mac_clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  input link_rst_n;
  input mac_rst_n;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire clk_aon;
  wire clk_aon_leaf;
  wire clk_build;
  wire clk_build_leaf;
  wire clk_mac;
  wire clk_mac_leaf;
  wire enable_build;
  wire aon_0;
  wire aon_1;
  wire build_0;
  wire build_1;
  wire build_2;
  wire build_sum;
  wire mac_0;
  wire mac_1;
  wire mac_2;
  wire mac_next;
  wire lockup_q;
  wire lockup_high;

  // LINK CLOCK
  sg13g2_mux2_1 \u_clock_reset/u_link_root.u_cell  (.A0(link_clk), .A1(scan_clk), .S(test_mode), .X(clk_aon));
  sg13g2_buf_8 clkbuf_aon (.A(clk_aon), .X(clk_aon_leaf));
  sg13g2_slgcp_1 \u_clock_reset/u_gate_build.u_cell  (.CLK(clk_aon_leaf), .GATE(enable_build), .SCE(scan_en), .GCLK(clk_build));
  sg13g2_buf_4 clkbuf_build (.A(clk_build), .X(clk_build_leaf));

  // MAC CLOCK
  sg13g2_mux2_1 \u_clock_reset/u_mac_root.u_cell  (.A0(mac_clk), .A1(scan_clk), .S(test_mode), .X(clk_mac));
  sg13g2_buf_8 clkbuf_mac (.A(clk_mac), .X(clk_mac_leaf));

  // ALWAYS-ON FLOPS
  sg13g2_sdfrbpq_1 \u_clock_reset/enable_build_reg  (.CLK(clk_aon_leaf), .D(data_in), .RESET_B(link_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(aon_0));
  sg13g2_sdfrbpq_1 aon_reg_1 (.CLK(clk_aon_leaf), .D(aon_0), .RESET_B(link_rst_n), .SCD(aon_0), .SCE(scan_en), .Q(aon_1));
  sg13g2_buf_1 enable_buffer (.A(aon_0), .X(enable_build));

  // LOCKUP INTO THE BUILD REGION
  sg13g2_tiehi scan_lockup_0_0_tie (.L_HI(lockup_high));
  sg13g2_dllrq_1 scan_lockup_0_0 (.D(aon_1), .GATE_N(clk_aon_leaf), .RESET_B(lockup_high), .Q(lockup_q));

  // BUILD FLOPS
  sg13g2_xor2_1 build_adder (.A(build_0), .B(build_1), .X(build_sum));
  sg13g2_sdfrbpq_1 build_reg_0 (.CLK(clk_build_leaf), .D(aon_1), .RESET_B(link_rst_n), .SCD(lockup_q), .SCE(scan_en), .Q(build_0));
  sg13g2_sdfrbpq_1 build_reg_1 (.CLK(clk_build_leaf), .D(build_sum), .RESET_B(link_rst_n), .SCD(build_0), .SCE(scan_en), .Q(build_1));
  sg13g2_sdfrbpq_1 build_reg_2 (.CLK(clk_build_leaf), .D(build_sum), .RESET_B(link_rst_n), .SCD(build_1), .SCE(scan_en), .Q(build_2));
  sg13g2_sdfrbpq_1 build_reg_3 (.CLK(clk_build_leaf), .D(build_2), .RESET_B(link_rst_n), .SCD(build_2), .SCE(scan_en), .Q(data_out));
  sg13g2_buf_2 scan_out_0_buffer (.A(data_out), .X(scan_out[0]));

  // MAC FLOPS
  sg13g2_inv_1 mac_inverter (.A(mac_2), .Y(mac_next));
  sg13g2_sdfrbpq_1 mac_reg_0 (.CLK(clk_mac_leaf), .D(mac_next), .RESET_B(mac_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(mac_0));
  sg13g2_sdfrbpq_1 mac_reg_1 (.CLK(clk_mac_leaf), .D(mac_0), .RESET_B(mac_rst_n), .SCD(mac_0), .SCE(scan_en), .Q(mac_1));
  sg13g2_sdfrbpq_1 mac_reg_2 (.CLK(clk_mac_leaf), .D(mac_1), .RESET_B(mac_rst_n), .SCD(mac_1), .SCE(scan_en), .Q(mac_2));
  sg13g2_buf_2 scan_out_1_buffer (.A(mac_2), .X(scan_out[1]));
endmodule
