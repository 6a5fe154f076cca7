// 512 x 32 single-port SRAM with its BIST port
module sram_512x32 (
  input  logic        clk_i,
  input  logic        en_i,
  input  logic        we_i,
  input  logic [8:0]  addr_i,
  input  logic [31:0] wdata_i,
  output logic [31:0] rdata_o,
  input  logic        bist_select_i,
  input  logic        bist_en_i,
  input  logic        bist_we_i,
  input  logic        bist_re_i,
  input  logic [8:0]  bist_addr_i,
  input  logic [31:0] bist_wdata_i
);

  // A write does not read, so the read data register keeps the last read
  // word. The BIST port runs on the functional clock net, because only
  // A_CLK has a timing arc to A_DOUT.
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
    .A_BIST_CLK  (clk_i),
    .A_BIST_EN   (bist_select_i),
    .A_BIST_MEN  (bist_en_i),
    .A_BIST_WEN  (bist_we_i),
    .A_BIST_REN  (bist_re_i),
    .A_BIST_ADDR (bist_addr_i),
    .A_BIST_DIN  (bist_wdata_i),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
