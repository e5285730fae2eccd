// Retimed internal reset, held inactive during scan shift.
module usbl_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst_int_n
);

  // The flow keeps these two flops out of the scan chains, and they follow rst_n during capture.
  logic [1:0] retime_q;

  always_ff @(posedge clk) begin
    retime_q <= {retime_q[0], rst_n};
  end

  assign rst_int_n = retime_q[1] | scan_en;

endmodule
