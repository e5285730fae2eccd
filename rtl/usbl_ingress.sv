// One-sample hold register between the sample bus and the history write.
module usbl_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         smp_west_valid,
  input  logic [159:0] smp_west_data,
  input  logic         hold_take,
  output logic         hold_valid,
  output logic [159:0] hold_data,
  output logic         overrun
);

  // ACCEPT
  // The hold frees at the end of the take cycle, so a sample arriving in that cycle is accepted.
  logic accept;

  assign accept = smp_west_valid & (~hold_valid | hold_take);
  assign overrun = smp_west_valid & hold_valid & ~hold_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= accept | (hold_valid & ~hold_take);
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

endmodule
