// One two-port estimate macro with its port, capture and BIST compare registers.
module smg_sram_2p (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_req,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_req,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata,

  input  logic        bist_en,
  input  logic        bist_block,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_port_b,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear_fail,
  output logic        bist_fail
);

  // PORT REGISTERS
  logic        a_men_q;
  logic        a_wen_q;
  logic        a_ren_q;
  logic [7:0]  a_addr_q;
  logic [31:0] a_wdata_q;
  logic        b_men_q;
  logic [7:0]  b_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
      b_men_q <= 1'b0;
    end else begin
      a_men_q <= a_req & ~bist_block;
      a_wen_q <= a_req & a_write & ~bist_block;
      a_ren_q <= a_req & ~a_write & ~bist_block;
      b_men_q <= b_req & ~bist_block;
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q <= a_addr;
    a_wdata_q <= a_wdata;
    b_addr_q <= b_addr;
  end

  // BIST PORT REGISTERS
  logic       bist_en_q;
  logic       a_bist_men_q;
  logic       b_bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      a_bist_men_q <= 1'b0;
      b_bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      a_bist_men_q <= bist_men & ~bist_port_b;
      b_bist_men_q <= bist_men & bist_port_b;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // MACRO
  // The BIST clocks share the functional clock net, so BIST reads are timed
  // into the capture registers like functional ones.
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men_q),
    .A_WEN(a_wen_q),
    .A_REN(a_ren_q),
    .A_ADDR(a_addr_q),
    .A_DIN(a_wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(a_bist_men_q),
    .A_BIST_WEN(bist_wen_q),
    .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN({32{bist_data_q}}),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_men_q),
    .B_WEN(1'b0),
    .B_REN(b_men_q),
    .B_ADDR(b_addr_q),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b0}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en_q),
    .B_BIST_MEN(b_bist_men_q),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_ren_q),
    .B_BIST_ADDR(bist_addr_q),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

  // CAPTURE REGISTERS
  // The outputs hold their last read, so the capture runs every cycle.
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

  // BIST COMPARE
  logic [31:0] compared;
  logic        mismatch;

  assign compared = bist_port_b ? b_rdata : a_rdata;
  assign mismatch = bist_compare & (compared != {32{bist_expect}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_fail) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // ASSERTIONS
  // No access in the cycle before or after a change of BIST_EN at the macro.
  logic any_access;

  assign any_access = a_men_q | b_men_q | a_bist_men_q | b_bist_men_q;

  bist_enable_spacing: assert property (
    @(posedge clk) disable iff (!rst_n)
    (bist_en_q != $past(bist_en_q)) |-> !any_access && !$past(any_access)
  );

endmodule
