`timescale 1ns/1ps

// The paths reach through dut of the instantiating bench into the kit's
// functional macro models, which FUNCTIONAL selects.
`define STORE_CORE dut.u_store.g_half[STORE_HALF].g_antenna[STORE_ANTENNA].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist
`define ESTIMATE_CORE dut.u_est_buffer.g_antenna[ESTIMATE_ANTENNA].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist

module macro_faults #(
  parameter int STORE_HALF = 0,
  parameter int STORE_ANTENNA = 5,
  parameter int STORE_ADDRESS = 150,
  parameter int STORE_BIT = 29,
  parameter int ESTIMATE_ANTENNA = 2,
  parameter int ESTIMATE_ADDRESS = 254,
  parameter int ESTIMATE_BIT = 7
) (
  input logic clk
);

  int unsigned writes_undone = 0;
  int unsigned reads_spoiled = 0;

  // STORE CELL STUCK AT 1
  // The cell sits in the array, so only a read of the array sees it. Every
  // macro access is on a rising edge, so setting the cell back on the falling
  // edge undoes each write before the next read.
  always @(negedge clk) begin
    if (`STORE_CORE.memory[STORE_ADDRESS][STORE_BIT] === 1'b0)
      writes_undone++;
    `STORE_CORE.memory[STORE_ADDRESS][STORE_BIT] = 1'b1;
  end

  // ESTIMATE PORT B READ FAULT
  // Port B returns one bit inverted when it reads this word. Port A reads the
  // same word correctly, so the March elements pass and only the port B pass
  // can find it.
  bit port_b_hit = 1'b0;

  always @(posedge clk) begin
    port_b_hit = `ESTIMATE_CORE.B_MEN_MUX === 1'b1 && `ESTIMATE_CORE.B_REN_MUX === 1'b1
                 && `ESTIMATE_CORE.B_WEN_MUX !== 1'b1 && `ESTIMATE_CORE.B_ADDR_MUX == ESTIMATE_ADDRESS;
  end

  always @(negedge clk) begin
    if (port_b_hit) begin
      `ESTIMATE_CORE.dr_b_r[ESTIMATE_BIT] = !`ESTIMATE_CORE.dr_b_r[ESTIMATE_BIT];
      reads_spoiled++;
      port_b_hit = 1'b0;
    end
  end

endmodule

`undef STORE_CORE
`undef ESTIMATE_CORE
