`timescale 1ns/1ps

module idle_gates (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic clear,
  input logic fe_start,
  input logic fe_done,
  input logic st_wr_en,
  input logic fe_clk,
  input logic gram_start,
  input logic gram_done,
  input logic gram_clk
);

  // GATED CLOCK EDGES
  int unsigned fe_edges = 0;
  int unsigned gram_edges = 0;

  always @(posedge fe_clk) fe_edges <= fe_edges + 1;
  always @(posedge gram_clk) gram_edges <= gram_edges + 1;

  // IDLE CYCLES
  // A unit is idle while its done level is high and neither its start nor
  // clear is raised. The front end raises fe_done with its last store write
  // still on the port, so that cycle does not count. The gate latches its
  // enable while clk is low, so an edge sampled idle must not reach the gated
  // clock, and the edge count sampled at the next edge must be unchanged.
  logic fe_idle;
  logic gram_idle;

  assign fe_idle = rst_n && !test_mode && fe_done && !st_wr_en && !fe_start && !clear;
  assign gram_idle = rst_n && !test_mode && gram_done && !gram_start && !clear;

  int unsigned fe_idle_cycles = 0;
  int unsigned gram_idle_cycles = 0;
  int unsigned fe_misses = 0;
  int unsigned gram_misses = 0;

  always @(posedge clk) begin
    if (fe_idle) fe_idle_cycles++;
    if (gram_idle) gram_idle_cycles++;
  end

  fe_gate_closed_when_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    fe_idle |=> $stable(fe_edges)
  ) else begin
    fe_misses++;
    if (fe_misses <= 10) $error("%m: front-end clock ran in an idle cycle");
  end

  gram_gate_closed_when_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    gram_idle |=> $stable(gram_edges)
  ) else begin
    gram_misses++;
    if (gram_misses <= 10) $error("%m: Gram clock ran in an idle cycle");
  end

  final begin
    $display("NOTE idle gates %m: front end %0d idle cycles, %0d with a clock edge; Gram unit %0d idle cycles, %0d with a clock edge",
             fe_idle_cycles, fe_misses, gram_idle_cycles, gram_misses);
  end

endmodule

bind smg_lane idle_gates u_idle_gates (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .clear(clear),
  .fe_start(fe_start),
  .fe_done(fe_done),
  .st_wr_en(st_wr_en),
  .fe_clk(fe_clk),
  .gram_start(gram_start),
  .gram_done(gram_done),
  .gram_clk(gram_clk)
);
