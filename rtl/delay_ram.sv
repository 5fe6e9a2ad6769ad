// Delay SRAM of the C1 decoder, 512 x 16, port A writes and port B reads
module delay_ram (
  input  logic        clk,
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_wdata,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [15:0] b_rdata
);

  RM_IHPSG13_2P_512x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'h000),
    .A_BIST_DIN  (16'h0000),
    .A_BIST_BM   (16'h0000),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (1'b0),
    .B_REN       (b_en),
    .B_ADDR      (b_addr),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        (16'hffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'h000),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'h0000)
  );

endmodule
