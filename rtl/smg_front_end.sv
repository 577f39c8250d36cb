// Front end of one lane: code loop, convolver, whitener and response store writes.
module smg_front_end
  import smg_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic [2:0]          phase,
  input  logic                fe_start,
  input  logic [4:0]          fe_count,
  input  logic [16*32-1:0]    code_chips_flat,
  input  logic [16*7-1:0]     code_window_flat,
  input  logic [28*28-1:0]    factor_l_flat,
  input  logic [8*14-1:0]     factor_r_flat,
  input  logic                est_half,
  output logic                est_rd_en,
  output logic [7:0]          est_rd_addr_a,
  output logic [7:0]          est_rd_addr_b,
  input  logic [31:0]         est_rd_data_a,
  input  logic [31:0]         est_rd_data_b,
  output logic                st_wr_en,
  output logic [7:0]          st_wr_addr,
  output logic                st_wr_upper,
  output logic [23:0]         st_wr_data,
  output logic                fe_done,
  output logic                fe_busy
);

  // CODE LOOP
  // A start while the unit still works restarts it, as a clear would.
  logic [4:0] code_next;
  logic       codes_left;
  logic       code_take;
  logic       lane_empty;
  logic       unit_clear;

  assign lane_empty = 5'(LANE) >= fe_count;
  assign unit_clear = clear || fe_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_next <= '0;
      codes_left <= 1'b0;
    end else if (clear) begin
      code_next <= '0;
      codes_left <= 1'b0;
    end else if (fe_start) begin
      code_next <= 5'(LANE);
      codes_left <= !lane_empty;
    end else if (code_take) begin
      code_next <= code_next + 5'(LANES);
      codes_left <= code_next + 5'(LANES) < fe_count;
    end
  end

  // CONVOLVER
  logic [6:0]  tap_a;
  logic [6:0]  tap_b;
  logic        convolver_busy;
  logic        chip_claim;
  logic [8:0]  chip_tag;
  logic        bs_valid;
  logic [2:0]  bs_antenna;
  logic [31:0] bs_data;
  logic        bs_chip_end;

  smg_convolver #(
    .LANE(LANE)
  ) u_convolver (
    .clk(clk),
    .rst_n(rst_n),
    .clear(unit_clear),
    .phase(phase),
    .code_valid(codes_left),
    .code_index(code_next[3:0]),
    .code_chips(code_chips_flat[32*code_next[3:0] +: 32]),
    .code_window(code_window_flat[7*code_next[3:0] +: 7]),
    .code_take(code_take),
    .rd_en(est_rd_en),
    .rd_tap_a(tap_a),
    .rd_tap_b(tap_b),
    .rd_data_a(est_rd_data_a),
    .rd_data_b(est_rd_data_b),
    .chip_claim(chip_claim),
    .chip_tag(chip_tag),
    .bs_valid(bs_valid),
    .bs_antenna(bs_antenna),
    .bs_data(bs_data),
    .bs_chip_end(bs_chip_end),
    .busy(convolver_busy)
  );

  assign est_rd_addr_a = {est_half, tap_a};
  assign est_rd_addr_b = {est_half, tap_b};

  // WHITENER
  logic        whitener_busy;
  logic        solved_valid;
  logic        solved_slot;
  logic [2:0]  solved_antenna;
  logic        write_slot;
  logic [2:0]  write_antenna;
  logic [23:0] write_data;
  logic [8:0]  write_tag;

  smg_whitener u_whitener (
    .clk(clk),
    .rst_n(rst_n),
    .clear(unit_clear),
    .factor_l_flat(factor_l_flat),
    .factor_r_flat(factor_r_flat),
    .chip_claim(chip_claim),
    .chip_tag(chip_tag),
    .bs_valid(bs_valid),
    .bs_antenna(bs_antenna),
    .bs_data(bs_data),
    .bs_chip_end(bs_chip_end),
    .solved_valid(solved_valid),
    .solved_slot(solved_slot),
    .solved_antenna(solved_antenna),
    .read_slot(write_slot),
    .read_antenna(write_antenna),
    .read_data(write_data),
    .read_tag(write_tag),
    .busy(whitener_busy)
  );

  // STORE WRITES
  // Solved values wait in the whitener's result slots, flagged here, until their antenna
  // comes round. The write is picked a cycle ahead so that the store port sees registers.
  logic [ANTENNAS-1:0] pending [2];
  logic [ANTENNAS-1:0] pending_after [2];
  logic write_now;
  logic work_after;

  assign write_antenna = phase + 3'(LANE + 1);
  assign write_slot = !pending[0][write_antenna];
  assign write_now = pending[0][write_antenna] || pending[1][write_antenna];

  always_comb begin
    pending_after = pending;
    if (write_now) pending_after[write_slot][write_antenna] = 1'b0;
  end

  assign work_after = codes_left || convolver_busy || whitener_busy || (|pending_after[0]) || (|pending_after[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '{default: '0};
      st_wr_en <= 1'b0;
    end else if (unit_clear) begin
      pending <= '{default: '0};
      st_wr_en <= 1'b0;
    end else begin
      pending <= pending_after;
      if (solved_valid) pending[solved_slot][solved_antenna] <= 1'b1;
      st_wr_en <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      st_wr_addr <= {write_tag[8:6], write_tag[4:0]};
      st_wr_upper <= write_tag[5];
      st_wr_data <= write_data;
    end
  end

  // DONE AND BUSY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_done <= 1'b1;
    end else if (clear) begin
      fe_done <= 1'b1;
    end else if (fe_start) begin
      fe_done <= lane_empty;
    end else if (write_now && !work_after) begin
      fe_done <= 1'b1;
    end
  end

  assign fe_busy = codes_left || convolver_busy || whitener_busy || (|pending[0]) || (|pending[1]) || st_wr_en;

endmodule
