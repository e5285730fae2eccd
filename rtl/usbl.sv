// Correlator and bearing engine of one USBL transceiver instance.
module usbl
  import usbl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   inst_id,

  // WEST EDGE
  input  logic         smp_in_valid,
  input  logic [159:0] smp_in_data,
  input  logic [31:0]  chain_in_data,
  input  logic         chain_in_valid,
  input  logic         chain_in_last,

  // EAST EDGE
  output logic         smp_out_valid,
  output logic [159:0] smp_out_data,
  output logic [31:0]  chain_out_data,
  output logic         chain_out_valid,
  output logic         chain_out_last,

  // SOUTH EDGE: scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // SOUTH EDGE: SRAM test port
  input  logic         bist_en,
  input  logic [2:0]   bist_sel,
  input  logic [8:0]   bist_addr,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [31:0]  bist_wdata,
  output logic [31:0]  bist_rdata
);

  // RESET
  logic rst_int_n;

  usbl_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .rst_int_n (rst_int_n)
  );

  // Scan chains are stitched after placement; the RTL only reserves the ports.
  assign scan_out = '0;

  // INSTANCE STRAP
  // inst_id is static. It is registered so that the chain decode starts at a flop beside it,
  // not at the south pins 600 um away with their 4.2 ns budget.
  logic [1:0] inst_id_q;

  always_ff @(posedge clk) begin
    inst_id_q <= inst_id;
  end

  // EDGE REGISTERS
  logic         smp_west_valid;
  logic [159:0] smp_west_data;
  logic [31:0]  chain_west_data;
  logic         chain_west_valid;
  logic         chain_west_last;
  logic [31:0]  chain_east_data;
  logic         chain_east_valid;
  logic         chain_east_last;

  usbl_edge u_edge (
    .clk              (clk),
    .smp_in_valid     (smp_in_valid),
    .smp_in_data      (smp_in_data),
    .chain_in_data    (chain_in_data),
    .chain_in_valid   (chain_in_valid),
    .chain_in_last    (chain_in_last),
    .smp_west_valid   (smp_west_valid),
    .smp_west_data    (smp_west_data),
    .chain_west_data  (chain_west_data),
    .chain_west_valid (chain_west_valid),
    .chain_west_last  (chain_west_last),
    .chain_east_data  (chain_east_data),
    .chain_east_valid (chain_east_valid),
    .chain_east_last  (chain_east_last),
    .smp_out_valid    (smp_out_valid),
    .smp_out_data     (smp_out_data),
    .chain_out_data   (chain_out_data),
    .chain_out_valid  (chain_out_valid),
    .chain_out_last   (chain_out_last)
  );

  // SAMPLE INGRESS
  logic         hold_valid;
  logic [159:0] write_data;
  logic         hold_issue;
  logic         overrun;

  usbl_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_int_n),
    .scan_en        (scan_en),
    .smp_west_valid (smp_west_valid),
    .smp_west_data  (smp_west_data),
    .hold_issue     (hold_issue),
    .hold_valid     (hold_valid),
    .write_data     (write_data),
    .overrun        (overrun)
  );

  // CONFIGURATION AND STATUS
  logic                     run;
  logic [CODES-1:0]         code_enable;
  logic [CODES-1:0][7:0]    code_factor;
  logic [CODES-1:0][5:0]    code_window;
  logic [3:0]               ratio_x;
  logic [3:0]               ratio_y;
  logic [15:0]              floor_min;
  logic                     fill_write;
  logic [9:0]               fill_wdata;
  logic                     busy_clear;
  logic                     stopped;
  logic                     clearing;
  logic                     window_full;
  logic [9:0]               fill_count;
  logic [11:0]              busy_max;
  logic [31:0]              sample_count;
  logic [CODES-1:0]         code_armed;
  logic [CODES-1:0][31:0]   code_floor;
  logic [CODES-1:0]         window_open;
  logic                     bist_status;

  // SEQUENCER
  logic [CHANNELS-1:0]       hist_men;
  logic [CHANNELS-1:0]       hist_wen;
  logic [CHANNELS-1:0]       hist_ren;
  logic [CHANNELS-1:0][8:0]  hist_addr;
  logic                      hist_wr_zero;
  logic                      rep_men;
  logic                      rep_ren;
  logic [8:0]                rep_addr;
  logic [2:0]                sel_pass;
  logic                      tag_valid;
  logic                      tag_first;
  logic                      tag_last;
  logic                      res_valid;
  logic [2:0]                res_pass;
  logic [31:0]               res_sample;
  logic                      res_full;
  logic                      res_sweep_end;
  logic                      bist_hold;
  logic                      seq_idle;

  usbl_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_int_n),
    .scan_en       (scan_en),
    .hold_valid    (hold_valid),
    .hold_issue    (hold_issue),
    .run           (run),
    .bist_hold     (bist_hold),
    .seq_idle      (seq_idle),
    .fill_write    (fill_write),
    .fill_wdata    (fill_wdata),
    .busy_clear    (busy_clear),
    .hist_men      (hist_men),
    .hist_wen      (hist_wen),
    .hist_ren      (hist_ren),
    .hist_addr     (hist_addr),
    .hist_wr_zero  (hist_wr_zero),
    .rep_men       (rep_men),
    .rep_ren       (rep_ren),
    .rep_addr      (rep_addr),
    .sel_pass      (sel_pass),
    .tag_valid     (tag_valid),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .res_valid     (res_valid),
    .res_pass      (res_pass),
    .res_sample    (res_sample),
    .res_full      (res_full),
    .res_sweep_end (res_sweep_end),
    .stopped       (stopped),
    .clearing      (clearing),
    .window_full   (window_full),
    .fill_count    (fill_count),
    .busy_max      (busy_max),
    .sample_count  (sample_count)
  );

  // SRAM TEST PORT
  logic                     mem_block;
  logic                     sram_bist_en;
  logic [CHANNELS-1:0]      hist_bist_men;
  logic                     rep_bist_men;
  logic                     sram_bist_wen;
  logic                     sram_bist_ren;
  logic [8:0]               sram_bist_addr;
  logic [31:0]              sram_bist_wdata;
  logic                     rep_bist_high;
  logic [CHANNELS-1:0][31:0] hist_capture;
  logic [63:0]              rep_capture;
  logic                     load_busy;
  logic                     bist_idle;

  assign bist_idle = seq_idle & ~load_busy;

  usbl_bist u_bist (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .scan_en         (scan_en),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_addr       (bist_addr),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_wdata      (bist_wdata),
    .bist_rdata      (bist_rdata),
    .seq_idle        (bist_idle),
    .bist_hold       (bist_hold),
    .bist_status     (bist_status),
    .mem_block       (mem_block),
    .sram_bist_en    (sram_bist_en),
    .hist_bist_men   (hist_bist_men),
    .rep_bist_men    (rep_bist_men),
    .sram_bist_wen   (sram_bist_wen),
    .sram_bist_ren   (sram_bist_ren),
    .sram_bist_addr  (sram_bist_addr),
    .sram_bist_wdata (sram_bist_wdata),
    .rep_bist_high   (rep_bist_high),
    .hist_capture    (hist_capture),
    .rep_capture     (rep_capture)
  );

  // HISTORY BANKS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_history
    usbl_history u_history (
      .clk             (clk),
      .mem_block       (mem_block),
      .men             (hist_men[c]),
      .wen             (hist_wen[c]),
      .ren             (hist_ren[c]),
      .addr            (hist_addr[c]),
      .wr_zero         (hist_wr_zero),
      .wdata           (write_data[32*c +: 32]),
      .sram_bist_en    (sram_bist_en),
      .bist_men        (hist_bist_men[c]),
      .bist_wen        (sram_bist_wen),
      .bist_ren        (sram_bist_ren),
      .bist_addr       (sram_bist_addr),
      .bist_wdata      (sram_bist_wdata),
      .capture         (hist_capture[c])
    );
  end

  // REPLICA STORE
  logic                load_write;
  logic [8:0]          load_pos;
  logic [1:0]          load_code;
  logic [15:0]         load_data;
  logic [2*HYPS-1:0]   rep_bits;

  usbl_replica u_replica (
    .clk             (clk),
    .mem_block       (mem_block),
    .men             (rep_men),
    .ren             (rep_ren),
    .addr            (rep_addr),
    .load_write      (load_write),
    .load_pos        (load_pos),
    .load_code       (load_code),
    .load_data       (load_data),
    .sram_bist_en    (sram_bist_en),
    .bist_men        (rep_bist_men),
    .bist_wen        (sram_bist_wen),
    .bist_ren        (sram_bist_ren),
    .bist_addr       (sram_bist_addr),
    .bist_wdata      (sram_bist_wdata),
    .bist_high       (rep_bist_high),
    .sel_pass        (sel_pass),
    .capture         (rep_capture),
    .rep_bits        (rep_bits)
  );

  // LANE SLICES
  logic [CHANNELS-1:0][HYPS-1:0][ACC_W-1:0] res_re;
  logic [CHANNELS-1:0][HYPS-1:0][ACC_W-1:0] res_im;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_slice
    usbl_slice u_slice (
      .clk       (clk),
      .rst_n     (rst_int_n),
      .scan_en   (scan_en),
      .hist_data (hist_capture[c]),
      .rep_bits  (rep_bits),
      .tag_valid (tag_valid),
      .tag_first (tag_first),
      .tag_last  (tag_last),
      .res_re    (res_re[c]),
      .res_im    (res_im[c])
    );
  end

  // DETECTOR
  logic                                 peak_valid;
  logic                                 peak_ready;
  logic [1:0]                           peak_code;
  logic [2:0]                           peak_bin;
  logic [31:0]                          peak_sample;
  logic [SUM_W-1:0]                     peak_sum;
  logic [CHANNELS-1:0][SHIFTED_W-1:0]   peak_re;
  logic [CHANNELS-1:0][SHIFTED_W-1:0]   peak_im;

  usbl_detector u_detector (
    .clk           (clk),
    .rst_n         (rst_int_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_pass      (res_pass),
    .res_sample    (res_sample),
    .res_full      (res_full),
    .res_sweep_end (res_sweep_end),
    .res_re        (res_re),
    .res_im        (res_im),
    .code_enable   (code_enable),
    .code_factor   (code_factor),
    .code_window   (code_window),
    .floor_min     (floor_min),
    .code_armed    (code_armed),
    .code_floor    (code_floor),
    .window_open   (window_open),
    .peak_valid    (peak_valid),
    .peak_ready    (peak_ready),
    .peak_code     (peak_code),
    .peak_bin      (peak_bin),
    .peak_sample   (peak_sample),
    .peak_sum      (peak_sum),
    .peak_re       (peak_re),
    .peak_im       (peak_im)
  );

  // PHASE AND BEARING
  logic                          cordic_start;
  logic [SHIFTED_W-1:0]          cordic_x;
  logic [SHIFTED_W-1:0]          cordic_y;
  logic                          cordic_done;
  logic [ANGLE_W-1:0]            cordic_angle;
  logic                          report_valid;
  logic [1:0]                    report_code;
  logic [REPORT_WORDS-1:0][31:0] report_words;

  usbl_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_int_n),
    .scan_en (scan_en),
    .start   (cordic_start),
    .x_in    (cordic_x),
    .y_in    (cordic_y),
    .done    (cordic_done),
    .angle   (cordic_angle)
  );

  usbl_bearing u_bearing (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .scan_en      (scan_en),
    .ratio_x      (ratio_x),
    .ratio_y      (ratio_y),
    .peak_valid   (peak_valid),
    .peak_ready   (peak_ready),
    .peak_code    (peak_code),
    .peak_bin     (peak_bin),
    .peak_sample  (peak_sample),
    .peak_sum     (peak_sum),
    .peak_re      (peak_re),
    .peak_im      (peak_im),
    .cordic_start (cordic_start),
    .cordic_x     (cordic_x),
    .cordic_y     (cordic_y),
    .cordic_done  (cordic_done),
    .cordic_angle (cordic_angle),
    .report_valid (report_valid),
    .report_code  (report_code),
    .report_words (report_words)
  );

  // CHAIN
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        ev_malformed;
  logic        ev_load_discard;
  logic        ev_report_drop;
  logic        ev_read_drop;

  usbl_chain u_chain (
    .clk              (clk),
    .rst_n            (rst_int_n),
    .scan_en          (scan_en),
    .inst_id          (inst_id_q),
    .chain_west_data  (chain_west_data),
    .chain_west_valid (chain_west_valid),
    .chain_west_last  (chain_west_last),
    .chain_east_data  (chain_east_data),
    .chain_east_valid (chain_east_valid),
    .chain_east_last  (chain_east_last),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .stopped          (stopped),
    .bist_hold        (bist_hold),
    .load_write       (load_write),
    .load_pos         (load_pos),
    .load_code        (load_code),
    .load_data        (load_data),
    .load_busy        (load_busy),
    .report_valid     (report_valid),
    .report_code      (report_code),
    .report_words     (report_words),
    .ev_malformed     (ev_malformed),
    .ev_load_discard  (ev_load_discard),
    .ev_report_drop   (ev_report_drop),
    .ev_read_drop     (ev_read_drop)
  );

  // REGISTERS
  usbl_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_int_n),
    .scan_en         (scan_en),
    .inst_id         (inst_id_q),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .run             (run),
    .code_enable     (code_enable),
    .code_factor     (code_factor),
    .code_window     (code_window),
    .ratio_x         (ratio_x),
    .ratio_y         (ratio_y),
    .floor_min       (floor_min),
    .fill_write      (fill_write),
    .fill_wdata      (fill_wdata),
    .busy_clear      (busy_clear),
    .stopped         (stopped),
    .clearing        (clearing),
    .window_full     (window_full),
    .fill_count      (fill_count),
    .busy_max        (busy_max),
    .sample_count    (sample_count),
    .bist_status     (bist_status),
    .code_armed      (code_armed),
    .code_floor      (code_floor),
    .window_open     (window_open),
    .overrun         (overrun),
    .report_valid    (report_valid),
    .report_code     (report_code),
    .ev_malformed    (ev_malformed),
    .ev_load_discard (ev_load_discard),
    .ev_report_drop  (ev_report_drop),
    .ev_read_drop    (ev_read_drop)
  );

endmodule
