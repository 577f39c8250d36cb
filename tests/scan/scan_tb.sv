`timescale 1ns/1ps
module scan_tb;

  localparam real PERIOD = 40.0;
  localparam int MAX_CYCLES = 4096;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [15:0]  pattern [MAX_CYCLES];
  int           cycles;

  // DESIGN
  // Every functional input is held low. In test mode the reset synchronizers
  // pass the raw resets, which stay released, so no flop is cleared.
  sepik_smg dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .est_valid(1'b0),
    .est_ready(),
    .est_data(128'b0),
    .est_first(1'b0),
    .est_slot(1'b0),
    .gram_valid(),
    .gram_ready(1'b0),
    .gram_data(),
    .gram_last(),
    .resp_valid(),
    .resp_ready(1'b0),
    .resp_data(),
    .resp_last(),
    .slot_strobe(1'b0),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr(8'b0),
    .reg_wdata(32'b0),
    .reg_rdata(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge, half a period
  // away from the capture edge. Line n gives scan_out after n rising edges.
  initial begin
    string file;
    if (!$value$plusargs("pattern=%s", file) || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan_tb needs +pattern=FILE and +cycles=N");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $error("scan_tb takes at most %0d cycles", MAX_CYCLES);
      $finish;
    end
    $readmemb(file, pattern, 0, cycles - 1);
    scan_in = pattern[0];
    for (int cycle = 1; cycle < cycles; cycle++) begin
      #(PERIOD / 2) clk = 1'b1; reg_clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0; reg_clk = 1'b0;
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
