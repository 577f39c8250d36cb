diff --git a/design.json b/design.json
index f8638fc..8ec81d3 100644
--- a/design.json
+++ b/design.json
@@ -1,30 +1,30 @@
 {
   "top": "sepik_smg",
   "files": [
-    "build/eco2/src/rtl/smg_pkg.sv",
-    "build/eco2/src/rtl/smg_sync2.sv",
-    "build/eco2/src/rtl/smg_reset_sync.sv",
-    "build/eco2/src/rtl/smg_clock_gate.sv",
-    "build/eco2/src/rtl/smg_sram_1p.sv",
-    "build/eco2/src/rtl/smg_sram_2p.sv",
-    "build/eco2/src/rtl/smg_est_in.sv",
-    "build/eco2/src/rtl/smg_est_buffer.sv",
-    "build/eco2/src/rtl/smg_factor_bank.sv",
-    "build/eco2/src/rtl/smg_code_bank.sv",
-    "build/eco2/src/rtl/smg_seq.sv",
-    "build/eco2/src/rtl/smg_convolver.sv",
-    "build/eco2/src/rtl/smg_whitener.sv",
-    "build/eco2/src/rtl/smg_front_end.sv",
-    "build/eco2/src/rtl/smg_gram.sv",
-    "build/eco2/src/rtl/smg_lane.sv",
-    "build/eco2/src/rtl/smg_store.sv",
-    "build/eco2/src/rtl/smg_resp_reader.sv",
-    "build/eco2/src/rtl/smg_gram_out.sv",
-    "build/eco2/src/rtl/smg_resp_out.sv",
-    "build/eco2/src/rtl/smg_reg_port.sv",
-    "build/eco2/src/rtl/smg_reg_file.sv",
-    "build/eco2/src/rtl/smg_bist.sv",
-    "build/eco2/src/rtl/sepik_smg.sv"
+    "build/eco3/src/rtl/smg_pkg.sv",
+    "build/eco3/src/rtl/smg_sync2.sv",
+    "build/eco3/src/rtl/smg_reset_sync.sv",
+    "build/eco3/src/rtl/smg_clock_gate.sv",
+    "build/eco3/src/rtl/smg_sram_1p.sv",
+    "build/eco3/src/rtl/smg_sram_2p.sv",
+    "build/eco3/src/rtl/smg_est_in.sv",
+    "build/eco3/src/rtl/smg_est_buffer.sv",
+    "build/eco3/src/rtl/smg_factor_bank.sv",
+    "build/eco3/src/rtl/smg_code_bank.sv",
+    "build/eco3/src/rtl/smg_seq.sv",
+    "build/eco3/src/rtl/smg_convolver.sv",
+    "build/eco3/src/rtl/smg_whitener.sv",
+    "build/eco3/src/rtl/smg_front_end.sv",
+    "build/eco3/src/rtl/smg_gram.sv",
+    "build/eco3/src/rtl/smg_lane.sv",
+    "build/eco3/src/rtl/smg_store.sv",
+    "build/eco3/src/rtl/smg_resp_reader.sv",
+    "build/eco3/src/rtl/smg_gram_out.sv",
+    "build/eco3/src/rtl/smg_resp_out.sv",
+    "build/eco3/src/rtl/smg_reg_port.sv",
+    "build/eco3/src/rtl/smg_reg_file.sv",
+    "build/eco3/src/rtl/smg_bist.sv",
+    "build/eco3/src/rtl/sepik_smg.sv"
   ],
   "inc": [],
   "clocks": [
@@ -35,7 +35,7 @@
   "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "smg_tb",
-    "files": ["build/eco2/src/tb/smg_tb.sv"],
+    "files": ["build/eco3/src/tb/smg_tb.sv"],
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
@@ -55,7 +55,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "build/eco2/src/model/smg_model.py",
+  "model": "build/eco3/src/model/smg_model.py",
   "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
