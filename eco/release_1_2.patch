Release 1.2 patch on the release 1.1 sources. STATUS bits 15 to 12 read the open windows of codes 3 to 0,
ID bits 7 to 4 read the metal revision (1), and the bench, model and cases follow them.
eco/make_patch.sh writes this file from an edited copy in build/patched, which make patched rebuilds from it.

diff -ruN -x __pycache__ -x '*.pyc' a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -49,12 +49,12 @@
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
