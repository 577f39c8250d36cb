// Two register banks for the covariance factor of a carrier-slot.
module smg_factor_bank (
  input  logic           clk,

  input  logic           fb_wr_en,
  input  logic           fb_wr_bank,
  input  logic [3:0]     fb_wr_beat,
  input  logic [127:0]   fb_wr_data,

  input  logic           fb_rd_bank,
  output logic [28*28-1:0] factor_l_flat,
  output logic [8*14-1:0]  factor_r_flat
);

  localparam int ELEMENTS = smg_pkg::FACTOR_ELEMENTS;
  localparam int BITS = smg_pkg::FACTOR_BITS;
  localparam int RECIPROCALS = smg_pkg::ANTENNAS;

  logic [2*BITS-1:0] off_diagonal [2][ELEMENTS];
  logic [BITS-1:0]   reciprocal [2][RECIPROCALS];

  // WRITE PORT
  // Beats 0 to 6 carry four off-diagonal elements each, beats 7 and 8 four
  // reciprocals each. Each element sits in its own 32-bit field. The banks have
  // no reset, since every carrier-slot writes all of its bank before the front
  // end reads it.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar element = 0; element < ELEMENTS; element++) begin : g_element
      localparam int FIELD = 32 * (element % 4);

      always_ff @(posedge clk) begin
        if (fb_wr_en && fb_wr_bank == 1'(bank) && fb_wr_beat == 4'(element / 4)) begin
          off_diagonal[bank][element] <= {fb_wr_data[FIELD+16 +: BITS], fb_wr_data[FIELD +: BITS]};
        end
      end
    end

    for (genvar index = 0; index < RECIPROCALS; index++) begin : g_reciprocal
      localparam int FIELD = 32 * (index % 4);

      always_ff @(posedge clk) begin
        if (fb_wr_en && fb_wr_bank == 1'(bank) && fb_wr_beat == 4'(7 + index / 4)) begin
          reciprocal[bank][index] <= fb_wr_data[FIELD +: BITS];
        end
      end
    end
  end

  // READ SELECT
  for (genvar element = 0; element < ELEMENTS; element++) begin : g_read_element
    assign factor_l_flat[2*BITS*element +: 2*BITS] = off_diagonal[fb_rd_bank][element];
  end

  for (genvar index = 0; index < RECIPROCALS; index++) begin : g_read_reciprocal
    assign factor_r_flat[BITS*index +: BITS] = reciprocal[fb_rd_bank][index];
  end

endmodule
