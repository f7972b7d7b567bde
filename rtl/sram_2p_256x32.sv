// Two-port 256x32 SRAM of the ingress buffer, written on port A and read on port B.
module sram_2p_256x32 (
  input  logic        clk_a,
  input  logic        men_a,
  input  logic        wen_a,
  input  logic [7:0]  addr_a,
  input  logic [31:0] din_a,
  input  logic        clk_b,
  input  logic        men_b,
  input  logic        ren_b,
  input  logic [7:0]  addr_b,
  output logic [31:0] dout_b
);

  // Port A writes, port B reads
  // The datasheet asks for A_DLY and B_DLY at 1.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (men_a),
    .A_WEN       (wen_a),
    .A_REN       (1'b0),
    .A_ADDR      (addr_a),
    .A_DIN       (din_a),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_b),
    .B_MEN       (men_b),
    .B_WEN       (1'b0),
    .B_REN       (ren_b),
    .B_ADDR      (addr_b),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
