diff --git a/rtl/sepik_smg.sv b/rtl/sepik_smg.sv
index f5ff436..809488e 100644
--- a/rtl/sepik_smg.sv
+++ b/rtl/sepik_smg.sv
@@ -133,6 +133,7 @@ module sepik_smg #(
   logic        status_pending;
   logic [1:0]  status_busy;
   logic        in_flight;
+  logic        slot_finished;
   logic        frame_error;
   logic        bist_start;
   logic        bist_start_ahead;
@@ -167,6 +168,7 @@ module sepik_smg #(
     .status_pending(status_pending),
     .status_busy(status_busy),
     .in_flight(in_flight),
+    .slot_finished(slot_finished),
     .frame_error(frame_error),
     .bist_start(bist_start),
     .bist_start_ahead(bist_start_ahead),
@@ -279,6 +281,7 @@ module sepik_smg #(
     .resp_last_taken(resp_last_taken),
     .bank_in_use(bank_in_use),
     .in_flight(in_flight),
+    .slot_finished(slot_finished),
     .idle(idle)
   );
 
diff --git a/rtl/smg_reg_file.sv b/rtl/smg_reg_file.sv
index a0077de..201ee28 100644
--- a/rtl/smg_reg_file.sv
+++ b/rtl/smg_reg_file.sv
@@ -1,4 +1,4 @@
-// Register decode in the core domain: ID, CONTROL, STATUS, FLAGS, BIST_FAIL and the code banks.
+// Register decode in the core domain: ID, CONTROL, STATUS, FLAGS, BIST_FAIL, SLOTS and the code banks.
 module smg_reg_file #(
   parameter int LANES = 4
 ) (
@@ -27,6 +27,7 @@ module smg_reg_file #(
   input  logic [1:0]  status_busy,
 
   input  logic        in_flight,
+  input  logic        slot_finished,
   input  logic        frame_error,
 
   output logic        bist_start,
@@ -43,6 +44,7 @@ module smg_reg_file #(
   localparam logic [7:0] ADDRESS_STATUS = 8'h02;
   localparam logic [7:0] ADDRESS_FLAGS = 8'h03;
   localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h04;
+  localparam logic [7:0] ADDRESS_SLOTS = 8'h05;
   localparam logic [23:0] ID_CODE = 24'h534D47;
 
   // REQUEST SYNCHRONIZER
@@ -121,6 +123,19 @@ module smg_reg_file #(
     end
   end
 
+  // FINISHED CARRIER-SLOTS
+  // Only the core reset clears the count. BIST's clear of the carrier-slot
+  // state leaves it.
+  logic [15:0] slot_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot_count <= '0;
+    end else if (slot_finished) begin
+      slot_count <= slot_count + 16'd1;
+    end
+  end
+
   // READ DATA
   // The read-data register has no reset: the register side takes it only
   // after the acknowledge that follows a load.
@@ -135,6 +150,7 @@ module smg_reg_file #(
       ADDRESS_STATUS:    read_value = 32'(status);
       ADDRESS_FLAGS:     read_value = 32'(flags);
       ADDRESS_BIST_FAIL: read_value = 32'(bist_fail);
+      ADDRESS_SLOTS:     read_value = 32'(slot_count);
       default:           read_value = cb_rdata;
     endcase
   end
diff --git a/rtl/smg_seq.sv b/rtl/smg_seq.sv
index b3dedb9..49bf6b5 100644
--- a/rtl/smg_seq.sv
+++ b/rtl/smg_seq.sv
@@ -32,6 +32,7 @@ module smg_seq #(
 
   output logic [1:0]       bank_in_use,
   output logic             in_flight,
+  output logic             slot_finished,
   output logic             idle
 );
 
@@ -171,6 +172,11 @@ module smg_seq #(
   assign in_flight = load_valid | fe_valid | gram_in_flight;
   assign idle = ~in_flight & ~load_begin;
 
+  // FINISH
+  // The cycle in which the second of the two last beats is recorded, so a
+  // finished carrier-slot is counted on the edge on which it leaves the flight.
+  assign slot_finished = gram_in_flight & (gram_out_finished | gram_last_taken) & (resp_out_finished | resp_last_taken);
+
   for (genvar bank = 0; bank < 2; bank++) begin : g_in_use
     assign bank_in_use[bank] = (load_valid & (load_code_bank == 1'(bank)))
                              | (fe_valid & (fe_code_bank == 1'(bank)))
