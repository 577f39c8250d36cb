`timescale 1ns/1ps
module recurrence_tb;
  import smg_pkg::*;

  localparam int LANES = 2;
  localparam int LIMIT = 8;
  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] phase = '0;
  logic fe_start = 1'b0;
  longint cycle = 0;

  initial forever #3.255 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= rst_n ? phase + 3'd1 : '0;
  end

  // CASE
  logic [127:0] slot_beats [SLOT_BEATS];
  logic [31:0]  table_words [2 * CODES + 1];
  logic [127:0] expected_beats [3 * RESPONSE_CHIPS * CODES / 2];
  logic [4:0]   count;
  logic [16*32-1:0] chips_flat;
  logic [16*7-1:0]  windows_flat;
  logic [28*28-1:0] factor_l_flat;
  logic [8*14-1:0]  factor_r_flat;
  logic [31:0]  estimate [ANTENNAS][TAPS];

  initial begin
    string slot_file, table_file, expect_file;
    if (!$value$plusargs("slot=%s", slot_file) || !$value$plusargs("table=%s", table_file)
        || !$value$plusargs("expect=%s", expect_file)) begin
      $display("RESULT FAIL, the bench needs +slot, +table and +expect");
      $finish;
    end
    $readmemh(slot_file, slot_beats);
    $readmemh(table_file, table_words);
    $readmemh(expect_file, expected_beats);
    if ($isunknown(slot_beats[SLOT_BEATS-1]) || $isunknown(table_words[2*CODES]) || $isunknown(expected_beats[0])) begin
      $display("RESULT FAIL, cannot read %s, %s or %s", slot_file, table_file, expect_file);
      $finish;
    end
    for (int e = 0; e < FACTOR_ELEMENTS; e++) begin
      factor_l_flat[28*e +: 14] = slot_beats[e / 4][32*(e % 4) +: 14];
      factor_l_flat[28*e + 14 +: 14] = slot_beats[e / 4][32*(e % 4) + 16 +: 14];
    end
    for (int i = 0; i < ANTENNAS; i++) factor_r_flat[14*i +: 14] = slot_beats[7 + i / 4][32*(i % 4) +: 14];
    for (int j = 0; j < TAPS; j++)
      for (int a = 0; a < ANTENNAS; a++) estimate[a][j] = slot_beats[FACTOR_BEATS + 2*j + a / 4][32*(a % 4) +: 32];
    for (int k = 0; k < CODES; k++) begin
      chips_flat[32*k +: 32] = table_words[k];
      windows_flat[7*k +: 7] = table_words[CODES + k][6:0];
    end
    count = table_words[2 * CODES][4:0];
  end

  // STORE MODEL
  logic [47:0] store [ANTENNAS][256];
  int writes [ANTENNAS][256][2];

  // MEASUREMENT
  // An element opens when its row's last term (the pass-through of row 0)
  // is at the multiplier inputs and closes when it is there again as an
  // operand. y_7 has no later use and closes in the first cycle it could be
  // used, the one after it is written.
  longint opened_at [LANES][2][ANTENNAS];
  longint written_at [LANES][2][ANTENNAS];
  bit     open [LANES][2][ANTENNAS];
  int     histogram [LANES][16];
  int     measured [LANES];
  int     solved [LANES];
  int     stale [LANES];
  int     worst = 0;
  logic [LANES-1:0] done;

  task automatic close(int lane, int slot, int element, longint at);
    int figure = int'(at - opened_at[lane][slot][element]);
    if (written_at[lane][slot][element] <= opened_at[lane][slot][element] || written_at[lane][slot][element] >= at) begin
      stale[lane]++;
      if (stale[lane] <= 5) $display("NOTE lane %0d y_%0d of slot %0d used at cycle %0d before it was solved", lane, element, slot, at);
    end
    histogram[lane][figure < 15 ? figure : 15]++;
    measured[lane]++;
    if (figure > worst) worst = figure;
    open[lane][slot][element] = 1'b0;
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        rd_en;
    logic [7:0]  rd_addr_a;
    logic [7:0]  rd_addr_b;
    logic [31:0] rd_data_a;
    logic [31:0] rd_data_b;
    logic        st_wr_en;
    logic [7:0]  st_wr_addr;
    logic        st_wr_upper;
    logic [23:0] st_wr_data;
    logic        fe_busy;

    smg_front_end #(
      .LANES(LANES),
      .LANE(lane)
    ) u_front_end (
      .clk(clk),
      .rst_n(rst_n),
      .clear(1'b0),
      .phase(phase),
      .fe_start(fe_start),
      .fe_count(count),
      .code_chips_flat(chips_flat),
      .code_window_flat(windows_flat),
      .factor_l_flat(factor_l_flat),
      .factor_r_flat(factor_r_flat),
      .est_half(1'b0),
      .est_rd_en(rd_en),
      .est_rd_addr_a(rd_addr_a),
      .est_rd_addr_b(rd_addr_b),
      .est_rd_data_a(rd_data_a),
      .est_rd_data_b(rd_data_b),
      .st_wr_en(st_wr_en),
      .st_wr_addr(st_wr_addr),
      .st_wr_upper(st_wr_upper),
      .st_wr_data(st_wr_data),
      .fe_done(done[lane]),
      .fe_busy(fe_busy)
    );

    // ESTIMATE BUFFER MODEL
    // The request is registered, the macro is read on the next edge and its
    // capture register on the one after, so the data is there in the third
    // cycle after the request.
    logic        request_valid;
    logic [2:0]  request_antenna;
    logic [7:0]  request_a;
    logic [7:0]  request_b;
    logic        macro_valid;
    logic [2:0]  macro_antenna;
    logic [7:0]  macro_a;
    logic [7:0]  macro_b;

    always @(posedge clk) begin
      request_valid <= rd_en;
      request_antenna <= phase + 3'(lane);
      request_a <= rd_addr_a;
      request_b <= rd_addr_b;
      macro_valid <= request_valid;
      macro_antenna <= request_antenna;
      macro_a <= request_a;
      macro_b <= request_b;
      if (macro_valid) begin
        rd_data_a <= macro_a[7] ? 'x : estimate[macro_antenna][macro_a[6:0]];
        rd_data_b <= macro_b[7] ? 'x : estimate[macro_antenna][macro_b[6:0]];
      end
    end

    // STORE WRITES
    always @(posedge clk) if (st_wr_en) begin
      automatic logic [2:0] antenna = phase + 3'(lane);
      store[antenna][st_wr_addr][24*st_wr_upper +: 24] <= st_wr_data;
      writes[antenna][st_wr_addr][st_wr_upper]++;
    end

    // RECURRENCE
    wire       issue_valid = u_front_end.u_whitener.issue_valid;
    wire       issue_key = u_front_end.u_whitener.issue_key;
    wire [2:0] issue_row = u_front_end.u_whitener.issue_row;
    wire [2:0] issue_column = u_front_end.u_whitener.issue_column;
    wire       issue_slot = u_front_end.u_whitener.issue_slot;

    always @(posedge clk) if (rst_n) begin
      if (issue_valid && issue_row != 3'd0 && open[lane][issue_slot][issue_column])
        close(lane, issue_slot, issue_column, cycle);
      if (u_front_end.solved_valid) begin
        solved[lane]++;
        written_at[lane][u_front_end.solved_slot][u_front_end.solved_antenna] = cycle;
        if (u_front_end.solved_antenna == 3'd7 && open[lane][u_front_end.solved_slot][7])
          close(lane, u_front_end.solved_slot, 7, cycle + 1);
      end
      if (issue_valid && issue_key) begin
        open[lane][issue_slot][issue_row] = 1'b1;
        opened_at[lane][issue_slot][issue_row] = cycle;
      end
    end
  end

  // RUN
  initial begin
    automatic int wrong = 0;
    automatic int missing = 0;
    automatic int total_measured = 0;
    automatic int total_solved = 0;
    automatic int left_open = 0;
    automatic string figures = "";
    automatic string problems = "";
    automatic string separator;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    fe_start = 1'b1;
    @(negedge clk) fe_start = 1'b0;
    @(negedge clk);
    while (done != '1 && cycle < TIMEOUT) @(negedge clk);
    if (done != '1) begin
      $display("RESULT FAIL, the front ends did not finish within %0d cycles", TIMEOUT);
      $finish;
    end
    repeat (8) @(negedge clk);  // the last store write is in the cycle fe_done rises

    // STORE CONTENT
    for (int pair = 0; pair < (count + 1) / 2; pair++)
      for (int chip = 0; chip < RESPONSE_CHIPS; chip++)
        for (int antenna = 0; antenna < ANTENNAS; antenna++)
          for (int upper = 0; upper < 2; upper++) begin
            automatic int group = pair * RESPONSE_CHIPS + chip;
            automatic logic [383:0] beats = {expected_beats[3*group + 2], expected_beats[3*group + 1], expected_beats[3*group]};
            automatic logic [23:0] expected = beats[48*antenna + 24*upper +: 24];
            automatic int address = pair * 32 + chip;
            if (2 * pair + upper >= count) continue;
            if (writes[antenna][address][upper] != 1) missing++;
            else if (store[antenna][address][24*upper +: 24] !== expected) begin
              wrong++;
              if (wrong <= 5) $display("NOTE code %0d antenna %0d chip %0d stored %06h, expected %06h",
                                       2 * pair + upper, antenna, chip, store[antenna][address][24*upper +: 24], expected);
            end
          end

    // FIGURES
    for (int lane = 0; lane < LANES; lane++) begin
      total_measured += measured[lane];
      total_solved += solved[lane];
      for (int slot = 0; slot < 2; slot++)
        for (int element = 0; element < ANTENNAS; element++) left_open += open[lane][slot][element];
      figures = {figures, $sformatf("; lane %0d", lane)};
      separator = ": ";
      for (int figure = 0; figure < 16; figure++) begin
        if (histogram[lane][figure] == 0) continue;
        figures = {figures, separator, $sformatf("%0d cycles x %0d", figure, histogram[lane][figure])};
        separator = ", ";
      end
    end
    $display("NOTE %0d codes, %0d elements solved, %0d measured%s", count, total_solved, total_measured, figures);
    $display("NOTE store: %0d words wrong, %0d not written exactly once", wrong, missing);

    if (worst > LIMIT) problems = {problems, ", over the limit"};
    if (total_measured == 0 || total_measured != total_solved || left_open != 0)
      problems = {problems, $sformatf(", %0d of %0d solved elements measured and %0d left open", total_measured, total_solved, left_open)};
    if (stale.sum() != 0) problems = {problems, $sformatf(", %0d operands used before they were solved", stale.sum())};
    if (wrong != 0 || missing != 0) problems = {problems, $sformatf(", %0d store words wrong and %0d missing", wrong, missing)};
    $display("RESULT %s, worst recurrence %0d cycles (limit %0d) over %0d solved elements%s",
             problems == "" ? "PASS" : "FAIL", worst, LIMIT, total_measured, problems);
    $finish;
  end

endmodule
