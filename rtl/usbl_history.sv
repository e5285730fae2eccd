// History bank of one channel with its read capture register.
module usbl_history (
  input  logic        clk,
  input  logic        mem_block,

  // SEQUENCER PORT
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic        wr_zero,
  input  logic [31:0] wdata,

  // TEST PORT
  input  logic        sram_bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,

  output logic [31:0] capture
);

  logic [31:0] sram_rdata;

  usbl_sram_512x32 u_sram (
    .clk        (clk),
    .men        (men & ~mem_block),
    .wen        (wen),
    .ren        (ren),
    .addr       (addr),
    .wdata      (wr_zero ? 32'd0 : wdata),
    .wmask      ({32{1'b1}}),
    .rdata      (sram_rdata),
    .bist_en    (sram_bist_en),
    .bist_men   (bist_men & ~mem_block),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask ({32{1'b1}})
  );

  // READ CAPTURE
  // Nothing may sit between the pins and this register, because clock to
  // read data leaves under 1 ns of the period.
  always_ff @(posedge clk) begin
    capture <= sram_rdata;
  end

endmodule
