// SRAM test port: south edge registers, access control and read return.
module usbl_bist
  import usbl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // SOUTH PINS
  input  logic                       bist_en,
  input  logic [2:0]                 bist_sel,
  input  logic [8:0]                 bist_addr,
  input  logic                       bist_write,
  input  logic                       bist_read,
  input  logic [31:0]                bist_wdata,
  output logic [31:0]                bist_rdata,

  // SEQUENCER AND STATUS
  input  logic                       seq_idle,
  output logic                       bist_hold,
  output logic                       bist_status,

  // SRAM TEST PORTS
  output logic                       mem_block,
  output logic                       sram_bist_en,
  output logic [CHANNELS-1:0]        hist_bist_men,
  output logic                       rep_bist_men,
  output logic                       sram_bist_wen,
  output logic                       sram_bist_ren,
  output logic [8:0]                 sram_bist_addr,
  output logic [31:0]                sram_bist_wdata,
  output logic                       rep_bist_high,
  input  logic [CHANNELS-1:0][31:0]  hist_capture,
  input  logic [63:0]                rep_capture
);

  localparam logic [2:0] SEL_REPLICA_LOW = 3'd5;
  localparam logic [2:0] SEL_REPLICA_HIGH = 3'd6;

  // SOUTH EDGE REGISTERS
  logic        en_q;
  logic [2:0]  sel_q;
  logic [8:0]  addr_q;
  logic        write_q;
  logic        read_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    en_q <= bist_en;
    sel_q <= bist_sel;
    addr_q <= bist_addr;
    write_q <= bist_write;
    read_q <= bist_read;
    wdata_q <= bist_wdata;
  end

  // SCAN BLOCK
  // This flop must stay off the scan chains. In a chain it would hold shift data in the
  // first cycle after shift, when every SRAM enable must still be blocked.
  logic scan_en_q;

  always_ff @(posedge clk) begin
    scan_en_q <= scan_en;
  end

  assign mem_block = scan_en | scan_en_q;

  // ACCESS STATE
  // Entry and exit keep every enable low for at least two cycles on each side of the test
  // select edge. The select flop has no reset and is cleared from the idle state one cycle
  // after reset, when the enables that the reset clears are already low.
  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    ACTIVE,
    EXIT
  } access_state_t;

  access_state_t state_q;
  logic [1:0]    guard_q;
  logic          select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      guard_q <= '0;
    end else if (mem_block) begin
      state_q <= IDLE;
      guard_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (en_q & seq_idle) begin
            state_q <= ENTER;
          end
        end
        ENTER: begin
          guard_q <= guard_q + 2'd1;
          if (guard_q == 2'd3) begin
            state_q <= ACTIVE;
          end
        end
        ACTIVE: begin
          if (!en_q) begin
            state_q <= EXIT;
          end
        end
        EXIT: begin
          guard_q <= guard_q + 2'd1;
          if (guard_q == 2'd3) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mem_block | (state_q == IDLE)) begin
      select_q <= 1'b0;
    end else if ((state_q == ENTER) & (guard_q == 2'd1)) begin
      select_q <= 1'b1;
    end else if ((state_q == EXIT) & (guard_q == 2'd2)) begin
      select_q <= 1'b0;
    end
  end

  logic bist_active;

  assign bist_active = (state_q == ACTIVE);

  // STATUS bit 4 stays high through the exit, while loads are still refused, so that a host
  // that sees it low with bist_en low knows that a load will be carried out.
  assign bist_status = bist_active | (state_q == EXIT) | ((state_q == ENTER) & ~en_q);
  assign bist_hold = en_q | (state_q != IDLE);
  assign sram_bist_en = select_q & ~mem_block;

  // COMMAND STAGE
  // A write and a read in the same cycle is carried out as the write.
  logic       accept;
  logic       command_write;
  logic       command_read;
  logic [2:0] command_sel_q;

  // A command is carried out only if bist_en was high when it was sampled, or if it is the first
  // sampled low, which ends test access. After an entry whose request was withdrawn, the one
  // active cycle before the exit therefore takes no command.
  logic en_prev_q;

  always_ff @(posedge clk) begin
    en_prev_q <= en_q;
  end

  assign accept = bist_active & ~mem_block & (en_q | en_prev_q);
  assign command_write = accept & write_q;
  assign command_read = accept & read_q & ~write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_bist_men <= '0;
      rep_bist_men <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        hist_bist_men[c] <= (command_write | command_read) & (sel_q == 3'(c));
      end
      rep_bist_men <= (command_write | command_read) & ((sel_q == SEL_REPLICA_LOW) | (sel_q == SEL_REPLICA_HIGH));
      sram_bist_wen <= command_write;
      sram_bist_ren <= command_read;
    end
  end

  always_ff @(posedge clk) begin
    sram_bist_addr <= addr_q;
    sram_bist_wdata <= wdata_q;
    rep_bist_high <= (sel_q == SEL_REPLICA_HIGH);
    command_sel_q <= sel_q;
  end

  // READ RETURN
  // The SRAM is read in the cycle after the command stage, and its capture register holds the
  // word one cycle later, so the select travels two stages behind the command.
  logic [1:0]      return_q;
  logic [1:0][2:0] return_sel_q;
  logic [2:0]      return_sel;
  logic [31:0]     rep_low;
  logic [31:0]     rep_high;
  logic [31:0]     return_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_q <= '0;
    end else begin
      return_q <= {return_q[0], sram_bist_ren};
    end
  end

  always_ff @(posedge clk) begin
    return_sel_q <= {return_sel_q[0], command_sel_q};
  end

  assign return_sel = return_sel_q[1];
  assign rep_low = rep_capture[31:0];
  assign rep_high = rep_capture[63:32];

  always_comb begin
    case (return_sel)
      SEL_REPLICA_LOW: return_word = rep_low;
      SEL_REPLICA_HIGH: return_word = rep_high;
      3'd7: return_word = '0;
      default: return_word = hist_capture[return_sel];
    endcase
  end

  logic rdata_clk;

  usbl_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (return_q[1]),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= '0;
    end else begin
      bist_rdata <= return_word;
    end
  end

endmodule
