Release 1.2 patch on the release 1.1 sources. STATUS bits 15 to 12 read the open windows of codes 3 to 0,
ID bits 7 to 4 read the metal revision (1), and the bench, model and cases follow them.
eco/make_patch.sh writes this file from an edited copy in build/patched, which make patched rebuilds from it.

diff -ruN -x __pycache__ -x '*.pyc' a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -49,17 +49,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=case +case=detect_basic",
-      "+test=case +case=window_1_ratio_2",
-      "+test=case +case=window_64_ratio_8",
-      "+test=case +case=full_scale",
-      "+test=case +case=floor_from_zero",
+      "+test=workload +cases=tests/cases",
+      "+test=case +case=detect_basic +cases=tests/cases",
+      "+test=case +case=window_1_ratio_2 +cases=tests/cases",
+      "+test=case +case=window_64_ratio_8 +cases=tests/cases",
+      "+test=case +case=full_scale +cases=tests/cases",
+      "+test=case +case=floor_from_zero +cases=tests/cases",
       "+test=chain",
       "+test=insert",
       "+test=regs",
       "+test=reset",
-      "+test=bist"
+      "+test=bist",
+      "+test=status"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN -x __pycache__ -x '*.pyc' a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -455,12 +455,38 @@
     assert state.threshold(0x50) == (state.floor >> usbl.FLOOR_FRAC) * 5
 
 
+def check_window_status():
+    # With factor 0 every armed result crosses. Code 0 opens and closes a window in every sweep, while the
+    # window of code 2 spans three sweeps and is dropped by the disable.
+    model = usbl.UsblModel()
+    model.write_register(usbl.REG_FILL, usbl.DEPTH)
+    model.write_register(usbl.REG_CODE_CFG + 0, 0x0000)
+    model.write_register(usbl.REG_CODE_CFG + 2, 0x0200)
+    model.write_register(usbl.REG_CONTROL, 0x51)
+    word = usbl.pack_sample([(100, -50)] * usbl.CHANNELS)
+    first, _ = FIRST_ARMED[usbl.LANES]
+
+    def open_bits():
+        return model.read_register(usbl.REG_STATUS) >> usbl.STATUS_OPEN_SHIFT & 0xF
+
+    seen = []
+    for number in range(first + 4):
+        model.sample(word)
+        seen.append(open_bits())
+    assert seen[:first] == [0] * first, "STATUS shows a window before the first armed result"
+    assert seen[first:] == [0b0100, 0b0100, 0, 0b0100], f"STATUS open windows {seen[first:]}"
+    assert len(model.reports) == 5
+
+    model.write_register(usbl.REG_CONTROL, 0x11)
+    assert open_bits() == 0 and len(model.reports) == 5, "disable left the window of code 2 open"
+
+
 def check_sizes():
     assert usbl.LANES == usbl.package_lanes(), f"model at LANES = {usbl.LANES}, package at {usbl.package_lanes()}"
     assert (usbl.HYPS, usbl.BINS) == SIZES[usbl.LANES], f"HYPS {usbl.HYPS}, BINS {usbl.BINS}"
     assert usbl.PASSES * usbl.HYPS >= usbl.HYPOTHESES
     identity = usbl.UsblModel(2).read_register(usbl.REG_ID)
-    assert identity == 0x05B10002 | usbl.LANES << 8, f"ID reads {identity:08x}"
+    assert identity == 0x05B10012 | usbl.LANES << 8, f"ID reads {identity:08x}"
 
 
 def check_packets():
@@ -483,6 +509,7 @@
     check_correlation(rng)
     check_known_answer()
     check_floor_and_arming()
+    check_window_status()
     check_packets()
     print(f"model self-check passed at LANES = {usbl.LANES} (CORDIC within {worst:.1f} units of atan2)")
 
diff -ruN -x __pycache__ -x '*.pyc' a/model/usbl_model.py b/model/usbl_model.py
--- a/model/usbl_model.py
+++ b/model/usbl_model.py
@@ -82,7 +82,8 @@
 REG_DETECTS = 0x18                           # 0x18 to 0x1B
 
 # RESET VALUES
-ID_VALUE = 0x05B1 << 16 | LANES << 8
+REVISION = 1                                 # metal revision, 0 in releases 1.0 and 1.1
+ID_VALUE = 0x05B1 << 16 | LANES << 8 | REVISION << 4
 RESET_RATIO = 0x44
 RESET_FLOOR_MIN = 0x0100
 RESET_CODE_CFG = 0x3F50
@@ -94,6 +95,7 @@
 STATUS_CLEARING = 1 << 3
 STATUS_BIST = 1 << 4
 STATUS_ARMED_SHIFT = 8
+STATUS_OPEN_SHIFT = 12
 
 # BIST SELECT
 BIST_REPLICA_LOW = 5
@@ -408,6 +410,8 @@
         for code in range(CODES):
             if self.codes[code].armed():
                 value |= 1 << (STATUS_ARMED_SHIFT + code)
+            if self.codes[code].window_left:
+                value |= 1 << (STATUS_OPEN_SHIFT + code)
         return value
 
     def read_register(self, address):
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/usbl.sv b/rtl/usbl.sv
--- a/rtl/usbl.sv
+++ b/rtl/usbl.sv
@@ -126,6 +126,7 @@
   logic [31:0]              sample_count;
   logic [CODES-1:0]         code_armed;
   logic [CODES-1:0][31:0]   code_floor;
+  logic [CODES-1:0]         window_open;
   logic                     bist_active;
 
   // SEQUENCER
@@ -325,6 +326,7 @@
     .floor_min     (floor_min),
     .code_armed    (code_armed),
     .code_floor    (code_floor),
+    .window_open   (window_open),
     .peak_valid    (peak_valid),
     .peak_ready    (peak_ready),
     .peak_code     (peak_code),
@@ -452,6 +454,7 @@
     .bist_active     (bist_active),
     .code_armed      (code_armed),
     .code_floor      (code_floor),
+    .window_open     (window_open),
     .overrun         (overrun),
     .report_valid    (report_valid),
     .report_code     (report_code),
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/usbl_detector.sv b/rtl/usbl_detector.sv
--- a/rtl/usbl_detector.sv
+++ b/rtl/usbl_detector.sv
@@ -20,6 +20,7 @@
   input  logic [15:0]                              floor_min,
   output logic [CODES-1:0]                         code_armed,
   output logic [CODES-1:0][31:0]                   code_floor,
+  output logic [CODES-1:0]                         window_open,
   output logic                                     peak_valid,
   input  logic                                     peak_ready,
   output logic [1:0]                               peak_code,
@@ -278,7 +279,6 @@
   // CODE STATE
   logic [CODES-1:0]      seeded;
   logic [CODES-1:0][8:0] update_count;
-  logic [CODES-1:0]      window_open;
   logic [CODES-1:0][5:0] window_left;   // sweeps after the current one
   logic [CODES-1:0]      window_lost;   // opened while the store was still waiting
   logic [CODES-1:0]      pending;       // closed peak waiting for the bearing unit
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/usbl_pkg.sv b/rtl/usbl_pkg.sv
--- a/rtl/usbl_pkg.sv
+++ b/rtl/usbl_pkg.sv
@@ -47,4 +47,7 @@
   parameter logic [7:0] REG_FLOOR = 8'h14;     // 0x14 to 0x17
   parameter logic [7:0] REG_DETECTS = 8'h18;   // 0x18 to 0x1B
 
+  // METAL REVISION
+  parameter logic [3:0] REVISION = 4'd1;      // 0 in releases 1.0 and 1.1
+
 endpackage
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/usbl_regs.sv b/rtl/usbl_regs.sv
--- a/rtl/usbl_regs.sv
+++ b/rtl/usbl_regs.sv
@@ -37,6 +37,7 @@
   input  logic [31:0]            sample_count,
   input  logic                   bist_active,
   input  logic [CODES-1:0]       code_armed,
+  input  logic [CODES-1:0]       window_open,
   input  logic [CODES-1:0][31:0] code_floor,
 
   // EVENTS
@@ -272,9 +273,9 @@
 
   always_comb begin
     case (reg_addr)
-      REG_ID: reg_rdata = {16'h05B1, 8'(LANES), 6'd0, inst_id};
+      REG_ID: reg_rdata = {16'h05B1, 8'(LANES), REVISION, 2'd0, inst_id};
       REG_CONTROL: reg_rdata = control_word;
-      REG_STATUS: reg_rdata = {20'd0, code_armed, 3'd0, bist_active, clearing, overrun_seen_q, window_full, stopped};
+      REG_STATUS: reg_rdata = {16'd0, window_open & code_enable, code_armed, 3'd0, bist_active, clearing, overrun_seen_q, window_full, stopped};
       REG_FILL: reg_rdata = {22'd0, fill_count};
       REG_BUSY: reg_rdata = {20'd0, busy_max};
       REG_SAMPLES: reg_rdata = sample_count;
diff -ruN -x __pycache__ -x '*.pyc' a/tb/usbl_tb_env.sv b/tb/usbl_tb_env.sv
--- a/tb/usbl_tb_env.sv
+++ b/tb/usbl_tb_env.sv
@@ -95,7 +95,7 @@
     endfunction
 
     function logic [31:0] id_value();
-      return {16'h05B1, 8'(usbl_pkg::LANES), 6'd0, inst_id};
+      return {16'h05B1, 8'(usbl_pkg::LANES), REVISION, 2'd0, inst_id};
     endfunction
 
     // START
diff -ruN -x __pycache__ -x '*.pyc' a/tb/usbl_tb_pkg.sv b/tb/usbl_tb_pkg.sv
--- a/tb/usbl_tb_pkg.sv
+++ b/tb/usbl_tb_pkg.sv
@@ -23,6 +23,9 @@
   localparam logic [7:0] ADDR_FLOOR = 8'h14;
   localparam logic [7:0] ADDR_DETECTS = 8'h18;
 
+  // IDENTITY
+  localparam logic [3:0] REVISION = 4'd1;
+
   // RESET VALUES
   localparam logic [31:0] RATIO_RESET = 32'h0000_0044;
   localparam logic [31:0] FLOOR_MIN_RESET = 32'h0000_0100;
@@ -34,12 +37,19 @@
   localparam int STATUS_OVERRUN = 2;
   localparam int STATUS_CLEARING = 3;
   localparam int STATUS_BIST = 4;
+  localparam int STATUS_OPEN = 12;            // bits 15 to 12, windows of codes 3 to 0
 
   // SCHEDULE
   localparam int BUSY_CYCLES = 3588;
   localparam int SWEEP_CYCLES = 3585;
   localparam int CLEAR_CYCLES = 512;
 
+  // WINDOW FLAGS
+  // Cycles from a sample at the west pins to the first STATUS read header at the pins that shows a change.
+  localparam int OPEN_READ = 537;             // window opened by the result of pass 0, lane 0
+  localparam int CLOSE_READ = 3630;           // window closed at the end of the sweep
+  localparam int STOPPED_READ = 3587;         // sequencer stopped at the end of the sweep
+
   // ERRORS FIELDS
   localparam int ERR_MALFORMED = 0;
   localparam int ERR_LOAD = 8;
diff -ruN -x __pycache__ -x '*.pyc' a/tb/usbl_tb_runs.sv b/tb/usbl_tb_runs.sv
--- a/tb/usbl_tb_runs.sv
+++ b/tb/usbl_tb_runs.sv
@@ -66,12 +66,15 @@
     endfunction
 
     task test_case(string name, logic workload);
+      string       cases;
       string       folder;
       logic [31:0] value;
       logic [31:0] busy;
       int          interval;
 
-      folder = {"tests/cases/", name, "/"};
+      if (!$value$plusargs("cases=%s", cases))
+        cases = "tests/cases";
+      folder = {cases, "/", name, "/"};
       if (!read_case_file({folder, "meta.hex"}))
         return;
       $readmemh({folder, "meta.hex"}, case_meta);
@@ -1062,6 +1065,250 @@
       reg_expect(ADDR_DETECTS, 32'd0);
     endtask
 
+    // WINDOW FLAG RUN
+    // Factor 0 makes every armed result a crossing, so a code opens a window at its first result in every
+    // sweep that finds its window closed. Each STATUS read is held to the windows expected in its cycle.
+    localparam int PASS_HYPOTHESES = usbl_pkg::LANES / 5;
+
+    int unsigned sample_at [$];
+    int unsigned open_from [4];
+    int unsigned open_until [4];
+    logic [3:0]  enables;
+
+    function logic [3:0] open_expected(int unsigned at);
+      logic [3:0] bits;
+      for (int k = 0; k < 4; k++)
+        bits[k] = (at >= open_from[k]) && (at < open_until[k]);
+      return bits;
+    endfunction
+
+    function int unsigned opening(int sample, int code, int bin);
+      int hypothesis;
+      hypothesis = 4 * bin + code;
+      return sample_at[sample] + OPEN_READ + 512 * (hypothesis / PASS_HYPOTHESES)
+             + 10 * (hypothesis % PASS_HYPOTHESES);
+    endfunction
+
+    function int unsigned closing(int sample);
+      return sample_at[sample] + CLOSE_READ;
+    endfunction
+
+    task push_sample(int sample);
+      wait_drive(sample_at[sample]);
+      sample_q.push_back(SCENE_SAMPLE);
+    endtask
+
+    task check_reads(int sample, int unsigned at [$], output logic [31:0] values [$]);
+      logic [31:0] value;
+      values.delete();
+      foreach (at[i]) begin
+        take_response(ADDR_STATUS, value, (at[i] > cycle ? at[i] - cycle : 0) + 300);
+        values.push_back(value);
+        if (value[STATUS_OPEN +: 4] !== open_expected(at[i]))
+          fail($sformatf("STATUS %h read at sample %0d + %0d: windows %b, expected %b", value, sample,
+                         at[i] - sample_at[sample], value[STATUS_OPEN +: 4], open_expected(at[i])));
+      end
+    endtask
+
+    // Read headers reach the west pins in the given cycles, in rising order.
+    task status_reads(int sample, int unsigned at [$], output logic [31:0] values [$]);
+      wait_drive(at[0]);
+      if (chain_q.size() > 0)
+        fail("bench sequencing: chain busy at timed reads");
+      foreach (at[i]) begin
+        if (i > 0)
+          send_gap(at[i] - at[i - 1] - 1);
+        send_read(inst_id, 1'b0, ADDR_STATUS, 1'b0);
+      end
+      check_reads(sample, at, values);
+    endtask
+
+    task status_edge(int sample, int unsigned change);
+      logic [31:0] values [$];
+      status_reads(sample, '{change - 1, change, change + 1}, values);
+      for (int i = 1; i < values.size(); i++)
+        if (values[i][STATUS_OPEN +: 4] != values[i - 1][STATUS_OPEN +: 4])
+          $display("windows %b from the read at sample %0d + %0d", values[i][STATUS_OPEN +: 4], sample,
+                   change - 1 + i - sample_at[sample]);
+    endtask
+
+    // STATUS is read just before the write's header and in the cycle right after its value word.
+    task disable_codes(int sample, int unsigned at, logic [3:0] kept);
+      logic [31:0] values [$];
+      wait_drive(at);
+      send_read(inst_id, 1'b0, ADDR_STATUS, 1'b0);
+      reg_write(ADDR_CONTROL, {24'd0, kept, 3'd0, 1'b1});
+      send_read(inst_id, 1'b0, ADDR_STATUS, 1'b0);
+      for (int k = 0; k < 4; k++)
+        if (enables[k] && !kept[k] && open_until[k] > at + 3)
+          open_until[k] = at + 3;
+      enables = kept;
+      check_reads(sample, '{at, at + 3}, values);
+    endtask
+
+    task expect_report(int code, int sample, int bin);
+      report_t      report;
+      logic [255:0] expected;
+      int unsigned  start;
+      start = cycle;
+      while (report_q.size() == 0) begin
+        if (cycle - start > 2000) begin
+          fail($sformatf("no report of code %0d for sample %0d", code, sample));
+          return;
+        end
+        @(posedge pins.clk);
+      end
+      report = report_q.pop_front();
+      expected = scene_report(inst_id, 2'(code), sample, 3'(bin));
+      if (report.words !== expected)
+        fail($sformatf("report %h, expected code %0d sample %0d bin %0d: %h", report.words, code, sample, bin,
+                       expected));
+    endtask
+
+    task test_status();
+      localparam int INTERVAL = 3600;
+      localparam int FIRST = SCENE_FIRST;
+      localparam int STOP = SCENE_FIRST + 4;
+      localparam int LAST = SCENE_FIRST + 65;
+      logic [31:0] value;
+      logic [31:0] values [$];
+      int unsigned base;
+
+      inst_id = 2'd2;
+      watchdog = LAST * INTERVAL + 40000;
+      reset_dut(40);
+      wait_clear();
+
+      // REVISION
+      reg_read(ADDR_ID, value);
+      if (value[7:4] !== REVISION)
+        fail($sformatf("ID %h reads revision %0d, expected %0d", value, value[7:4], REVISION));
+      if ((value & 32'hFFFF_FF0F) !== {16'h05B1, 8'(usbl_pkg::LANES), 6'd0, inst_id})
+        fail($sformatf("ID %h outside the revision field", value));
+
+      // SCENE
+      // Windows of 1, 64, 2 and 3 sweeps for codes 0 to 3
+      scene_setup();
+      reg_write(ADDR_CODE_CFG + 8'd0, 32'h0000_0000);
+      reg_write(ADDR_CODE_CFG + 8'd1, 32'h0000_3F00);
+      reg_write(ADDR_CODE_CFG + 8'd2, 32'h0000_0100);
+      reg_write(ADDR_CODE_CFG + 8'd3, 32'h0000_0200);
+      chain_settle();
+      enables = 4'hF;
+      for (int k = 0; k < 4; k++) begin
+        open_from[k] = '1;
+        open_until[k] = '1;
+      end
+      base = cycle + 10;
+      for (int n = 0; n <= LAST; n++)
+        sample_at.push_back(base + n * INTERVAL);
+
+      // ARMING
+      for (int n = 0; n < FIRST; n++)
+        push_sample(n);
+      status_reads(FIRST - 1, '{sample_at[FIRST - 1] + 600, sample_at[FIRST - 1] + 3000}, values);
+
+      // FIRST CROSSING
+      // Every code opens at bin SCENE_FIRST_BIN, and the window of code 0 closes at the end of the sweep.
+      push_sample(FIRST);
+      for (int k = 0; k < 4; k++)
+        open_from[k] = opening(FIRST, k, SCENE_FIRST_BIN);
+      open_until[0] = closing(FIRST);
+      status_edge(FIRST, open_from[0]);
+      status_reads(FIRST, '{open_from[1] - 1, open_from[1], open_from[2] - 1, open_from[2],
+                            open_from[3] - 1, open_from[3]}, values);
+      push_sample(FIRST + 1);
+      status_edge(FIRST, closing(FIRST));
+
+      // WINDOWS OF TWO AND THREE SWEEPS
+      open_from[0] = opening(FIRST + 1, 0, 0);
+      open_until[0] = closing(FIRST + 1);
+      open_until[2] = closing(FIRST + 1);
+      status_edge(FIRST + 1, open_from[0]);
+      expect_report(0, FIRST, SCENE_FIRST_BIN);
+      push_sample(FIRST + 2);
+      status_edge(FIRST + 1, closing(FIRST + 1));
+
+      open_from[0] = opening(FIRST + 2, 0, 0);
+      open_until[0] = closing(FIRST + 2);
+      open_from[2] = opening(FIRST + 2, 2, 0);
+      open_until[2] = closing(FIRST + 3);
+      open_until[3] = closing(FIRST + 2);
+      status_reads(FIRST + 2, '{open_from[0] - 1, open_from[0], open_from[2] - 1, open_from[2]}, values);
+      expect_report(0, FIRST + 1, 0);
+      expect_report(2, FIRST + 1, 0);
+      push_sample(FIRST + 3);
+      status_edge(FIRST + 2, closing(FIRST + 2));
+
+      // DISABLE WITH THE WINDOW OPEN
+      // Codes 2 and 3 are disabled once code 3 has opened again.
+      open_from[0] = opening(FIRST + 3, 0, 0);
+      open_until[0] = closing(FIRST + 3);
+      open_from[3] = opening(FIRST + 3, 3, 0);
+      open_until[3] = '1;
+      status_reads(FIRST + 3, '{open_from[0] - 1, open_from[0], open_from[3] - 1, open_from[3]}, values);
+      expect_report(0, FIRST + 2, 0);
+      expect_report(3, FIRST + 2, 0);
+      disable_codes(FIRST + 3, sample_at[FIRST + 3] + 1500, 4'b1011);
+      disable_codes(FIRST + 3, sample_at[FIRST + 3] + 1600, 4'b0011);
+      push_sample(STOP);
+      status_edge(FIRST + 3, closing(FIRST + 3));
+
+      // STOP WITH WINDOWS OPEN
+      // run is cleared during the sweep. STATUS reads stopped from the end of the sweep's last read, and the
+      // window of code 0 closes some cycles later, while the window of code 1 waits for the next start.
+      open_from[0] = opening(STOP, 0, 0);
+      open_until[0] = closing(STOP);
+      status_edge(STOP, open_from[0]);
+      expect_report(0, FIRST + 3, 0);
+      wait_drive(sample_at[STOP] + 1500);
+      reg_write(ADDR_CONTROL, 32'h0000_0030);
+      status_reads(STOP, '{sample_at[STOP] + STOPPED_READ - 1, sample_at[STOP] + STOPPED_READ}, values);
+      if (values[0][STATUS_STOPPED] || !values[1][STATUS_STOPPED])
+        fail($sformatf("STATUS %h and %h around the stop", values[0], values[1]));
+      else
+        $display("stopped from the read at sample %0d + %0d", STOP, STOPPED_READ);
+      push_sample(STOP + 1);
+      status_edge(STOP, closing(STOP));
+      expect_report(0, STOP, 0);
+
+      // SAMPLE WHILE STOPPED
+      status_reads(STOP + 1, '{sample_at[STOP + 1] + 600, sample_at[STOP + 1] + 3000}, values);
+      foreach (values[i])
+        if (!values[i][STATUS_STOPPED])
+          fail($sformatf("STATUS %h while stopped", values[i]));
+      reg_expect(ADDR_SAMPLES, 32'(STOP + 2));
+
+      // RESTART
+      // The window of code 1 took 5 sweeps before the stop and takes the other 59 after the start.
+      wait_drive(sample_at[STOP + 2] - 200);
+      reg_write(ADDR_CONTROL, 32'h0000_0031);
+      push_sample(STOP + 2);
+      open_from[0] = opening(STOP + 2, 0, 0);
+      open_until[0] = '1;
+      open_until[1] = closing(FIRST + 64);
+      status_edge(STOP + 2, open_from[0]);
+      disable_codes(STOP + 2, sample_at[STOP + 2] + 1000, 4'b0010);
+
+      // WINDOW OF 64 SWEEPS
+      for (int n = STOP + 3; n <= FIRST + 64; n++) begin
+        push_sample(n);
+        if (n % 8 == 0)
+          status_reads(n, '{sample_at[n] + 2000}, values);
+      end
+      push_sample(LAST);
+      status_edge(FIRST + 64, closing(FIRST + 64));
+
+      // DISABLE OF CODE 1
+      open_from[1] = opening(LAST, 1, 0);
+      open_until[1] = '1;
+      status_edge(LAST, open_from[1]);
+      expect_report(1, FIRST + 64, 0);
+      disable_codes(LAST, sample_at[LAST] + 1000, 4'b0000);
+      step(CLOSE_READ);
+      reg_expect(ADDR_ERRORS, 32'd0);
+    endtask
+
     // RUN SELECTION
     task run();
       string case_name;
@@ -1091,6 +1338,7 @@
         "regs": test_regs();
         "reset": test_reset();
         "bist": test_bist();
+        "status": test_status();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/detect_basic/regs.hex b/tests/cases/detect_basic/regs.hex
--- a/tests/cases/detect_basic/regs.hex
+++ b/tests/cases/detect_basic/regs.hex
@@ -1,5 +1,5 @@
 // generated by model/make_cases.py for LANES = 15
-0005b10f01
+0005b10f11
 0200000f02
 0300000200
 0400000e04
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/floor_from_zero/regs.hex b/tests/cases/floor_from_zero/regs.hex
--- a/tests/cases/floor_from_zero/regs.hex
+++ b/tests/cases/floor_from_zero/regs.hex
@@ -1,5 +1,5 @@
 // generated by model/make_cases.py for LANES = 15
-0005b10f02
+0005b10f12
 0200000f02
 0300000200
 0400000e04
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/full_scale/regs.hex b/tests/cases/full_scale/regs.hex
--- a/tests/cases/full_scale/regs.hex
+++ b/tests/cases/full_scale/regs.hex
@@ -1,5 +1,5 @@
 // generated by model/make_cases.py for LANES = 15
-0005b10f00
+0005b10f10
 0200000302
 0300000200
 0400000e04
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/window_1_ratio_2/regs.hex b/tests/cases/window_1_ratio_2/regs.hex
--- a/tests/cases/window_1_ratio_2/regs.hex
+++ b/tests/cases/window_1_ratio_2/regs.hex
@@ -1,5 +1,5 @@
 // generated by model/make_cases.py for LANES = 15
-0005b10f02
+0005b10f12
 0200000b02
 0300000200
 0400000e04
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/window_64_ratio_8/regs.hex b/tests/cases/window_64_ratio_8/regs.hex
--- a/tests/cases/window_64_ratio_8/regs.hex
+++ b/tests/cases/window_64_ratio_8/regs.hex
@@ -1,5 +1,5 @@
 // generated by model/make_cases.py for LANES = 15
-0005b10f03
+0005b10f13
 0200000502
 0300000200
 0400000e04
diff -ruN -x __pycache__ -x '*.pyc' a/tests/cases/workload/regs.hex b/tests/cases/workload/regs.hex
--- a/tests/cases/workload/regs.hex
+++ b/tests/cases/workload/regs.hex
@@ -1,5 +1,5 @@
 // generated by model/make_cases.py for LANES = 15
-0005b10f00
+0005b10f10
 0200000f02
 0300000200
 0400000e04
