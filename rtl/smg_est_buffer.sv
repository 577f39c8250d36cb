// Eight estimate buffers, one per antenna, shared by the lanes in a fixed rotation.
module smg_est_buffer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          phase,

  input  logic [LANES-1:0]    est_rd_en,
  input  logic [LANES*8-1:0]  est_rd_addr_a,
  input  logic [LANES*8-1:0]  est_rd_addr_b,
  output logic [LANES*32-1:0] est_rd_data_a,
  output logic [LANES*32-1:0] est_rd_data_b,

  input  logic [7:0]          est_wr_en,
  input  logic [8*8-1:0]      est_wr_addr,
  input  logic [8*32-1:0]     est_wr_data,

  input  logic                bist_en,
  input  logic                bist_block,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic                bist_port_b,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_compare,
  input  logic                bist_expect,
  input  logic                bist_clear_fail,
  output logic [7:0]          bist_fail
);

  localparam int ANTENNAS = smg_pkg::ANTENNAS;

  logic [31:0] capture_a [ANTENNAS];
  logic [31:0] capture_b [ANTENNAS];

  for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_antenna

    // REQUEST ROUTING
    // Lane (antenna - phase) mod 8 owns both ports; otherwise port A is free
    // for the write queue of this antenna.
    logic [2:0]  owner;
    logic        owned;
    logic        a_req;
    logic        a_write;
    logic [7:0]  a_addr;
    logic        b_req;
    logic [7:0]  b_addr;

    assign owner = 3'(antenna) - phase;
    assign owned = 32'(owner) < LANES;

    always_comb begin
      a_req = est_wr_en[antenna];
      a_write = 1'b1;
      a_addr = est_wr_addr[8*antenna +: 8];
      b_req = 1'b0;
      b_addr = 8'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (32'(owner) == lane) begin
          a_req = est_rd_en[lane];
          a_write = 1'b0;
          a_addr = est_rd_addr_a[8*lane +: 8];
          b_req = est_rd_en[lane];
          b_addr = est_rd_addr_b[8*lane +: 8];
        end
      end
    end

    // MACRO
    smg_sram_2p u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .a_req(a_req),
      .a_write(a_write),
      .a_addr(a_addr),
      .a_wdata(est_wr_data[32*antenna +: 32]),
      .a_rdata(capture_a[antenna]),
      .b_req(b_req),
      .b_addr(b_addr),
      .b_rdata(capture_b[antenna]),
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
      .bist_fail(bist_fail[antenna])
    );

    // ASSERTIONS
    single_request: assert property (
      @(posedge clk) disable iff (!rst_n)
      !(owned && est_wr_en[antenna])
    );

  end

  // RETURN ROTATION
  // Data read in the cycle with count t comes back READ_LATENCY cycles later,
  // so lane i takes the capture registers of antenna (t + i) mod 8.
  logic [2:0] request_phase;

  assign request_phase = phase - 3'(smg_pkg::READ_LATENCY);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] source;

    assign source = request_phase + 3'(lane);
    assign est_rd_data_a[32*lane +: 32] = capture_a[source];
    assign est_rd_data_b[32*lane +: 32] = capture_b[source];
  end

endmodule
