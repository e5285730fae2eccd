// Replica SRAM with its load port, read capture and hypothesis select.
module usbl_replica
  import usbl_pkg::*;
(
  input  logic              clk,
  input  logic              mem_block,

  // SEQUENCER PORT
  input  logic              men,
  input  logic              ren,
  input  logic [8:0]        addr,

  // LOAD PORT
  input  logic              load_write,
  input  logic [8:0]        load_pos,
  input  logic [1:0]        load_code,
  input  logic [15:0]       load_data,

  // TEST PORT
  input  logic              sram_bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [8:0]        bist_addr,
  input  logic [31:0]       bist_wdata,
  input  logic              bist_high,

  input  logic [2:0]        sel_pass,
  output logic [63:0]       capture,
  output logic [2*HYPS-1:0] rep_bits
);

  // FUNCTIONAL PORT
  // Loads only come while the sequencer is stopped, and they win if a read ever meets them.
  logic        func_men;
  logic        func_ren;
  logic [8:0]  func_addr;
  logic [63:0] load_mask;

  assign func_men = (men | load_write) & ~mem_block;
  assign func_ren = ren & ~load_write;
  assign func_addr = load_write ? load_pos : addr;
  assign load_mask = 64'hFFFF << {load_code, 4'd0};

  // TEST PORT HALVES
  logic [63:0] bist_mask;

  assign bist_mask = bist_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  logic [63:0] sram_rdata;

  usbl_sram_512x64 u_sram (
    .clk        (clk),
    .men        (func_men),
    .wen        (load_write),
    .ren        (func_ren),
    .addr       (func_addr),
    .wdata      ({4{load_data}}),
    .wmask      (load_mask),
    .rdata      (sram_rdata),
    .bist_en    (sram_bist_en),
    .bist_men   (bist_men & ~mem_block),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata ({2{bist_wdata}}),
    .bist_wmask (bist_mask)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    capture <= sram_rdata;
  end

  // HYPOTHESIS SELECT
  // Lane h of pass q takes hypothesis j = q*HYPS + h, that is bin j/4 of code j%4.
  // Hypotheses beyond the last bin occur only at LANES = 15 and 25 and get zero sign bits.
  always_comb begin
    rep_bits = '0;
    for (int q = 0; q < PASSES; q++) begin
      if (sel_pass == 3'(q)) begin
        for (int h = 0; h < HYPS; h++) begin
          if (q * HYPS + h < CODES * BINS) begin
            rep_bits[2*h +: 2] = capture[16*((q*HYPS + h) % CODES) + 2*((q*HYPS + h) / CODES) +: 2];
          end
        end
      end
    end
  end

endmodule
