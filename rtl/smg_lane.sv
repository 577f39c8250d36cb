// One lane: front end and Gram unit, each behind its own clock gate.
module smg_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         clear,
  input  logic [2:0]   phase,
  input  logic         fe_start,
  input  logic [4:0]   fe_count,
  input  logic [511:0] code_chips_flat,
  input  logic [111:0] code_window_flat,
  input  logic [783:0] factor_l_flat,
  input  logic [111:0] factor_r_flat,
  input  logic         est_half,
  output logic         est_rd_en,
  output logic [7:0]   est_rd_addr_a,
  output logic [7:0]   est_rd_addr_b,
  input  logic [31:0]  est_rd_data_a,
  input  logic [31:0]  est_rd_data_b,
  output logic         st_wr_en,
  output logic [7:0]   st_wr_addr,
  output logic         st_wr_upper,
  output logic [23:0]  st_wr_data,
  output logic         fe_done,
  output logic         fe_busy,
  input  logic         gram_start,
  input  logic [4:0]   gram_count,
  output logic         st_rd_en,
  output logic [7:0]   st_rd_addr,
  input  logic [47:0]  st_rd_data,
  output logic         blk_valid,
  output logic [127:0] blk_data,
  output logic         blk_end,
  input  logic         blk_ready,
  output logic         gram_done,
  output logic         gram_busy
);

  // FRONT END
  // The gates are also open during reset. A reset that is low from the start
  // gives no edge, so a flop behind a closed gate would keep its start state in
  // simulation from random values.
  logic fe_clk;

  smg_clock_gate u_fe_gate (
    .clk(clk),
    .enable(fe_start || clear || fe_busy || !rst_n),
    .test_enable(test_mode),
    .gated_clk(fe_clk)
  );

  smg_front_end #(
    .LANES(LANES),
    .LANE(LANE)
  ) u_front_end (
    .clk(fe_clk),
    .rst_n(rst_n),
    .clear(clear),
    .phase(phase),
    .fe_start(fe_start),
    .fe_count(fe_count),
    .code_chips_flat(code_chips_flat),
    .code_window_flat(code_window_flat),
    .factor_l_flat(factor_l_flat),
    .factor_r_flat(factor_r_flat),
    .est_half(est_half),
    .est_rd_en(est_rd_en),
    .est_rd_addr_a(est_rd_addr_a),
    .est_rd_addr_b(est_rd_addr_b),
    .est_rd_data_a(est_rd_data_a),
    .est_rd_data_b(est_rd_data_b),
    .st_wr_en(st_wr_en),
    .st_wr_addr(st_wr_addr),
    .st_wr_upper(st_wr_upper),
    .st_wr_data(st_wr_data),
    .fe_done(fe_done),
    .fe_busy(fe_busy)
  );

  // GRAM UNIT
  logic gram_clk;

  smg_clock_gate u_gram_gate (
    .clk(clk),
    .enable(gram_start || clear || gram_busy || !rst_n),
    .test_enable(test_mode),
    .gated_clk(gram_clk)
  );

  smg_gram #(
    .LANES(LANES),
    .LANE(LANE)
  ) u_gram (
    .clk(gram_clk),
    .rst_n(rst_n),
    .clear(clear),
    .phase(phase),
    .gram_start(gram_start),
    .gram_count(gram_count),
    .st_rd_en(st_rd_en),
    .st_rd_addr(st_rd_addr),
    .st_rd_data(st_rd_data),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_end(blk_end),
    .blk_ready(blk_ready),
    .gram_done(gram_done),
    .gram_busy(gram_busy)
  );

endmodule
