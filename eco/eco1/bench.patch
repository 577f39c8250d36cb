diff --git a/tb/README.rst b/tb/README.rst
index f6a686b..d29719f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,6 +22,10 @@ How a run judges
   ``reg_req`` and the rise of ``reg_ack``. For each access we keep every value
   that STATUS and FLAGS pass through in that window, and every busy state of
   the bank written. A read must match one of them, bit by bit.
+- The bench counts a carrier-slot as finished when the later of its two last
+  beats is taken. When that beat is taken in cycle T, a read that acts in
+  cycle T+2 or later counts it. The values SLOTS can hold for a read are kept
+  up to the rise of ``reg_ack`` only.
 - A write whose outcome the window leaves open (a strobe, a core reset or a
   bank freed inside it) is settled by reading the register or STATUS back.
   Either outcome the interface allows is accepted, and nothing else.
@@ -34,8 +38,8 @@ How a run judges
 - The model drops a strobe sampled at the first or second clk edge after the
   release of ``rst_n``.
 - Only the documented fields are compared: STATUS bits 8:0, FLAGS bits 5:0,
-  BIST_FAIL bits 23:0, WINDOW bits 6:0 and COUNT bits 4:0. ID, CONTROL, CODE
-  and reserved addresses are compared in full.
+  BIST_FAIL bits 23:0, WINDOW bits 6:0 and COUNT bits 4:0. ID, CONTROL, SLOTS,
+  CODE and reserved addresses are compared in full.
 
 Checked in every cycle of every run:
 
@@ -173,6 +177,40 @@ Runs
        one offset and taken from the next on (11 cycles after the request at
        6.51 ns). Every carrier-slot correct.
      - R6, S3
+   * - ``test=slots``
+     - Eight carrier-slots on t03 (K = 1) and t06 (K = 2) with gaps and
+       stalls, SLOTS read back to back meanwhile. SLOTS written with all ones
+       and all zeros. Single carrier-slots whose last Gram or response beat
+       is held and taken from 3 cycles before a SLOTS read to just past its
+       ``reg_ack``, one offset each, then the same for STATUS reads, then
+       writes to the free bank of the closed timeslot against the first beat
+       of a stale carrier-slot on it, then commits against a strobe. These
+       requests rise at the phase of ``test=bist_start``, so every one
+       crosses in the same number of cycles. Memory BIST from idle.
+       ``rst_n`` alone in mid-traffic with a SLOTS read open, with nothing
+       open and a read in the first reg_clk cycle after the release, and
+       with a read raised during the reset. ``reg_rst_n`` alone in
+       mid-traffic, cutting a SLOTS read, held until a carrier-slot
+       finishes, and the next read raised with the release.
+     - SLOTS against the bench's count throughout, and 8 after the traffic.
+       Writes change nothing. In the sweep, the finish is counted up to one
+       offset and not after it, STATUS.IN_FLIGHT switches at the same
+       offset, and the next read counts it. The core sees a first beat or a
+       strobe one cycle after the pins, so the last first beat that refuses
+       the write and the last strobe that leaves the commit pending must be
+       at the same offset, and the accesses act one cycle after it. The last
+       finish counted must be one offset before them, because a read that
+       acts in the cycle in which a carrier-slot finishes does not count it.
+       The count holds through BIST and its clear.
+       It is 0 after every core reset and is kept through the register-port
+       reset.
+     -
+   * - ``slots_wrap_tb``
+     - Own bench in ``tests/slots``, not a sign-off run. The counter is
+       preloaded to 65,534 by force (on the RTL, or on a netlist with
+       ``NETLIST`` defined), then three carrier-slots run on t03.
+     - SLOTS reads 65,534, 65,535, 0 and 1.
+     -
    * - ``test=strobe_flag``, release 1.3
      - A carrier-slot on t03 without ``est_first`` on beat 0 and one with a
        stale tag, then four memory tests from idle. Strobes seen by the core
@@ -216,6 +254,11 @@ Not checked
   BIST_FAIL = 0 and BIST_PASS = 1 are seen.
 - That the memories hold zeros after the test, and the order of COMMIT and
   BIST_START written together (both are seen to act).
+- The cycle in which an access acts, which no port shows. ``test=slots``
+  takes it from writes that meet a first beat and commits that meet a strobe,
+  and assumes that a read raised at the same phase acts in the same cycle.
+- The SLOTS wrap in sign-off's runs. It would take 65,536 carrier-slots, so
+  only ``slots_wrap_tb`` sees it, from a forced count.
 - The outputs of the virus carrier-slots still in flight when the run stops
   (three of five at two lanes), and the data of the carrier-slot that runs on
   the reset bank in ``test=core_reset``.
diff --git a/tb/smg_tb.sv b/tb/smg_tb.sv
index 2139268..65c543c 100644
--- a/tb/smg_tb.sv
+++ b/tb/smg_tb.sv
@@ -14,6 +14,7 @@ module smg_tb;
   localparam longint BIST_MIN_CYCLES = 2816;
   localparam longint BIST_MAX_CYCLES = 3000;
   localparam int SLOT_LANE_LIMIT = 36000;
+  localparam int SWEEP_POINTS = 48;
 
   // REGISTER MAP
   localparam bit [7:0] ADDR_ID = 8'h00;
@@ -21,6 +22,7 @@ module smg_tb;
   localparam bit [7:0] ADDR_STATUS = 8'h02;
   localparam bit [7:0] ADDR_FLAGS = 8'h03;
   localparam bit [7:0] ADDR_BIST_FAIL = 8'h04;
+  localparam bit [7:0] ADDR_SLOTS = 8'h05;
   localparam bit [23:0] ID_MAGIC = 24'h534D47;
   localparam bit [31:0] COMMIT = 32'h1;
   localparam bit [31:0] BIST_START = 32'h2;
@@ -32,6 +34,7 @@ module smg_tb;
   localparam int FLAG_FRAME = 4;
   localparam int FLAG_TAG = 5;
 
+  localparam int STATUS_IN_FLIGHT = 5;
   localparam int STATUS_BIST_RUN = 6;
   localparam bit [31:0] STATUS_BIST_BITS = 32'h1C0;
 
@@ -40,6 +43,13 @@ module smg_tb;
   localparam int REFUSED = 1;
   localparam int UNDECIDED = 2;
 
+  // events placed against a timed access
+  localparam int AT_NONE = 0;
+  localparam int AT_GRAM_LAST = 1;
+  localparam int AT_RESP_LAST = 2;
+  localparam int AT_FIRST_BEAT = 3;
+  localparam int AT_STROBE = 4;
+
   // job modes
   localparam int PLAIN = 0;
   localparam int NO_FIRST = 1;
@@ -154,6 +164,13 @@ module smg_tb;
   int inflight_total = 0;
   int inflight_bank [0:1];
 
+  // FINISHED CARRIER-SLOTS
+  // A carrier-slot whose later last beat is taken in cycle T finishes in T+1 and is in SLOTS
+  // from T+2, so the count a read can see trails the bench's count by two edges.
+  bit [15:0] slots_finished = '0;
+  bit [15:0] slots_coming = '0; // SLOTS in the cycle now running
+  bit [15:0] slots_now = '0;    // SLOTS in the cycle that ends at this edge
+
   // CARRIER-SLOTS IN FLIGHT
   int slots_started = 0;
   int slots_retired = 0;
@@ -211,6 +228,7 @@ module smg_tb;
   int strobe_requests = 0;
   int strobes_issued = 0;
   bit release_request = 1'b0;
+  bit slots_tag = 1'b0;
 
   // OUTPUT BACKPRESSURE
   int gram_ready_percent = 100;
@@ -219,6 +237,15 @@ module smg_tb;
   int resp_stall = 0;
   int stall_percent = 0;
 
+  // FINISH CONTROL
+  // With a hold set, the last beat of that bus waits until the edge of its take cycle.
+  bit hold_gram_last = 1'b0;
+  bit hold_resp_last = 1'b0;
+  longint gram_take_cycle = -1;
+  longint resp_take_cycle = -1;
+  longint strobe_cycle = -1;     // a strobe placed at this edge
+  longint strobe_seen_cycle = -1;
+
   // REGISTER PORT MONITOR
   bit window_open = 1'b0;
   bit window_reset = 1'b0;
@@ -233,6 +260,9 @@ module smg_tb;
   bit [5:0] window_flags_can1 = '0;
   bit [5:0] window_flag_events = '0;
   bit [31:0] window_open_value = '0;
+  bit [15:0] window_slots [$];
+  bit window_acked = 1'b0;
+  longint window_ack_cycle = 0;
   longint window_start = 0;
   longint window_end = 0;
   int commit_outcome = ACTED;
@@ -401,6 +431,9 @@ module smg_tb;
     bist_done = 1'b0;
     bist_pass = 1'b0;
     bist_settle = 0;
+    slots_finished = '0;
+    slots_coming = '0;
+    slots_now = '0;
     for (int b = 0; b < 2; b++) begin
       inflight_bank[b] = 0;
       for (int i = 0; i < TABLE_WORDS; i++)
@@ -437,10 +470,18 @@ module smg_tb;
   endfunction
 
   // register monitor window, sampled once per clk cycle
-  function automatic void window_sample();
+  function automatic void window_sample(bit [15:0] slots);
     bit [31:0] status = status_now();
     bit [31:0] unsure = status_unsure();
     bit [1:0] busy = {bank_busy(1'b1), bank_busy(1'b0)};
+    bit known = 1'b0;
+    if (!window_acked) begin
+      foreach (window_slots[i])
+        if (window_slots[i] == slots)
+          known = 1'b1;
+      if (!known)
+        window_slots.push_back(slots);
+    end
     window_status_can1 |= status | unsure;
     window_status_can0 |= ~status | unsure;
     window_flags_can1 |= flags | flags_unknown;
@@ -487,6 +528,7 @@ module smg_tb;
   function automatic void retire_slots();
     while (slots_retired < slots_started && slot_gram_done[slots_retired] && slot_resp_done[slots_retired]) begin
       slot_done_cycle[slots_retired] = cycle;
+      slots_finished++;
       inflight_total--;
       inflight_bank[slot_bank[slots_retired]]--;
       slots_retired++;
@@ -621,8 +663,10 @@ module smg_tb;
       end else begin
         if (cycle == release_cycle + 1 && est_ready)
           fail("est_ready is high in the first cycle after the core reset release");
+        slots_now = slots_coming;
+        slots_coming = slots_finished;
         if (window_open)
-          window_sample();
+          window_sample(slots_now);
         if (bist_settle > 0)
           bist_settle--;
 
@@ -632,8 +676,10 @@ module smg_tb;
         if (resp_hold && (!resp_valid || resp_data !== resp_held_data || resp_last !== resp_held_last))
           fail("response beat changed or withdrawn before it was taken");
 
-        if (slot_strobe)
+        if (slot_strobe) begin
           model_strobe();
+          strobe_seen_cycle = cycle;
+        end
 
         // memory test ends when est_ready rises again
         if (bist_running && est_ready) begin
@@ -716,6 +762,11 @@ module smg_tb;
       strobe_now = 1'b1;
       strobe_requests--;
       strobes_issued++;
+    end else if (rst_n && cycle + 1 == strobe_cycle) begin
+      slot_strobe = 1'b1;
+      strobe_now = 1'b1;
+      strobe_cycle = -1;
+      strobes_issued++;
     end
 
     if (!hold) begin
@@ -768,6 +819,11 @@ module smg_tb;
         resp_stall = 1 + random_below(60);
       resp_ready = random_below(100) < resp_ready_percent;
     end
+
+    if (hold_gram_last && gram_valid && gram_last)
+      gram_ready = cycle + 1 == gram_take_cycle;
+    if (hold_resp_last && resp_valid && resp_last)
+      resp_ready = cycle + 1 == resp_take_cycle;
   end
 
   // CLOCK GENERATORS
@@ -830,6 +886,14 @@ module smg_tb;
       port_reset_seen = 1'b0;
   end
 
+  // a carrier-slot that finishes after the acknowledge rises is not counted by the read
+  always @(posedge reg_ack) begin
+    if (window_open && !window_acked) begin
+      window_acked = 1'b1;
+      window_ack_cycle = cycle;
+    end
+  end
+
   always @(reg_ack or reg_rdata) begin
     if (checks_on && $realtime != reg_rise_time && $realtime != port_reset_time)
       fail("reg_ack or reg_rdata changed away from a reg_clk edge");
@@ -849,10 +913,12 @@ module smg_tb;
     window_flags_can1 = '0;
     window_flag_events = '0;
     window_open_value = is_code_register(address) ? bank_regs[address[7]][int'(address[5:0])] : '0;
+    window_slots.delete();
+    window_acked = 1'b0;
     window_start = cycle;
     window_open = 1'b1;
     if (rst_n)
-      window_sample();
+      window_sample(slots_coming);
   endtask
 
   // The host drives on the falling reg_clk edge and raises a request only once it has
@@ -934,6 +1000,17 @@ module smg_tb;
     end else if (address == ADDR_BIST_FAIL) begin
       if (value[23:0] != 0)
         fail($sformatf("BIST_FAIL read %06h", value[23:0]));
+    end else if (address == ADDR_SLOTS) begin
+      bit allowed = 1'b0;
+      string values = "";
+      foreach (window_slots[i]) begin
+        if (window_slots[i] == value[15:0])
+          allowed = 1'b1;
+        values = {values, $sformatf(" %0d", window_slots[i])};
+      end
+      if (value[31:16] != 0 || !allowed)
+        fail($sformatf("SLOTS read %08h (%0d), expected bits 31:16 clear and a count of%s", value, value[15:0],
+                       window_slots.size() == 0 ? " none, the window saw no core cycle" : values));
     end else if (is_code_register(address)) begin
       bit [31:0] mask = code_field_mask(address);
       expected = bank_regs[address[7]][int'(address[5:0])];
@@ -1868,7 +1945,7 @@ module smg_tb;
   endtask
 
   task automatic test_regs();
-    bit [7:0] reserved [0:9] = '{8'h05, 8'h10, 8'h3F, 8'h61, 8'h7F, 8'hA1, 8'hB0, 8'hC0, 8'hE7, 8'hFF};
+    bit [7:0] reserved [0:9] = '{8'h06, 8'h10, 8'h3F, 8'h61, 8'h7F, 8'hA1, 8'hB0, 8'hC0, 8'hE7, 8'hFF};
     cycle_limit = 150000;
     read_id();
     check_status();
@@ -1897,6 +1974,7 @@ module smg_tb;
     write_register(ADDR_ID, 32'h0);
     write_register(ADDR_STATUS, 32'hFFFF_FFFF);
     write_register(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
+    write_register(ADDR_SLOTS, 32'hFFFF_FFFF);
     sweep_reads();
 
     // FLAGS: each bit set by its event and cleared only by writing 1 to it
@@ -2109,6 +2187,419 @@ module smg_tb;
     read_check(ADDR_BIST_FAIL);
   endtask
 
+  // TEST: FINISHED CARRIER-SLOTS
+  task automatic expect_slots(bit [15:0] expected);
+    bit [31:0] value;
+    read_register(ADDR_SLOTS, value);
+    if (value != {16'h0, expected})
+      fail($sformatf("SLOTS read %08h, the run expected %0d", value, expected));
+  endtask
+
+  // An access at the fixed phase, with the event given placed at the edge `offset` cycles after
+  // the cycle in which reg_req rises. The caller judges it.
+  task automatic timed_access(bit write, bit [7:0] address, bit [31:0] wdata, int offset, int event_kind,
+                              output bit [31:0] value, output longint raise_cycle);
+    int edges;
+    @(negedge reg_clk);
+    while (reg_ack) @(negedge reg_clk);
+    plan_request(offset < 0 ? 3 - offset : 3, edges, raise_cycle);
+    case (event_kind)
+      AT_GRAM_LAST: gram_take_cycle = raise_cycle + offset;
+      AT_RESP_LAST: resp_take_cycle = raise_cycle + offset;
+      AT_FIRST_BEAT: begin
+        first_beat_cycle = raise_cycle + offset;
+        start_hold = 1'b0;
+      end
+      AT_STROBE: strobe_cycle = raise_cycle + offset;
+      default: ;
+    endcase
+    repeat (edges) @(negedge reg_clk);
+    if (cycle != raise_cycle)
+      fail($sformatf("bench error: request planned for cycle %0d went up in cycle %0d", raise_cycle, cycle));
+    reg_req = 1'b1;
+    reg_write = write;
+    reg_addr = address;
+    reg_wdata = wdata;
+    open_window(address);
+    await_ack(value);
+    drop_request();
+  endtask
+
+  // One carrier-slot alone in flight, finished by its last Gram or response beat at the offset
+  // given. Returns whether the read counted the finish.
+  task automatic finish_point(bit [7:0] address, int offset, bit on_gram, output bit counted);
+    int id = slots_started;
+    bit [15:0] count_before = slots_finished;
+    bit [31:0] value;
+    longint raise_cycle;
+    longint take_cycle;
+    hold_gram_last = on_gram;
+    hold_resp_last = !on_gram;
+    gram_take_cycle = -1;
+    resp_take_cycle = -1;
+    send(2 + id % 8, slots_tag);
+    wait_started(id + 1);
+    if (on_gram)
+      while (!(slot_resp_done[id] && gram_valid && gram_last)) wait_cycles(1);
+    else
+      while (!(slot_gram_done[id] && resp_valid && resp_last)) wait_cycles(1);
+    timed_access(1'b0, address, 32'h0, offset, on_gram ? AT_GRAM_LAST : AT_RESP_LAST, value, raise_cycle);
+    judge_read(address, value);
+    wait_retired(id + 1);
+    take_cycle = on_gram ? gram_take_cycle : resp_take_cycle;
+    hold_gram_last = 1'b0;
+    hold_resp_last = 1'b0;
+    if (slot_done_cycle[id] != take_cycle)
+      fail($sformatf("bench error: carrier-slot %0d finished at edge %0d, planned for %0d", id, slot_done_cycle[id], take_cycle));
+    if (address == ADDR_SLOTS)
+      counted = value[15:0] == count_before + 16'd1;
+    else
+      counted = !value[STATUS_IN_FLIGHT];
+
+    // the next read includes it
+    read_register(ADDR_SLOTS, value);
+    if (value[15:0] != count_before + 16'd1)
+      fail($sformatf("SLOTS read %0d after the finish at offset %0d, expected %0d", value[15:0], offset, count_before + 16'd1));
+  endtask
+
+  // A carrier-slot of the closed timeslot starts on a free bank, its first beat placed against a
+  // write to that bank. The core sees the beat in the cycle after the edge that takes it, and
+  // the starting carrier-slot already counts there, so the write is refused when that cycle is
+  // the one in which the write acts or an earlier one.
+  task automatic stale_write_point(int offset, output bit refused);
+    bit bank;
+    bit [7:0] address;
+    bit [31:0] old_value;
+    bit [31:0] value;
+    bit [31:0] back;
+    longint raise_cycle;
+    int id;
+    commit();
+    strobe();
+    send(2 + slots_started % 8, parity);
+    drain();
+    bank = bind_bank[!parity];
+    address = code_address(bank, 31);
+    old_value = bank_regs[bank][31];
+    value = old_value ^ 32'h55;
+    if (bank_busy(bank))
+      fail("bench error: the bank of the closed timeslot is still busy");
+    id = slots_started;
+    start_hold = 1'b1;
+    send(2 + id % 8, !parity);
+    timed_access(1'b1, address, value, offset, AT_FIRST_BEAT, back, raise_cycle);
+    judge_write(address, value);
+    wait_started(id + 1);
+    first_beat_cycle = -1;
+    if (slot_start_cycle[id] != raise_cycle + offset)
+      fail($sformatf("bench error: first beat taken at edge %0d, planned for %0d", slot_start_cycle[id], raise_cycle + offset));
+
+    port_access(1'b0, address, 32'h0, back);
+    back &= code_field_mask(address);
+    refused = back == old_value;
+    if (!refused && back != (value & code_field_mask(address)))
+      fail($sformatf("register %02h read %08h after a write of %08h over %08h", address, back, value, old_value));
+    if (code_outcome != UNDECIDED && refused != (code_outcome == REFUSED))
+      fail($sformatf("write to %02h with a first beat %0d cycles after the request was %s, the bank rules say %s",
+                     address, offset, taken(!refused), taken(code_outcome == ACTED)));
+    if (code_outcome == UNDECIDED && refused)
+      flags_unknown[FLAG_BANK] = 1'b1;
+    bank_regs[bank][31] = back;
+    drain();
+    clear_flags();
+  endtask
+
+  // A commit of the free bank against a strobe at the offset given. The strobe acts on the state
+  // before a commit in the same cycle, so the commit is still pending after both when the core
+  // sees the strobe by the cycle in which the write acts, and done by the strobe otherwise.
+  task automatic commit_point(int offset, output bit pending_after);
+    bit current;
+    bit [31:0] value;
+    longint raise_cycle;
+    if (pending)
+      fail("bench error: a commit is pending before the commit sweep");
+    current = bind_bank[parity];
+    timed_access(1'b1, ADDR_CONTROL, COMMIT, offset, AT_STROBE, value, raise_cycle);
+    judge_write(ADDR_CONTROL, COMMIT);
+    while (strobe_cycle >= 0) wait_cycles(1);
+    wait_cycles(2);
+    if (strobe_seen_cycle != raise_cycle + offset)
+      fail($sformatf("bench error: strobe taken at edge %0d, planned for %0d", strobe_seen_cycle, raise_cycle + offset));
+
+    // With the strobe first the new parity stays on the bank that was current, and the commit
+    // of the other bank is pending. With the commit first the strobe binds that bank.
+    port_access(1'b0, ADDR_STATUS, 32'h0, value);
+    pending_after = value[2];
+    if (commit_outcome == UNDECIDED) begin
+      if (pending_after) begin
+        pending = 1'b1;
+        commit_bank = !current;
+      end else begin
+        bind_bank[parity] = !current;
+      end
+    end else if (pending_after != pending) begin
+      fail($sformatf("commit with a strobe %0d cycles after the request: STATUS.PENDING is %0b, the bank rules say %0b",
+                     offset, pending_after, pending));
+      pending = pending_after;
+    end
+    check_status();
+    if (pending)
+      strobe();
+  endtask
+
+  task automatic test_slots();
+    bit tag;
+    bit [31:0] value;
+    int first;
+    int span;
+    int switches;
+    int last_counted;
+    string outcomes;
+    longint raise_cycle;
+    bit counted_slots [0:SWEEP_POINTS-1];
+    bit counted_status [0:SWEEP_POINTS-1];
+    bit refused [0:SWEEP_POINTS-1];
+    int last_refused;
+    int refusal_switches;
+    string refusals;
+    bit still_pending [0:SWEEP_POINTS-1];
+    int last_pending;
+    int pending_switches;
+    string pendings;
+    cycle_limit = 500000;
+    read_id();
+    expect_slots(16'd0);
+
+    // count over traffic with backpressure, K = 1 and K = 2
+    use_table(3, tag);
+    first = slots_started;
+    gap_percent = 10;
+    gram_ready_percent = 70;
+    resp_ready_percent = 70;
+    stall_percent = 4;
+    for (int i = 0; i < 5; i++)
+      send(2 + i, tag);
+    while (slots_retired < first + 5)
+      read_check(ADDR_SLOTS);
+    use_table(6, tag);
+    for (int i = 0; i < 3; i++)
+      send(7 + i, tag);
+    while (slots_retired < first + 8)
+      read_check(ADDR_SLOTS);
+    drain();
+    expect_slots(16'd8);
+
+    // writes to SLOTS do nothing
+    write_register(ADDR_SLOTS, 32'hFFFF_FFFF);
+    expect_slots(16'd8);
+    write_register(ADDR_SLOTS, 32'h0);
+    expect_slots(16'd8);
+
+    // FINISH AGAINST A READ
+    use_table(3, tag);
+    slots_tag = tag;
+    gap_percent = 0;
+    gram_ready_percent = 100;
+    resp_ready_percent = 100;
+    stall_percent = 0;
+    timed_access(1'b0, ADDR_SLOTS, 32'h0, 0, AT_NONE, value, raise_cycle);
+    judge_read(ADDR_SLOTS, value);
+    span = int'(window_ack_cycle - raise_cycle);
+    note($sformatf("reg_ack rises %0d cycles after a request at the sweep phase", span));
+    if (span + 5 > SWEEP_POINTS) begin
+      fail($sformatf("bench error: a window of %0d cycles is too long for the sweep", span));
+      span = SWEEP_POINTS - 5;
+    end
+
+    // The finish moves from 3 cycles before the request to past reg_ack, on alternate buses.
+    // SLOTS and STATUS.IN_FLIGHT must switch at the same offset.
+    for (int offset = -3; offset <= span + 1; offset++)
+      finish_point(ADDR_SLOTS, offset, offset % 2 != 0, counted_slots[offset + 3]);
+    for (int offset = -3; offset <= span + 1; offset++)
+      finish_point(ADDR_STATUS, offset, offset % 2 != 0, counted_status[offset + 3]);
+    switches = 0;
+    last_counted = -100;
+    outcomes = "";
+    for (int offset = -3; offset <= span + 1; offset++) begin
+      int point = offset + 3;
+      outcomes = {outcomes, counted_slots[point] ? "1" : "0"};
+      if (counted_slots[point] != counted_status[point])
+        fail($sformatf("finish %0d cycles after the request: SLOTS %s it, STATUS.IN_FLIGHT %s it", offset,
+                       counted_slots[point] ? "counted" : "did not count", counted_status[point] ? "counted" : "did not count"));
+      if (counted_slots[point])
+        last_counted = offset;
+      if (point > 0 && counted_slots[point] != counted_slots[point-1])
+        switches++;
+    end
+    if (!counted_slots[0] || counted_slots[span + 4] || switches != 1)
+      fail($sformatf("SLOTS over the sweep is not counted first, then not counted, with one switch (%0d switches)", switches));
+    note($sformatf("finish counted at offsets -3 to %0d: %s", span + 1, outcomes));
+    if (switches != 1)
+      last_counted = -100;
+
+    // No port shows the cycle in which an access acts. The last first beat that refuses the write
+    // places it, as the core sees that beat in the cycle in which the write acts. A finish taken
+    // with that beat falls in the same cycle, so the read must not count it, and the last finish
+    // counted is the one taken a cycle earlier.
+    wait_free(!bind_bank[parity]);
+    load_table(!bind_bank[parity], 3);
+    for (int offset = -3; offset <= span + 1; offset++)
+      stale_write_point(offset, refused[offset + 3]);
+    refusal_switches = 0;
+    last_refused = -100;
+    refusals = "";
+    for (int point = 0; point < span + 5; point++) begin
+      refusals = {refusals, refused[point] ? "1" : "0"};
+      if (refused[point])
+        last_refused = point - 3;
+      if (point > 0 && refused[point] != refused[point-1])
+        refusal_switches++;
+    end
+    note($sformatf("write refused with the first beat at offsets -3 to %0d: %s", span + 1, refusals));
+    if (!refused[0] || refused[span + 4] || refusal_switches != 1) begin
+      fail($sformatf("a write to the bank of a starting carrier-slot is not refused first, then taken, with one switch (%0d switches)",
+                     refusal_switches));
+      last_refused = -100;
+    end
+
+    // The strobe against a commit must place the access in the same cycle.
+    drain();
+    for (int offset = -3; offset <= span + 1; offset++)
+      commit_point(offset, still_pending[offset + 3]);
+    pending_switches = 0;
+    last_pending = -100;
+    pendings = "";
+    for (int point = 0; point < span + 5; point++) begin
+      pendings = {pendings, still_pending[point] ? "1" : "0"};
+      if (still_pending[point])
+        last_pending = point - 3;
+      if (point > 0 && still_pending[point] != still_pending[point-1])
+        pending_switches++;
+    end
+    note($sformatf("commit still pending with the strobe at offsets -3 to %0d: %s", span + 1, pendings));
+    if (!still_pending[0] || still_pending[span + 4] || pending_switches != 1)
+      fail($sformatf("a commit against a strobe is not left pending first, then done by it, with one switch (%0d switches)",
+                     pending_switches));
+    else if (last_refused != -100 && last_pending != last_refused)
+      fail($sformatf("the last strobe that leaves a commit pending is %0d cycles after the request and the last first beat that refuses a write %0d, so the two rules place the access in different cycles",
+                     last_pending, last_refused));
+
+    if (last_refused != -100 && last_counted != -100) begin
+      note($sformatf("accesses at the sweep phase act %0d cycles after the request rises, where the core sees beats taken %0d cycles after it",
+                     last_refused + 1, last_refused));
+      if (last_counted != last_refused - 1)
+        fail($sformatf("SLOTS counts finishes taken up to %0d cycles after the request, but a read acting %0d cycles after it counts those taken by %0d only",
+                       last_counted, last_refused + 1, last_refused - 1));
+    end
+    drain();
+    expect_slots(slots_finished);
+
+    // MEMORY BIST
+    // The count must stand through the test and the clear after it.
+    first = slots_finished;
+    write_register(ADDR_CONTROL, BIST_START);
+    if (bist_outcome != ACTED)
+      fail("BIST start from idle was not taken");
+    expect_slots(16'(first));
+    check_status();
+    wait (!bist_running);
+    expect_slots(16'(first));
+    wait_cycles(20);
+    check_status();
+    send(4, tag);
+    drain();
+    expect_slots(16'(first + 1));
+
+    // CORE RESET IN MID-TRAFFIC
+    // first with a read open, then with nothing open and a read in the first reg_clk cycle after
+    gap_percent = 10;
+    gram_ready_percent = 80;
+    resp_ready_percent = 80;
+    first = slots_started;
+    for (int i = 0; i < 3; i++)
+      send(5 + i, tag);
+    wait_retired(first + 1);
+    fork
+      read_check(ADDR_SLOTS);
+      begin
+        wait (window_open);
+        @(negedge reg_clk);
+        #3.7;
+        allow_unknown_table = 1'b1;
+        core_reset_assert();
+        wait_cycles(30);
+        jobs_taken = jobs_queued;
+        core_reset_release();
+      end
+    join
+    expect_slots(16'd0);
+    use_table(3, tag);
+    allow_unknown_table = 1'b0;
+    first = slots_started;
+    for (int i = 0; i < 3; i++)
+      send(8 + i % 2, tag);
+    wait_retired(first + 1);
+    wait_gram_started(first + 1);
+    #2.3;
+    allow_unknown_table = 1'b1;
+    core_reset_assert();
+    wait_cycles(12);
+    jobs_taken = jobs_queued;
+    core_reset_release();
+    expect_slots(16'd0);
+    expect_flags(6'h00);
+
+    // a read raised during the core reset waits for the release and returns 0
+    use_table(3, tag);
+    allow_unknown_table = 1'b0;
+    first = slots_started;
+    for (int i = 0; i < 3; i++)
+      send(2 + i, tag);
+    wait_retired(first + 1);
+    wait_gram_started(first + 2);
+    allow_unknown_table = 1'b1;
+    core_reset_assert();
+    fork
+      expect_slots(16'd0);
+      begin
+        repeat (8) @(posedge reg_clk);
+        jobs_taken = jobs_queued;
+        core_reset_release();
+      end
+    join
+    use_table(3, tag);
+    allow_unknown_table = 1'b0;
+
+    // REGISTER-PORT RESET IN MID-TRAFFIC
+    // A SLOTS read is cut, a carrier-slot finishes during the reset, and the next read goes up
+    // with the release.
+    first = slots_started;
+    for (int i = 0; i < 4; i++)
+      send(6 + i, tag);
+    wait_retired(first + 1);
+    raise_request(1'b0, ADDR_SLOTS, 32'h0);
+    window_open = 1'b0;
+    repeat (2) @(negedge reg_clk);
+    #3.3;
+    port_reset_assert();
+    @(negedge reg_clk);
+    drop_request();
+    first = slots_retired;
+    while (slots_retired == first) @(negedge reg_clk);
+    @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+    reg_req = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = ADDR_SLOTS;
+    reg_wdata = '0;
+    open_window(ADDR_SLOTS);
+    await_ack(value);
+    drop_request();
+    judge_read(ADDR_SLOTS, value);
+    final_checks();
+    expect_slots(16'(slots_finished));
+  endtask
+
   // TEST: MEMORY BIST
   task automatic test_bist();
     bit [31:0] value;
@@ -2200,6 +2691,7 @@ module smg_tb;
       "regs": test_regs();
       "bist": test_bist();
       "bist_start": test_bist_start();
+      "slots": test_slots();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
diff --git a/tests/slots/slots_wrap_tb.sv b/tests/slots/slots_wrap_tb.sv
new file mode 100644
index 0000000..56cf712
--- /dev/null
+++ b/tests/slots/slots_wrap_tb.sv
@@ -0,0 +1,260 @@
+`timescale 1ns/1ps
+module slots_wrap_tb;
+
+  localparam real CLK_PERIOD = 6.51;
+  localparam real REG_CLK_PERIOD = 25.0;
+  localparam int SLOT_BEATS = 265;
+  localparam int TABLE_WORDS = 33;
+  localparam bit [7:0] ADDR_CONTROL = 8'h01;
+  localparam bit [7:0] ADDR_SLOTS = 8'h05;
+  localparam bit [15:0] PRELOAD = 16'd65534;
+  localparam int WATCHDOG_CYCLES = 60000;
+
+  logic         clk = 1'b0;
+  logic         reg_clk = 1'b0;
+  logic         rst_n = 1'b0;
+  logic         reg_rst_n = 1'b0;
+  logic         est_valid = 1'b0;
+  logic         est_ready;
+  logic [127:0] est_data = '0;
+  logic         est_first = 1'b0;
+  logic         est_slot = 1'b0;
+  logic         gram_valid;
+  logic [127:0] gram_data;
+  logic         gram_last;
+  logic         resp_valid;
+  logic [127:0] resp_data;
+  logic         resp_last;
+  logic         slot_strobe = 1'b0;
+  logic         reg_req = 1'b0;
+  logic         reg_ack;
+  logic         reg_write = 1'b0;
+  logic [7:0]   reg_addr = 8'h00;
+  logic [31:0]  reg_wdata = 32'h0;
+  logic [31:0]  reg_rdata;
+  logic [15:0]  scan_out;
+
+  sepik_smg dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .reg_clk(reg_clk),
+    .reg_rst_n(reg_rst_n),
+    .est_valid(est_valid),
+    .est_ready(est_ready),
+    .est_data(est_data),
+    .est_first(est_first),
+    .est_slot(est_slot),
+    .gram_valid(gram_valid),
+    .gram_ready(1'b1),
+    .gram_data(gram_data),
+    .gram_last(gram_last),
+    .resp_valid(resp_valid),
+    .resp_ready(1'b1),
+    .resp_data(resp_data),
+    .resp_last(resp_last),
+    .slot_strobe(slot_strobe),
+    .reg_req(reg_req),
+    .reg_ack(reg_ack),
+    .reg_write(reg_write),
+    .reg_addr(reg_addr),
+    .reg_wdata(reg_wdata),
+    .reg_rdata(reg_rdata),
+    .test_mode(1'b0),
+    .scan_en(1'b0),
+    .scan_in(16'b0),
+    .scan_out(scan_out)
+  );
+
+  // CLOCKS
+  initial forever #(CLK_PERIOD / 2) clk = ~clk;
+  initial begin
+    #4.13;
+    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
+  end
+
+  // VECTORS
+  logic [127:0] beats [0:SLOT_BEATS-1];
+  logic [31:0] table_words [0:TABLE_WORDS-1];
+  int errors = 0;
+  longint cycle = 0;
+
+  always @(posedge clk) cycle = cycle + 1;
+
+  // OUTPUTS
+  // Both ready inputs stay high, so a last beat seen valid between edges is taken at the next one.
+  int gram_lasts = 0;
+  int resp_lasts = 0;
+
+  always @(negedge clk) if (rst_n) begin
+    if (gram_valid === 1'b1 && gram_last === 1'b1)
+      gram_lasts++;
+    if (resp_valid === 1'b1 && resp_last === 1'b1)
+      resp_lasts++;
+  end
+
+  // ESTIMATE SOURCE
+  int beat = 0;
+  bit sending = 1'b0;
+  bit taken = 1'b0;
+  bit tag = 1'b0;
+
+  always @(negedge clk) begin
+    if (taken) begin
+      beat++;
+      if (beat == SLOT_BEATS) begin
+        beat = 0;
+        sending = 1'b0;
+      end
+    end
+    est_valid = sending;
+    est_data = sending ? beats[beat] : '0;
+    est_first = sending && beat == 0;
+    est_slot = tag;
+    taken = est_valid && est_ready === 1'b1;
+  end
+
+  // REGISTER HOST
+  task automatic access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value);
+    int waited = 0;
+    @(negedge reg_clk);
+    reg_req = 1'b1;
+    reg_write = write;
+    reg_addr = address;
+    reg_wdata = data;
+    do begin
+      @(negedge reg_clk);
+      waited++;
+    end while (reg_ack !== 1'b1 && waited < 100);
+    if (reg_ack !== 1'b1) begin
+      $display("RESULT FAIL, no reg_ack for address %02h", address);
+      $finish;
+    end
+    value = reg_rdata;
+    reg_req = 1'b0;
+    while (reg_ack !== 1'b0 && waited < 200) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    if (reg_ack !== 1'b0) begin
+      $display("RESULT FAIL, reg_ack stays high after the access to %02h", address);
+      $finish;
+    end
+  endtask
+
+  task automatic write(bit [7:0] address, bit [31:0] data);
+    bit [31:0] unused;
+    access(1'b1, address, data, unused);
+  endtask
+
+  task automatic check_slots(bit [15:0] expected, string when);
+    bit [31:0] value;
+    access(1'b0, ADDR_SLOTS, 32'h0, value);
+    if (value === {16'h0, expected}) begin
+      $display("PASS SLOTS %0d %s", expected, when);
+    end else begin
+      $display("FAIL SLOTS read %h %s, expected %0d", value, when, expected);
+      errors++;
+    end
+  endtask
+
+  // CARRIER-SLOTS
+  task automatic finish_slot();
+    int gram_before = gram_lasts;
+    int resp_before = resp_lasts;
+    longint start = cycle;
+    @(negedge clk);
+    sending = 1'b1;
+    while ((gram_lasts == gram_before || resp_lasts == resp_before) && cycle - start < WATCHDOG_CYCLES)
+      @(negedge clk);
+    if (cycle - start >= WATCHDOG_CYCLES) begin
+      $display("RESULT FAIL, carrier-slot not finished within %0d cycles", WATCHDOG_CYCLES);
+      $finish;
+    end
+    repeat (4) @(negedge clk);
+  endtask
+
+  // COUNTER PRELOAD
+  // SLOTS is preloaded to 65,534 by forcing the counter for one clk edge, because 65,534
+  // carrier-slots through the ports would take hours. The block is idle while it is forced.
+  task automatic preload();
+    @(negedge clk);
+`ifdef NETLIST
+    force dut.\u_reg_file.slot_count[0]$_DFFE_PP0P_ .D = PRELOAD[0];
+    force dut.\u_reg_file.slot_count[1]$_DFFE_PP0P_ .D = PRELOAD[1];
+    force dut.\u_reg_file.slot_count[2]$_DFFE_PP0P_ .D = PRELOAD[2];
+    force dut.\u_reg_file.slot_count[3]$_DFFE_PP0P_ .D = PRELOAD[3];
+    force dut.\u_reg_file.slot_count[4]$_DFFE_PP0P_ .D = PRELOAD[4];
+    force dut.\u_reg_file.slot_count[5]$_DFFE_PP0P_ .D = PRELOAD[5];
+    force dut.\u_reg_file.slot_count[6]$_DFFE_PP0P_ .D = PRELOAD[6];
+    force dut.\u_reg_file.slot_count[7]$_DFFE_PP0P_ .D = PRELOAD[7];
+    force dut.\u_reg_file.slot_count[8]$_DFFE_PP0P_ .D = PRELOAD[8];
+    force dut.\u_reg_file.slot_count[9]$_DFFE_PP0P_ .D = PRELOAD[9];
+    force dut.\u_reg_file.slot_count[10]$_DFFE_PP0P_ .D = PRELOAD[10];
+    force dut.\u_reg_file.slot_count[11]$_DFFE_PP0P_ .D = PRELOAD[11];
+    force dut.\u_reg_file.slot_count[12]$_DFFE_PP0P_ .D = PRELOAD[12];
+    force dut.\u_reg_file.slot_count[13]$_DFFE_PP0P_ .D = PRELOAD[13];
+    force dut.\u_reg_file.slot_count[14]$_DFFE_PP0P_ .D = PRELOAD[14];
+    force dut.\u_reg_file.slot_count[15]$_DFFE_PP0P_ .D = PRELOAD[15];
+    @(negedge clk);
+    release dut.\u_reg_file.slot_count[0]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[1]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[2]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[3]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[4]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[5]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[6]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[7]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[8]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[9]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[10]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[11]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[12]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[13]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[14]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.slot_count[15]$_DFFE_PP0P_ .D;
+`else
+    force dut.u_reg_file.slot_count = PRELOAD;
+    @(negedge clk);
+    release dut.u_reg_file.slot_count;
+`endif
+  endtask
+
+  // SEQUENCE
+  initial begin
+    $readmemh("tests/cases/slots/s02.hex", beats);
+    $readmemh("tests/cases/tables/t03.hex", table_words);
+    repeat (4) @(negedge reg_clk);
+    reg_rst_n = 1'b1;
+    repeat (2) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+
+    // t03 (one code) into bank 1, bound to parity 1 by the first strobe
+    for (int i = 0; i < 16; i++) begin
+      write(8'h80 + 8'(i), table_words[i]);
+      write(8'h90 + 8'(i), table_words[16+i]);
+    end
+    write(8'hA0, table_words[32]);
+    write(ADDR_CONTROL, 32'h1);
+    @(negedge clk) slot_strobe = 1'b1;
+    @(negedge clk) slot_strobe = 1'b0;
+    tag = 1'b1;
+
+    check_slots(16'd0, "after reset");
+    preload();
+    check_slots(PRELOAD, "after the preload");
+    finish_slot();
+    check_slots(16'd65535, "after one carrier-slot");
+    finish_slot();
+    check_slots(16'd0, "after the wrap");
+    finish_slot();
+    check_slots(16'd1, "after the carrier-slot past the wrap");
+
+    if (errors == 0)
+      $display("RESULT PASS, SLOTS read 65534, 65535, 0, 1 over three carrier-slots");
+    else
+      $display("RESULT FAIL, %0d SLOTS reads wrong", errors);
+    $finish;
+  end
+
+endmodule
