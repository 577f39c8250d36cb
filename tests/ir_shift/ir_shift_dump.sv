`timescale 1ns/1ps

// Dumps the block's nets between two rising clk edges of the scan bench.
module ir_shift_dump;
  string vcd_file = "ir_shift.vcd";
  int    open_edge = 0;
  int    close_edge = 0;
  int    edges = 0;

  initial begin
    void'($value$plusargs("ir_vcd=%s", vcd_file));
    if (!$value$plusargs("ir_open=%d", open_edge) || !$value$plusargs("ir_close=%d", close_edge)
        || open_edge < 1 || close_edge <= open_edge)
      $error("ir_shift_dump needs +ir_open=N and +ir_close=M with 0 < N < M");
    $dumpfile(vcd_file);
  end

  // Only the netlist's own level: every net and port of the flat block,
  // nothing of the bench or inside the cell and macro models.
  always @(posedge scan_tb.clk) begin
    edges++;
    if (edges == open_edge) begin
      $dumpvars(1, scan_tb.dut);
      $display("IR_SHIFT window open %0.3f ns", $realtime);
    end else if (edges == close_edge) begin
      $dumpoff;
      $dumpflush;
      $display("IR_SHIFT window close %0.3f ns %0d cycles", $realtime, close_edge - open_edge);
    end
  end

  final begin
    if (edges < open_edge) $display("IR_SHIFT window never opened");
    else if (edges < close_edge) $display("IR_SHIFT window never closed");
  end
endmodule

bind scan_tb ir_shift_dump u_ir_shift_dump ();
