// Operand registers, accumulate lanes and result registers of one channel.
module usbl_slice
  import usbl_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [31:0]                     hist_data,
  input  logic [2*HYPS-1:0]               rep_bits,
  input  logic                            tag_valid,
  input  logic                            tag_first,
  input  logic                            tag_last,
  output logic [HYPS-1:0][ACC_W-1:0]      res_re,
  output logic [HYPS-1:0][ACC_W-1:0]      res_im
);

  // OPERAND REGISTERS
  // Outside a sweep the sample operand is zero, so every lane adds zero and
  // the accumulators hold still without an enable in the loop.
  logic [31:0]        sample_q;
  logic [2*HYPS-1:0]  signs_q;
  logic               first_q;
  logic               last_q;

  always_ff @(posedge clk) begin
    sample_q <= tag_valid ? hist_data : 32'd0;
    signs_q <= rep_bits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      first_q <= tag_first;
      last_q <= tag_last;
    end
  end

  // RESULT CLOCK
  logic result_clk;

  usbl_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (last_q),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // LANES
  for (genvar h = 0; h < HYPS; h++) begin : g_lane
    usbl_lane u_lane (
      .clk        (clk),
      .result_clk (result_clk),
      .sample_i   (sample_q[31:16]),
      .sample_q   (sample_q[15:0]),
      .sign_i     (signs_q[2*h]),
      .sign_q     (signs_q[2*h+1]),
      .first      (first_q),
      .res_re     (res_re[h]),
      .res_im     (res_im[h])
    );
  end

endmodule
