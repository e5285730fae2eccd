// West and east edge registers of the sample bus and packet chain.
module usbl_edge (
  input  logic         clk,

  // WEST PINS
  input  logic         smp_in_valid,
  input  logic [159:0] smp_in_data,
  input  logic [31:0]  chain_in_data,
  input  logic         chain_in_valid,
  input  logic         chain_in_last,

  // TO THE CORE
  output logic         smp_west_valid,
  output logic [159:0] smp_west_data,
  output logic [31:0]  chain_west_data,
  output logic         chain_west_valid,
  output logic         chain_west_last,

  // FROM THE CHAIN SWITCH
  input  logic [31:0]  chain_east_data,
  input  logic         chain_east_valid,
  input  logic         chain_east_last,

  // EAST PINS
  output logic         smp_out_valid,
  output logic [159:0] smp_out_data,
  output logic [31:0]  chain_out_data,
  output logic         chain_out_valid,
  output logic         chain_out_last
);

  // The pass-through has no reset, because the neighbors keep using it while this instance is in reset.

  // WEST REGISTERS
  always_ff @(posedge clk) begin
    smp_west_valid <= smp_in_valid;
    smp_west_data <= smp_in_data;
    chain_west_data <= chain_in_data;
    chain_west_valid <= chain_in_valid;
    chain_west_last <= chain_in_last;
  end

  // EAST REGISTERS
  always_ff @(posedge clk) begin
    smp_out_valid <= smp_west_valid;
    smp_out_data <= smp_west_data;
    chain_out_data <= chain_east_data;
    chain_out_valid <= chain_east_valid;
    chain_out_last <= chain_east_last;
  end

endmodule
