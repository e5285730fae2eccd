// One-sample hold register and write data register between the sample bus and the history write.
module usbl_ingress (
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

  // HOLD REGISTER
  logic hold_clk;

  usbl_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= smp_west_data;
  end

  // WRITE DATA
  logic write_clk;

  usbl_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (hold_issue),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= hold_data;
  end

endmodule
