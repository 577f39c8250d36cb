`timescale 1ns/1ps

module bist_accesses (
  input logic clk,
  input logic bist_en,
  input logic men,
  input logic wen,
  input logic ren
);

  // ACCESS COUNT
  // Sampled on the macro's clock edge, as the macro takes its BIST pins. A
  // March operation is a plain read or a plain write, so an access that is
  // both, or neither, is counted apart.
  int unsigned reads = 0;
  int unsigned writes = 0;
  int unsigned both = 0;
  int unsigned neither = 0;

  always @(posedge clk) begin
    if (bist_en === 1'b1 && men === 1'b1) begin
      if (wen === 1'b1 && ren === 1'b1)
        both++;
      else if (wen === 1'b1)
        writes++;
      else if (ren === 1'b1)
        reads++;
      else
        neither++;
    end
  end

  final begin
    $display("NOTE bist accesses %m: %0d reads, %0d writes, %0d both, %0d neither", reads, writes, both, neither);
  end

endmodule

bind smg_sram_1p bist_accesses u_bist_port (
  .clk(clk),
  .bist_en(port_bist_en),
  .men(port_bist_men),
  .wen(port_bist_wen),
  .ren(port_bist_ren)
);

bind smg_sram_2p bist_accesses u_bist_port_a (
  .clk(clk),
  .bist_en(bist_en_q),
  .men(a_bist_men_q),
  .wen(bist_wen_q),
  .ren(bist_ren_q)
);

bind smg_sram_2p bist_accesses u_bist_port_b (
  .clk(clk),
  .bist_en(bist_en_q),
  .men(b_bist_men_q),
  .wen(1'b0),
  .ren(bist_ren_q)
);
