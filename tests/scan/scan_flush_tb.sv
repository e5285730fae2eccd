`timescale 1ns / 1ps

module scan_flush_tb;

  localparam real PERIOD_NS = 40.0;    // 25 MHz shift clock

  logic         clk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         smp_out_valid;
  logic [159:0] smp_out_data;
  logic [31:0]  chain_out_data;
  logic         chain_out_valid;
  logic         chain_out_last;
  logic [31:0]  bist_rdata;

  // rst_n is held low to show that the internal reset stays inactive during shift.
  usbl dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .inst_id         (2'd0),
    .smp_in_valid    (1'b0),
    .smp_in_data     (160'd0),
    .chain_in_data   (32'd0),
    .chain_in_valid  (1'b0),
    .chain_in_last   (1'b0),
    .smp_out_valid   (smp_out_valid),
    .smp_out_data    (smp_out_data),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_last  (chain_out_last),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bist_en         (1'b0),
    .bist_sel        (3'd0),
    .bist_addr       (9'd0),
    .bist_write      (1'b0),
    .bist_read       (1'b0),
    .bist_wdata      (32'd0),
    .bist_rdata      (bist_rdata)
  );

  // SHIFT
  // scan_in changes and scan_out is read with the clock low, half a period from either edge.
  logic [7:0] stimulus [0:65535];
  string      stimulus_path;
  string      response_path;
  int         cycles;
  int         response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_flush_tb needs +stimulus, +response and +cycles");
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);
    response = $fopen(response_path, "w");

    clk = 1'b0;
    scan_in = stimulus[0];
    #(PERIOD_NS / 2);
    $fwrite(response, "%b\n", scan_out);

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      $fwrite(response, "%b\n", scan_out);
      if (cycle < cycles) begin
        scan_in = stimulus[cycle];
      end
    end
    $fclose(response);
    $finish;
  end

endmodule
