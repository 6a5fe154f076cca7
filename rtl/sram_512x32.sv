// 512 x 32 single-port SRAM
module sram_512x32 (
  input  logic        clk_i,
  input  logic        en_i,
  input  logic        we_i,
  input  logic [8:0]  addr_i,
  input  logic [31:0] wdata_i,
  output logic [31:0] rdata_o
);

  // A write does not read, so the read data register keeps the last read word
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_i),
    .A_MEN       (en_i),
    .A_WEN       (we_i),
    .A_REN       (~we_i),
    .A_ADDR      (addr_i),
    .A_DIN       (wdata_i),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_o),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
