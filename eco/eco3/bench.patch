diff --git a/tb/smg_tb.sv b/tb/smg_tb.sv
index 52234fa..44b536e 100644
--- a/tb/smg_tb.sv
+++ b/tb/smg_tb.sv
@@ -26,6 +26,7 @@ module smg_tb;
   localparam bit [23:0] ID_MAGIC = 24'h534D47;
   localparam bit [31:0] COMMIT = 32'h1;
   localparam bit [31:0] BIST_START = 32'h2;
+  localparam bit [31:0] CLOSE = 32'h4;
 
   localparam int FLAG_BANK = 0;
   localparam int FLAG_COUNT = 1;
@@ -152,7 +153,7 @@ module smg_tb;
   bit bind_bank [0:1];
   bit pending = 1'b0;
   bit commit_bank = 1'b0;
-  bit started_current = 1'b0;
+  bit previous_open = 1'b1; // timeslot before the current one
   bit [6:0] flags = '0;
   bit [6:0] flags_unknown = '0;
   bit bist_running = 1'b0;
@@ -254,6 +255,7 @@ module smg_tb;
   bit window_open = 1'b0;
   bit window_reset = 1'b0;
   bit window_strobe = 1'b0;
+  bit window_late_start = 1'b0; // a first beat of the open previous timeslot
   bit [1:0] window_busy_seen0 = '0;
   bit [1:0] window_busy_seen1 = '0;
   bit [1:0] window_pending_seen = '0;
@@ -272,6 +274,7 @@ module smg_tb;
   int commit_outcome = ACTED;
   int bist_outcome = ACTED;
   int code_outcome = ACTED;
+  int close_outcome = ACTED;
   bit ack_before = 1'b0;
   bit req_before = 1'b0;
   bit [31:0] rdata_before = '0;
@@ -393,7 +396,7 @@ module smg_tb;
       return 1'b1;
     if (pending && commit_bank == bank)
       return 1'b1;
-    if (bind_bank[!parity] == bank && !started_current)
+    if (bind_bank[!parity] == bank && previous_open)
       return 1'b1;
     return inflight_bank[bank] != 0;
   endfunction
@@ -428,7 +431,7 @@ module smg_tb;
     bind_bank[1] = 1'b0;
     pending = 1'b0;
     commit_bank = 1'b0;
-    started_current = 1'b0;
+    previous_open = 1'b1;
     flags = '0;
     flags_unknown = '0;
     bist_running = 1'b0;
@@ -470,7 +473,7 @@ module smg_tb;
     bind_bank[next_parity] = pending ? commit_bank : bind_bank[parity];
     pending = 1'b0;
     parity = next_parity;
-    started_current = 1'b0;
+    previous_open = 1'b1;
     if (bist_running) begin
       strobe_flag_cycle = cycle;
       strobe_flag_before = flags[FLAG_STROBE];
@@ -507,10 +510,12 @@ module smg_tb;
     bit bank;
     if (inflight_total >= 3)
       fail("a fourth carrier-slot was taken while three were in flight");
-    if (tag != parity && started_current)
+    if (tag != parity && !previous_open)
       raise_flag(FLAG_TAG);
+    if (tag != parity && previous_open && window_open)
+      window_late_start = 1'b1;
     if (tag == parity)
-      started_current = 1'b1;
+      previous_open = 1'b0;
     bank = bind_bank[tag];
     if (id >= MAX_SLOTS) begin
       fail("too many carrier-slots for the bench");
@@ -917,6 +922,7 @@ module smg_tb;
   task automatic open_window(bit [7:0] address);
     window_reset = 1'b0;
     window_strobe = 1'b0;
+    window_late_start = 1'b0;
     window_busy_seen0 = '0;
     window_busy_seen1 = '0;
     window_pending_seen = '0;
@@ -1041,6 +1047,7 @@ module smg_tb;
     commit_outcome = ACTED;
     bist_outcome = ACTED;
     code_outcome = ACTED;
+    close_outcome = ACTED;
     if (address == ADDR_CONTROL) begin
       if (value[0]) begin
         if (window_reset || window_strobe || window_pending_seen == 2'b11) begin
@@ -1068,6 +1075,18 @@ module smg_tb;
           bist_close_cycle = window_end;
         end
       end
+
+      // A strobe in the window opens the timeslot it ends, before or after the close. A first
+      // beat of the previous timeslot in the window may have come after the close.
+      if (value[2]) begin
+        if (window_reset || window_strobe) begin
+          close_outcome = UNDECIDED;
+        end else begin
+          previous_open = 1'b0;
+          if (window_late_start)
+            flags_unknown[FLAG_TAG] = 1'b1;
+        end
+      end
     end else if (address == ADDR_FLAGS) begin
       flags_unknown = (flags_unknown & ~value[6:0]) | (value[6:0] & window_flag_events);
       flags = flags & ~(value[6:0] & ~window_flag_events);
@@ -2819,6 +2838,249 @@ module smg_tb;
     final_checks();
   endtask
 
+  // TEST: CLOSE
+  localparam int CLOSE_SET0 = 3;
+  localparam int CLOSE_SET1 = 6;
+  localparam int CLOSE_SET2 = 2;
+  localparam int CLOSE_QUIET = 8000; // cycles of timeslot B without a carrier-slot
+
+  task automatic expect_busy(bit bank, bit expected, string what);
+    bit [31:0] value;
+    read_register(ADDR_STATUS, value);
+    if (value[3 + bank] != expected)
+      fail($sformatf("STATUS.BUSY%0d reads %0b %s, expected %0b", bank, value[3 + bank], what, expected));
+  endtask
+
+  // Loads a table into a bank that the model holds free and reads every word back. A bank
+  // that kept other words is failed once, and the model takes what it holds.
+  task automatic load_read_back(bit bank, int table_index);
+    bit [31:0] back;
+    int differ = 0;
+    load_table(bank, table_index);
+    for (int i = 0; i < TABLE_WORDS; i++) begin
+      bit [7:0] address = code_address(bank, i);
+      port_access(1'b0, address, 32'h0, back);
+      back &= code_field_mask(address);
+      if (back != bank_regs[bank][i]) begin
+        differ++;
+        bank_regs[bank][i] = back;
+      end
+    end
+    if (differ > 0)
+      fail($sformatf("bank %0d read back %0d of %0d words other than table t%02d after the load, so it holds table t%02d",
+                     bank, differ, TABLE_WORDS, table_index, table_in_bank(bank)));
+  endtask
+
+  // A write to an unused code of a bank, judged by the model and read back.
+  task automatic spare_code_write(bit bank, int expected);
+    bit [7:0] address = code_address(bank, 15);
+    if (bank_regs[bank][32] > 15)
+      fail("bench error: code 15 is in use");
+    expect_code_write(address, bank_regs[bank][15] ^ 32'h0001_0000, expected);
+    read_check(address);
+  endtask
+
+  // A close whose acting cycle the interface's rule gives, with a strobe seen by the core
+  // `offset` cycles after that cycle. The strobe binds the new parity to the other bank, so the
+  // timeslot it ends holds the bank that was current.
+  task automatic close_strobe_point(int offset);
+    bit old_bank = bind_bank[parity];
+    bit [31:0] value;
+    longint act_cycle;
+    drain();
+    commit();
+    strobe_access(1'b1, ADDR_CONTROL, CLOSE, offset, value, act_cycle);
+    judge_write(ADDR_CONTROL, CLOSE);
+
+    // only a strobe before the close lets it end the timeslot that the strobe opened
+    if (close_outcome != UNDECIDED)
+      fail("bench error: the close window did not see the strobe");
+    previous_open = offset >= 0;
+    if (bind_bank[!parity] != old_bank || bind_bank[parity] == old_bank)
+      fail("bench error: the strobe did not bind the other bank");
+    note($sformatf("close acting in cycle %0d, strobe seen in cycle %0d", act_cycle, act_cycle + offset));
+    expect_busy(old_bank, offset >= 0, $sformatf("after a close with a strobe %0d cycles after it", offset));
+    spare_code_write(old_bank, offset >= 0 ? REFUSED : ACTED);
+    expect_flags(offset >= 0 ? 7'h01 : 7'h00);
+    clear_flags();
+    if (previous_open)
+      write_register(ADDR_CONTROL, CLOSE);
+    expect_busy(old_bank, 1'b0, "after the close");
+  endtask
+
+  // A first beat of the previous timeslot seen by the core `offset` cycles after the cycle in
+  // which a close acts. A beat in the close's cycle or before is judged with the timeslot open.
+  // The carrier-slot's last Gram beat is held back, so it is still in flight after the close.
+  task automatic close_beat_point(int offset);
+    bit old_bank = bind_bank[parity];
+    bit [31:0] value;
+    int id;
+    int edges;
+    longint raise_cycle;
+    longint act_cycle;
+    drain();
+    commit();
+    strobe();
+    id = slots_started;
+    start_hold = 1'b1;
+    hold_gram_last = 1'b1;
+    gram_take_cycle = -1;
+    send(2 + id % 8, !parity);
+    @(negedge reg_clk);
+    while (reg_ack) @(negedge reg_clk);
+    plan_acting(3, edges, raise_cycle, act_cycle);
+    first_beat_cycle = act_cycle + offset;
+    start_hold = 1'b0;
+    raise_planned(edges, raise_cycle, 1'b1, ADDR_CONTROL, CLOSE);
+    await_ack(value);
+    drop_request();
+    judge_write(ADDR_CONTROL, CLOSE);
+    wait_started(id + 1);
+    first_beat_cycle = -1;
+    if (slot_start_cycle[id] != act_cycle + offset)
+      fail($sformatf("bench error: first beat taken at edge %0d, planned for %0d", slot_start_cycle[id], act_cycle + offset));
+    if (slot_bank[id] != old_bank)
+      fail("bench error: the model bound the late carrier-slot to the wrong bank");
+    flags[FLAG_TAG] = offset > 0;
+    flags_unknown[FLAG_TAG] = 1'b0;
+    note($sformatf("close acting in cycle %0d, first beat tagged %0b seen in cycle %0d", act_cycle, !parity,
+                   act_cycle + offset));
+    expect_flags(offset > 0 ? 7'h20 : 7'h00);
+    clear_flags();
+
+    // its bank stays busy until it leaves
+    while (!(gram_valid && gram_last)) wait_cycles(1);
+    if (slots_retired > id)
+      fail("bench error: the late carrier-slot left before its last Gram beat");
+    expect_busy(old_bank, 1'b1, "with the late carrier-slot in flight after the close");
+    hold_gram_last = 1'b0;
+    drain();
+    expect_busy(old_bank, 1'b0, "after the late carrier-slot left");
+  endtask
+
+  // Sign-off allows twelve bench runs, so the banks run also works the close
+  // case from a fresh core reset.
+  task automatic close_after_reset();
+    drain();
+    core_reset_assert();
+    wait_cycles(8);
+    core_reset_release();
+    test_close();
+  endtask
+
+  task automatic test_close();
+    bit [31:0] value;
+    int first;
+    cycle_limit = cycle + 150000;
+    read_id();
+    note($sformatf("%0d lanes", lanes));
+    check_status();
+
+    // TIMESLOT A
+    // Bank 1 takes the first code set, and one carrier-slot runs on it.
+    load_table(1'b1, CLOSE_SET0);
+    commit();
+    strobe();
+    check_status();
+    send(2, 1'b1);
+    drain();
+    load_table(1'b0, CLOSE_SET1);
+    commit();
+    read_register(ADDR_STATUS, value);
+    if (!value[2])
+      fail("STATUS.PENDING reads 0 after the commit of bank 0");
+
+    // TIMESLOT B
+    // No carrier-slot comes, so only the close ends timeslot A and frees bank 1.
+    strobe();
+    for (int i = 0; i < 4; i++) begin
+      wait_cycles(CLOSE_QUIET / 4);
+      expect_busy(1'b1, 1'b1, $sformatf("%0d cycles into a timeslot without carrier-slots", (i + 1) * CLOSE_QUIET / 4));
+    end
+    expect_code_write(code_address(1'b1, 32), 32'd4, REFUSED);
+    expect_flags(7'h01);
+    clear_flags();
+
+    // bit 2 written to other registers leaves the timeslot open
+    write_register(ADDR_STATUS, CLOSE);
+    write_register(ADDR_SLOTS, 32'hFFFF_FFFF);
+    expect_busy(1'b1, 1'b1, "after writes of bit 2 to COUNT, FLAGS, STATUS and SLOTS");
+    write_register(ADDR_CONTROL, CLOSE);
+    expect_busy(1'b1, 1'b0, "after the close");
+    load_read_back(1'b1, CLOSE_SET2);
+    expect_flags(7'h00);
+    clear_flags();
+    commit();
+    check_status();
+
+    // TIMESLOT C
+    strobe();
+    check_status();
+    first = slots_started;
+    send(3, 1'b1);
+    send(4, 1'b1);
+    drain();
+    for (int id = first; id < first + 2; id++)
+      if (slot_table[id] != CLOSE_SET2)
+        fail($sformatf("carrier-slot %0d of timeslot C ran on table t%02d, expected t%02d", id, slot_table[id], CLOSE_SET2));
+
+    // LATE CARRIER-SLOT BEFORE THE CLOSE
+    // Timeslot D runs on bank 0 again. A carrier-slot of C comes after D's strobe, runs on bank 1
+    // and holds it, with its last Gram beat held back, across the close.
+    commit();
+    strobe();
+    first = slots_started;
+    hold_gram_last = 1'b1;
+    gram_take_cycle = -1;
+    send(5, 1'b1);
+    wait_started(first + 1);
+    spare_code_write(1'b1, REFUSED);
+    write_register(ADDR_CONTROL, CLOSE);
+    expect_busy(1'b1, 1'b1, "with the late carrier-slot in flight after the close");
+    spare_code_write(1'b1, REFUSED);
+    expect_flags(7'h01);
+    clear_flags();
+    while (!(gram_valid && gram_last)) wait_cycles(1);
+    if (slots_retired > first)
+      fail("bench error: the late carrier-slot left before its last Gram beat");
+    spare_code_write(1'b1, REFUSED);
+    hold_gram_last = 1'b0;
+    drain();
+    if (slot_table[first] != CLOSE_SET2)
+      fail($sformatf("the late carrier-slot of timeslot C ran on table t%02d, expected t%02d", slot_table[first], CLOSE_SET2));
+    expect_busy(1'b1, 1'b0, "after the late carrier-slot left");
+    spare_code_write(1'b1, ACTED);
+    expect_flags(7'h01);
+    clear_flags();
+
+    // EXACT CYCLES
+    // A close with a strobe a cycle before, in and a cycle after its cycle, then with a first
+    // beat of the previous timeslot at the same three places.
+    for (int offset = -1; offset <= 1; offset++)
+      close_strobe_point(offset);
+    for (int offset = -1; offset <= 1; offset++)
+      close_beat_point(offset);
+
+    // COMMIT AND CLOSE IN ONE WRITE
+    // Both act, so the commit is pending and a late carrier-slot sets FLAGS.TAG.
+    drain();
+    commit();
+    strobe();
+    write_register(ADDR_CONTROL, COMMIT | CLOSE);
+    if (commit_outcome != ACTED || close_outcome != ACTED)
+      fail("commit and close in one write from idle were not both taken");
+    read_register(ADDR_STATUS, value);
+    if (!value[2])
+      fail("STATUS.PENDING reads 0 after a write of COMMIT and CLOSE");
+    send(6, !parity);
+    drain();
+    expect_flags(7'h20);
+    clear_flags();
+    strobe();
+    send(7, parity);
+    final_checks();
+  endtask
+
   // TEST: MEMORY BIST
   task automatic test_bist();
     bit [31:0] value;
@@ -2905,7 +3167,10 @@ module smg_tb;
       "virus": test_virus();
       "random": test_random();
       "edges": test_edges();
-      "banks": test_banks();
+      "banks": begin
+        test_banks();
+        close_after_reset();
+      end
       "core_reset": test_core_reset();
       "reg_reset": test_reg_reset();
       "regs": test_regs();
@@ -2913,6 +3178,7 @@ module smg_tb;
       "bist_start": test_bist_start();
       "slots": test_slots();
       "strobe_flag": test_strobe_flag();
+      "close": test_close();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
