diff --git a/tb/smg_tb.sv b/tb/smg_tb.sv
index 65c543c..52234fa 100644
--- a/tb/smg_tb.sv
+++ b/tb/smg_tb.sv
@@ -33,6 +33,7 @@ module smg_tb;
   localparam int FLAG_BIST = 3;
   localparam int FLAG_FRAME = 4;
   localparam int FLAG_TAG = 5;
+  localparam int FLAG_STROBE = 6;
 
   localparam int STATUS_IN_FLIGHT = 5;
   localparam int STATUS_BIST_RUN = 6;
@@ -152,9 +153,12 @@ module smg_tb;
   bit pending = 1'b0;
   bit commit_bank = 1'b0;
   bit started_current = 1'b0;
-  bit [5:0] flags = '0;
-  bit [5:0] flags_unknown = '0;
+  bit [6:0] flags = '0;
+  bit [6:0] flags_unknown = '0;
   bit bist_running = 1'b0;
+  longint bist_ready_cycle = -1; // edge at which est_ready was seen back after the last test
+  longint strobe_flag_cycle = -1;
+  bit strobe_flag_before = 1'b0;
   bit bist_done = 1'b0;
   bit bist_pass = 1'b0;
   int bist_settle = 0;
@@ -256,9 +260,9 @@ module smg_tb;
   bit [1:0] window_inflight_seen = '0;
   bit [31:0] window_status_can0 = '0;
   bit [31:0] window_status_can1 = '0;
-  bit [5:0] window_flags_can0 = '0;
-  bit [5:0] window_flags_can1 = '0;
-  bit [5:0] window_flag_events = '0;
+  bit [6:0] window_flags_can0 = '0;
+  bit [6:0] window_flags_can1 = '0;
+  bit [6:0] window_flag_events = '0;
   bit [31:0] window_open_value = '0;
   bit [15:0] window_slots [$];
   bit window_acked = 1'b0;
@@ -467,6 +471,11 @@ module smg_tb;
     pending = 1'b0;
     parity = next_parity;
     started_current = 1'b0;
+    if (bist_running) begin
+      strobe_flag_cycle = cycle;
+      strobe_flag_before = flags[FLAG_STROBE];
+      raise_flag(FLAG_STROBE);
+    end
   endfunction
 
   // register monitor window, sampled once per clk cycle
@@ -687,6 +696,11 @@ module smg_tb;
           bist_done = 1'b1;
           bist_pass = 1'b1;
           bist_settle = 16;
+          bist_ready_cycle = cycle;
+
+          // est_ready is back two cycles after the clear, so strobes seen in those two missed the test
+          if (strobe_flag_cycle >= cycle - 2)
+            flags[FLAG_STROBE] = strobe_flag_before;
           note($sformatf("memory BIST: est_ready back %0d cycles after the start was acknowledged", cycle - bist_close_cycle));
           if (cycle - bist_open_cycle < BIST_MIN_CYCLES)
             fail($sformatf("est_ready rose %0d cycles after the BIST request, before the test can have run", cycle - bist_open_cycle));
@@ -993,9 +1007,9 @@ module smg_tb;
     end else if (address == ADDR_STATUS) begin
       void'(check_bits("STATUS", value, window_status_can0, window_status_can1, 32'h1FF));
     end else if (address == ADDR_FLAGS) begin
-      void'(check_bits("FLAGS", value, {26'h0, window_flags_can0}, {26'h0, window_flags_can1}, 32'h3F));
+      void'(check_bits("FLAGS", value, {25'h0, window_flags_can0}, {25'h0, window_flags_can1}, 32'h7F));
       // flags the model could not decide take the value read, unless an event set them meanwhile
-      flags = (flags & ~flags_unknown) | (value[5:0] & flags_unknown) | window_flag_events;
+      flags = (flags & ~flags_unknown) | (value[6:0] & flags_unknown) | window_flag_events;
       flags_unknown = '0;
     end else if (address == ADDR_BIST_FAIL) begin
       if (value[23:0] != 0)
@@ -1048,12 +1062,15 @@ module smg_tb;
         end else begin
           bist_running = 1'b1;
           bist_open_cycle = window_start;
+          // a strobe inside the window may have come after the start acted
+          if (window_strobe)
+            flags_unknown[FLAG_STROBE] = 1'b1;
           bist_close_cycle = window_end;
         end
       end
     end else if (address == ADDR_FLAGS) begin
-      flags_unknown = (flags_unknown & ~value[5:0]) | (value[5:0] & window_flag_events);
-      flags = flags & ~(value[5:0] & ~window_flag_events);
+      flags_unknown = (flags_unknown & ~value[6:0]) | (value[6:0] & window_flag_events);
+      flags = flags & ~(value[6:0] & ~window_flag_events);
     end else if (is_code_register(address)) begin
       bit bank = address[7];
       bit [31:0] field = value & code_field_mask(address);
@@ -1096,15 +1113,15 @@ module smg_tb;
     read_check(ADDR_FLAGS);
   endtask
 
-  task automatic expect_flags(bit [5:0] expected);
+  task automatic expect_flags(bit [6:0] expected);
     bit [31:0] value;
     read_register(ADDR_FLAGS, value);
-    if (value[5:0] != expected)
-      fail($sformatf("FLAGS read %02h, the run expected %02h", value[5:0], expected));
+    if (value[6:0] != expected)
+      fail($sformatf("FLAGS read %02h, the run expected %02h", value[6:0], expected));
   endtask
 
   task automatic clear_flags();
-    write_register(ADDR_FLAGS, 32'h3F);
+    write_register(ADDR_FLAGS, 32'h7F);
   endtask
 
   // Writes a code register and settles an undecided outcome by reading the register back.
@@ -2600,6 +2617,208 @@ module smg_tb;
     expect_slots(16'(slots_finished));
   endtask
 
+  // TEST: FLAGS.STROBE
+  localparam int NO_STROBE = 1000;
+
+  // An access whose acting cycle the interface's rule gives, with a strobe seen by the core
+  // `offset` cycles after that cycle. The caller judges it.
+  task automatic strobe_access(bit write, bit [7:0] address, bit [31:0] wdata, int offset, output bit [31:0] value,
+                               output longint act_cycle);
+    int edges;
+    longint raise_cycle;
+    @(negedge reg_clk);
+    while (reg_ack) @(negedge reg_clk);
+    plan_acting(3, edges, raise_cycle, act_cycle);
+    if (offset != NO_STROBE)
+      strobe_edge = act_cycle + offset;
+    raise_planned(edges, raise_cycle, write, address, wdata);
+    await_ack(value);
+    drop_request();
+    while (strobe_edge >= 0 && strobe_edge <= cycle + 1) wait_cycles(1);
+    if (strobe_edge >= 0)
+      fail($sformatf("bench error: the strobe planned for edge %0d was not placed", strobe_edge));
+  endtask
+
+  task automatic expect_strobe_flag(bit expected, string what);
+    bit [31:0] value;
+    read_register(ADDR_FLAGS, value);
+    if (value[FLAG_STROBE] != expected)
+      fail($sformatf("FLAGS.STROBE reads %0b after %s, expected %0b", value[FLAG_STROBE], what, expected));
+  endtask
+
+  // Takes the outcome the interface gives for a strobe that the model cannot place exactly.
+  function automatic void set_strobe_flag(bit value);
+    flags[FLAG_STROBE] = value;
+    flags_unknown[FLAG_STROBE] = 1'b0;
+  endfunction
+
+  task automatic check_test_length(longint act_cycle, longint test_cycles);
+    if (bist_ready_cycle - 3 != act_cycle + test_cycles)
+      fail($sformatf("the clear ended %0d cycles after the start acted, the first test's clear %0d", bist_ready_cycle - 3 - act_cycle,
+                     test_cycles));
+  endtask
+
+  task automatic test_strobe_flag();
+    bit tag;
+    bit [31:0] value;
+    bit parity_before;
+    bit free_bank;
+    longint act_cycle;
+    longint start_cycle;
+    longint test_cycles;
+    int first;
+    cycle_limit = 40000;
+    read_id();
+
+    // FRAME and TAG before the tests, from a beat 0 without est_first and a stale tag
+    use_table(3, tag);
+    first = slots_started;
+    send(2, tag, NO_FIRST);
+    wait_started(first + 1);
+    wait_free(!bind_bank[parity]);
+    load_table(!bind_bank[parity], 6);
+    send(3, !tag);
+    drain();
+    expect_flags(7'h30);
+
+    // FIRST TEST
+    // A strobe in the cycle in which the start acts comes before the test.
+    parity_before = parity;
+    strobe_access(1'b1, ADDR_CONTROL, BIST_START, 0, value, start_cycle);
+    judge_write(ADDR_CONTROL, BIST_START);
+    if (bist_outcome != ACTED)
+      fail("BIST start from idle was not taken");
+    set_strobe_flag(1'b0);
+    expect_strobe_flag(1'b0, "a strobe in the cycle in which the accepted start acts");
+    read_register(ADDR_STATUS, value);
+    if (value[0] == parity_before || !value[STATUS_BIST_RUN])
+      fail($sformatf("STATUS %03h after a strobe at the start of the test, expected BIST_RUN and the parity toggled", value[8:0]));
+
+    // a read in the strobe's cycle returns the flag from before it
+    parity_before = parity;
+    strobe_access(1'b0, ADDR_FLAGS, 32'h0, 0, value, act_cycle);
+    judge_read(ADDR_FLAGS, value);
+    if (value[FLAG_STROBE])
+      fail("FLAGS.STROBE reads 1 in a read that acts in the cycle of the strobe, expected 0");
+    expect_strobe_flag(1'b1, "a strobe during the test, in the cycle of a read");
+    read_register(ADDR_STATUS, value);
+    if (value[0] == parity_before)
+      fail("STATUS.PARITY did not toggle at a strobe during the test");
+
+    // a write of 0 leaves STROBE; a write of bit 6 alone clears it and leaves bits 0 to 5
+    write_register(ADDR_FLAGS, 32'h0);
+    expect_strobe_flag(1'b1, "a FLAGS write of 0");
+    free_bank = !bind_bank[parity];
+    if (bank_busy(free_bank))
+      fail("bench error: no free bank during the test");
+    expect_code_write(code_address(bind_bank[parity], 0), 32'h1, REFUSED);
+    expect_code_write(code_address(free_bank, 32), 32'h0, REFUSED);
+    commit();
+    write_register(ADDR_CONTROL, COMMIT);
+    if (commit_outcome != REFUSED)
+      fail("a second commit during the test was not refused");
+    write_register(ADDR_CONTROL, BIST_START);
+    if (bist_outcome != REFUSED)
+      fail("a BIST start during the test was not refused");
+    expect_flags(7'h7F);
+    write_register(ADDR_FLAGS, 32'h40);
+    expect_flags(7'h3F);
+
+    // clearing writes of bit 6 acting in the strobe's cycle, a cycle before it and a cycle after it
+    strobe_access(1'b1, ADDR_FLAGS, 32'h40, 0, value, act_cycle);
+    judge_write(ADDR_FLAGS, 32'h40);
+    set_strobe_flag(1'b1);
+    expect_strobe_flag(1'b1, "a clearing write that acts in the cycle of the strobe");
+    strobe_access(1'b1, ADDR_FLAGS, 32'h40, 1, value, act_cycle);
+    judge_write(ADDR_FLAGS, 32'h40);
+    set_strobe_flag(1'b1);
+    expect_strobe_flag(1'b1, "a clearing write that acts in the cycle before the strobe");
+    strobe_access(1'b1, ADDR_FLAGS, 32'h40, -1, value, act_cycle);
+    judge_write(ADDR_FLAGS, 32'h40);
+    set_strobe_flag(1'b0);
+    expect_strobe_flag(1'b0, "a clearing write that acts in the cycle after the strobe");
+    if (!bist_running)
+      fail("bench error: the first test ended before its last strobe");
+
+    // every test runs as long as the first, whose clear ends two cycles before est_ready is back
+    wait (!bist_running);
+    test_cycles = bist_ready_cycle - 3 - start_cycle;
+    note($sformatf("first test: start acted in cycle %0d, clear ended in cycle %0d, %0d cycles", start_cycle,
+                   bist_ready_cycle - 3, test_cycles));
+    wait_cycles(20);
+    check_status();
+    clear_flags();
+
+    // SECOND TEST: a strobe in the cycle after the start, and one in the last cycle of the clear
+    strobe_access(1'b1, ADDR_CONTROL, BIST_START, 1, value, start_cycle);
+    judge_write(ADDR_CONTROL, BIST_START);
+    if (bist_outcome != ACTED)
+      fail("BIST start from idle was not taken");
+    set_strobe_flag(1'b1);
+    expect_strobe_flag(1'b1, "a strobe in the cycle after the one in which the accepted start acts");
+    write_register(ADDR_FLAGS, 32'h40);
+    expect_strobe_flag(1'b0, "a clearing write of bit 6 during the test");
+    strobe_edge = start_cycle + test_cycles;
+    wait (!bist_running);
+    check_test_length(start_cycle, test_cycles);
+    if (strobe_edge >= 0)
+      fail("bench error: the strobe in the last cycle of the clear was not placed");
+    expect_strobe_flag(1'b1, "a strobe in the last cycle of the clear");
+    wait_cycles(20);
+    clear_flags();
+
+    // THIRD TEST: a strobe in the cycle after the clear
+    strobe_access(1'b1, ADDR_CONTROL, BIST_START, NO_STROBE, value, start_cycle);
+    judge_write(ADDR_CONTROL, BIST_START);
+    if (bist_outcome != ACTED)
+      fail("BIST start from idle was not taken");
+    strobe_edge = start_cycle + test_cycles + 1;
+    wait (!bist_running);
+    check_test_length(start_cycle, test_cycles);
+    wait_cycles(2);
+    if (strobe_edge >= 0)
+      fail("bench error: the strobe in the cycle after the clear was not placed");
+    expect_strobe_flag(1'b0, "a strobe in the cycle after the clear");
+    wait_cycles(20);
+    check_status();
+
+    // no test running, also in the cycle of a start refused for a carrier-slot in flight
+    strobe();
+    expect_strobe_flag(1'b0, "a strobe with no test running");
+    first = slots_started;
+    send(4, parity);
+    wait_started(first + 1);
+    strobe_access(1'b1, ADDR_CONTROL, BIST_START, 0, value, act_cycle);
+    judge_write(ADDR_CONTROL, BIST_START);
+    if (bist_outcome != REFUSED)
+      fail("BIST start with a carrier-slot in flight was not refused");
+    expect_strobe_flag(1'b0, "a strobe in the cycle of a refused start");
+    drain();
+    expect_flags(7'h08);
+    clear_flags();
+
+    // FOURTH TEST, ended by the core reset
+    write_register(ADDR_CONTROL, BIST_START);
+    if (bist_outcome != ACTED)
+      fail("BIST start from idle was not taken");
+    wait_cycles(100);
+    strobe();
+    expect_strobe_flag(1'b1, "a strobe during the test");
+    core_reset_assert();
+    wait_cycles(10);
+    core_reset_release();
+    wait_cycles(4);
+    if (!est_ready)
+      fail("est_ready is low after a core reset that ended the test");
+    expect_flags(7'h00);
+    read_register(ADDR_STATUS, value);
+    if (value[8:6] != 3'b000)
+      fail($sformatf("STATUS %03h after a core reset in mid-test, expected BIST_RUN, BIST_DONE and BIST_PASS low", value[8:0]));
+    strobe();
+    expect_strobe_flag(1'b0, "a strobe after a core reset in mid-test");
+    final_checks();
+  endtask
+
   // TEST: MEMORY BIST
   task automatic test_bist();
     bit [31:0] value;
@@ -2628,7 +2847,8 @@ module smg_tb;
     if (value[8:6] != 3'b110)
       fail($sformatf("STATUS %03h after the test, expected BIST_DONE and BIST_PASS", value[8:0]));
     read_check(ADDR_BIST_FAIL);
-    expect_flags(6'h00);
+    expect_flags(7'h40);
+    clear_flags();
 
     // BIST requested in mid-traffic is refused and the traffic goes on
     first = slots_started;
@@ -2692,6 +2912,7 @@ module smg_tb;
       "bist": test_bist();
       "bist_start": test_bist_start();
       "slots": test_slots();
+      "strobe_flag": test_strobe_flag();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
