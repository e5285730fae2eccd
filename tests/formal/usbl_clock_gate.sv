// Behavioural clock gate for the chain gate proof, in place of the kit's gate cell.
module usbl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // As in the kit's model of sg13g2_slgcp_1, the latch is open while clk is low, and the gated clock
  // is clk ANDed with the latched enable.
  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | scan_en;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
