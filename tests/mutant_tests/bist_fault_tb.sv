`timescale 1ns/1ps
module bist_fault_tb;

  localparam real CLK_PERIOD = 6.51;
  localparam real REG_CLK_PERIOD = 25.0;
  localparam int BIST_LIMIT_CYCLES = 10000;

  // REGISTER MAP
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_BIST_FAIL = 8'h04;
  localparam bit [31:0] BIST_START = 32'h2;
  localparam int BIST_RUN = 6;
  localparam int BIST_DONE = 7;
  localparam int BIST_PASS = 8;

  // FAULT PLACES
  localparam int STORE_HALF = 0;
  localparam int STORE_ANTENNA = 5;
  localparam int ESTIMATE_ANTENNA = 2;
  localparam int ESTIMATE_ADDRESS = 254;
  localparam int STORE_MACRO = 8 * STORE_HALF + STORE_ANTENNA;
  localparam int ESTIMATE_MACRO = 16 + ESTIMATE_ANTENNA;
  localparam bit [23:0] EXPECTED_FAIL = (24'd1 << STORE_MACRO) | (24'd1 << ESTIMATE_MACRO);

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         est_ready;
  logic         gram_valid;
  logic [127:0] gram_data;
  logic         gram_last;
  logic         resp_valid;
  logic [127:0] resp_data;
  logic         resp_last;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h00;
  logic [31:0]  reg_wdata = 32'h0;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  sepik_smg dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .est_valid(1'b0),
    .est_ready(est_ready),
    .est_data(128'b0),
    .est_first(1'b0),
    .est_slot(1'b0),
    .gram_valid(gram_valid),
    .gram_ready(1'b1),
    .gram_data(gram_data),
    .gram_last(gram_last),
    .resp_valid(resp_valid),
    .resp_ready(1'b1),
    .resp_data(resp_data),
    .resp_last(resp_last),
    .slot_strobe(1'b0),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  macro_faults #(
    .STORE_HALF(STORE_HALF),
    .STORE_ANTENNA(STORE_ANTENNA),
    .ESTIMATE_ANTENNA(ESTIMATE_ANTENNA),
    .ESTIMATE_ADDRESS(ESTIMATE_ADDRESS)
  ) u_faults (
    .clk(clk)
  );

  // CLOCKS
  initial forever #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3.3;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // REGISTER ACCESS
  task automatic finish(bit passed, string text);
    $display("RESULT %s, %s", passed ? "PASS" : "FAIL", text);
    $finish;
  endtask

  task automatic await_ack(logic level, bit [7:0] address);
    int waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== level && waited < 100);
    if (reg_ack !== level)
      finish(1'b0, $sformatf("reg_ack did not go to %b for address %02h", level, address));
  endtask

  task automatic access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    await_ack(1'b1, address);
    value = reg_rdata;
    reg_req = 1'b0;
    await_ack(1'b0, address);
  endtask

  // SEQUENCE
  initial begin
    bit [31:0] status;
    bit [31:0] fail_bits;
    longint start_cycle;
    string misses;

    repeat (8) @(negedge reg_clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge reg_clk) reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    access(1'b1, ADDR_CONTROL, BIST_START, status);
    start_cycle = cycle;
    do begin
      access(1'b0, ADDR_STATUS, 32'h0, status);
      if (cycle - start_cycle > BIST_LIMIT_CYCLES)
        finish(1'b0, $sformatf("STATUS %03h, BIST_DONE not set %0d cycles after the start", status[8:0], cycle - start_cycle));
    end while (!status[BIST_DONE] || status[BIST_RUN]);
    access(1'b0, ADDR_BIST_FAIL, 32'h0, fail_bits);

    $display("NOTE BIST done within %0d cycles of the start, STATUS %03h, BIST_FAIL %06h, expected %06h",
             cycle - start_cycle, status[8:0], fail_bits[23:0], EXPECTED_FAIL);
    $display("NOTE store macro %0d: %0d writes to the stuck cell undone", STORE_MACRO, u_faults.writes_undone);
    $display("NOTE estimate macro %0d: %0d port B reads of word %0d spoiled", ESTIMATE_MACRO, u_faults.reads_spoiled,
             ESTIMATE_ADDRESS);

    if (status[BIST_PASS])
      misses = {misses, ", BIST_PASS set"};
    if (fail_bits[23:0] != EXPECTED_FAIL)
      misses = {misses, $sformatf(", BIST_FAIL %06h", fail_bits[23:0])};
    if (u_faults.writes_undone == 0 || u_faults.reads_spoiled == 0)
      misses = {misses, ", a fault was never met"};
    if (misses == "")
      finish(1'b1, $sformatf("BIST_FAIL names store macro %0d and estimate macro %0d, and nothing else",
                             STORE_MACRO, ESTIMATE_MACRO));
    else
      finish(1'b0, $sformatf("expected BIST_FAIL %06h%s", EXPECTED_FAIL, misses));
  end

endmodule
