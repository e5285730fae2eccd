// One-sample hold register and write data register between the sample bus and the history write,
// with the clock gates of each channel's bits at its history bank.
module usbl_ingress
  import usbl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         smp_west_valid,
  input  logic [159:0] smp_west_data,
  input  logic         hold_issue,
  output logic         hold_valid,
  output logic [159:0] write_data,
  output logic         overrun
);

  // ACCEPT
  // The hold frees when its write is issued. A sample that waited still blocks the issue
  // cycle, so only a sample that found the sequencer free passes its place on one cycle
  // ahead of the write.
  logic         accept;
  logic         hold_fresh;
  logic [159:0] hold_data;

  assign accept = smp_west_valid & (~hold_valid | (hold_issue & hold_fresh));
  assign overrun = smp_west_valid & ~accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_fresh <= 1'b0;
    end else begin
      hold_valid <= accept | (hold_valid & ~hold_issue);
      hold_fresh <= accept;
    end
  end

  // HOLD AND WRITE DATA REGISTERS
  // Each channel's 32 bits of both registers have clock gates of their own, so that each gated
  // tree stays under its own history bank instead of spanning the five.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_bank
    logic hold_clk;
    logic write_clk;

    usbl_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (accept),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data[32*c +: 32] <= smp_west_data[32*c +: 32];
    end

    usbl_clock_gate u_write_gate (
      .clk     (clk),
      .enable  (hold_issue),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data[32*c +: 32] <= hold_data[32*c +: 32];
    end
  end

endmodule
