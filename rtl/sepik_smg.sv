// System-matrix generator of one eight-antenna TD-SCDMA cell.
module sepik_smg #(
  parameter int LANES = 2 // set from the first synthesis: 2 to 5 accepted
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic [127:0] est_data,
  input  logic         est_first,
  input  logic         est_slot,

  output logic         gram_valid,
  input  logic         gram_ready,
  output logic [127:0] gram_data,
  output logic         gram_last,

  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [127:0] resp_data,
  output logic         resp_last,

  input  logic         slot_strobe,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  // Each region releases rst_n through its own synchronizer, which can sit
  // next to it, so that no reset tree spans the die. Two first stages can
  // resolve a release near a clk edge differently, so regions may leave reset
  // one cycle apart. That cannot take or lose a transfer: a region in reset shows its
  // neighbours the same levels as an idle one, and the earliest transfer
  // between regions (a beat counted by the estimate input) reaches its
  // receiver on the third edge after the sender's release. The lanes, the
  // store and the outputs wait for starts that need a whole carrier-slot.
  logic control_rst_n;     // sequencer, register file, code bank, BIST
  logic estimate_rst_n;    // estimate input and buffers
  logic store_rst_n;
  logic output_rst_n;      // response reader, Gram and response buses
  logic reg_side_rst_n;

  smg_reset_sync u_control_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(control_rst_n)
  );

  smg_reset_sync u_estimate_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(estimate_rst_n)
  );

  smg_reset_sync u_store_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(store_rst_n)
  );

  smg_reset_sync u_output_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(output_rst_n)
  );

  smg_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_side_rst_n)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // REGISTER PORT
  logic        request_level;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  smg_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_side_rst_n),
    .core_rst_n(rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  // REGISTER FILE
  logic        cb_wr_en;
  logic [7:0]  cb_addr;
  logic [31:0] cb_wdata;
  logic [31:0] cb_rdata;
  logic        cb_refused;
  logic        cb_count_error;
  logic        cb_commit;
  logic        cb_commit_refused;
  logic        tag_error;
  logic        status_parity;
  logic        status_current;
  logic        status_pending;
  logic [1:0]  status_busy;
  logic        in_flight;
  logic        frame_error;
  logic        bist_start;
  logic        bist_start_ahead;
  logic        bist_refused;
  logic        bist_running;
  logic        bist_done;
  logic        bist_pass;
  logic [23:0] bist_fail;

  smg_reg_file #(
    .LANES(LANES)
  ) u_reg_file (
    .clk(clk),
    .rst_n(control_rst_n),
    .request_level(request_level),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .cb_wr_en(cb_wr_en),
    .cb_addr(cb_addr),
    .cb_wdata(cb_wdata),
    .cb_rdata(cb_rdata),
    .cb_refused(cb_refused),
    .cb_count_error(cb_count_error),
    .cb_commit(cb_commit),
    .cb_commit_refused(cb_commit_refused),
    .tag_error(tag_error),
    .status_parity(status_parity),
    .status_current(status_current),
    .status_pending(status_pending),
    .status_busy(status_busy),
    .in_flight(in_flight),
    .frame_error(frame_error),
    .bist_start(bist_start),
    .bist_start_ahead(bist_start_ahead),
    .bist_refused(bist_refused),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail)
  );

  // STROBE PIN REGISTER
  logic strobe_pin;

  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      strobe_pin <= 1'b0;
    end else begin
      strobe_pin <= slot_strobe;
    end
  end

  // CODE BANKS
  logic         load_begin;
  logic         load_tag;
  logic         load_bank;
  logic [1:0]   bank_in_use;
  logic         fe_bank;
  logic         gram_bank;
  logic [511:0] code_chips_flat;
  logic [111:0] code_window_flat;
  logic [4:0]   fe_count;
  logic [4:0]   gram_count;

  smg_code_bank u_code_bank (
    .clk(clk),
    .rst_n(control_rst_n),
    .cb_wr_en(cb_wr_en),
    .cb_addr(cb_addr),
    .cb_wdata(cb_wdata),
    .cb_rdata(cb_rdata),
    .cb_refused(cb_refused),
    .cb_count_error(cb_count_error),
    .cb_commit(cb_commit),
    .cb_commit_refused(cb_commit_refused),
    .slot_strobe(strobe_pin),
    .load_begin(load_begin),
    .load_tag(load_tag),
    .load_bank(load_bank),
    .tag_error(tag_error),
    .bank_in_use(bank_in_use),
    .fe_bank(fe_bank),
    .gram_bank(gram_bank),
    .code_chips_flat(code_chips_flat),
    .code_window_flat(code_window_flat),
    .fe_count(fe_count),
    .gram_count(gram_count),
    .status_parity(status_parity),
    .status_current(status_current),
    .status_pending(status_pending),
    .status_busy(status_busy)
  );

  // SEQUENCER
  logic [2:0]       phase;
  logic             clear;
  logic             load_done;
  logic             load_allow;
  logic             load_half;
  logic             load_factor_bank;
  logic             fe_start;
  logic             est_half;
  logic             fb_rd_bank;
  logic             write_half;
  logic [LANES-1:0] fe_done;
  logic             gram_start;
  logic             resp_start;
  logic [LANES-1:0] gram_done;
  logic             resp_done;
  logic             out_done;
  logic             gram_last_taken;
  logic             resp_last_taken;
  logic             idle;

  smg_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk(clk),
    .rst_n(control_rst_n),
    .clear(clear),
    .phase(phase),
    .load_begin(load_begin),
    .load_bank(load_bank),
    .load_done(load_done),
    .load_allow(load_allow),
    .load_half(load_half),
    .load_factor_bank(load_factor_bank),
    .fe_start(fe_start),
    .fe_bank(fe_bank),
    .est_half(est_half),
    .fb_rd_bank(fb_rd_bank),
    .write_half(write_half),
    .fe_done(fe_done),
    .gram_start(gram_start),
    .resp_start(resp_start),
    .gram_bank(gram_bank),
    .gram_done(gram_done),
    .resp_done(resp_done),
    .out_done(out_done),
    .gram_last_taken(gram_last_taken),
    .resp_last_taken(resp_last_taken),
    .bank_in_use(bank_in_use),
    .in_flight(in_flight),
    .idle(idle)
  );

  // ESTIMATE INPUT
  logic           hold;
  logic           fb_wr_en;
  logic           fb_wr_bank;
  logic [3:0]     fb_wr_beat;
  logic [127:0]   fb_wr_data;
  logic [7:0]     est_wr_en;
  logic [8*8-1:0] est_wr_addr;
  logic [8*32-1:0] est_wr_data;

  smg_est_in #(
    .LANES(LANES)
  ) u_est_in (
    .clk(clk),
    .rst_n(estimate_rst_n),
    .clear(clear),
    .hold(hold),
    .bist_start_ahead(bist_start_ahead),
    .phase(phase),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_first(est_first),
    .est_slot(est_slot),
    .load_allow(load_allow),
    .load_half(load_half),
    .load_factor_bank(load_factor_bank),
    .load_begin(load_begin),
    .load_tag(load_tag),
    .load_done(load_done),
    .frame_error(frame_error),
    .fb_wr_en(fb_wr_en),
    .fb_wr_bank(fb_wr_bank),
    .fb_wr_beat(fb_wr_beat),
    .fb_wr_data(fb_wr_data),
    .est_wr_en(est_wr_en),
    .est_wr_addr(est_wr_addr),
    .est_wr_data(est_wr_data)
  );

  // FACTOR BANKS
  logic [28*28-1:0] factor_l_flat;
  logic [8*14-1:0]  factor_r_flat;

  smg_factor_bank u_factor_bank (
    .clk(clk),
    .fb_wr_en(fb_wr_en),
    .fb_wr_bank(fb_wr_bank),
    .fb_wr_beat(fb_wr_beat),
    .fb_wr_data(fb_wr_data),
    .fb_rd_bank(fb_rd_bank),
    .factor_l_flat(factor_l_flat),
    .factor_r_flat(factor_r_flat)
  );

  // MEMORY BIST
  logic       bist_en;
  logic       bist_block;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic       bist_port_b;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic       bist_clear_fail;

  smg_bist u_bist (
    .clk(clk),
    .rst_n(control_rst_n),
    .test_mode(test_mode),
    .bist_start(bist_start),
    .idle(idle),
    .bist_refused(bist_refused),
    .hold(hold),
    .clear(clear),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .bist_en(bist_en),
    .bist_block(bist_block),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port_b(bist_port_b),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear_fail(bist_clear_fail)
  );

  // ESTIMATE BUFFERS
  logic [LANES-1:0]    est_rd_en;
  logic [LANES*8-1:0]  est_rd_addr_a;
  logic [LANES*8-1:0]  est_rd_addr_b;
  logic [LANES*32-1:0] est_rd_data_a;
  logic [LANES*32-1:0] est_rd_data_b;

  smg_est_buffer #(
    .LANES(LANES)
  ) u_est_buffer (
    .clk(clk),
    .rst_n(estimate_rst_n),
    .phase(phase),
    .est_rd_en(est_rd_en),
    .est_rd_addr_a(est_rd_addr_a),
    .est_rd_addr_b(est_rd_addr_b),
    .est_rd_data_a(est_rd_data_a),
    .est_rd_data_b(est_rd_data_b),
    .est_wr_en(est_wr_en),
    .est_wr_addr(est_wr_addr),
    .est_wr_data(est_wr_data),
    .bist_en(bist_en),
    .bist_block(bist_block),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port_b(bist_port_b),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear_fail(bist_clear_fail),
    .bist_fail(bist_fail[23:16])
  );

  // RESPONSE STORE
  logic [LANES-1:0]    st_wr_en;
  logic [LANES*8-1:0]  st_wr_addr;
  logic [LANES-1:0]    st_wr_upper;
  logic [LANES*24-1:0] st_wr_data;
  logic [LANES-1:0]    st_rd_en;
  logic [LANES*8-1:0]  st_rd_addr;
  logic [LANES*48-1:0] st_rd_data;
  logic                rr_rd_en;
  logic [7:0]          rr_rd_addr;
  logic [47:0]         rr_rd_data;

  smg_store #(
    .LANES(LANES)
  ) u_store (
    .clk(clk),
    .rst_n(store_rst_n),
    .phase(phase),
    .write_half(write_half),
    .st_wr_en(st_wr_en),
    .st_wr_addr(st_wr_addr),
    .st_wr_upper(st_wr_upper),
    .st_wr_data(st_wr_data),
    .st_rd_en(st_rd_en),
    .st_rd_addr(st_rd_addr),
    .st_rd_data(st_rd_data),
    .rr_rd_en(rr_rd_en),
    .rr_rd_addr(rr_rd_addr),
    .rr_rd_data(rr_rd_data),
    .bist_en(bist_en),
    .bist_block(bist_block),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear_fail(bist_clear_fail),
    .bist_fail(bist_fail[15:0])
  );

  // LANES
  logic [LANES-1:0]       blk_valid;
  logic [LANES*128-1:0]   blk_data;
  logic [LANES-1:0]       blk_end;
  logic [LANES-1:0]       blk_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_rst_n;

    smg_reset_sync u_lane_reset (
      .clk(clk),
      .rst_n_in(rst_n),
      .test_mode(test_mode),
      .rst_n_out(lane_rst_n)
    );

    smg_lane #(
      .LANES(LANES),
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst_n(lane_rst_n),
      .test_mode(test_mode),
      .clear(clear),
      .phase(phase),
      .fe_start(fe_start),
      .fe_count(fe_count),
      .code_chips_flat(code_chips_flat),
      .code_window_flat(code_window_flat),
      .factor_l_flat(factor_l_flat),
      .factor_r_flat(factor_r_flat),
      .est_half(est_half),
      .est_rd_en(est_rd_en[lane]),
      .est_rd_addr_a(est_rd_addr_a[8*lane +: 8]),
      .est_rd_addr_b(est_rd_addr_b[8*lane +: 8]),
      .est_rd_data_a(est_rd_data_a[32*lane +: 32]),
      .est_rd_data_b(est_rd_data_b[32*lane +: 32]),
      .st_wr_en(st_wr_en[lane]),
      .st_wr_addr(st_wr_addr[8*lane +: 8]),
      .st_wr_upper(st_wr_upper[lane]),
      .st_wr_data(st_wr_data[24*lane +: 24]),
      .fe_done(fe_done[lane]),
      .fe_busy(),
      .gram_start(gram_start),
      .gram_count(gram_count),
      .st_rd_en(st_rd_en[lane]),
      .st_rd_addr(st_rd_addr[8*lane +: 8]),
      .st_rd_data(st_rd_data[48*lane +: 48]),
      .blk_valid(blk_valid[lane]),
      .blk_data(blk_data[128*lane +: 128]),
      .blk_end(blk_end[lane]),
      .blk_ready(blk_ready[lane]),
      .gram_done(gram_done[lane]),
      .gram_busy()
    );
  end

  // RESPONSE READER
  // Its clock runs from the start until the reader is idle again.
  logic         reader_clk;
  logic         resp_busy;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         rd_last;
  logic         rd_ready;

  smg_clock_gate u_reader_clock_gate (
    .clk(clk),
    .enable(resp_start | clear | resp_busy),
    .test_enable(test_mode),
    .gated_clk(reader_clk)
  );

  smg_resp_reader #(
    .LANES(LANES)
  ) u_resp_reader (
    .clk(reader_clk),
    .rst_n(output_rst_n),
    .clear(clear),
    .phase(phase),
    .resp_start(resp_start),
    .resp_count(gram_count),
    .rr_rd_en(rr_rd_en),
    .rr_rd_addr(rr_rd_addr),
    .rr_rd_data(rr_rd_data),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_last(rd_last),
    .rd_ready(rd_ready),
    .resp_done(resp_done),
    .resp_busy(resp_busy)
  );

  // OUTPUT BUSES
  smg_gram_out #(
    .LANES(LANES)
  ) u_gram_out (
    .clk(clk),
    .rst_n(output_rst_n),
    .clear(clear),
    .gram_start(gram_start),
    .gram_count(gram_count),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_end(blk_end),
    .blk_ready(blk_ready),
    .gram_valid(gram_valid),
    .gram_ready(gram_ready),
    .gram_data(gram_data),
    .gram_last(gram_last),
    .last_taken(gram_last_taken),
    .out_done(out_done)
  );

  smg_resp_out u_resp_out (
    .clk(clk),
    .rst_n(output_rst_n),
    .clear(clear),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_last(rd_last),
    .rd_ready(rd_ready),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_data(resp_data),
    .resp_last(resp_last),
    .last_taken(resp_last_taken)
  );

  // ASSERTIONS
  // No bus takes a transfer while its region is in reset.
  quiet_in_reset: assert property (
    @(posedge clk)
    !estimate_rst_n |-> !est_ready
  );

  quiet_outputs_in_reset: assert property (
    @(posedge clk)
    !output_rst_n |-> !gram_valid && !resp_valid
  );

endmodule
