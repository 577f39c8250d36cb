diff --git a/rtl/sepik_smg.sv b/rtl/sepik_smg.sv
index 809488e..2c548b8 100644
--- a/rtl/sepik_smg.sv
+++ b/rtl/sepik_smg.sv
@@ -134,6 +134,7 @@ module sepik_smg #(
   logic [1:0]  status_busy;
   logic        in_flight;
   logic        slot_finished;
+  logic        strobe_pin;
   logic        frame_error;
   logic        bist_start;
   logic        bist_start_ahead;
@@ -169,6 +170,7 @@ module sepik_smg #(
     .status_busy(status_busy),
     .in_flight(in_flight),
     .slot_finished(slot_finished),
+    .slot_strobe(strobe_pin),
     .frame_error(frame_error),
     .bist_start(bist_start),
     .bist_start_ahead(bist_start_ahead),
@@ -180,8 +182,6 @@ module sepik_smg #(
   );
 
   // STROBE PIN REGISTER
-  logic strobe_pin;
-
   always_ff @(posedge clk or negedge control_rst_n) begin
     if (!control_rst_n) begin
       strobe_pin <= 1'b0;
diff --git a/rtl/smg_reg_file.sv b/rtl/smg_reg_file.sv
index 201ee28..7c2dd62 100644
--- a/rtl/smg_reg_file.sv
+++ b/rtl/smg_reg_file.sv
@@ -28,6 +28,7 @@ module smg_reg_file #(
 
   input  logic        in_flight,
   input  logic        slot_finished,
+  input  logic        slot_strobe,
   input  logic        frame_error,
 
   output logic        bist_start,
@@ -107,13 +108,14 @@ module smg_reg_file #(
   assign flags_write = write_now & (taken_addr == ADDRESS_FLAGS);
 
   // FLAGS
-  // An event in the cycle of a clearing write leaves its bit set.
-  logic [5:0] flags;
-  logic [5:0] flag_events;
-  logic [5:0] flag_clear;
-
-  assign flag_events = {tag_error, frame_error, bist_refused, cb_commit_refused, cb_count_error, cb_refused};
-  assign flag_clear = flags_write ? taken_wdata[5:0] : 6'd0;
+  // An event in the cycle of a clearing write leaves its bit set. STROBE
+  // records a timeslot strobe that the core saw while memory BIST ran.
+  logic [6:0] flags;
+  logic [6:0] flag_events;
+  logic [6:0] flag_clear;
+
+  assign flag_events = {slot_strobe & bist_running, tag_error, frame_error, bist_refused, cb_commit_refused, cb_count_error, cb_refused};
+  assign flag_clear = flags_write ? taken_wdata[6:0] : 7'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
