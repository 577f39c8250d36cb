// Shared sizes, formats and code-to-lane tables of the system-matrix generator.
package smg_pkg;

  // SIZES
  localparam int ANTENNAS = 8;
  localparam int TAPS = 128;
  localparam int CODES = 16;
  localparam int CHIPS_PER_CODE = 16;
  localparam int WINDOW_TAPS = 16;
  localparam int RESPONSE_CHIPS = 31;
  localparam int FACTOR_ELEMENTS = 28;
  localparam int FACTOR_BEATS = 9;
  localparam int TAP_BEATS = 256;
  localparam int SLOT_BEATS = FACTOR_BEATS + TAP_BEATS;

  // NUMBER FORMATS
  localparam int TAP_BITS = 16;
  localparam int FACTOR_BITS = 14;
  localparam int SOLVED_BITS = 12;
  localparam int GRAM_BITS = 20;

  // MEMORY ACCESS
  // A request made in cycle t returns its read data in cycle t + READ_LATENCY.
  localparam int READ_LATENCY = 3;

  // GRAM CODE-TO-LANE TABLES
  // Lane `lane` takes the codes of its list in order, skipping codes that are not present.
  localparam int GRAM_TABLE_SLOTS = 8;

  function automatic int gram_table_length(input int lanes, input int lane);
    int length;
    length = 0;
    unique case (lanes)
      2: begin
        if (lane == 0) length = 8;
        else length = 8;
      end
      3: begin
        if (lane == 0) length = 4;
        else if (lane == 1) length = 5;
        else length = 7;
      end
      4: begin
        if (lane == 0) length = 4;
        else if (lane == 1) length = 4;
        else if (lane == 2) length = 4;
        else length = 4;
      end
      5: begin
        if (lane == 0) length = 3;
        else if (lane == 1) length = 3;
        else if (lane == 2) length = 3;
        else if (lane == 3) length = 3;
        else length = 4;
      end
      default: length = 0;
    endcase
    return length;
  endfunction

  function automatic logic [3:0] gram_table_code(input int lanes, input int lane, input int slot);
    logic [3:0] list [GRAM_TABLE_SLOTS];
    list = '{default: 4'd0};
    unique case (lanes)
      2: begin
        if (lane == 0) list = '{4'd0, 4'd15, 4'd1, 4'd14, 4'd2, 4'd13, 4'd3, 4'd12};
        else list = '{4'd4, 4'd11, 4'd5, 4'd10, 4'd6, 4'd9, 4'd7, 4'd8};
      end
      3: begin
        if (lane == 0) list = '{4'd14, 4'd15, 4'd12, 4'd10, 4'd0, 4'd0, 4'd0, 4'd0};
        else if (lane == 1) list = '{4'd13, 4'd11, 4'd8, 4'd9, 4'd2, 4'd0, 4'd0, 4'd0};
        else list = '{4'd0, 4'd1, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd0};
      end
      4: begin
        if (lane == 0) list = '{4'd0, 4'd15, 4'd1, 4'd14, 4'd0, 4'd0, 4'd0, 4'd0};
        else if (lane == 1) list = '{4'd2, 4'd13, 4'd3, 4'd12, 4'd0, 4'd0, 4'd0, 4'd0};
        else if (lane == 2) list = '{4'd4, 4'd11, 4'd5, 4'd10, 4'd0, 4'd0, 4'd0, 4'd0};
        else list = '{4'd6, 4'd9, 4'd7, 4'd8, 4'd0, 4'd0, 4'd0, 4'd0};
      end
      5: begin
        if (lane == 0) list = '{4'd14, 4'd10, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
        else if (lane == 1) list = '{4'd15, 4'd8, 4'd2, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
        else if (lane == 2) list = '{4'd12, 4'd13, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
        else if (lane == 3) list = '{4'd11, 4'd9, 4'd6, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
        else list = '{4'd3, 4'd4, 4'd5, 4'd7, 4'd0, 4'd0, 4'd0, 4'd0};
      end
      default: list = '{default: 4'd0};
    endcase
    return list[slot];
  endfunction


endpackage
