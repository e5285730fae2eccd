// Channel phases, baseline differences and long-baseline unwrap of one peak.
module usbl_bearing
  import usbl_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [3:0]                          ratio_x,
  input  logic [3:0]                          ratio_y,
  input  logic                                peak_valid,
  output logic                                peak_ready,
  input  logic [1:0]                          peak_code,
  input  logic [2:0]                          peak_bin,
  input  logic [31:0]                         peak_sample,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SUM_W-1:0]                    peak_sum,     // bits 1 and 0 are not reported
  // verilator lint_on UNUSEDSIGNAL
  input  logic [CHANNELS-1:0][SHIFTED_W-1:0]  peak_re,
  input  logic [CHANNELS-1:0][SHIFTED_W-1:0]  peak_im,
  output logic                                cordic_start,
  output logic [SHIFTED_W-1:0]                cordic_x,
  output logic [SHIFTED_W-1:0]                cordic_y,
  input  logic                                cordic_done,
  input  logic [ANGLE_W-1:0]                  cordic_angle,
  output logic                                report_valid,
  output logic [1:0]                          report_code,
  output logic [REPORT_WORDS-1:0][31:0]       report_words
);

  // SEQUENCE
  // The peak stays offered until the report is formed, and the CORDIC reads
  // its I and Q straight from the detector, so the ready is the report strobe.
  logic       busy;
  logic [2:0] channel;
  logic [1:0] finish;         // scale, then unwrap, after the last phase

  assign peak_ready = report_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      channel <= '0;
      finish <= '0;
      cordic_start <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      finish <= {finish[0], 1'b0};
      report_valid <= finish[1];

      if (!busy && peak_valid) begin
        busy <= 1'b1;
        channel <= '0;
        cordic_start <= 1'b1;
      end

      if (cordic_done) begin
        if (channel == 3'(CHANNELS - 1)) begin
          finish[0] <= 1'b1;
        end else begin
          channel <= channel + 3'd1;
          cordic_start <= 1'b1;
        end
      end

      if (report_valid) begin
        busy <= 1'b0;
      end
    end
  end

  assign cordic_x = peak_re[channel];
  assign cordic_y = peak_im[channel];

  // PHASES
  logic                             phase_clk;
  logic [CHANNELS-1:0][ANGLE_W-1:0] phase;

  usbl_clock_gate u_phase_gate (
    .clk     (clk),
    .enable  (cordic_done),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase[channel] <= cordic_angle;
  end

  // UNWRAP
  logic                     unwrap_clk;
  logic signed [ANGLE_W-1:0] short_x;
  logic signed [ANGLE_W-1:0] short_y;
  logic signed [ANGLE_W-1:0] long_x;
  logic signed [ANGLE_W-1:0] long_y;
  logic signed [19:0]       scaled_x;     // R x ds
  logic signed [19:0]       scaled_y;
  logic signed [19:0]       wrap_x;       // R x ds - dl + 32768
  logic signed [19:0]       wrap_y;
  logic signed [3:0]        turns_x;
  logic signed [3:0]        turns_y;

  usbl_clock_gate u_unwrap_gate (
    .clk     (clk),
    .enable  (|finish),
    .scan_en (scan_en),
    .gclk    (unwrap_clk)
  );

  assign short_x = phase[1] - phase[0];
  assign long_x = phase[2] - phase[0];
  assign short_y = phase[3] - phase[0];
  assign long_y = phase[4] - phase[0];
  assign wrap_x = scaled_x - 20'(long_x) + 20'sd32768;
  assign wrap_y = scaled_y - 20'(long_y) + 20'sd32768;

  always_ff @(posedge unwrap_clk) begin
    scaled_x <= $signed({1'b0, ratio_x}) * short_x;
    scaled_y <= $signed({1'b0, ratio_y}) * short_y;
    turns_x <= 4'(wrap_x >>> 16);
    turns_y <= 4'(wrap_y >>> 16);
  end

  // UNWRAPPED BEARINGS
  logic [BEARING_W-1:0] bearing_x;
  logic [BEARING_W-1:0] bearing_y;

  assign bearing_x = {turns_x + {4{long_x[15]}}, long_x};
  assign bearing_y = {turns_y + {4{long_y[15]}}, long_y};

  // REPORT WORDS
  assign report_code = peak_code;
  assign report_words[0] = peak_sample;
  assign report_words[1] = peak_sum[33:2];
  assign report_words[2] = {phase[1], phase[0]};
  assign report_words[3] = {phase[3], phase[2]};
  assign report_words[4] = {13'd0, peak_bin, phase[4]};
  assign report_words[5] = 32'($signed(bearing_x));
  assign report_words[6] = 32'($signed(bearing_y));

endmodule
