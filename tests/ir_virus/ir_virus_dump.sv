`timescale 1ns/1ps

// Dumps the block's nets over the virus run's overlap window, or a part of it.
module ir_virus_dump;
  string  vcd_file = "ir_virus.vcd";
  int     skip = 0;    // cycles left out after the overlap opens
  int     length = 0;  // cycles dumped, 0 for the rest of the overlap
  bit     opened = 1'b0;
  bit     closed = 1'b0;
  longint cycles = 0;
  realtime overlap_start = -1.0;
  longint overlap_cycles = 0;

  initial begin
    void'($value$plusargs("ir_vcd=%s", vcd_file));
    void'($value$plusargs("ir_skip=%d", skip));
    void'($value$plusargs("ir_cycles=%d", length));
    $dumpfile(vcd_file);
  end

  // The overlap is the bench's own: from 100 cycles after est_ready rose for
  // carrier-slot 3 to 100 cycles before that slot's front end ends. The
  // driver compares it with the bench's FIGURE lines after the run.
  always @(posedge smg_tb.clk) begin
    if (overlap_start < 0.0 && smg_tb.slots_started > 3 && smg_tb.slot_ready_time[3] >= 0.0) begin
      overlap_start = smg_tb.slot_ready_time[3] + (100 + skip) * smg_tb.clk_period;
      overlap_cycles = 1088 * ((16 + smg_tb.lanes - 1) / smg_tb.lanes) - 200 - skip;
      if (length == 0 || length > overlap_cycles)
        length = int'(overlap_cycles);
      if ($realtime > overlap_start)
        $display("IR_VIRUS window missed, carrier-slot 3 started at %0.3f ns", $realtime);
    end
    if (!opened && overlap_start >= 0.0 && $realtime >= overlap_start) begin
      opened = 1'b1;
      $dumpvars(1, smg_tb.dut);
      $display("IR_VIRUS window open %0.3f ns", $realtime);
    end else if (opened && !closed) begin
      cycles++;
      if (cycles == length) begin
        closed = 1'b1;
        $dumpoff;
        $dumpflush;
        $display("IR_VIRUS window close %0.3f ns %0d cycles", $realtime, cycles);
      end
    end
  end

  final begin
    if (!opened) $display("IR_VIRUS window never opened");
    else if (!closed) $display("IR_VIRUS window never closed");
  end
endmodule

bind smg_tb ir_virus_dump u_ir_virus_dump ();
