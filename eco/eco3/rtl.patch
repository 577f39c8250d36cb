diff --git a/rtl/sepik_smg.sv b/rtl/sepik_smg.sv
index 2c548b8..50a7631 100644
--- a/rtl/sepik_smg.sv
+++ b/rtl/sepik_smg.sv
@@ -127,6 +127,7 @@ module sepik_smg #(
   logic        cb_count_error;
   logic        cb_commit;
   logic        cb_commit_refused;
+  logic        cb_close;
   logic        tag_error;
   logic        status_parity;
   logic        status_current;
@@ -163,6 +164,7 @@ module sepik_smg #(
     .cb_count_error(cb_count_error),
     .cb_commit(cb_commit),
     .cb_commit_refused(cb_commit_refused),
+    .cb_close(cb_close),
     .tag_error(tag_error),
     .status_parity(status_parity),
     .status_current(status_current),
@@ -213,6 +215,7 @@ module sepik_smg #(
     .cb_count_error(cb_count_error),
     .cb_commit(cb_commit),
     .cb_commit_refused(cb_commit_refused),
+    .cb_close(cb_close),
     .slot_strobe(strobe_pin),
     .load_begin(load_begin),
     .load_tag(load_tag),
diff --git a/rtl/smg_code_bank.sv b/rtl/smg_code_bank.sv
index c32220c..abe37cf 100644
--- a/rtl/smg_code_bank.sv
+++ b/rtl/smg_code_bank.sv
@@ -11,6 +11,7 @@ module smg_code_bank (
   output logic         cb_count_error,
   input  logic         cb_commit,
   output logic         cb_commit_refused,
+  input  logic         cb_close,
 
   input  logic         slot_strobe,
   input  logic         load_begin,
@@ -45,7 +46,7 @@ module smg_code_bank (
   logic bound [2];        // bank bound to each parity value
   logic pending;
   logic committed;        // bank waiting for the next strobe
-  logic current_started;  // a carrier-slot tagged with the current parity began since the strobe
+  logic current_started;  // previous timeslot closed since the strobe
 
   // STROBE
   // The strobe acts first in its cycle; a commit and a first beat in the same
@@ -91,7 +92,9 @@ module smg_code_bank (
       if (commit_accepted) begin
         committed <= ~bound_after[parity_after];
       end
-      current_started <= started_after | (load_begin & (load_tag == parity_after));
+      // A close in a strobe's cycle does nothing, and a first beat in its
+      // cycle is judged before it.
+      current_started <= started_after | (load_begin & (load_tag == parity_after)) | (cb_close & ~slot_strobe);
     end
   end
 
diff --git a/rtl/smg_reg_file.sv b/rtl/smg_reg_file.sv
index 7c2dd62..58f840d 100644
--- a/rtl/smg_reg_file.sv
+++ b/rtl/smg_reg_file.sv
@@ -20,6 +20,7 @@ module smg_reg_file #(
   input  logic        cb_count_error,
   output logic        cb_commit,
   input  logic        cb_commit_refused,
+  output logic        cb_close,
   input  logic        tag_error,
   input  logic        status_parity,
   input  logic        status_current,
@@ -104,6 +105,7 @@ module smg_reg_file #(
   assign cb_addr = taken_addr;
   assign cb_wdata = taken_wdata;
   assign cb_commit = write_now & (taken_addr == ADDRESS_CONTROL) & taken_wdata[0];
+  assign cb_close = write_now & (taken_addr == ADDRESS_CONTROL) & taken_wdata[2];
   assign bist_start = write_now & (taken_addr == ADDRESS_CONTROL) & taken_wdata[1];
   assign flags_write = write_now & (taken_addr == ADDRESS_FLAGS);
 
