// The chain switch as written and a copy with one clock gate changed, on shared inputs.
module chain_gate_miter
  import usbl_pkg::*;
(
  input  logic                          clk,
  input  logic                          first,         // first solver step
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    inst_id,
  input  logic [31:0]                   chain_west_data,
  input  logic                          chain_west_valid,
  input  logic                          chain_west_last,
  input  logic [31:0]                   reg_rdata,
  input  logic                          stopped,
  input  logic                          bist_hold,
  input  logic                          report_valid,
  input  logic [1:0]                    report_code,
  input  logic [REPORT_WORDS-1:0][31:0] report_words,
  input  logic [8:0]                    replica_addr   // sequencer address at the replica SRAM
);

  // COPIES
  usbl_chain gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .inst_id          (inst_id),
    .chain_west_data  (chain_west_data),
    .chain_west_valid (chain_west_valid),
    .chain_west_last  (chain_west_last),
    .reg_rdata        (reg_rdata),
    .stopped          (stopped),
    .bist_hold        (bist_hold),
    .report_valid     (report_valid),
    .report_code      (report_code),
    .report_words     (report_words)
  );

  usbl_chain_mutant mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .inst_id          (inst_id),
    .chain_west_data  (chain_west_data),
    .chain_west_valid (chain_west_valid),
    .chain_west_last  (chain_west_last),
    .reg_rdata        (reg_rdata),
    .stopped          (stopped),
    .bist_hold        (bist_hold),
    .report_valid     (report_valid),
    .report_code      (report_code),
    .report_words     (report_words)
  );

`define SAME(name) (gold.name == mutant.name)

  // REGISTERS
  // Every register of the switch, compared between the copies. The decode bank's count and position, the
  // insertion bank's word and index and load_pos are used only while active_q, inserting_q or load_write
  // is set. A register left off these lists could only make the proof fail, never pass.
  logic plain_same;
  logic decode_bank_same;
  logic insert_bank_same;
  logic load_pos_same;
  logic [FIFO_DEPTH-1:0] queue_same;
  logic [RESPONSE_SLOTS-1:0] response_same;
  logic [CODES-1:0] slot_same;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_queue
    assign queue_same[i] = `SAME(g_queue[i].entry_q);
  end

  for (genvar i = 0; i < RESPONSE_SLOTS; i++) begin : g_response
    assign response_same[i] = `SAME(g_response[i].addr_entry_q) & `SAME(g_response[i].data_entry_q);
  end

  for (genvar k = 0; k < CODES; k++) begin : g_slot
    assign slot_same[k] = `SAME(g_slot[k].slot_q);
  end

  assign plain_same = `SAME(boundary_q) & `SAME(quiet_q) & `SAME(removing_q) & `SAME(open_q)
                    & `SAME(inserting_q) & `SAME(queue_count_q) & `SAME(queue_write_ptr_q)
                    & `SAME(queue_read_ptr_q) & (&queue_same) & `SAME(insert_last_q)
                    & `SAME(active_q) & `SAME(active_load_q) & `SAME(allowed_q) & `SAME(addr_q)
                    & `SAME(code_q) & `SAME(load_write) & `SAME(load_code) & `SAME(load_data)
                    & `SAME(response_count_q) & `SAME(response_write_ptr_q) & `SAME(response_read_ptr_q)
                    & (&response_same) & `SAME(report_full_q) & (&slot_same)
                    & `SAME(insert_response_q) & `SAME(insert_slot_q);
  assign decode_bank_same = `SAME(remaining_q) & `SAME(position_q);
  assign insert_bank_same = `SAME(insert_word_q) & `SAME(insert_index_q);
  assign load_pos_same = `SAME(load_pos);

  // STARTING STATE
  // Both copies start from one arbitrary state, not from reset or zeros, because reset clears only part
  // of the switch and the chain passes traffic in reset. The gates' latches start free, since each one
  // is written in the low phase before it can clock its bank.
  always_comb begin
    if (first) begin
      start_same: assume(plain_same & decode_bank_same & insert_bank_same & load_pos_same);
    end
  end

  // LOAD PORT READER
  // Held open, the decode gate moves position_q on idle cycles, so load_pos differs while load_write is
  // low. It is compared through the replica's address select, its only reader, which is copied here.
  logic [8:0] gold_func_addr;
  logic [8:0] mutant_func_addr;

  assign gold_func_addr = gold.load_write ? gold.load_pos : replica_addr;
  assign mutant_func_addr = mutant.load_write ? mutant.load_pos : replica_addr;

  // OUTPUTS
  always_comb begin
    east_data: assert(`SAME(chain_east_data));
    east_valid: assert(`SAME(chain_east_valid));
    east_last: assert(`SAME(chain_east_last));
    reg_write: assert(`SAME(reg_write));
    reg_read: assert(`SAME(reg_read));
    reg_addr: assert(`SAME(reg_addr));
    reg_wdata: assert(`SAME(reg_wdata));
    load_write: assert(`SAME(load_write));
    load_address: assert(gold_func_addr == mutant_func_addr);
    load_code: assert(`SAME(load_code));
    load_data: assert(`SAME(load_data));
    load_busy: assert(`SAME(load_busy));
    ev_malformed: assert(`SAME(ev_malformed));
    ev_load_discard: assert(`SAME(ev_load_discard));
    ev_report_drop: assert(`SAME(ev_report_drop));
    ev_read_drop: assert(`SAME(ev_read_drop));
  end

`ifdef INDUCTION
  // INDUCTION
  // Unreachable states with unequal registers break the induction, so the registers are proved equal too.
  always_comb begin
    registers: assert(plain_same);
    decode_bank: assert(!gold.active_q | decode_bank_same);
    insert_bank: assert(!gold.inserting_q | insert_bank_same);
    load_pos: assert(!gold.load_write | load_pos_same);
  end
`endif

endmodule
