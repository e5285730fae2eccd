`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 8.333;   // 120 MHz

  logic         clk;
  logic         rst_n;
  logic         smp_out_valid;
  logic [159:0] smp_out_data;
  logic [31:0]  chain_out_data;
  logic         chain_out_valid;
  logic         chain_out_last;
  logic [7:0]   scan_out;
  logic [31:0]  bist_rdata;

  usbl dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .inst_id         (2'd2),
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
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .bist_en         (1'b0),
    .bist_sel        (3'd0),
    .bist_addr       (9'd0),
    .bist_write      (1'b0),
    .bist_read       (1'b0),
    .bist_wdata      (32'd0),
    .bist_rdata      (bist_rdata)
  );

  // RESET AND RUN
  // Outputs are recorded with the clock low, after each rising edge. rst_n rises after the
  // last reset cycle has been recorded.
  string trace_path;
  int    reset_cycles;
  int    run_cycles;
  int    trace;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path) || !$value$plusargs("reset_cycles=%d", reset_cycles)
        || !$value$plusargs("run_cycles=%d", run_cycles)) begin
      $fatal(1, "reset_xcheck_tb needs +trace, +reset_cycles and +run_cycles");
    end
    trace = $fopen(trace_path, "w");

    clk = 1'b0;
    rst_n = 1'b0;
    for (int cycle = 1; cycle <= reset_cycles + run_cycles; cycle++) begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      $fwrite(trace, "%0d %b %b %b %b %b %b %b %b\n", cycle, rst_n, smp_out_valid, chain_out_valid,
              chain_out_last, scan_out, bist_rdata, chain_out_data, smp_out_data);
      if (cycle == reset_cycles) begin
        rst_n = 1'b1;
      end
    end
    $fclose(trace);
    $finish;
  end

endmodule
