// 512x64 single-port SRAM with bit mask and test port.
module usbl_sram_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_wmask)
  );

  // TEST SELECT RULE
  // The macro allows no access in the cycle before or after A_BIST_EN changes.
  logic bist_en_q;
  logic any_men_q;

  always_ff @(posedge clk) begin
    bist_en_q <= bist_en;
    any_men_q <= men | bist_men;
  end

  always_ff @(posedge clk) begin
    assert ($isunknown(bist_en_q) || (bist_en == bist_en_q) || (!(men | bist_men) && !any_men_q))
      else $error("usbl_sram_512x64: access next to a change of the test select");
  end

endmodule
