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

  assign peak_ready = report_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      channel <= '0;
      cordic_start <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      report_valid <= 1'b0;

      if (!busy && peak_valid) begin
        busy <= 1'b1;
        channel <= '0;
        cordic_start <= 1'b1;
      end

      if (cordic_done) begin
        if (channel == 3'(CHANNELS - 1)) begin
          report_valid <= 1'b1;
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

  // PHASE REGISTERS
  logic gclk;

  usbl_clock_gate u_gate (
    .clk     (clk),
    .enable  (cordic_done),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic [CHANNELS-1:0][ANGLE_W-1:0] phase;
  logic        [ANGLE_W-1:0]        difference;
  logic signed [19:0]               scaled;       // R x ds
  logic signed [19:0]               wrap_sum;     // R x ds - dl + 32768
  logic signed [3:0]                turns_x;
  logic signed [3:0]                turns_y;

  assign difference = cordic_angle - phase[0];
  assign wrap_sum = scaled - 20'($signed(difference)) + 20'sd32768;

  always_ff @(posedge gclk) begin
    phase[channel] <= cordic_angle;

    case (channel)
      3'd1:    scaled <= $signed({1'b0, ratio_x}) * $signed(difference);
      3'd2:    turns_x <= 4'(wrap_sum >>> 16);
      3'd3:    scaled <= $signed({1'b0, ratio_y}) * $signed(difference);
      3'd4:    turns_y <= 4'(wrap_sum >>> 16);
      default: ;
    endcase
  end

  // UNWRAPPED BEARINGS
  logic [ANGLE_W-1:0]  long_x;
  logic [ANGLE_W-1:0]  long_y;
  logic [BEARING_W-1:0] bearing_x;
  logic [BEARING_W-1:0] bearing_y;

  assign long_x = phase[2] - phase[0];
  assign long_y = phase[4] - phase[0];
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
