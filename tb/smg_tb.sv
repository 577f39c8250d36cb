`timescale 1ns/1ps

module smg_tb;

  // SIZES AND FORMATS
  localparam int SLOT_BEATS = 265;
  localparam int SAMPLES = 12;
  localparam int TABLES = 8;
  localparam int TABLE_WORDS = 33;
  localparam int MAX_SLOTS = 128;
  localparam int MAX_JOBS = 128;
  localparam int GRAM_MAX = 136;
  localparam int RESP_MAX = 744;
  localparam longint BIST_MIN_CYCLES = 2816;
  localparam longint BIST_MAX_CYCLES = 3000;
  localparam int SLOT_LANE_LIMIT = 36000;

  // REGISTER MAP
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_FLAGS = 8'h03;
  localparam bit [7:0] ADDR_BIST_FAIL = 8'h04;
  localparam bit [23:0] ID_MAGIC = 24'h534D47;
  localparam bit [31:0] COMMIT = 32'h1;
  localparam bit [31:0] BIST_START = 32'h2;

  localparam int FLAG_BANK = 0;
  localparam int FLAG_COUNT = 1;
  localparam int FLAG_COMMIT = 2;
  localparam int FLAG_BIST = 3;
  localparam int FLAG_FRAME = 4;
  localparam int FLAG_TAG = 5;

  localparam int STATUS_BIST_RUN = 6;
  localparam bit [31:0] STATUS_BIST_BITS = 32'h1C0;

  // access outcomes
  localparam int ACTED = 0;
  localparam int REFUSED = 1;
  localparam int UNDECIDED = 2;

  // job modes
  localparam int PLAIN = 0;
  localparam int NO_FIRST = 1;
  localparam int EXTRA_FIRST = 2;

  // CLOCKS AND RESETS
  real clk_period = 6.51;
  real reg_period = 25.0;
  real reg_phase = 4.13;
  real reg_shift = 0.0;
  realtime clk_rise_time = 0.0;
  realtime reg_rise_time = 0.0;
  realtime core_reset_time = -1.0;
  realtime port_reset_time = -1.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0; // reset from time zero, so no assertion samples an unreset design
  logic reg_rst_n = 1'b0;

  // DUT PORTS
  logic est_valid = 1'b0;
  logic est_ready;
  logic [127:0] est_data = '0;
  logic est_first = 1'b0;
  logic est_slot = 1'b0;
  logic gram_valid;
  logic gram_ready = 1'b0;
  logic [127:0] gram_data;
  logic gram_last;
  logic resp_valid;
  logic resp_ready = 1'b0;
  logic [127:0] resp_data;
  logic resp_last;
  logic slot_strobe = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sepik_smg dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_first(est_first),
    .est_slot(est_slot),
    .gram_valid(gram_valid),
    .gram_ready(gram_ready),
    .gram_data(gram_data),
    .gram_last(gram_last),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_data(resp_data),
    .resp_last(resp_last),
    .slot_strobe(slot_strobe),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name = "";
  int seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 200000;
  longint release_cycle = -10;
  int lanes = 0;
  bit [31:0] random_state = 32'h1234_5678;

  // VECTORS
  logic [127:0] sample_beats [0:SAMPLES*SLOT_BEATS-1];
  logic [31:0] table_words [0:TABLES*TABLE_WORDS-1];
  logic [127:0] gram_expect [0:GRAM_MAX-1];
  logic [127:0] resp_expect [0:RESP_MAX-1];
  int gram_expect_slot = -1;
  int resp_expect_slot = -1;

  // MODEL OF THE REGISTER SIDE
  bit parity = 1'b0;
  bit bind_bank [0:1];
  bit pending = 1'b0;
  bit commit_bank = 1'b0;
  bit started_current = 1'b0;
  bit [5:0] flags = '0;
  bit [5:0] flags_unknown = '0;
  bit bist_running = 1'b0;
  bit bist_done = 1'b0;
  bit bist_pass = 1'b0;
  int bist_settle = 0;
  longint bist_open_cycle = 0;
  longint bist_close_cycle = 0;
  bit [31:0] bank_regs [0:1][0:TABLE_WORDS-1];
  int inflight_total = 0;
  int inflight_bank [0:1];

  // CARRIER-SLOTS IN FLIGHT
  int slots_started = 0;
  int slots_retired = 0;
  int slot_sample [0:MAX_SLOTS-1];
  int slot_table [0:MAX_SLOTS-1];
  int slot_count [0:MAX_SLOTS-1];
  bit slot_bank [0:MAX_SLOTS-1];
  bit slot_gram_done [0:MAX_SLOTS-1];
  bit slot_resp_done [0:MAX_SLOTS-1];
  longint slot_start_cycle [0:MAX_SLOTS-1];
  realtime slot_ready_time [0:MAX_SLOTS-1];
  longint slot_loaded_cycle [0:MAX_SLOTS-1];
  longint slot_done_cycle [0:MAX_SLOTS-1];
  bit allow_unknown_table = 1'b0;

  // GRAM AND RESPONSE CHECKERS
  int gram_slot = 0;
  bit gram_in_block = 1'b0;
  int gram_code = 0;
  int gram_beat = 0;
  int gram_blocks = 0;
  bit [15:0] gram_seen = '0;
  int resp_slot = 0;
  int resp_beat = 0;
  bit gram_hold = 1'b0;
  bit resp_hold = 1'b0;
  logic [127:0] gram_held_data;
  logic gram_held_last;
  logic [127:0] resp_held_data;
  logic resp_held_last;
  bit est_ready_before = 1'b0;
  realtime edge_time = 0.0;
  realtime edge_time_before = 0.0;
  longint last_progress = 0;

  // ESTIMATE SOURCE
  int job_sample [0:MAX_JOBS-1];
  bit job_tag [0:MAX_JOBS-1];
  int job_mode [0:MAX_JOBS-1];
  int job_slot [0:MAX_JOBS-1];
  int jobs_queued = 0;
  int jobs_taken = 0;
  bit source_active = 1'b0;
  int source_sample = 0;
  bit source_tag = 1'b0;
  int source_mode = PLAIN;
  int source_beat = 0;
  bit est_taken = 1'b0;
  bit start_hold = 1'b0;
  longint first_beat_cycle = -1; // the first beat of the next carrier-slot waits for this edge
  int gap_percent = 0;
  bit noisy = 1'b0;
  longint strobe_edge = -1; // a strobe sampled at this edge, also together with a first beat
  int release_strobe = 0;   // the same, counted in edges from the next core reset release
  int strobe_requests = 0;
  int strobes_issued = 0;
  bit release_request = 1'b0;

  // OUTPUT BACKPRESSURE
  int gram_ready_percent = 100;
  int resp_ready_percent = 100;
  int gram_stall = 0;
  int resp_stall = 0;
  int stall_percent = 0;

  // REGISTER PORT MONITOR
  bit window_open = 1'b0;
  bit window_reset = 1'b0;
  bit window_strobe = 1'b0;
  bit [1:0] window_busy_seen0 = '0;
  bit [1:0] window_busy_seen1 = '0;
  bit [1:0] window_pending_seen = '0;
  bit [1:0] window_inflight_seen = '0;
  bit [31:0] window_status_can0 = '0;
  bit [31:0] window_status_can1 = '0;
  bit [5:0] window_flags_can0 = '0;
  bit [5:0] window_flags_can1 = '0;
  bit [5:0] window_flag_events = '0;
  bit [31:0] window_open_value = '0;
  longint window_start = 0;
  longint window_end = 0;
  int commit_outcome = ACTED;
  int bist_outcome = ACTED;
  int code_outcome = ACTED;
  bit ack_before = 1'b0;
  bit req_before = 1'b0;
  bit [31:0] rdata_before = '0;
  int core_reset_edges = 0;
  bit port_reset_seen = 1'b0;
  bit port_reset_before = 1'b0;
  bit rdata_moved = 1'b0;
  int accesses = 0;

  // MESSAGES
  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at %0.2f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.2f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  function automatic string taken(bit acted);
    return acted ? "taken" : "refused";
  endfunction

  // RANDOM NUMBERS
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // BEAT AND BLOCK SIZES
  function automatic int block_beats(int code, int count);
    return (code + 1 + count + 2) / 3;
  endfunction

  function automatic int block_offset(int code, int count);
    int offset = 0;
    for (int k = 0; k < code; k++)
      offset += block_beats(k, count);
    return offset;
  endfunction

  function automatic int gram_beats(int count);
    return block_offset(count, count);
  endfunction

  function automatic int resp_beats(int count);
    return ((count + 1) / 2) * 31 * 3;
  endfunction

  // bits of beat 0 to 8 that the block must ignore
  function automatic logic [127:0] ignored_bits(int beat);
    if (beat < 7)
      return {4{32'hC000_C000}};
    if (beat < 9)
      return {4{32'hFFFF_C000}};
    return '0;
  endfunction

  // upper code of every word in the last pair when K is odd
  function automatic logic [127:0] odd_pair_mask(int part);
    logic [127:0] mask = '0;
    for (int i = 0; i < 128; i++)
      if ((128 * part + i) % 48 >= 24)
        mask[i] = 1'b1;
    return mask;
  endfunction

  // CODE BANK REGISTERS
  function automatic bit is_code_register(bit [7:0] address);
    return (address[7:6] == 2'b01 || address[7:6] == 2'b10) && address[5:0] <= 6'h20;
  endfunction

  function automatic bit [31:0] code_field_mask(bit [7:0] address);
    if (address[5:0] == 6'h20)
      return 32'h1F;
    if (address[5:4] == 2'b01)
      return 32'h7F;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit [31:0] code_reset_value(bit [7:0] address);
    return (address[5:0] == 6'h20) ? 32'd16 : 32'd0;
  endfunction

  function automatic bit [7:0] code_address(bit bank, int index);
    return (bank ? 8'h80 : 8'h40) + 8'(index);
  endfunction

  function automatic int table_in_bank(bit bank);
    int count = int'(bank_regs[bank][32]);
    for (int t = 0; t < TABLES; t++) begin
      bit same = (table_words[t*TABLE_WORDS+32] == 32'(count));
      for (int k = 0; k < count && k < 16; k++) begin
        if (table_words[t*TABLE_WORDS+k] != bank_regs[bank][k])
          same = 1'b0;
        if ((table_words[t*TABLE_WORDS+16+k] & 32'h7F) != bank_regs[bank][16+k])
          same = 1'b0;
      end
      if (same)
        return t;
    end
    return -1;
  endfunction

  // BANK RULES
  function automatic bit bank_busy(bit bank);
    if (bind_bank[parity] == bank)
      return 1'b1;
    if (pending && commit_bank == bank)
      return 1'b1;
    if (bind_bank[!parity] == bank && !started_current)
      return 1'b1;
    return inflight_bank[bank] != 0;
  endfunction

  function automatic bit [31:0] status_now();
    bit [31:0] status = '0;
    status[0] = parity;
    status[1] = bind_bank[parity];
    status[2] = pending;
    status[3] = bank_busy(1'b0);
    status[4] = bank_busy(1'b1);
    status[5] = inflight_total != 0;
    status[6] = bist_running;
    status[7] = bist_done;
    status[8] = bist_pass;
    return status;
  endfunction

  function automatic bit [31:0] status_unsure();
    return (bist_running || bist_settle > 0) ? STATUS_BIST_BITS : 32'h0;
  endfunction

  function automatic void raise_flag(int bit_index);
    flags[bit_index] = 1'b1;
    if (window_open)
      window_flag_events[bit_index] = 1'b1;
  endfunction

  function automatic void model_reset();
    parity = 1'b0;
    bind_bank[0] = 1'b0;
    bind_bank[1] = 1'b0;
    pending = 1'b0;
    commit_bank = 1'b0;
    started_current = 1'b0;
    flags = '0;
    flags_unknown = '0;
    bist_running = 1'b0;
    bist_done = 1'b0;
    bist_pass = 1'b0;
    bist_settle = 0;
    for (int b = 0; b < 2; b++) begin
      inflight_bank[b] = 0;
      for (int i = 0; i < TABLE_WORDS; i++)
        bank_regs[b][i] = (i == 32) ? 32'd16 : 32'd0;
    end
    inflight_total = 0;
    slots_retired = slots_started;
    gram_slot = slots_started;
    resp_slot = slots_started;
    gram_in_block = 1'b0;
    gram_blocks = 0;
    gram_seen = '0;
    resp_beat = 0;
    gram_hold = 1'b0;
    resp_hold = 1'b0;
    source_active = 1'b0;
    source_beat = 0;
    est_taken = 1'b0;
    if (window_open)
      window_reset = 1'b1;
  endfunction

  function automatic void model_strobe();
    bit next_parity = !parity;
    // the strobe pin register leaves reset two edges after rst_n
    if (cycle - release_cycle <= 2)
      return;
    if (window_open)
      window_strobe = 1'b1;
    bind_bank[next_parity] = pending ? commit_bank : bind_bank[parity];
    pending = 1'b0;
    parity = next_parity;
    started_current = 1'b0;
  endfunction

  // register monitor window, sampled once per clk cycle
  function automatic void window_sample();
    bit [31:0] status = status_now();
    bit [31:0] unsure = status_unsure();
    bit [1:0] busy = {bank_busy(1'b1), bank_busy(1'b0)};
    window_status_can1 |= status | unsure;
    window_status_can0 |= ~status | unsure;
    window_flags_can1 |= flags | flags_unknown;
    window_flags_can0 |= ~flags | flags_unknown;
    window_busy_seen1 |= busy;
    window_busy_seen0 |= ~busy;
    window_pending_seen[pending] = 1'b1;
    window_inflight_seen[inflight_total != 0] = 1'b1;
  endfunction

  // CARRIER-SLOT START AND END
  function automatic void start_slot(bit tag);
    int id = slots_started;
    bit bank;
    if (inflight_total >= 3)
      fail("a fourth carrier-slot was taken while three were in flight");
    if (tag != parity && started_current)
      raise_flag(FLAG_TAG);
    if (tag == parity)
      started_current = 1'b1;
    bank = bind_bank[tag];
    if (id >= MAX_SLOTS) begin
      fail("too many carrier-slots for the bench");
      return;
    end
    job_slot[(jobs_taken - 1) % MAX_JOBS] = id;
    slot_sample[id] = source_sample;
    slot_bank[id] = bank;
    slot_count[id] = int'(bank_regs[bank][32]);
    slot_table[id] = table_in_bank(bank);
    slot_gram_done[id] = 1'b0;
    slot_resp_done[id] = 1'b0;
    slot_start_cycle[id] = cycle;
    slot_ready_time[id] = est_ready_before ? -1.0 : edge_time_before;
    slot_loaded_cycle[id] = 0;
    slot_done_cycle[id] = 0;
    if (slot_table[id] < 0 && !allow_unknown_table)
      fail($sformatf("carrier-slot %0d started on bank %0d, which holds none of the tables", id, bank));
    inflight_total++;
    inflight_bank[bank]++;
    slots_started++;
  endfunction

  function automatic void retire_slots();
    while (slots_retired < slots_started && slot_gram_done[slots_retired] && slot_resp_done[slots_retired]) begin
      slot_done_cycle[slots_retired] = cycle;
      inflight_total--;
      inflight_bank[slot_bank[slots_retired]]--;
      slots_retired++;
    end
  endfunction

  // ESTIMATE BEAT TAKEN
  function automatic void take_estimate_beat();
    if (est_first != (source_beat == 0))
      raise_flag(FLAG_FRAME);
    if (source_beat == 0)
      start_slot(est_slot);
    if (source_beat == SLOT_BEATS - 1) begin
      if (slots_started > 0)
        slot_loaded_cycle[slots_started-1] = cycle;
      source_active = 1'b0;
      source_beat = 0;
    end else begin
      source_beat++;
    end
  endfunction

  // GRAM BEAT TAKEN
  function automatic void take_gram_beat();
    int id = gram_slot;
    int count;
    int entries;
    int code;
    int index;
    bit last_expected;
    if (id >= slots_started) begin
      fail($sformatf("Gram beat %032h with no carrier-slot in flight", gram_data));
      return;
    end
    count = slot_count[id];
    if (slot_table[id] >= 0 && gram_expect_slot != id) begin
      $readmemh($sformatf("tests/cases/expect/s%02d_t%02d_gram.hex", slot_sample[id], slot_table[id]), gram_expect);
      gram_expect_slot = id;
    end
    if (!gram_in_block) begin
      code = int'(gram_data[127:124]);
      if (code >= count || gram_seen[code]) begin
        fail($sformatf("carrier-slot %0d: Gram block with code %0d, K = %0d, blocks seen %04h", id, code, count, gram_seen));
        return;
      end
      gram_code = code;
      gram_beat = 0;
      gram_in_block = 1'b1;
    end
    if (gram_data[127:124] != 4'(gram_code) || gram_data[123:120] != 4'(gram_beat))
      fail($sformatf("carrier-slot %0d: Gram beat tagged code %0d beat %0d, expected code %0d beat %0d",
                     id, gram_data[127:124], gram_data[123:120], gram_code, gram_beat));
    entries = gram_code + 1 + count;
    for (int place = 0; place < 3; place++)
      if (3 * gram_beat + place >= entries && gram_data[40*place +: 40] != '0)
        fail($sformatf("carrier-slot %0d: unused place %0d of code %0d beat %0d is not 0", id, place, gram_code, gram_beat));
    if (slot_table[id] >= 0) begin
      index = block_offset(gram_code, count) + gram_beat;
      if (gram_data !== gram_expect[index])
        fail($sformatf("carrier-slot %0d (s%02d, t%02d): Gram code %0d beat %0d is %032h, expected %032h",
                       id, slot_sample[id], slot_table[id], gram_code, gram_beat, gram_data, gram_expect[index]));
    end
    gram_beat++;
    last_expected = 1'b0;
    if (gram_beat == block_beats(gram_code, count)) begin
      gram_seen[gram_code] = 1'b1;
      gram_blocks++;
      gram_in_block = 1'b0;
      last_expected = gram_blocks == count;
    end
    if (gram_last != last_expected)
      fail($sformatf("carrier-slot %0d: gram_last is %0b on code %0d beat %0d (%0d of %0d blocks done)",
                     id, gram_last, gram_code, gram_beat - 1, gram_blocks, count));
    if (last_expected) begin
      slot_gram_done[id] = 1'b1;
      gram_slot++;
      gram_blocks = 0;
      gram_seen = '0;
    end
  endfunction

  // RESPONSE BEAT TAKEN
  function automatic void take_resp_beat();
    int id = resp_slot;
    int count;
    int total;
    bit last_expected;
    if (id >= slots_started) begin
      fail($sformatf("response beat %032h with no carrier-slot in flight", resp_data));
      return;
    end
    count = slot_count[id];
    total = resp_beats(count);
    if (slot_table[id] >= 0) begin
      if (resp_expect_slot != id) begin
        $readmemh($sformatf("tests/cases/expect/s%02d_t%02d_resp.hex", slot_sample[id], slot_table[id]), resp_expect);
        resp_expect_slot = id;
      end
      if (resp_data !== resp_expect[resp_beat])
        fail($sformatf("carrier-slot %0d (s%02d, t%02d): response beat %0d is %032h, expected %032h",
                       id, slot_sample[id], slot_table[id], resp_beat, resp_data, resp_expect[resp_beat]));
    end else if (count % 2 == 1 && resp_beat >= total - 93) begin
      if ((resp_data & odd_pair_mask(resp_beat % 3)) != '0)
        fail($sformatf("carrier-slot %0d: response beat %0d carries a code past K = %0d", id, resp_beat, count));
    end
    resp_beat++;
    last_expected = resp_beat == total;
    if (resp_last != last_expected)
      fail($sformatf("carrier-slot %0d: resp_last is %0b on beat %0d of %0d", id, resp_last, resp_beat - 1, total));
    if (last_expected) begin
      slot_resp_done[id] = 1'b1;
      resp_slot++;
      resp_beat = 0;
    end
  endfunction

  // CLK DOMAIN MONITOR
  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_time_before = edge_time;
    edge_time = $realtime;
    if (checks_on) begin
      if (!rst_n) begin
        if (est_ready)
          fail("est_ready is high during core reset");
        if (gram_valid)
          fail("gram_valid is high during core reset");
        if (resp_valid)
          fail("resp_valid is high during core reset");
        est_taken = 1'b0;
        est_ready_before = 1'b0;
      end else begin
        if (cycle == release_cycle + 1 && est_ready)
          fail("est_ready is high in the first cycle after the core reset release");
        if (window_open)
          window_sample();
        if (bist_settle > 0)
          bist_settle--;

        // output stability
        if (gram_hold && (!gram_valid || gram_data !== gram_held_data || gram_last !== gram_held_last))
          fail("Gram beat changed or withdrawn before it was taken");
        if (resp_hold && (!resp_valid || resp_data !== resp_held_data || resp_last !== resp_held_last))
          fail("response beat changed or withdrawn before it was taken");

        if (slot_strobe)
          model_strobe();

        // memory test ends when est_ready rises again
        if (bist_running && est_ready) begin
          bist_running = 1'b0;
          bist_done = 1'b1;
          bist_pass = 1'b1;
          bist_settle = 16;
          note($sformatf("memory BIST: est_ready back %0d cycles after the start was acknowledged", cycle - bist_close_cycle));
          if (cycle - bist_open_cycle < BIST_MIN_CYCLES)
            fail($sformatf("est_ready rose %0d cycles after the BIST request, before the test can have run", cycle - bist_open_cycle));
          if (cycle - bist_close_cycle > BIST_MAX_CYCLES)
            fail($sformatf("memory BIST and clear took %0d cycles", cycle - bist_close_cycle));
        end

        est_taken = est_valid && est_ready;
        if (est_taken) begin
          take_estimate_beat();
          last_progress = cycle;
        end
        if (gram_valid && gram_ready) begin
          take_gram_beat();
          last_progress = cycle;
        end
        if (resp_valid && resp_ready) begin
          take_resp_beat();
          last_progress = cycle;
        end
        retire_slots();

        gram_hold = gram_valid && !gram_ready;
        gram_held_data = gram_data;
        gram_held_last = gram_last;
        resp_hold = resp_valid && !resp_ready;
        resp_held_data = resp_data;
        resp_held_last = resp_last;
        est_ready_before = est_ready;
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        finish_run();
      end
      if (inflight_total > 0 && cycle - last_progress > 30000) begin
        fail("watchdog: no beat moved for 30000 cycles with carrier-slots in flight");
        finish_run();
      end
      if (errors > 20)
        finish_run();
    end
  end

  // bus outputs leave pin registers, so they move only on a clk edge or at a core reset
  always @(est_ready or gram_valid or gram_last or gram_data or resp_valid or resp_last or resp_data) begin
    if (checks_on && $realtime != clk_rise_time && $realtime != core_reset_time)
      fail("a bus output changed away from a clk edge");
  end

  // ESTIMATE SOURCE, STROBE AND BACKPRESSURE
  always @(negedge clk) begin
    bit hold;
    bit strobe_now;
    if (release_request) begin
      rst_n = 1'b1;
      release_request = 1'b0;
      release_cycle = cycle;
      if (release_strobe > 0)
        strobe_edge = cycle + release_strobe;
      release_strobe = 0;
    end

    hold = est_valid && !est_taken && rst_n;
    strobe_now = 1'b0;
    if (slot_strobe) begin
      slot_strobe = 1'b0;
    end else if (rst_n && cycle + 1 == strobe_edge) begin
      slot_strobe = 1'b1;
      strobe_edge = -1;
      strobes_issued++;
    end else if (strobe_requests > 0 && rst_n && !(hold && source_beat == 0)) begin
      slot_strobe = 1'b1;
      strobe_now = 1'b1;
      strobe_requests--;
      strobes_issued++;
    end

    if (!hold) begin
      bit present;
      present = 1'b0;
      if (rst_n && !source_active && jobs_taken < jobs_queued && !start_hold) begin
        source_sample = job_sample[jobs_taken % MAX_JOBS];
        source_tag = job_tag[jobs_taken % MAX_JOBS];
        source_mode = job_mode[jobs_taken % MAX_JOBS];
        source_active = 1'b1;
        source_beat = 0;
        jobs_taken++;
      end
      if (rst_n && source_active && !(source_beat == 0 && (strobe_now || start_hold || cycle + 1 < first_beat_cycle)))
        present = gap_percent == 0 || random_below(100) >= gap_percent;
      if (present) begin
        est_valid = 1'b1;
        est_data = sample_beats[source_sample*SLOT_BEATS+source_beat];
        if (noisy)
          est_data ^= random128() & ignored_bits(source_beat);
        est_first = source_beat == 0;
        if (source_mode == NO_FIRST && source_beat == 0)
          est_first = 1'b0;
        if (source_mode == EXTRA_FIRST && source_beat == 130)
          est_first = 1'b1;
        est_slot = (source_beat == 0 || !noisy) ? source_tag : random32() % 2 == 1;
      end else begin
        est_valid = 1'b0;
        if (noisy) begin
          est_data = random128();
          est_first = random32() % 2 == 1;
          est_slot = random32() % 2 == 1;
        end
      end
    end

    if (gram_stall > 0) begin
      gram_stall--;
      gram_ready = 1'b0;
    end else begin
      if (stall_percent > 0 && random_below(1000) < stall_percent)
        gram_stall = 1 + random_below(60);
      gram_ready = random_below(100) < gram_ready_percent;
    end
    if (resp_stall > 0) begin
      resp_stall--;
      resp_ready = 1'b0;
    end else begin
      if (stall_percent > 0 && random_below(1000) < stall_percent)
        resp_stall = 1 + random_below(60);
      resp_ready = random_below(100) < resp_ready_percent;
    end
  end

  // CLOCK GENERATORS
  initial begin
    forever begin
      clk = 1'b1;
      clk_rise_time = $realtime;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      reg_rise_time = $realtime;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
      if (reg_shift != 0.0) begin
        #(reg_shift);
        reg_shift = 0.0;
      end
    end
  end

  // REGISTER PORT MONITOR
  // Sampled on the rising reg_clk edge, where the host's signals are stable and reg_ack
  // still holds the value it had through the cycle before.
  always @(posedge reg_clk) begin
    bit rose;
    bit fell;
    rose = reg_ack && !ack_before;
    fell = !reg_ack && ack_before;
    if (checks_on) begin
      if (rose && !req_before)
        fail("reg_ack rose with no request open");
      if (rose && core_reset_edges > 4)
        fail("reg_ack rose after the core had been in reset for several reg_clk cycles");
      if (fell && req_before && !port_reset_seen)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && port_reset_before)
        fail("reg_ack is high during the register-port reset");
      if (reg_ack && ack_before && reg_rdata !== rdata_before)
        fail("reg_rdata changed while reg_ack was high");

      // read data may be loaded one edge ahead of an acknowledge that was on its way
      if (rdata_moved && !rose)
        fail("reg_rdata changed during the core reset");
      rdata_moved = core_reset_edges > 0 && !rose && reg_rdata !== rdata_before;
    end
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    port_reset_before = !reg_rst_n;
    if (reg_rst_n)
      port_reset_seen = 1'b0;
  end

  always @(reg_ack or reg_rdata) begin
    if (checks_on && $realtime != reg_rise_time && $realtime != port_reset_time)
      fail("reg_ack or reg_rdata changed away from a reg_clk edge");
  end

  // REGISTER HOST
  task automatic open_window(bit [7:0] address);
    window_reset = 1'b0;
    window_strobe = 1'b0;
    window_busy_seen0 = '0;
    window_busy_seen1 = '0;
    window_pending_seen = '0;
    window_inflight_seen = '0;
    window_status_can0 = '0;
    window_status_can1 = '0;
    window_flags_can0 = '0;
    window_flags_can1 = '0;
    window_flag_events = '0;
    window_open_value = is_code_register(address) ? bank_regs[address[7]][int'(address[5:0])] : '0;
    window_start = cycle;
    window_open = 1'b1;
    if (rst_n)
      window_sample();
  endtask

  // The host drives on the falling reg_clk edge and raises a request only once it has
  // seen reg_ack low.
  task automatic raise_request(bit write, bit [7:0] address, bit [31:0] wdata);
    int waited = 0;
    @(negedge reg_clk);
    while (reg_ack || !reg_rst_n) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail("reg_ack stayed high after the request was dropped");
        finish_run();
      end
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    open_window(address);
  endtask

  task automatic await_ack(output bit [31:0] rdata);
    int waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for the access to address %02h", reg_addr));
        finish_run();
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    window_end = cycle;
    window_open = 1'b0;
    accesses++;
  endtask

  task automatic drop_request();
    reg_req = 1'b0;
    reg_write = random32() % 2 == 1;
    reg_addr = 8'(random32());
    reg_wdata = random32();
  endtask

  task automatic port_access(bit write, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata);
    raise_request(write, address, wdata);
    await_ack(rdata);
    drop_request();
  endtask

  function automatic bit check_bits(string name, bit [31:0] value, bit [31:0] can0, bit [31:0] can1, bit [31:0] mask);
    bit [31:0] wrong = ((value & ~can1) | (~value & ~can0)) & mask;
    if (wrong != 0) begin
      fail($sformatf("%s read %08h, bits %08h cannot hold that value (could be 1: %08h, could be 0: %08h)",
                     name, value & mask, wrong, can1 & mask, can0 & mask));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Judges a read against the model. The register file acts in some cycle of the window,
  // so STATUS and FLAGS may hold any value the model passed through in it.
  function automatic void judge_read(bit [7:0] address, bit [31:0] value);
    bit [31:0] expected;
    if (address == ADDR_ID) begin
      if (value[31:8] != ID_MAGIC || value[7:0] != 8'(lanes))
        fail($sformatf("ID read %08h, expected %06h%02h", value, ID_MAGIC, lanes));
    end else if (address == ADDR_CONTROL) begin
      if (value != 0)
        fail($sformatf("CONTROL read %08h, expected 0", value));
    end else if (address == ADDR_STATUS) begin
      void'(check_bits("STATUS", value, window_status_can0, window_status_can1, 32'h1FF));
    end else if (address == ADDR_FLAGS) begin
      void'(check_bits("FLAGS", value, {26'h0, window_flags_can0}, {26'h0, window_flags_can1}, 32'h3F));
      // flags the model could not decide take the value read, unless an event set them meanwhile
      flags = (flags & ~flags_unknown) | (value[5:0] & flags_unknown) | window_flag_events;
      flags_unknown = '0;
    end else if (address == ADDR_BIST_FAIL) begin
      if (value[23:0] != 0)
        fail($sformatf("BIST_FAIL read %06h", value[23:0]));
    end else if (is_code_register(address)) begin
      bit [31:0] mask = code_field_mask(address);
      expected = bank_regs[address[7]][int'(address[5:0])];
      if ((value & mask) != expected && !(window_reset && ((value & mask) == window_open_value)))
        fail($sformatf("register %02h read %08h, expected %08h", address, value & mask, expected));
    end else begin
      if (value != 0)
        fail($sformatf("reserved address %02h read %08h", address, value));
    end
  endfunction

  // Applies a write to the model. Outcomes the window leaves open are UNDECIDED.
  function automatic void judge_write(bit [7:0] address, bit [31:0] value);
    commit_outcome = ACTED;
    bist_outcome = ACTED;
    code_outcome = ACTED;
    if (address == ADDR_CONTROL) begin
      if (value[0]) begin
        if (window_reset || window_strobe || window_pending_seen == 2'b11) begin
          commit_outcome = UNDECIDED;
        end else if (pending) begin
          commit_outcome = REFUSED;
          raise_flag(FLAG_COMMIT);
        end else begin
          pending = 1'b1;
          commit_bank = !bind_bank[parity];
        end
      end
      if (value[1]) begin
        if (window_reset || window_inflight_seen == 2'b11) begin
          bist_outcome = UNDECIDED;
        end else if (inflight_total != 0 || bist_running) begin
          bist_outcome = REFUSED;
          raise_flag(FLAG_BIST);
        end else begin
          bist_running = 1'b1;
          bist_open_cycle = window_start;
          bist_close_cycle = window_end;
        end
      end
    end else if (address == ADDR_FLAGS) begin
      flags_unknown = (flags_unknown & ~value[5:0]) | (value[5:0] & window_flag_events);
      flags = flags & ~(value[5:0] & ~window_flag_events);
    end else if (is_code_register(address)) begin
      bit bank = address[7];
      bit [31:0] field = value & code_field_mask(address);
      bit count_bad = address[5:0] == 6'h20 && (field < 1 || field > 16);
      if (window_reset || (window_busy_seen0[bank] && window_busy_seen1[bank])) begin
        code_outcome = UNDECIDED;
      end else if (window_busy_seen1[bank]) begin
        code_outcome = REFUSED;
        raise_flag(FLAG_BANK);
      end else if (count_bad) begin
        code_outcome = REFUSED;
        raise_flag(FLAG_COUNT);
      end else begin
        bank_regs[bank][int'(address[5:0])] = field;
      end
    end
  endfunction

  task automatic read_register(bit [7:0] address, output bit [31:0] value);
    port_access(1'b0, address, 32'h0, value);
    judge_read(address, value);
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] value);
    bit [31:0] unused;
    port_access(1'b1, address, value, unused);
    judge_write(address, value);
  endtask

  task automatic read_check(bit [7:0] address);
    bit [31:0] value;
    read_register(address, value);
  endtask

  task automatic check_status();
    read_check(ADDR_STATUS);
  endtask

  task automatic check_flags();
    read_check(ADDR_FLAGS);
  endtask

  task automatic expect_flags(bit [5:0] expected);
    bit [31:0] value;
    read_register(ADDR_FLAGS, value);
    if (value[5:0] != expected)
      fail($sformatf("FLAGS read %02h, the run expected %02h", value[5:0], expected));
  endtask

  task automatic clear_flags();
    write_register(ADDR_FLAGS, 32'h3F);
  endtask

  // Writes a code register and settles an undecided outcome by reading the register back.
  task automatic code_write(bit [7:0] address, bit [31:0] value, output int outcome);
    bit [31:0] back;
    bit [31:0] mask = code_field_mask(address);
    bit [31:0] old_value = bank_regs[address[7]][int'(address[5:0])];
    bit [31:0] reset_value = code_reset_value(address);
    write_register(address, value);
    outcome = code_outcome;
    if (outcome == UNDECIDED) begin
      port_access(1'b0, address, 32'h0, back);
      back &= mask;
      if (back == (value & mask) && (window_reset || back != old_value)) begin
        bank_regs[address[7]][int'(address[5:0])] = back;
        outcome = ACTED;
      end else if (back == old_value || (window_reset && back == reset_value)) begin
        bank_regs[address[7]][int'(address[5:0])] = back;
        outcome = REFUSED;
        flags_unknown[FLAG_BANK] = 1'b1;
      end else begin
        fail($sformatf("register %02h read %08h after a write of %08h over %08h", address, back, value & mask, old_value));
      end
      note($sformatf("write of %02h in a changing window: %s", address, taken(outcome == ACTED)));
    end
  endtask

  task automatic expect_code_write(bit [7:0] address, bit [31:0] value, int expected);
    int outcome;
    code_write(address, value, outcome);
    if (outcome != expected)
      fail($sformatf("write of %08h to %02h was %s, the run expected it %s", value, address,
                     taken(outcome == ACTED), taken(expected == ACTED)));
  endtask

  task automatic load_table(bit bank, int table_index);
    int outcome;
    if (bank_busy(bank))
      fail($sformatf("bench error: bank %0d is busy, table %0d not loaded", bank, table_index));
    for (int i = 0; i < TABLE_WORDS; i++) begin
      code_write(code_address(bank, i), table_words[table_index*TABLE_WORDS+i], outcome);
      if (outcome != ACTED)
        fail($sformatf("write %0d of table %0d to free bank %0d was refused", i, table_index, bank));
    end
  endtask

  task automatic commit();
    write_register(ADDR_CONTROL, COMMIT);
    if (commit_outcome != ACTED)
      fail("commit of the free bank was not taken");
  endtask

  // CLK DOMAIN WAITS
  task automatic strobe();
    int target = strobes_issued + strobe_requests + 1;
    strobe_requests++;
    while (strobes_issued < target) wait_cycles(1);
    wait_cycles(1);
  endtask

  task automatic send(int sample, bit tag, int mode = PLAIN);
    job_sample[jobs_queued % MAX_JOBS] = sample;
    job_tag[jobs_queued % MAX_JOBS] = tag;
    job_mode[jobs_queued % MAX_JOBS] = mode;
    job_slot[jobs_queued % MAX_JOBS] = -1;
    jobs_queued++;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_started(int count);
    while (slots_started < count) wait_cycles(1);
  endtask

  task automatic wait_job_loaded(int job);
    while (job_slot[job % MAX_JOBS] < 0 || slot_loaded_cycle[job_slot[job % MAX_JOBS]] == 0)
      wait_cycles(1);
  endtask

  task automatic wait_loaded(int id);
    while (slots_started <= id || slot_loaded_cycle[id] == 0)
      wait_cycles(1);
  endtask

  task automatic wait_retired(int count);
    while (slots_retired < count) wait_cycles(1);
  endtask

  task automatic wait_gram_started(int id);
    while (!(gram_slot > id || (gram_slot == id && gram_in_block)))
      wait_cycles(1);
  endtask

  task automatic wait_free(bit bank);
    while (bank_busy(bank)) wait_cycles(1);
  endtask

  task automatic wait_queue_started();
    while (jobs_taken < jobs_queued || (source_active && source_beat == 0)) wait_cycles(1);
  endtask

  task automatic drain();
    while (jobs_taken < jobs_queued || source_active || slots_retired < slots_started)
      wait_cycles(1);
  endtask

  // Makes the table current for slots tagged with the returned parity, writing the bank that
  // the current parity does not use once it is free.
  task automatic use_table(int table_index, output bit tag);
    bit bank = !bind_bank[parity];
    if (table_in_bank(bind_bank[parity]) == table_index && !pending) begin
      tag = parity;
      return;
    end
    wait_free(bank);
    load_table(bank, table_index);
    commit();
    strobe();
    tag = parity;
  endtask

  // RESETS
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_reset_time = $realtime;
    model_reset();
    est_valid = 1'b0;
    #0.2;
    if (est_ready || gram_valid || resp_valid)
      fail("est_ready, gram_valid or resp_valid did not drop at the core reset");
  endtask

  task automatic core_reset_release();
    release_request = 1'b1;
    wait (!release_request);
  endtask

  task automatic port_reset_assert();
    reg_rst_n = 1'b0;
    port_reset_time = $realtime;
    port_reset_seen = 1'b1;
  endtask

  task automatic power_on();
    #1.3;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_time = $realtime;
    port_reset_time = $realtime;
    port_reset_seen = 1'b1;
    model_reset();
    repeat (2) @(posedge clk);
    #0.3;
    checks_on = 1'b1;
    if (est_ready || gram_valid || resp_valid)
      fail("est_ready, gram_valid or resp_valid high in reset");
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    core_reset_release();
  endtask

  task automatic read_id();
    bit [31:0] value;
    port_access(1'b0, ADDR_ID, 32'h0, value);
    lanes = int'(value[7:0]);
    if (value[31:8] != ID_MAGIC)
      fail($sformatf("ID bits 31:8 read %06h, expected %06h", value[31:8], ID_MAGIC));
    if (lanes < 2 || lanes > 5)
      fail($sformatf("ID gives %0d lanes, outside 2 to 5", lanes));
  endtask

  task automatic finish_run();
    if (errors == 0 && test_name != "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic final_checks();
    drain();
    check_status();
    check_flags();
    note($sformatf("%0d carrier-slots checked, %0d register accesses, %0d cycles", slots_retired, accesses, cycle));
  endtask

  // LOADING
  task automatic load_vectors();
    for (int s = 0; s < SAMPLES; s++)
      $readmemh($sformatf("tests/cases/slots/s%02d.hex", s), sample_beats, s * SLOT_BEATS, s * SLOT_BEATS + SLOT_BEATS - 1);
    for (int t = 0; t < TABLES; t++)
      $readmemh($sformatf("tests/cases/tables/t%02d.hex", t), table_words, t * TABLE_WORDS, t * TABLE_WORDS + TABLE_WORDS - 1);
  endtask

  // TEST: VIRUS
  // At full input rate est_ready rises for the next carrier-slot at each swap, a fixed few
  // cycles after a completion. Rounds 2 and 3 are the first with the load, the front end and
  // the Gram phase all busy, so their swap-to-swap spans give slot_cycles. The run stops short
  // of 50,000 cycles, and carrier-slots still in flight then are left unchecked.
  task automatic test_virus();
    bit tag;
    int slot_cycles;
    int front_end_cycles;
    cycle_limit = 60000;
    read_id();
    $display("FIGURE lanes %0d", lanes);
    use_table(0, tag);
    for (int i = 0; i < 5; i++)
      send(i % 2, tag);
    while (slots_retired < 5 && cycle < 49900)
      wait_cycles(1);

    if (slots_started < 5) begin
      fail("carrier-slot 4 was not taken within 50,000 cycles");
      return;
    end
    for (int i = 2; i < 5; i++)
      if (slot_ready_time[i] < 0)
        fail($sformatf("est_ready was already high before carrier-slot %0d was offered", i));
    note($sformatf("carrier-slots taken at cycles %0d %0d %0d %0d %0d", slot_start_cycle[0], slot_start_cycle[1],
                   slot_start_cycle[2], slot_start_cycle[3], slot_start_cycle[4]));
    for (int i = 0; i < slots_retired; i++)
      note($sformatf("carrier-slot %0d done at cycle %0d", i, slot_done_cycle[i]));
    slot_cycles = int'((slot_start_cycle[4] - slot_start_cycle[2] + 1) / 2);
    $display("FIGURE slot_cycles %0d", slot_cycles);
    if (slot_cycles * lanes > SLOT_LANE_LIMIT)
      fail($sformatf("slot_cycles %0d times %0d lanes is over %0d", slot_cycles, lanes, SLOT_LANE_LIMIT));

    // the load of carrier-slot 3 starts with the front end of 2 and the Gram phase of 1
    front_end_cycles = 1088 * ((16 + lanes - 1) / lanes);
    $display("FIGURE overlap_start_ns %0d", longint'(slot_ready_time[3] + 100 * clk_period));
    $display("FIGURE overlap_end_ns %0d", longint'(slot_ready_time[3] + (front_end_cycles - 100) * clk_period));

    if (slots_retired < slots_started)
      note($sformatf("stopped with carrier-slots %0d to %0d in flight", slots_retired, slots_started - 1));
    check_status();
    check_flags();
    if (flags != 0)
      fail("the virus run raised a flag");
    note($sformatf("virus run took %0d cycles", cycle));
  endtask

  // TEST: RANDOM TRAFFIC
  task automatic test_random();
    int pool [0:3] = '{2, 6, 7, 3};
    bit tag;
    cycle_limit = 150000;
    noisy = 1'b1;
    gap_percent = 5 + random_below(30);
    gram_ready_percent = 40 + random_below(60);
    resp_ready_percent = 40 + random_below(60);
    stall_percent = 2 + random_below(6);
    note($sformatf("seed %0d: gaps %0d%%, gram_ready %0d%%, resp_ready %0d%%, stalls %0d per 1000",
                   seed, gap_percent, gram_ready_percent, resp_ready_percent, stall_percent));
    read_id();
    for (int phase = 0; phase < 4; phase++) begin
      int table_index = pool[random_below(4)];
      int slots = 1 + random_below(3);
      // even seeds open with the 16 random codes whose windows wrap
      if (phase == 0 && seed % 2 == 0) begin
        table_index = 1;
        slots = 2;
      end
      use_table(table_index, tag);
      note($sformatf("table t%02d, %0d carrier-slots tagged %0d", table_index, slots, tag));
      for (int i = 0; i < slots; i++) begin
        send(2 + random_below(8), tag);
        if (random_below(3) == 0)
          check_status();
      end
      // a strobe with nothing committed keeps the bank, once every queued slot has started
      if (random_below(2) == 0) begin
        wait_queue_started();
        strobe();
        send(2 + random_below(8), parity);
      end
      if (random_below(2) == 0)
        check_flags();
    end
    final_checks();
    if (flags != 0)
      fail("random traffic raised a flag");
  endtask

  // TEST: EDGE CASES
  task automatic test_edges();
    int tables [0:5] = '{3, 6, 2, 7, 5, 4};
    bit tag;
    cycle_limit = 150000;
    gap_percent = 3;
    gram_ready_percent = 85;
    resp_ready_percent = 85;
    read_id();
    for (int i = 0; i < 6; i++) begin
      int job = jobs_queued;
      use_table(tables[i], tag);
      job = jobs_queued;
      note($sformatf("table t%02d, K = %0d", tables[i], table_words[tables[i]*TABLE_WORDS+32]));
      case (tables[i])
        6: begin
          send(10, tag, NO_FIRST);
          send(11, tag);
        end
        7: begin
          send(11, tag, EXTRA_FIRST);
          send(10, tag);
        end
        5: send(10, tag);
        4: begin
          send(11, tag);
          send(10, tag);
        end
        default: begin
          send(10, tag);
          send(11, tag);
        end
      endcase
      if (tables[i] == 6 || tables[i] == 7) begin
        wait_job_loaded(job);
        expect_flags(6'h10);
        clear_flags();
        expect_flags(6'h00);
      end
    end

    // clearing write against a new FLAGS.FRAME
    use_table(3, tag);
    gap_percent = 0;
    gram_ready_percent = 100;
    resp_ready_percent = 100;
    for (int offset = -1; offset <= 1; offset++)
      frame_clear_point(offset);
    final_checks();
  endtask

  // A write clearing FLAGS.FRAME, with the flag's event, a beat 0 without est_first, seen by the
  // core `offset` cycles after the cycle in which the write acts. The beat is taken at the pins a
  // cycle earlier. An event in the write's cycle or later leaves the flag set.
  task automatic frame_clear_point(int offset);
    int id;
    int edges;
    longint raise_cycle;
    longint act_cycle;
    bit [31:0] value;
    drain();
    id = slots_started;
    start_hold = 1'b1;
    send(10 + id % 2, parity, NO_FIRST);
    @(negedge reg_clk);
    while (reg_ack) @(negedge reg_clk);
    plan_acting(3, edges, raise_cycle, act_cycle);
    first_beat_cycle = act_cycle + offset;
    start_hold = 1'b0;
    raise_planned(edges, raise_cycle, 1'b1, ADDR_FLAGS, 32'h10);
    await_ack(value);
    drop_request();
    judge_write(ADDR_FLAGS, 32'h10);
    wait_started(id + 1);
    first_beat_cycle = -1;
    if (slot_start_cycle[id] != act_cycle + offset)
      fail($sformatf("bench error: beat 0 taken at edge %0d, planned for %0d", slot_start_cycle[id], act_cycle + offset));
    flags[FLAG_FRAME] = offset >= 0;
    flags_unknown[FLAG_FRAME] = 1'b0;
    read_register(ADDR_FLAGS, value);
    note($sformatf("clear of FLAGS.FRAME acting in cycle %0d, event seen in cycle %0d: FRAME reads %0b", act_cycle,
                   act_cycle + offset, value[FLAG_FRAME]));
    if (value[FLAG_FRAME] != (offset >= 0))
      fail($sformatf("FLAGS.FRAME reads %0b after a clearing write that acts %0d cycles after the core sees the event, expected %0b",
                     value[FLAG_FRAME], -offset, offset >= 0));
    drain();
    clear_flags();
  endtask

  // TEST: CODE BANKS
  task automatic test_banks();
    bit tag;
    int outcome;
    int first;
    bit [31:0] value;
    cycle_limit = 150000;
    gram_ready_percent = 90;
    resp_ready_percent = 90;
    read_id();

    // idle after reset: bank 0 is current, bank 1 free
    check_status();
    expect_code_write(8'h40, 32'h1234_5678, REFUSED);
    expect_code_write(8'h60, 32'd3, REFUSED);
    read_check(8'h40);
    expect_flags(6'h01);
    clear_flags();
    expect_code_write(8'hA0, 32'd0, REFUSED);
    expect_code_write(8'hA0, 32'd17, REFUSED);
    expect_code_write(8'hA0, 32'd31, REFUSED);
    read_check(8'hA0);
    expect_flags(6'h02);
    clear_flags();

    // a strobe during a host update binds nothing new
    for (int i = 0; i < 16; i++)
      expect_code_write(code_address(1'b1, i), table_words[3*TABLE_WORDS+i], ACTED);
    strobe();
    check_status();
    for (int i = 16; i < TABLE_WORDS; i++)
      expect_code_write(code_address(1'b1, i), table_words[3*TABLE_WORDS+i], ACTED);

    // commit, then the committed bank and a second commit are refused
    commit();
    check_status();
    expect_code_write(8'h85, 32'hFFFF_0000, REFUSED);
    write_register(ADDR_CONTROL, COMMIT);
    if (commit_outcome != REFUSED)
      fail("a second commit while one was pending was not refused");
    expect_flags(6'h05);
    clear_flags();
    strobe();
    check_status();
    tag = parity;

    // idle again: bank 1 is current, bank 0 still serves the previous timeslot
    expect_code_write(8'h8E, 32'h0000_0002, REFUSED);
    expect_code_write(8'h4E, 32'h0000_0002, REFUSED);
    expect_flags(6'h01);
    clear_flags();

    // carrier-slot A on bank 1 (t03); bank 0 frees once it starts and takes t06 during A's load
    first = slots_started;
    gap_percent = 92;
    send(2, tag);
    wait_started(first + 1);
    check_status();
    load_table(1'b0, 6);
    commit();
    if (slot_loaded_cycle[first] != 0)
      note("carrier-slot A was loaded before the commit");
    gap_percent = 0;
    check_status();

    // strobe while A is in flight; B is a late carrier of A's timeslot and keeps bank 1
    strobe();
    send(3, tag);
    wait_started(first + 2);
    check_status();
    send(4, parity);
    wait_started(first + 3);
    check_status();
    expect_flags(6'h00);

    // D carries the old tag after the new timeslot has started, so it is stale
    send(5, tag);
    wait_started(first + 4);
    expect_flags(6'h20);
    clear_flags();
    check_status();

    // bank 1 is in use by A, B and D: writes are refused until the last of them leaves
    expect_code_write(8'h80, 32'h0000_0001, REFUSED);
    wait_gram_started(first + 3);
    outcome = REFUSED;
    for (int attempt = 0; attempt < 400 && outcome != ACTED; attempt++)
      code_write(8'h80, 32'hA5A5_0000 + attempt, outcome);
    if (outcome != ACTED)
      fail("bank 1 never became writable");
    if (slots_retired < first + 4)
      fail("bank 1 was written while carrier-slot D still used it");
    clear_flags();
    check_status();

    // commit during the front end of a slot, strobe in its Gram phase
    load_table(1'b1, 2);
    first = slots_started;
    send(6, parity);
    send(7, parity);
    wait_loaded(first);
    wait_cycles(200);
    commit();
    check_status();
    wait_gram_started(first);
    strobe();
    check_status();
    send(8, parity);
    send(9, parity);

    // bank 0 is bound to the previous parity, so it is busy until the new timeslot starts
    expect_code_write(8'h41, 32'h0000_0003, REFUSED);
    wait_started(first + 3);
    wait_retired(first + 2);
    wait_free(1'b0);
    clear_flags();

    // commit while a strobe is due: either order is allowed, STATUS tells which one happened
    load_table(1'b0, 3);
    start_hold = 1'b1;
    fork
      write_register(ADDR_CONTROL, COMMIT);
      begin
        wait (window_open);
        wait_cycles(12);
        strobe_requests++;
      end
    join
    wait (strobe_requests == 0);
    wait_cycles(2);
    if (commit_outcome == UNDECIDED) begin
      port_access(1'b0, ADDR_STATUS, 32'h0, value);
      if (value[2]) begin
        pending = 1'b1;
        commit_bank = !bind_bank[parity];
        note("commit landed after the strobe and waits for the next one");
      end else if (value[1] == 1'b0 && bind_bank[parity] == 1'b1) begin
        bind_bank[parity] = 1'b0;
        note("commit landed before the strobe and was applied by it");
      end else begin
        fail($sformatf("STATUS %03h after a commit that met a strobe", value[8:0]));
      end
    end
    check_status();
    if (pending)
      strobe();
    start_hold = 1'b0;
    check_status();
    send(2, parity);
    send(3, parity);
    final_checks();

    // the bank of the open timeslot is refused when idle as well
    expect_code_write(code_address(bind_bank[parity], 3), 32'h0000_0007, REFUSED);
    expect_flags(6'h01);
    clear_flags();

    // a stale carrier-slot alone keeps the closed timeslot's bank busy, from its first beat
    first = slots_started;
    gap_percent = 92;
    send(4, !parity);
    wait_started(first + 1);
    check_status();
    expect_code_write(code_address(bind_bank[!parity], 7), 32'h0000_0009, REFUSED);
    if (slot_loaded_cycle[first] != 0)
      note("the stale carrier-slot was loaded before the write");
    expect_flags(6'h21);
    clear_flags();
    gap_percent = 0;
    final_checks();

    // strobe one cycle before, with and one cycle after the first beat of the next timeslot
    for (int offset = -1; offset <= 1; offset++)
      strobe_beat_point(offset);
    final_checks();
  endtask

  // A carrier-slot tagged with the next parity while a commit of the other bank is pending, with
  // the strobe taken at the pins `offset` cycles after its first beat. The strobe acts first when
  // the core sees both in one cycle, so the carrier-slot then runs on the committed bank with no
  // flag. A strobe one cycle later leaves the beat in a closed timeslot, which sets FLAGS.TAG, and
  // the carrier-slot keeps the old binding.
  task automatic strobe_beat_point(int offset);
    bit current;
    bit next_tag;
    int id;
    longint beat_edge;
    drain();
    while (pending || bind_bank[0] != bind_bank[1])
      strobe();
    current = bind_bank[parity];
    wait_free(!current);
    load_table(!current, table_in_bank(current) == 3 ? 6 : 3);
    commit();

    // a carrier-slot of the open timeslot closes the previous one
    send(2 + slots_started % 8, parity);
    drain();
    next_tag = !parity;
    id = slots_started;
    start_hold = 1'b1;
    send(2 + id % 8, next_tag);
    wait_cycles(2);
    beat_edge = cycle + 4;
    first_beat_cycle = beat_edge;
    strobe_edge = beat_edge + offset;
    start_hold = 1'b0;
    wait_started(id + 1);
    wait_cycles(2);
    first_beat_cycle = -1;
    if (slot_start_cycle[id] != beat_edge || strobe_edge >= 0)
      fail($sformatf("bench error: first beat taken at edge %0d, planned for %0d", slot_start_cycle[id], beat_edge));
    if (slot_bank[id] != (offset > 0 ? current : !current))
      fail("bench error: the model bound the carrier-slot to the wrong bank");
    note($sformatf("strobe %0d cycles after a first beat tagged %0b: carrier-slot %0d on bank %0d", offset, next_tag, id,
                   slot_bank[id]));
    drain();
    expect_flags(offset > 0 ? 6'h20 : 6'h00);
    clear_flags();
    check_status();
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    bit tag;
    bit [31:0] value;
    int first;
    cycle_limit = 150000;
    gap_percent = 10;
    gram_ready_percent = 80;
    resp_ready_percent = 80;
    read_id();
    use_table(3, tag);
    first = slots_started;
    for (int i = 0; i < 4; i++)
      send(2 + i, tag);

    // reset during Gram output and a commit: the commit either acts once afterwards or not at all
    wait_gram_started(first + 1);
    wait (gram_valid);
    fork
      write_register(ADDR_CONTROL, COMMIT);
      begin
        wait (window_open);
        @(negedge reg_clk);
        #7.3;
        allow_unknown_table = 1'b1;
        core_reset_assert();
        wait_cycles(25);
        jobs_taken = jobs_queued;
        first = slots_started;
        send(6, 1'b0);
        core_reset_release();
      end
    join
    if (commit_outcome != UNDECIDED)
      fail("bench error: the commit window did not see the reset");
    port_access(1'b0, ADDR_STATUS, 32'h0, value);
    if (value[2]) begin
      pending = 1'b1;
      commit_bank = 1'b1;
      note("held commit acted after the core reset");
    end else begin
      note("commit completed before the core reset and was cleared");
    end
    check_status();
    expect_flags(6'h00);

    // the carrier-slot offered at the release runs on the reset bank 0, checked for framing only
    wait_loaded(first);
    expect_flags(6'h00);
    check_status();
    reg_shift = 2.9;

    // reset with no access open, then a read raised in the first reg_clk cycle after release
    wait_cycles(300);
    #3.1;
    core_reset_assert();
    wait_cycles(8);
    core_reset_release();
    read_check(ADDR_STATUS);
    read_check(8'hA0);
    read_check(8'h8F);
    read_check(8'h9F);
    allow_unknown_table = 1'b0;
    check_flags();

    // reset in the middle of a code write and of a read, at another reg_clk phase
    reg_shift = 5.3;
    use_table(6, tag);
    first = slots_started;
    for (int i = 0; i < 3; i++)
      send(7 + i, tag);
    wait_gram_started(first);
    wait_free(1'b0);
    fork
      begin
        int outcome;
        code_write(8'h45, 32'h0BAD_CAFE, outcome);
        note($sformatf("code write across the core reset: %s", taken(outcome == ACTED)));
      end
      begin
        wait (window_open);
        repeat (2) @(negedge reg_clk);
        #11.9;
        core_reset_assert();
        wait_cycles(40);
        jobs_taken = jobs_queued;
        core_reset_release();
      end
    join
    read_check(8'h45);
    reg_shift = 1.7;
    fork
      read_check(ADDR_STATUS);
      begin
        wait (window_open);
        @(negedge reg_clk);
        #2.2;
        core_reset_assert();
        wait_cycles(6);
        core_reset_release();
      end
    join

    // traffic after the resets
    use_table(2, tag);
    send(10, tag);
    send(11, tag);
    final_checks();

    // strobes at the first, second and third edge after the release
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      core_reset_assert();
      wait_cycles(10);
      release_strobe = edge_number;
      core_reset_release();
      wait_cycles(4);
      if (strobe_edge >= 0)
        fail("bench error: the strobe after the release was not placed");
      read_register(ADDR_STATUS, value);
      note($sformatf("strobe sampled at edge %0d after the core reset release: STATUS.PARITY %0b", edge_number, value[0]));
      if (value[0] != (edge_number == 3))
        fail($sformatf("STATUS.PARITY is %0b after a strobe sampled at edge %0d after the core reset release, expected %0b",
                       value[0], edge_number, edge_number == 3));
    end
    check_flags();
  endtask

  // TEST: REGISTER-PORT RESET
  task automatic cut_write(bit [7:0] address, bit [31:0] value, int edges, real offset, int low_edges,
                           bit [7:0] next_address, bit [31:0] next_value);
    bit [31:0] old_value = bank_regs[address[7]][int'(address[5:0])];
    bit [31:0] back;
    raise_request(1'b1, address, value);
    window_open = 1'b0;
    repeat (edges) @(negedge reg_clk);
    #(offset);
    port_reset_assert();
    @(negedge reg_clk);
    drop_request();
    repeat (low_edges) @(negedge reg_clk);

    // the next request goes up together with the release
    reg_rst_n = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = next_address;
    reg_wdata = next_value;
    open_window(next_address);
    await_ack(back);
    drop_request();
    judge_write(next_address, next_value);
    if (code_outcome != ACTED)
      fail($sformatf("first write after the register-port reset, to %02h, did not act", next_address));

    port_access(1'b0, address, 32'h0, back);
    back &= code_field_mask(address);
    if (back == (value & code_field_mask(address)))
      bank_regs[address[7]][int'(address[5:0])] = back;
    else if (back != old_value)
      fail($sformatf("register %02h holds %08h after a cut write of %08h over %08h", address, back, value, old_value));
    note($sformatf("write cut after %0d reg_clk edges: %s", edges, taken(back != old_value)));
    read_check(next_address);
    read_check(address);
  endtask

  task automatic test_reg_reset();
    bit tag;
    bit [31:0] value;
    cycle_limit = 150000;
    gap_percent = 10;
    gram_ready_percent = 80;
    resp_ready_percent = 80;
    stall_percent = 3;
    read_id();
    use_table(3, tag);
    for (int i = 0; i < 8; i++)
      send(2 + (i % 8), tag);
    wait_started(1);
    wait_free(1'b0);

    cut_write(8'h4B, 32'h0C0C_0C0C, 0, 3.3, 2, 8'h4C, 32'h0D0D_0D0D);
    cut_write(8'h40, 32'h1111_1111, 1, 3.3, 1, 8'h41, 32'h2222_2222);
    reg_shift = 3.7;
    cut_write(8'h42, 32'h3333_3333, 2, 9.1, 4, 8'h43, 32'h4444_4444);
    reg_shift = 8.2;
    cut_write(8'h44, 32'h5555_5555, 3, 1.4, 1, 8'h46, 32'h6666_6666);
    reg_shift = 1.1;
    cut_write(8'h47, 32'h7777_7777, 5, 6.0, 2, 8'h48, 32'h0000_8888);

    // a reset while reg_ack is high, before the host drops the request
    raise_request(1'b1, 8'h49, 32'h9999_9999);
    await_ack(value);
    judge_write(8'h49, 32'h9999_9999);
    #4.4;
    port_reset_assert();
    @(negedge reg_clk);
    drop_request();
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    read_check(8'h49);

    // a cut commit acts once or not at all; STATUS tells which
    reg_shift = 4.6;
    raise_request(1'b1, ADDR_CONTROL, COMMIT);
    window_open = 1'b0;
    repeat (2) @(negedge reg_clk);
    #2.5;
    port_reset_assert();
    @(negedge reg_clk);
    drop_request();
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_access(1'b0, ADDR_STATUS, 32'h0, value);
    if (value[2]) begin
      pending = 1'b1;
      commit_bank = !bind_bank[parity];
    end
    note($sformatf("cut commit: %s", taken(value[2])));
    check_status();
    expect_flags(6'h00);

    // a reset in the middle of traffic with nothing open
    wait_cycles(500);
    #5.5;
    port_reset_assert();
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    check_status();
    if (pending)
      strobe();
    final_checks();
  endtask

  // TEST: REGISTERS
  task automatic sweep_reads();
    for (int address = 0; address < 256; address++)
      read_check(8'(address));
  endtask

  task automatic test_regs();
    bit [7:0] reserved [0:9] = '{8'h05, 8'h10, 8'h3F, 8'h61, 8'h7F, 8'hA1, 8'hB0, 8'hC0, 8'hE7, 8'hFF};
    cycle_limit = 150000;
    read_id();
    check_status();
    expect_flags(6'h00);
    read_check(ADDR_BIST_FAIL);
    read_check(ADDR_CONTROL);

    // reset values and reserved addresses
    sweep_reads();

    // bank 1 takes and returns every field
    for (int i = 0; i < TABLE_WORDS; i++) begin
      bit [31:0] data = random32();
      if (i == 32)
        data = 32'd1 + (data % 16);
      expect_code_write(code_address(1'b1, i), data, ACTED);
    end
    expect_code_write(8'hA0, 32'd16, ACTED);
    expect_code_write(8'hA0, 32'd1, ACTED);
    expect_code_write(8'hA0, 32'd0, REFUSED);
    expect_code_write(8'hA0, 32'd17, REFUSED);

    // writes to reserved and read-only addresses do nothing
    for (int i = 0; i < 10; i++)
      write_register(reserved[i], 32'hFFFF_FFFF);
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    sweep_reads();

    // FLAGS: each bit set by its event and cleared only by writing 1 to it
    expect_code_write(8'h50, 32'h55, REFUSED);
    expect_code_write(8'hA0, 32'd20, REFUSED);
    commit();
    write_register(ADDR_CONTROL, COMMIT);
    expect_flags(6'h07);
    write_register(ADDR_FLAGS, 32'h0);
    expect_flags(6'h07);
    write_register(ADDR_FLAGS, 32'h2);
    expect_flags(6'h05);
    write_register(ADDR_FLAGS, 32'hFFFF_FFF8);
    expect_flags(6'h05);
    write_register(ADDR_FLAGS, 32'h1);
    expect_flags(6'h04);
    write_register(ADDR_FLAGS, 32'h3F);
    expect_flags(6'h00);

    // STATUS through commit and strobes; the second strobe frees bank 0
    check_status();
    strobe();
    check_status();
    expect_code_write(8'h4A, 32'h1, REFUSED);
    strobe();
    check_status();
    for (int i = 0; i < TABLE_WORDS; i++) begin
      bit [31:0] data = random32();
      if (i == 32)
        data = 32'd1 + (data % 16);
      expect_code_write(code_address(1'b0, i), data, ACTED);
    end
    expect_code_write(8'h8C, 32'h1, REFUSED);
    clear_flags();
    sweep_reads();
    read_id();
  endtask

  // Picks the falling reg_clk edge for a request, at least `lead` cycles ahead, whose request
  // level reaches the core 0.4 to 0.6 of a clk period after a clk rise. The level rises one and
  // a half reg_clk periods after that edge (pin register, then request level), and the core's
  // synchronizer takes it at the next clk rise. Requests at that phase cross to the core in the
  // same number of cycles, so a sweep of an event against them is repeatable.
  // The phase is taken from edge_time, which moves together with cycle. A falling reg_clk edge
  // can meet a clk rise in one time step, before the monitor has counted that rise.
  task automatic plan_request(int lead, output int edges, output longint raise_cycle);
    realtime now = $realtime;
    for (edges = 1; edges <= 64; edges++) begin
      realtime since = now + edges * reg_period - edge_time;
      longint rises = longint'($floor(since / clk_period));
      realtime level = since + 1.5 * reg_period;
      real phase = (level - $floor(level / clk_period) * clk_period) / clk_period;
      if (rises >= lead && phase >= 0.4 && phase < 0.6) begin
        raise_cycle = cycle + rises;
        return;
      end
    end
    fail("bench error: no falling reg_clk edge at the wanted phase");
    finish_run();
  endtask

  // Picks the falling reg_clk edge for a request, at least `lead` cycles ahead, whose second
  // rising reg_clk edge with reg_req high lies 1 ns or more from every clk edge, and returns
  // the cycle in which the access acts, the one that begins at the fourth clk edge after that
  // reg_clk edge. The raising edge itself keeps 0.5 ns from clk edges, so the bench counts its
  // cycle without a race.
  task automatic plan_acting(int lead, output int edges, output longint raise_cycle, output longint act_cycle);
    realtime now = $realtime;
    realtime last_edge = edge_time;
    longint last_cycle = cycle;
    if (reg_shift != 0.0)
      fail("bench error: an access planned across a reg_clk shift");
    if (now - last_edge > clk_period - 0.01) begin
      last_edge += clk_period;
      last_cycle++;
    end
    for (edges = 1; edges <= 64; edges++) begin
      realtime raise_time = now + edges * reg_period - last_edge;
      realtime level_time = raise_time + 1.5 * reg_period;
      longint raise_rises = longint'($floor(raise_time / clk_period));
      longint level_rises = longint'($floor(level_time / clk_period));
      realtime raise_margin = raise_time - raise_rises * clk_period;
      realtime level_margin = level_time - level_rises * clk_period;
      if (raise_margin >= 0.5 && clk_period - raise_margin >= 0.5 && level_margin >= 1.0 && clk_period - level_margin >= 1.0
          && raise_rises >= lead) begin
        raise_cycle = last_cycle + raise_rises;
        act_cycle = last_cycle + level_rises + 4;
        return;
      end
    end
    fail("bench error: no falling reg_clk edge clear of the clk edges");
    finish_run();
  endtask

  task automatic raise_planned(int edges, longint raise_cycle, bit write, bit [7:0] address, bit [31:0] wdata);
    repeat (edges) @(negedge reg_clk);
    if (cycle != raise_cycle)
      fail($sformatf("bench error: request planned for cycle %0d went up in cycle %0d", raise_cycle, cycle));
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    open_window(address);
  endtask

  // TEST: BIST START AGAINST A FIRST BEAT
  // BIST_START raised at the fixed phase, with the first beat of a carrier-slot offered from the
  // edge `offset` cycles after the cycle in which reg_req rises. A beat taken before the start
  // acts puts the carrier-slot in flight, so the start is refused. A start that is taken holds
  // est_ready low from the cycle in which it acts, so no beat may be taken between the request
  // and the end of the test.
  task automatic bist_start_point(int offset, output bit refused);
    int id = slots_started;
    int edges;
    longint raise_cycle;
    bit [31:0] value;
    start_hold = 1'b1;
    send(2 + id % 8, parity);
    @(negedge reg_clk);
    while (reg_ack) @(negedge reg_clk);
    plan_request(3, edges, raise_cycle);
    first_beat_cycle = raise_cycle + offset;
    start_hold = 1'b0;
    raise_planned(edges, raise_cycle, 1'b1, ADDR_CONTROL, BIST_START);
    await_ack(value);
    drop_request();
    judge_write(ADDR_CONTROL, BIST_START);
    wait_started(id + 1);
    first_beat_cycle = -1;

    // a beat inside the window leaves the outcome to FLAGS.BIST
    if (bist_outcome == UNDECIDED) begin
      flags_unknown[FLAG_BIST] = 1'b1;
      check_flags();
      if (!flags[FLAG_BIST]) begin
        fail($sformatf("BIST start taken although the first beat was taken %0d cycles after the request rose",
                       slot_start_cycle[id] - raise_cycle));
        finish_run();
      end
      bist_outcome = REFUSED;
    end
    refused = bist_outcome == REFUSED;
    drain();
    clear_flags();
  endtask

  task automatic test_bist_start();
    bit tag;
    bit [31:0] value;
    int first;
    int edges;
    int span;
    int switches;
    int last_refused;
    longint raise_cycle;
    string outcomes;
    bit refused [0:31];
    cycle_limit = 200000;
    read_id();
    use_table(3, tag);

    // a refused start before any test leaves the BIST state at its reset value
    first = slots_started;
    send(2, tag);
    wait_started(first + 1);
    write_register(ADDR_CONTROL, BIST_START);
    if (bist_outcome != REFUSED)
      fail("BIST start with a carrier-slot in flight was not refused");
    port_access(1'b0, ADDR_STATUS, 32'h0, value);
    if (value[8:6] != 3'b000)
      fail($sformatf("STATUS %03h after a refused BIST start, expected BIST_RUN, BIST_DONE and BIST_PASS low", value[8:0]));
    expect_flags(6'h08);
    clear_flags();
    drain();

    // length of a window at the fixed phase
    @(negedge reg_clk);
    while (reg_ack) @(negedge reg_clk);
    plan_request(3, edges, raise_cycle);
    raise_planned(edges, raise_cycle, 1'b0, ADDR_STATUS, 32'h0);
    await_ack(value);
    drop_request();
    judge_read(ADDR_STATUS, value);
    span = int'(window_end - raise_cycle);
    if (span > 30) begin
      fail($sformatf("bench error: a window of %0d cycles is too long for the sweep", span));
      span = 30;
    end

    // The first beat moves from the request to the end of the window. The start is refused up
    // to one offset and taken from the next on.
    for (int offset = 0; offset <= span; offset++)
      bist_start_point(offset, refused[offset]);
    switches = 0;
    last_refused = -1;
    outcomes = "";
    for (int offset = 0; offset <= span; offset++) begin
      outcomes = {outcomes, refused[offset] ? "1" : "0"};
      if (refused[offset])
        last_refused = offset;
      if (offset > 0 && refused[offset] != refused[offset-1])
        switches++;
    end
    note($sformatf("BIST start refused with the first beat at offsets 0 to %0d: %s, last refused at %0d", span, outcomes,
                   last_refused));
    if (!refused[0] || refused[span] || switches != 1)
      fail($sformatf("a BIST start against a first beat is not refused first, then taken, with one switch (%0d switches)",
                     switches));
    final_checks();
    read_check(ADDR_BIST_FAIL);
  endtask

  // TEST: MEMORY BIST
  task automatic test_bist();
    bit [31:0] value;
    int first;
    cycle_limit = 150000;
    read_id();
    check_status();
    read_check(ADDR_BIST_FAIL);

    // commit and BIST together from idle; a carrier-slot waits at the input throughout
    load_table(1'b1, 3);
    write_register(ADDR_CONTROL, COMMIT | BIST_START);
    if (commit_outcome != ACTED || bist_outcome != ACTED)
      fail("commit with BIST from idle was not taken");
    port_access(1'b0, ADDR_STATUS, 32'h0, value);
    if (!value[STATUS_BIST_RUN] || !value[2])
      fail($sformatf("STATUS %03h just after the BIST start, expected BIST_RUN and PENDING", value[8:0]));
    check_status();
    strobe();
    send(2, 1'b1);
    check_status();
    wait (!bist_running);
    wait_cycles(20);
    check_status();
    port_access(1'b0, ADDR_STATUS, 32'h0, value);
    if (value[8:6] != 3'b110)
      fail($sformatf("STATUS %03h after the test, expected BIST_DONE and BIST_PASS", value[8:0]));
    read_check(ADDR_BIST_FAIL);
    expect_flags(6'h00);

    // BIST requested in mid-traffic is refused and the traffic goes on
    first = slots_started;
    gap_percent = 10;
    for (int i = 0; i < 4; i++)
      send(3 + i, 1'b1);
    wait_started(first + 1);
    wait_free(1'b0);
    load_table(1'b0, 6);
    write_register(ADDR_CONTROL, BIST_START);
    if (bist_outcome != REFUSED)
      fail("BIST start with a carrier-slot in flight was not refused");
    expect_flags(6'h08);
    clear_flags();
    write_register(ADDR_CONTROL, COMMIT | BIST_START);
    if (bist_outcome != REFUSED || commit_outcome != ACTED)
      fail("commit with BIST in mid-traffic: the commit must act and BIST be refused");
    check_status();
    strobe();
    send(7, parity);
    send(8, parity);
    wait_gram_started(first + 3);
    write_register(ADDR_CONTROL, BIST_START);
    if (bist_outcome != REFUSED)
      fail("BIST start during Gram output was not refused");
    expect_flags(6'h08);
    clear_flags();
    final_checks();
    read_check(ADDR_BIST_FAIL);
  endtask

  // MAIN
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
    bind_bank[0] = 1'b0;
    bind_bank[1] = 1'b0;
    inflight_bank[0] = 0;
    inflight_bank[1] = 0;
    case (test_name)
      "core_reset": reg_phase = 7.77;
      "reg_reset": reg_phase = 11.03;
      default: reg_phase = 4.13;
    endcase
    load_vectors();
    power_on();
    case (test_name)
      "virus": test_virus();
      "random": test_random();
      "edges": test_edges();
      "banks": test_banks();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "regs": test_regs();
      "bist": test_bist();
      "bist_start": test_bist_start();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
