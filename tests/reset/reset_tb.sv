`timescale 1ns/1ps
module reset_tb;

  localparam real CLK_PERIOD = 6.51;
  localparam real REG_CLK_PERIOD = 25.0;
  localparam int RUN_CYCLES = 600;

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
  logic         slot_strobe = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h00;
  logic [31:0]  reg_wdata = 32'h0;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  // Inputs other than the clocks and resets are known from time 0, and no
  // memory is loaded.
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
    .slot_strobe(slot_strobe),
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

  // CLOCKS
  // reg_clk starts off the clk grid so that the two domains never share an edge.
  initial forever #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3.3;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // SAMPLING
  // Each domain is sampled from the release of its own reset.
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  int core_samples = 0;
  int reg_samples = 0;
  int unknown [string];
  logic [15:0] scan_unknown = '0;

  task automatic sample(string name, logic [15:0] value);
    if (!$isunknown(value)) return;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      $display("NOTE %s is first X at %0.2f ns", name, $realtime);
    end
    unknown[name]++;
  endtask

  always @(negedge clk) if (core_checking) begin
    core_samples++;
    sample("est_ready", est_ready);
    sample("gram_valid", gram_valid);
    sample("gram_last", gram_last);
    sample("resp_valid", resp_valid);
    sample("resp_last", resp_last);
    sample("scan_out", scan_out);
    for (int chain = 0; chain < 16; chain++) if ($isunknown(scan_out[chain])) scan_unknown[chain] = 1'b1;
  end

  always @(negedge reg_clk) if (reg_checking) begin
    reg_samples++;
    sample("reg_ack", reg_ack);
  end

  // REGISTER ACCESS
  int accesses = 0;

  task automatic await_ack(logic level, bit [7:0] address);
    int waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== level && waited < 100);
    if (reg_ack !== level) begin
      $display("RESULT FAIL, reg_ack did not go to %b for address %02h", level, address);
      $finish;
    end
  endtask

  task automatic access(bit write, bit [7:0] address, bit [31:0] data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    await_ack(1'b1, address);
    if (!write) $display("NOTE read %02h: %08h", address, reg_rdata);
    reg_req = 1'b0;
    await_ack(1'b0, address);
    accesses++;
  endtask

  // SEQUENCE
  // Both resets are low from time 0 and are released on a falling edge of
  // their own clock, the core reset first.
  initial begin
    automatic string names = "";

    repeat (8) @(negedge reg_clk);
    @(negedge clk) rst_n = 1'b1;
    core_checking = 1'b1;
    @(negedge reg_clk) reg_rst_n = 1'b1;
    reg_checking = 1'b1;

    access(1'b0, 8'h00, 32'h0);               // ID
    access(1'b1, 8'h80, 32'h1234_5678);       // bank 1 code 0, free after reset
    access(1'b0, 8'h80, 32'h0);
    @(negedge clk) slot_strobe = 1'b1;
    @(negedge clk) slot_strobe = 1'b0;
    access(1'b0, 8'h02, 32'h0);               // STATUS
    while (core_samples < RUN_CYCLES) @(negedge clk);

    foreach (unknown[name]) $display("NOTE %s is X in %0d samples", name, unknown[name]);
    if (scan_unknown != 0) $display("NOTE scan_out bits ever X: %b, at the end: %b (chain 15 first)", scan_unknown, scan_out);
    if (unknown.num() == 0)
      $display("RESULT PASS, no X on the control outputs in %0d clk and %0d reg_clk cycles after reset, %0d register accesses",
               core_samples, reg_samples, accesses);
    else begin
      foreach (unknown[name]) names = {names, names == "" ? "" : ", ", name};
      $display("RESULT FAIL, X on %s in %0d clk and %0d reg_clk cycles after reset", names, core_samples, reg_samples);
    end
    $finish;
  end

endmodule
