// History writes, correlation sweeps and the pipeline tags that follow them.
module usbl_sequencer
  import usbl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // HOLD REGISTER
  input  logic                      hold_valid,
  output logic                      hold_issue,

  // CONTROL AND STATUS
  input  logic                      run,
  input  logic                      bist_hold,
  output logic                      seq_idle,
  input  logic                      fill_write,
  input  logic [9:0]                fill_wdata,
  input  logic                      busy_clear,

  // HISTORY SRAMS
  output logic [CHANNELS-1:0]       hist_men,
  output logic [CHANNELS-1:0]       hist_wen,
  output logic [CHANNELS-1:0]       hist_ren,
  output logic [CHANNELS-1:0][8:0]  hist_addr,
  output logic                      hist_wr_zero,

  // REPLICA SRAM
  output logic                      rep_men,
  output logic                      rep_ren,
  output logic [8:0]                rep_addr,

  // LANE TAGS
  output logic [2:0]                sel_pass,
  output logic                      tag_valid,
  output logic                      tag_first,
  output logic                      tag_last,

  // RESULTS
  output logic                      res_valid,
  output logic [2:0]                res_pass,
  output logic [31:0]               res_sample,
  output logic                      res_full,
  output logic                      res_sweep_end,

  // STATUS
  output logic                      stopped,
  output logic                      clearing,
  output logic                      window_full,
  output logic [9:0]                fill_count,
  output logic [11:0]               busy_max,
  output logic [31:0]               sample_count
);

  localparam logic [8:0] LAST_POSITION = 9'(DEPTH - 1);
  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);
  localparam logic [9:0] FULL = 10'(DEPTH);

  // Cycles of a sweep's busy time that follow its last read address: the
  // address cycle itself and pipeline cycles 1 to 3, which never stall.
  localparam logic [11:0] BUSY_TAIL = 12'd4;

  // ISSUE DECISION
  // Every issue below decides what the SRAM pins carry in the next cycle.
  logic       clear_run;
  logic       write_q;
  logic [2:0] pass;
  logic       write_now;
  logic       read_now;
  logic       pass_end;
  logic       last_read;
  logic       sweep_start;
  logic       issue_clear;
  logic       issue_write;
  logic       issue_read;
  logic       issue_any;

  assign write_now = write_q;
  assign read_now = rep_ren;
  assign pass_end = read_now & (rep_addr == LAST_POSITION);
  assign last_read = pass_end & (pass == LAST_PASS);
  assign sweep_start = write_now & run;

  assign issue_clear = clear_run;
  assign issue_read = sweep_start | (read_now & ~last_read);

  // The hold register frees when the write is issued, so hold_valid in the write cycle is
  // already the next sample.
  assign issue_write = hold_valid & ~bist_hold & ~clear_run & ~issue_read;
  assign hold_issue = issue_write;

  assign issue_any = issue_clear | issue_write | issue_read;

  // HISTORY CLEAR
  // The address copies reset to 511, so the first clear write goes to address 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_run <= 1'b1;
      hist_wr_zero <= 1'b0;
    end else begin
      clear_run <= clear_run & (hist_addr[0] != LAST_POSITION - 9'd1);
      hist_wr_zero <= issue_clear;
    end
  end

  assign clearing = clear_run | hist_wr_zero;

  // HISTORY CONTROLS
  // Each bank has its own copy of these registers, placed at its pins.
  // There is no separate write pointer. A sweep of 7 x 512 reads starts one
  // above the newest sample and ends on it, so the address just advances by
  // one on every clear write, sample write and sweep read.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hist_men[c] <= 1'b0;
        hist_wen[c] <= 1'b0;
        hist_ren[c] <= 1'b0;
        hist_addr[c] <= LAST_POSITION;
      end else begin
        hist_men[c] <= issue_any;
        hist_wen[c] <= issue_clear | issue_write;
        hist_ren[c] <= issue_read;
        if (issue_any) begin
          hist_addr[c] <= hist_addr[c] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= issue_write;
    end
  end

  // REPLICA CONTROLS AND PASS COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_men <= 1'b0;
      rep_ren <= 1'b0;
      rep_addr <= LAST_POSITION;
      pass <= '0;
    end else begin
      rep_men <= issue_read;
      rep_ren <= issue_read;
      if (issue_read) begin
        rep_addr <= rep_addr + 9'd1;
      end
      if (sweep_start | last_read) begin
        pass <= '0;
      end else if (pass_end) begin
        pass <= pass + 3'd1;
      end
    end
  end

  // TAG PIPELINE
  logic       valid_access;
  logic       first_access;
  logic       last_access;
  logic [2:0] pass_access;
  logic       last_accumulate;
  logic [2:0] pass_accumulate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_access <= 1'b0;
      first_access <= 1'b0;
      last_access <= 1'b0;
      pass_access <= '0;
      tag_valid <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      sel_pass <= '0;
      last_accumulate <= 1'b0;
      pass_accumulate <= '0;
      res_valid <= 1'b0;
      res_pass <= '0;
    end else begin
      valid_access <= read_now;
      first_access <= read_now & (rep_addr == 9'd0);
      last_access <= pass_end;
      pass_access <= pass;
      tag_valid <= valid_access;
      tag_first <= first_access;
      tag_last <= last_access;
      sel_pass <= pass_access;
      last_accumulate <= tag_last;
      pass_accumulate <= sel_pass;
      res_valid <= last_accumulate;
      res_pass <= pass_accumulate;
    end
  end

  assign res_sweep_end = res_valid & (res_pass == LAST_PASS);

  // SWEEP SAMPLE AND FULL FLAG
  // The result copies are loaded three cycles into the sweep, so that the
  // previous sweep's last result, which may come after the next write, still
  // sees its own values.
  logic sweep_first;
  logic sweep_full;
  logic sweep_begin;

  assign sweep_first = read_now & (rep_addr == 9'd0) & (pass == 3'd0);
  assign sweep_begin = tag_first & (sel_pass == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_full <= 1'b0;
    end else if (sweep_first) begin
      sweep_full <= window_full;
    end
  end

  logic result_clk;

  usbl_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (sweep_begin),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_full <= 1'b0;
      res_sample <= '0;
    end else if (sweep_begin) begin
      res_full <= sweep_full;
      res_sample <= sample_count - 32'd1;
    end
  end

  // FILL AND SAMPLE COUNTS
  logic fill_clk;
  logic sample_clk;

  usbl_clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (fill_write | (write_now & ~window_full)),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (fill_write) begin
      fill_count <= (fill_wdata > FULL) ? FULL : fill_wdata;
    end else if (write_now & ~window_full) begin
      fill_count <= fill_count + 10'd1;
    end
  end

  usbl_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (write_now),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (write_now) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  assign window_full = fill_count == FULL;

  // BUSY TIME
  logic [11:0] busy_count;
  logic [11:0] busy_time;
  logic        busy_max_clk;

  assign busy_time = busy_count + BUSY_TAIL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else if (sweep_start) begin
      busy_count <= 12'd1;
    end else if (read_now) begin
      busy_count <= busy_count + 12'd1;
    end
  end

  usbl_clock_gate u_busy_max_gate (
    .clk     (clk),
    .enable  (busy_clear | (last_read & (busy_time > busy_max))),
    .scan_en (scan_en),
    .gclk    (busy_max_clk)
  );

  always_ff @(posedge busy_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_max <= '0;
    end else if (busy_clear) begin
      busy_max <= '0;
    end else if (last_read & (busy_time > busy_max)) begin
      busy_max <= busy_time;
    end
  end

  // STATUS
  assign stopped = ~run & ~read_now;
  assign seq_idle = ~clearing & ~write_now & ~read_now & ~valid_access & ~tag_valid;

endmodule
