// Solver clock and first step for the chain gate miter.
module chain_gate_top;

  // clk toggles on every solver step, so a cycle takes two steps. The miter's other inputs are left
  // open and become free inputs on every step.
  reg clk;

  always @($global_clock) begin
    clk <= !clk;
  end

  chain_gate_miter miter (
    .clk   (clk),
    .first ($initstate)
  );

endmodule
