// Complex accumulate lane of one channel and one hypothesis.
module usbl_lane
  import usbl_pkg::*;
(
  input  logic                       clk,
  input  logic                       result_clk,
  input  logic signed [SAMPLE_W-1:0] sample_i,
  input  logic signed [SAMPLE_W-1:0] sample_q,
  input  logic                       sign_i,
  input  logic                       sign_q,
  input  logic                       first,
  output logic signed [ACC_W-1:0]    res_re,
  output logic signed [ACC_W-1:0]    res_im
);

  // SIGNED TERMS
  // A product with -1 is the inverted value plus one. The ones join the
  // accumulator sum to keep a single adder tree in the loop.
  logic signed [SAMPLE_W-1:0] flip_i_by_i;
  logic signed [SAMPLE_W-1:0] flip_q_by_q;
  logic signed [SAMPLE_W-1:0] flip_q_by_i;
  logic signed [SAMPLE_W-1:0] flip_i_by_q;
  logic [ACC_W-1:0]           carry_i;
  logic [ACC_W-1:0]           carry_q;
  logic [ACC_W-1:0]           carry_not_q;

  assign flip_i_by_i = sample_i ^ {SAMPLE_W{sign_i}};
  assign flip_q_by_q = sample_q ^ {SAMPLE_W{sign_q}};
  assign flip_q_by_i = sample_q ^ {SAMPLE_W{sign_i}};
  assign flip_i_by_q = sample_i ^ {SAMPLE_W{~sign_q}};
  assign carry_i = {{(ACC_W-1){1'b0}}, sign_i};
  assign carry_q = {{(ACC_W-1){1'b0}}, sign_q};
  assign carry_not_q = {{(ACC_W-1){1'b0}}, ~sign_q};

  // ACCUMULATE
  logic signed [ACC_W-1:0] acc_re;
  logic signed [ACC_W-1:0] acc_im;
  logic signed [ACC_W-1:0] base_re;
  logic signed [ACC_W-1:0] base_im;
  logic signed [ACC_W-1:0] sum_re;
  logic signed [ACC_W-1:0] sum_im;

  assign base_re = first ? '0 : acc_re;
  assign base_im = first ? '0 : acc_im;
  assign sum_re = base_re + ACC_W'(flip_i_by_i) + ACC_W'(flip_q_by_q) + carry_i + carry_q;
  assign sum_im = base_im + ACC_W'(flip_q_by_i) + ACC_W'(flip_i_by_q) + carry_i + carry_not_q;

  always_ff @(posedge clk) begin
    acc_re <= sum_re;
    acc_im <= sum_im;
  end

  // RESULT
  always_ff @(posedge result_clk) begin
    res_re <= sum_re;
    res_im <= sum_im;
  end

endmodule
