// Forward substitution across the antennas with one complex multiply-accumulate and one scaler.
module smg_whitener
  import smg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clear,
  input  logic [FACTOR_ELEMENTS*2*FACTOR_BITS-1:0] factor_l_flat,
  input  logic [ANTENNAS*FACTOR_BITS-1:0]       factor_r_flat,

  // combined responses from the convolver
  input  logic                                  chip_claim,
  input  logic [8:0]                            chip_tag,
  input  logic                                  bs_valid,
  input  logic [2:0]                            bs_antenna,
  input  logic [31:0]                           bs_data,
  input  logic                                  bs_chip_end,

  // solved elements
  output logic                                  solved_valid,
  output logic                                  solved_slot,
  output logic [2:0]                            solved_antenna,
  input  logic                                  read_slot,
  input  logic [2:0]                            read_antenna,
  output logic [2*SOLVED_BITS-1:0]              read_data,    // {Q, I}
  output logic [8:0]                            read_tag,

  output logic                                  busy
);

  // A new chip may start every PERIOD cycles and stays for two periods, in stage 0 and
  // then stage 1. Its y values live in result slot 0 or 1, alternating by period.
  localparam int PERIOD = 32;
  localparam int BUFFER_SLOTS = 3;
  localparam int LAST_STAGE1_BEAT = 11;
  localparam int ACCUMULATOR_BITS = 30;
  localparam int FACTOR_WORD = 2 * FACTOR_BITS;

  // A row's y is back at the multiplier inputs six cycles after its last term (multiply 2,
  // accumulate 1, scale 2, round 1), and the schedule must use it again within the bound.
  localparam int RECURRENCE_BOUND = 8;

  typedef struct packed {
    logic       valid;
    logic       stage;
    logic [2:0] row;
    logic [2:0] column;
  } operation_t;

  // SCHEDULE
  // One term L_ij y_j a beat, for the chip in the stage given. Row 0 has no term and
  // only passes bs_0 to the scaler. The last term of row i is L_i,i-1 y_i-1, which
  // enters six cycles after the last term of row i-1 (seven for row 7), as soon as
  // y_i-1 is there. Rows share three accumulators without overlap.
  function automatic operation_t schedule(input logic [4:0] beat);
    unique case (beat)
      5'd0:  return {1'b1, 1'b0, 3'd0, 3'd0};
      5'd1:  return {1'b1, 1'b1, 3'd7, 3'd0};
      5'd2:  return {1'b1, 1'b1, 3'd7, 3'd1};
      5'd3:  return {1'b1, 1'b1, 3'd7, 3'd2};
      5'd4:  return {1'b1, 1'b1, 3'd6, 3'd5};
      5'd5:  return {1'b1, 1'b1, 3'd7, 3'd3};
      5'd6:  return {1'b1, 1'b0, 3'd1, 3'd0};
      5'd7:  return {1'b1, 1'b0, 3'd2, 3'd0};
      5'd8:  return {1'b1, 1'b0, 3'd3, 3'd0};
      5'd9:  return {1'b1, 1'b1, 3'd7, 3'd4};
      5'd10: return {1'b1, 1'b1, 3'd7, 3'd5};
      5'd11: return {1'b1, 1'b1, 3'd7, 3'd6};
      5'd12: return {1'b1, 1'b0, 3'd2, 3'd1};
      5'd13: return {1'b1, 1'b0, 3'd3, 3'd1};
      5'd14: return {1'b1, 1'b0, 3'd4, 3'd0};
      5'd15: return {1'b1, 1'b0, 3'd4, 3'd1};
      5'd18: return {1'b1, 1'b0, 3'd3, 3'd2};
      5'd19: return {1'b1, 1'b0, 3'd4, 3'd2};
      5'd20: return {1'b1, 1'b0, 3'd5, 3'd0};
      5'd21: return {1'b1, 1'b0, 3'd5, 3'd1};
      5'd22: return {1'b1, 1'b0, 3'd5, 3'd2};
      5'd24: return {1'b1, 1'b0, 3'd4, 3'd3};
      5'd25: return {1'b1, 1'b0, 3'd5, 3'd3};
      5'd26: return {1'b1, 1'b0, 3'd6, 3'd0};
      5'd27: return {1'b1, 1'b0, 3'd6, 3'd1};
      5'd28: return {1'b1, 1'b0, 3'd6, 3'd2};
      5'd29: return {1'b1, 1'b0, 3'd6, 3'd3};
      5'd30: return {1'b1, 1'b0, 3'd5, 3'd4};
      5'd31: return {1'b1, 1'b0, 3'd6, 3'd4};
      default: return '0;
    endcase
  endfunction

  function automatic logic [1:0] accumulator_of(input logic [2:0] row);
    unique case (row)
      3'd1, 3'd2, 3'd6: return 2'd0;
      3'd0, 3'd4, 3'd7: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [4:0] row_start(input logic [2:0] row);
    unique case (row)
      3'd2: return 5'd1;
      3'd3: return 5'd3;
      3'd4: return 5'd6;
      3'd5: return 5'd10;
      3'd6: return 5'd15;
      3'd7: return 5'd21;
      default: return 5'd0;
    endcase
  endfunction

  // INPUT BUFFER
  logic [1:0] claim_pointer;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] full_count;
  logic [8:0] buffer_tag [BUFFER_SLOTS];
  logic [31:0] buffer [BUFFER_SLOTS][ANTENNAS];
  logic start;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return slot == 2'(BUFFER_SLOTS - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_pointer <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      full_count <= '0;
    end else if (clear) begin
      claim_pointer <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      full_count <= '0;
    end else begin
      if (chip_claim) claim_pointer <= next_slot(claim_pointer);
      if (bs_chip_end) write_pointer <= next_slot(write_pointer);
      if (start) read_pointer <= next_slot(read_pointer);
      full_count <= full_count + 2'(bs_chip_end) - 2'(start);
    end
  end

  always_ff @(posedge clk) begin
    if (chip_claim) buffer_tag[claim_pointer] <= chip_tag;
    if (bs_valid) buffer[write_pointer][bs_antenna] <= bs_data;
  end

  // STAGES
  logic [4:0] beat;
  logic [1:0] stage_valid;
  logic [1:0] stage_buffer [2];
  logic parity;
  logic running;
  logic [8:0] slot_tag [2];
  logic [8:0] next_tag;

  // Slot reads are written out so that the unused pointer value 3 has a defined result.
  always_comb begin
    unique case (read_pointer)
      2'd0: next_tag = buffer_tag[0];
      2'd1: next_tag = buffer_tag[1];
      default: next_tag = buffer_tag[2];
    endcase
  end

  assign running = (|stage_valid) || full_count != 2'd0;
  assign start = beat == 5'(PERIOD - 1) && full_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 5'(PERIOD - 1);
      stage_valid <= '0;
      parity <= 1'b0;
    end else if (clear) begin
      beat <= 5'(PERIOD - 1);
      stage_valid <= '0;
      parity <= 1'b0;
    end else if (beat == 5'(PERIOD - 1)) begin
      if (running) begin
        beat <= '0;
        stage_valid <= {stage_valid[0], start};
        parity <= ~parity;
      end
    end else begin
      beat <= running ? beat + 5'd1 : 5'(PERIOD - 1);
      if (beat == 5'(LAST_STAGE1_BEAT)) stage_valid[1] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat == 5'(PERIOD - 1) && running) begin
      stage_buffer[1] <= stage_buffer[0];
      stage_buffer[0] <= read_pointer;
    end
    if (start) slot_tag[~parity] <= next_tag;
  end

  // ISSUE
  operation_t operation;
  logic [4:0] factor_index;
  logic [32*FACTOR_WORD-1:0] factor_l_padded;
  logic issue_valid;
  logic [2:0] issue_row;
  logic [2:0] issue_column;
  logic issue_first;
  logic issue_key;
  logic issue_slot;
  logic [1:0] issue_buffer;
  logic signed [FACTOR_BITS-1:0] issue_l_re;
  logic signed [FACTOR_BITS-1:0] issue_l_im;
  logic [2*SOLVED_BITS-1:0] issue_operand;   // y_j, loaded under OPERAND SELECT

  assign operation = schedule(beat);
  assign factor_index = row_start(operation.row) + 5'(operation.column);
  assign factor_l_padded = {((32-FACTOR_ELEMENTS)*FACTOR_WORD)'(0), factor_l_flat};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (clear) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= operation.valid && stage_valid[operation.stage];
    end
  end

  always_ff @(posedge clk) begin
    if (operation.valid && stage_valid[operation.stage]) begin
      issue_row <= operation.row;
      issue_column <= operation.column;
      issue_first <= operation.column == 3'd0;
      issue_key <= operation.row == 3'd0 || operation.column == operation.row - 3'd1;
      issue_slot <= parity ^ operation.stage;
      issue_buffer <= stage_buffer[operation.stage];
      issue_l_re <= factor_l_padded[FACTOR_WORD*factor_index +: FACTOR_BITS];
      issue_l_im <= factor_l_padded[FACTOR_WORD*factor_index + FACTOR_BITS +: FACTOR_BITS];
    end
  end

  // MULTIPLY
  // Each 14x12 product is split on the y operand into a signed high and an unsigned
  // low part of six bits, which are summed in the second stage.
  logic [2*SOLVED_BITS-1:0] results [2][ANTENNAS];
  logic signed [SOLVED_BITS-1:0] operand_re;
  logic signed [SOLVED_BITS-1:0] operand_im;
  logic signed [5:0] operand_re_high;
  logic signed [5:0] operand_im_high;
  logic signed [6:0] operand_re_low;
  logic signed [6:0] operand_im_low;

  assign operand_re = issue_operand[SOLVED_BITS-1:0];
  assign operand_im = issue_operand[2*SOLVED_BITS-1:SOLVED_BITS];
  assign operand_re_high = operand_re[11:6];
  assign operand_im_high = operand_im[11:6];
  assign operand_re_low = {1'b0, operand_re[5:0]};
  assign operand_im_low = {1'b0, operand_im[5:0]};

  logic partial_valid;
  logic partial_product;
  logic [2:0] partial_row;
  logic partial_first;
  logic partial_key;
  logic partial_slot;
  logic [1:0] partial_buffer;
  logic signed [19:0] partial_rr_high;
  logic signed [19:0] partial_rr_low;
  logic signed [19:0] partial_ii_high;
  logic signed [19:0] partial_ii_low;
  logic signed [19:0] partial_ri_high;
  logic signed [19:0] partial_ri_low;
  logic signed [19:0] partial_ir_high;
  logic signed [19:0] partial_ir_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (clear) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      partial_product <= issue_row != 3'd0;
      partial_row <= issue_row;
      partial_first <= issue_first;
      partial_key <= issue_key;
      partial_slot <= issue_slot;
      partial_buffer <= issue_buffer;
      partial_rr_high <= issue_l_re * operand_re_high;
      partial_rr_low <= issue_l_re * operand_re_low;
      partial_ii_high <= issue_l_im * operand_im_high;
      partial_ii_low <= issue_l_im * operand_im_low;
      partial_ri_high <= issue_l_re * operand_im_high;
      partial_ri_low <= issue_l_re * operand_im_low;
      partial_ir_high <= issue_l_im * operand_re_high;
      partial_ir_low <= issue_l_im * operand_re_low;
    end
  end

  logic term_valid;
  logic [2:0] term_row;
  logic term_first;
  logic term_key;
  logic term_slot;
  logic signed [26:0] term_re;
  logic signed [26:0] term_im;
  logic signed [15:0] init_re;
  logic signed [15:0] init_im;
  logic signed [26:0] product_re;
  logic signed [26:0] product_im;
  logic [31:0] init_word;

  always_comb begin
    unique case (partial_buffer)
      2'd0: init_word = buffer[0][partial_row];
      2'd1: init_word = buffer[1][partial_row];
      default: init_word = buffer[2][partial_row];
    endcase
  end

  assign product_re = (27'(partial_rr_high) <<< 6) + 27'(partial_rr_low) - (27'(partial_ii_high) <<< 6) - 27'(partial_ii_low);
  assign product_im = (27'(partial_ri_high) <<< 6) + 27'(partial_ri_low) + (27'(partial_ir_high) <<< 6) + 27'(partial_ir_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else if (clear) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      term_row <= partial_row;
      term_first <= partial_first;
      term_key <= partial_key;
      term_slot <= partial_slot;
      term_re <= partial_product ? product_re : '0;
      term_im <= partial_product ? product_im : '0;
    end
    if (partial_valid && partial_first) begin
      init_re <= init_word[15:0];
      init_im <= init_word[31:16];
    end
  end

  // ACCUMULATE
  // Accumulators start at bs*2^8 + 2^7, so rnd(acc, 8) is a plain shift.
  function automatic logic signed [17:0] saturate_18(input logic signed [ACCUMULATOR_BITS-9:0] value);
    if (value > 22'sd131071) return 18'sh1ffff;
    if (value < -22'sd131072) return -18'sd131072;
    return value[17:0];
  endfunction

  logic signed [ACCUMULATOR_BITS-1:0] accumulator_re [3];
  logic signed [ACCUMULATOR_BITS-1:0] accumulator_im [3];
  logic signed [ACCUMULATOR_BITS-1:0] base_re;
  logic signed [ACCUMULATOR_BITS-1:0] base_im;
  logic signed [ACCUMULATOR_BITS-1:0] sum_re;
  logic signed [ACCUMULATOR_BITS-1:0] sum_im;
  logic [1:0] term_accumulator;

  assign term_accumulator = accumulator_of(term_row);
  assign base_re = term_first ? {(ACCUMULATOR_BITS-8)'(init_re), 8'h80} : accumulator_re[term_accumulator];
  assign base_im = term_first ? {(ACCUMULATOR_BITS-8)'(init_im), 8'h80} : accumulator_im[term_accumulator];
  assign sum_re = base_re - ACCUMULATOR_BITS'(term_re);
  assign sum_im = base_im - ACCUMULATOR_BITS'(term_im);

  always_ff @(posedge clk) begin
    if (term_valid) begin
      accumulator_re[term_accumulator] <= sum_re;
      accumulator_im[term_accumulator] <= sum_im;
    end
  end

  logic solve_valid;
  logic [2:0] solve_row;
  logic solve_slot;
  logic signed [17:0] solve_s_re;
  logic signed [17:0] solve_s_im;
  logic [FACTOR_BITS-1:0] solve_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_valid <= 1'b0;
    end else if (clear) begin
      solve_valid <= 1'b0;
    end else begin
      solve_valid <= term_valid && term_key;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid && term_key) begin
      solve_row <= term_row;
      solve_slot <= term_slot;
      solve_s_re <= saturate_18(sum_re[ACCUMULATOR_BITS-1:8]);
      solve_s_im <= saturate_18(sum_im[ACCUMULATOR_BITS-1:8]);
      solve_r <= factor_r_flat[FACTOR_BITS*term_row +: FACTOR_BITS];
    end
  end

  // SCALE
  // r*s is split on s into a signed high and an unsigned low part of nine bits.
  logic signed [FACTOR_BITS:0] scale_factor;
  logic signed [8:0] s_re_high;
  logic signed [8:0] s_im_high;
  logic signed [9:0] s_re_low;
  logic signed [9:0] s_im_low;

  assign scale_factor = {1'b0, solve_r};
  assign s_re_high = solve_s_re[17:9];
  assign s_im_high = solve_s_im[17:9];
  assign s_re_low = {1'b0, solve_s_re[8:0]};
  assign s_im_low = {1'b0, solve_s_im[8:0]};

  logic scale_valid;
  logic [2:0] scale_row;
  logic scale_slot;
  logic signed [23:0] scale_re_high;
  logic signed [23:0] scale_re_low;
  logic signed [23:0] scale_im_high;
  logic signed [23:0] scale_im_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else if (clear) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= solve_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (solve_valid) begin
      scale_row <= solve_row;
      scale_slot <= solve_slot;
      scale_re_high <= scale_factor * s_re_high;
      scale_re_low <= scale_factor * s_re_low;
      scale_im_high <= scale_factor * s_im_high;
      scale_im_low <= scale_factor * s_im_low;
    end
  end

  logic scaled_valid;
  logic [2:0] scaled_row;
  logic scaled_slot;
  logic signed [14:0] scaled_re;
  logic signed [14:0] scaled_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (clear) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= scale_valid;
    end
  end

  // The rounding constant 2^16 of rnd(r*s, 17) goes into this sum.
  always_ff @(posedge clk) begin
    if (scale_valid) begin
      scaled_row <= scale_row;
      scaled_slot <= scale_slot;
      scaled_re <= 15'(((32'(scale_re_high) <<< 9) + 32'(scale_re_low) + 32'sd65536) >>> 17);
      scaled_im <= 15'(((32'(scale_im_high) <<< 9) + 32'(scale_im_low) + 32'sd65536) >>> 17);
    end
  end

  // ROUND
  function automatic logic [SOLVED_BITS-1:0] saturate_12(input logic signed [14:0] value);
    if (value > 15'sd2047) return 12'h7ff;
    if (value < -15'sd2048) return 12'h800;
    return value[SOLVED_BITS-1:0];
  endfunction

  logic [2*SOLVED_BITS-1:0] rounded;

  assign rounded = {saturate_12(scaled_im), saturate_12(scaled_re)};

  always_ff @(posedge clk) begin
    if (scaled_valid) results[scaled_slot][scaled_row] <= rounded;
  end

  // OPERAND SELECT
  // The multiplier operand is picked a cycle ahead into a register. A y rounded in that
  // cycle reaches its result slot only at the end of it, so it is taken from the round
  // stage instead, and the recurrence stays at six cycles.
  logic       select_slot;
  logic [2:0] select_column;
  logic       select_bypass;

  assign select_slot = parity ^ operation.stage;
  assign select_column = operation.column;
  assign select_bypass = scaled_valid && scaled_slot == select_slot && scaled_row == select_column;

  always_ff @(posedge clk) begin
    if (operation.valid && stage_valid[operation.stage]) begin
      issue_operand <= select_bypass ? rounded : results[select_slot][select_column];
    end
  end

  assign solved_valid = scaled_valid;
  assign solved_slot = scaled_slot;
  assign solved_antenna = scaled_row;
  assign read_data = results[read_slot][read_antenna];
  assign read_tag = slot_tag[read_slot];

  assign busy = running || issue_valid || partial_valid || term_valid || solve_valid || scale_valid || scaled_valid;

  // BUFFER CHECK
  // A slot is in use from its claim to the first-term read of row 7. The chip order of
  // the convolver keeps this at three slots or fewer.
  logic [2:0] used_count;
  logic release_slot;

  assign release_slot = partial_valid && partial_first && partial_row == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_count <= '0;
    end else if (clear) begin
      used_count <= '0;
    end else begin
      used_count <= used_count + 3'(chip_claim) - 3'(release_slot);
    end
  end

  buffer_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    used_count <= 3'(BUFFER_SLOTS));

  // RECURRENCE CHECK
  // An element is open from the cycle its last term is at the multiplier inputs until
  // it is back there as an operand (y_7, which has no later use, until it is solved).
  logic [ANTENNAS-1:0] solved [2];
  logic [ANTENNAS-1:0] recurrence_open [2];
  logic [ANTENNAS-1:0][3:0] recurrence_age [2];
  logic [ANTENNAS-1:0] recurrence_key [2];
  logic [ANTENNAS-1:0] recurrence_close [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int element = 0; element < ANTENNAS; element++) begin
        recurrence_key[slot][element] = issue_valid && issue_key && issue_slot == 1'(slot) && issue_row == 3'(element);
        recurrence_close[slot][element] = issue_valid && issue_row != 3'd0 && issue_slot == 1'(slot) && issue_column == 3'(element);
      end
      recurrence_close[slot][ANTENNAS-1] = solved[slot][ANTENNAS-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solved <= '{default: '0};
      recurrence_open <= '{default: '0};
      recurrence_age <= '{default: '0};
    end else if (clear) begin
      solved <= '{default: '0};
      recurrence_open <= '{default: '0};
      recurrence_age <= '{default: '0};
    end else begin
      if (start) solved[~parity] <= '0;
      if (scaled_valid) solved[scaled_slot][scaled_row] <= 1'b1;
      for (int slot = 0; slot < 2; slot++) begin
        for (int element = 0; element < ANTENNAS; element++) begin
          if (recurrence_key[slot][element]) begin
            recurrence_open[slot][element] <= 1'b1;
            recurrence_age[slot][element] <= 4'd1;
          end else if (recurrence_open[slot][element]) begin
            if (recurrence_age[slot][element] != 4'hf) recurrence_age[slot][element] <= recurrence_age[slot][element] + 4'd1;
            if (recurrence_close[slot][element]) recurrence_open[slot][element] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_recurrence_slot
    for (genvar element = 0; element < ANTENNAS; element++) begin : g_recurrence_element
      recurrence_bound: assert property (@(posedge clk) disable iff (!rst_n)
        !(recurrence_open[slot][element] && recurrence_age[slot][element] > 4'(RECURRENCE_BOUND)));
    end
  end

  recurrence_operand_solved: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_valid && issue_row != 3'd0 && !solved[issue_slot][issue_column]));

endmodule
