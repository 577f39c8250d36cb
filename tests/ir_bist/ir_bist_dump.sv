`timescale 1ns/1ps

// The dump opens on the first clk edge after the BIST engine leaves IDLE and
// closes on the first edge back in IDLE. Its state register keeps its name
// in the netlist. +ir_vcd=FILE names the dump.
module ir_bist_dump;
  string vcd_file = "ir_bist.vcd";
  logic  running;
  bit    opened = 1'b0;
  bit    closed = 1'b0;
  longint cycles = 0;

  assign running = |{smg_tb.dut.\u_bist.state[3] , smg_tb.dut.\u_bist.state[2] ,
                     smg_tb.dut.\u_bist.state[1] , smg_tb.dut.\u_bist.state[0] };

  initial begin
    void'($value$plusargs("ir_vcd=%s", vcd_file));
    $dumpfile(vcd_file);
  end

  // Only the netlist's own level: every net and port of the flat block,
  // nothing of the bench or inside the cell and macro models.
  always @(posedge smg_tb.clk) begin
    if (!opened && running === 1'b1) begin
      opened = 1'b1;
      $dumpvars(1, smg_tb.dut);
      $display("IR_BIST window open %0.3f ns", $realtime);
    end else if (opened && !closed) begin
      cycles++;
      if (running === 1'b0) begin
        closed = 1'b1;
        $dumpoff;
        $dumpflush;
        $display("IR_BIST window close %0.3f ns %0d cycles", $realtime, cycles);
      end
    end
  end

  final begin
    if (!opened) $display("IR_BIST window never opened");
    else if (!closed) $display("IR_BIST window never closed");
  end
endmodule

bind smg_tb ir_bist_dump u_ir_bist_dump ();
