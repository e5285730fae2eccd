// Configuration, status and event counter registers.
module usbl_regs
  import usbl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             inst_id,

  // REGISTER PORT
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   reg_read,     // reads have no side effects
  input  logic [31:0]            reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]            reg_rdata,

  // CONTROL
  output logic                   run,
  output logic [CODES-1:0]       code_enable,
  output logic [CODES-1:0][7:0]  code_factor,
  output logic [CODES-1:0][5:0]  code_window,
  output logic [3:0]             ratio_x,
  output logic [3:0]             ratio_y,
  output logic [15:0]            floor_min,
  output logic                   fill_write,
  output logic [9:0]             fill_wdata,
  output logic                   busy_clear,

  // STATUS
  input  logic                   stopped,
  input  logic                   clearing,
  input  logic                   window_full,
  input  logic [9:0]             fill_count,
  input  logic [11:0]            busy_max,
  input  logic [31:0]            sample_count,
  input  logic                   bist_status,
  input  logic [CODES-1:0]       code_armed,
  input  logic [CODES-1:0]       window_open,
  input  logic [CODES-1:0][31:0] code_floor,

  // EVENTS
  input  logic                   overrun,
  input  logic                   report_valid,
  input  logic [1:0]             report_code,
  input  logic                   ev_malformed,
  input  logic                   ev_load_discard,
  input  logic                   ev_report_drop,
  input  logic                   ev_read_drop
);

  function automatic logic [3:0] clamp_ratio(input logic [3:0] value);
    if (value < 4'd2) begin
      return 4'd2;
    end else if (value > 4'd8) begin
      return 4'd8;
    end
    return value;
  endfunction

  // WRITE DECODE
  logic             write_control;
  logic             write_overruns;
  logic             write_errors;
  logic             write_ratio;
  logic             write_floor_min;
  logic [CODES-1:0] write_code_cfg;
  logic [CODES-1:0] write_detects;

  assign write_control = reg_write & (reg_addr == REG_CONTROL);
  assign write_overruns = reg_write & (reg_addr == REG_OVERRUNS);
  assign write_errors = reg_write & (reg_addr == REG_ERRORS);
  assign write_ratio = reg_write & (reg_addr == REG_RATIO);
  assign write_floor_min = reg_write & (reg_addr == REG_FLOOR_MIN);
  assign fill_write = reg_write & (reg_addr == REG_FILL);
  assign busy_clear = reg_write & (reg_addr == REG_BUSY);

  for (genvar k = 0; k < CODES; k++) begin : g_decode
    assign write_code_cfg[k] = reg_write & (reg_addr == REG_CODE_CFG + 8'(k));
    assign write_detects[k] = reg_write & (reg_addr == REG_DETECTS + 8'(k));
  end

  assign fill_wdata = (reg_wdata[9:0] > 10'(DEPTH)) ? 10'(DEPTH) : reg_wdata[9:0];

  // CONTROL
  logic        control_clk;
  logic [4:0]  control_q;                      // enables, run
  logic [31:0] control_word;

  usbl_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (write_control),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
    end else begin
      control_q <= {reg_wdata[7:4], reg_wdata[0]};
    end
  end

  assign run = control_q[0];
  assign code_enable = control_q[4:1];
  assign control_word = {24'd0, code_enable, 3'd0, run};

  // RATIO
  logic       ratio_clk;
  logic [7:0] ratio_q;

  usbl_clock_gate u_ratio_gate (
    .clk     (clk),
    .enable  (write_ratio),
    .scan_en (scan_en),
    .gclk    (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_q <= 8'h44;
    end else begin
      ratio_q <= {clamp_ratio(reg_wdata[7:4]), clamp_ratio(reg_wdata[3:0])};
    end
  end

  assign ratio_x = ratio_q[3:0];
  assign ratio_y = ratio_q[7:4];

  // FLOOR_MIN
  logic floor_min_clk;

  usbl_clock_gate u_floor_min_gate (
    .clk     (clk),
    .enable  (write_floor_min),
    .scan_en (scan_en),
    .gclk    (floor_min_clk)
  );

  always_ff @(posedge floor_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_min <= 16'h0100;
    end else begin
      floor_min <= reg_wdata[15:0];
    end
  end

  // CODE_CFG
  for (genvar k = 0; k < CODES; k++) begin : g_code_cfg
    logic       cfg_clk;
    logic [7:0] factor_q;
    logic [5:0] window_q;

    usbl_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_code_cfg[k]),
      .scan_en (scan_en),
      .gclk    (cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        factor_q <= 8'h50;
        window_q <= 6'h3F;
      end else begin
        factor_q <= reg_wdata[7:0];
        window_q <= reg_wdata[13:8];
      end
    end

    assign code_factor[k] = factor_q;
    assign code_window[k] = window_q;
  end

  // OVERRUNS
  logic        overruns_clk;
  logic [15:0] overruns_q;
  logic        overrun_seen_q;

  usbl_clock_gate u_overruns_gate (
    .clk     (clk),
    .enable  (write_overruns | (overrun & ~&overruns_q)),
    .scan_en (scan_en),
    .gclk    (overruns_clk)
  );

  always_ff @(posedge overruns_clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns_q <= '0;
    end else if (write_overruns) begin
      overruns_q <= '0;
    end else begin
      overruns_q <= overruns_q + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen_q <= 1'b0;
    end else if (write_overruns) begin
      overrun_seen_q <= 1'b0;
    end else if (overrun) begin
      overrun_seen_q <= 1'b1;
    end
  end

  // ERRORS
  logic [3:0]      error_event;
  logic [3:0][7:0] errors_q;

  assign error_event = {ev_read_drop, ev_report_drop, ev_load_discard, ev_malformed};

  for (genvar f = 0; f < 4; f++) begin : g_errors
    logic       field_clk;
    logic [7:0] field_q;

    usbl_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_errors | (error_event[f] & ~&field_q)),
      .scan_en (scan_en),
      .gclk    (field_clk)
    );

    always_ff @(posedge field_clk or negedge rst_n) begin
      if (!rst_n) begin
        field_q <= '0;
      end else if (write_errors) begin
        field_q <= '0;
      end else begin
        field_q <= field_q + 8'd1;
      end
    end

    assign errors_q[f] = field_q;
  end

  // DETECTS
  logic [CODES-1:0][15:0] detects_q;

  for (genvar k = 0; k < CODES; k++) begin : g_detects
    logic        detects_clk;
    logic        detect_event;
    logic [15:0] count_q;

    assign detect_event = report_valid & (report_code == 2'(k));

    usbl_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_detects[k] | (detect_event & ~&count_q)),
      .scan_en (scan_en),
      .gclk    (detects_clk)
    );

    always_ff @(posedge detects_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (write_detects[k]) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 16'd1;
      end
    end

    assign detects_q[k] = count_q;
  end

  // READ MUX
  logic [1:0] reg_index;

  assign reg_index = reg_addr[1:0];

  always_comb begin
    case (reg_addr)
      REG_ID: reg_rdata = {16'h05B1, 8'(LANES), REVISION, 2'd0, inst_id};
      REG_CONTROL: reg_rdata = control_word;
      REG_STATUS: reg_rdata = {16'd0, window_open & code_enable, code_armed & code_enable, 3'd0, bist_status, clearing,
                               overrun_seen_q, window_full, stopped};
      REG_FILL: reg_rdata = {22'd0, fill_count};
      REG_BUSY: reg_rdata = {20'd0, busy_max};
      REG_SAMPLES: reg_rdata = sample_count;
      REG_OVERRUNS: reg_rdata = {16'd0, overruns_q};
      REG_ERRORS: reg_rdata = errors_q;
      REG_RATIO: reg_rdata = {24'd0, ratio_q};
      REG_FLOOR_MIN: reg_rdata = {16'd0, floor_min};
      REG_CODE_CFG,
      REG_CODE_CFG + 8'd1,
      REG_CODE_CFG + 8'd2,
      REG_CODE_CFG + 8'd3: reg_rdata = {18'd0, code_window[reg_index], code_factor[reg_index]};
      REG_FLOOR,
      REG_FLOOR + 8'd1,
      REG_FLOOR + 8'd2,
      REG_FLOOR + 8'd3: reg_rdata = code_floor[reg_index];
      REG_DETECTS,
      REG_DETECTS + 8'd1,
      REG_DETECTS + 8'd2,
      REG_DETECTS + 8'd3: reg_rdata = {16'd0, detects_q[reg_index]};
      default: reg_rdata = '0;
    endcase
  end

endmodule
