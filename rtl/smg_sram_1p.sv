// Wrapper of one 256x48 single-port store macro with its port and capture registers.
module smg_sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_en,
  input  logic        req_write,
  input  logic        req_upper,       // write bits 47:24 instead of 23:0
  input  logic [7:0]  req_addr,
  input  logic [23:0] req_data,
  output logic [47:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_block,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear_fail,
  output logic        bist_fail
);

  // PORT REGISTERS
  // A request is registered once here, and the macro is clocked at the end of
  // the following cycle. The functional enable is held low from one cycle
  // before BIST_EN changes to one cycle after, as the macro requires.
  logic        port_men;
  logic        port_write;
  logic        port_upper;
  logic [7:0]  port_addr;
  logic [23:0] port_data;
  logic        port_bist_en;
  logic        port_bist_men;
  logic        port_bist_wen;
  logic        port_bist_ren;
  logic [7:0]  port_bist_addr;
  logic        port_bist_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= 1'b0;
      port_bist_en <= 1'b0;
      port_bist_men <= 1'b0;
    end else begin
      port_men <= req_en && !bist_block;
      port_bist_en <= bist_en;
      port_bist_men <= bist_men;
    end
  end

  always_ff @(posedge clk) begin
    if (req_en) begin
      port_write <= req_write;
      port_addr <= req_addr;
    end
    if (req_en && req_write) begin
      port_upper <= req_upper;
      port_data <= req_data;
    end
    if (bist_men) begin
      port_bist_wen <= bist_wen;
      port_bist_ren <= bist_ren;
      port_bist_addr <= bist_addr;
      port_bist_data <= bist_data;
    end
  end

  // MACRO
  // The BIST clock pin shares the functional clock net, so BIST reads are timed
  // through the same clock arc. BIST writes take the whole word.
  logic [47:0] macro_dout;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(port_men),
    .A_WEN(port_write),
    .A_REN(!port_write),
    .A_ADDR(port_addr),
    .A_DIN({port_data, port_data}),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({{24{port_upper}}, {24{!port_upper}}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(port_bist_en),
    .A_BIST_MEN(port_bist_men),
    .A_BIST_WEN(port_bist_wen),
    .A_BIST_REN(port_bist_ren),
    .A_BIST_ADDR(port_bist_addr),
    .A_BIST_DIN({48{port_bist_data}}),
    .A_BIST_BM({48{1'b1}})
  );

  // CAPTURE
  // Read data arrives late in the cycle after the macro clock, so it goes
  // straight into this register with no enable or other logic in front. The
  // macro holds its output between reads.
  always_ff @(posedge clk) begin
    rd_data <= macro_dout;
  end

  // BIST COMPARATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_fail) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && rd_data != {48{bist_expect}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
