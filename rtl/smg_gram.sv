// Gram unit of one lane: lag-0 and lag-1 entries of one code at a time.
module smg_gram
  import smg_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [2:0]   phase,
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

  // SIZES
  // An entry sums at most 248 terms of magnitude 2^19 or less, which stays
  // below 2^27. The accumulators are therefore 28 bits, and the rounded entry
  // never reaches the 20-bit limit, so it needs no clamp.
  localparam int ACC_BITS = 28;
  localparam int PRODUCT_BITS = 21;            // floor(p/16) of one product
  localparam int GROUP_BITS = 24;              // eight products of one word group
  localparam int ENTRIES = 2 * CODES;          // k+1 lag-0 and K lag-1 entries at most
  localparam int ROWS = (ENTRIES + 2) / 3;     // drain beats of three entries
  localparam int LIST_LENGTH = gram_table_length(LANES, LANE);
  localparam logic [2:0] ANTENNA_OFFSET = 3'((LANE + ANTENNAS - READ_LATENCY) % ANTENNAS);

  typedef logic [GRAM_TABLE_SLOTS-1:0][3:0] code_list_t;

  function automatic code_list_t lane_list();
    code_list_t list;
    for (int slot = 0; slot < GRAM_TABLE_SLOTS; slot++) begin
      list[slot] = gram_table_code(LANES, LANE, slot);
    end
    return list;
  endfunction

  localparam code_list_t LIST = lane_list();

  // GROUP SCHEDULE
  // At chip n a code k reads the lag-0 pairs k>>1, 0, 1 .. (k>>1)-1 and, from
  // chip 16 on, the lag-1 pairs 0 .. ceil(K/2)-1 at chip n-16.
  typedef struct packed {
    logic       lag1;
    logic [2:0] pair;
  } group_t;

  function automatic group_t group_of(input logic [3:0] index, input logic [2:0] own_pair);
    group_t result;
    result.lag1 = index > {1'b0, own_pair};
    if (index == 4'd0) begin
      result.pair = own_pair;
    end else if (!result.lag1) begin
      result.pair = 3'(index - 4'd1);
    end else begin
      result.pair = 3'(index - {1'b0, own_pair} - 4'd1);
    end
    return result;
  endfunction

  function automatic logic [3:0] last_group(input logic [4:0] at_chip, input logic [2:0] own_pair,
                                            input logic [3:0] lag1_pairs);
    if (at_chip >= 5'd16) begin
      return {1'b0, own_pair} + lag1_pairs;
    end
    return {1'b0, own_pair};
  endfunction

  // CONTROL
  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    READ,
    FLUSH,
    DRAIN
  } state_t;

  state_t state;
  logic [4:0] count;
  logic [3:0] list_index;
  logic [3:0] code;
  logic [3:0] list_code;
  logic [2:0] half_code;
  logic [3:0] pairs;
  logic [5:0] entry_total;

  assign list_code = LIST[list_index[2:0]];
  assign half_code = code[3:1];
  assign pairs = 4'((count + 5'd1) >> 1);
  assign entry_total = 6'(code) + 6'd1 + 6'(count);
  assign gram_busy = state != IDLE;

  // Request side
  logic [4:0] chip;
  logic [3:0] group;
  logic [2:0] word;
  group_t     request_group;
  logic       read_last;

  assign request_group = group_of(group, half_code);
  assign read_last = chip == 5'd30 && group == last_group(chip, half_code, pairs) && word == 3'd7;

  // Update side
  logic [4:0] update_chip;
  logic [3:0] update_group;
  logic       update_second;
  logic       update_last;
  logic       drain_load;
  logic       drain_more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      gram_done <= 1'b1;
      count <= '0;
      list_index <= '0;
      code <= '0;
      chip <= '0;
      group <= '0;
      word <= '0;
      update_chip <= '0;
      update_group <= '0;
    end else if (clear) begin
      state <= IDLE;
      gram_done <= 1'b1;
    end else begin
      unique case (state)
        IDLE: begin
          if (gram_start) begin
            count <= gram_count;
            list_index <= '0;
            gram_done <= 1'b0;
            state <= SELECT;
          end
        end

        SELECT: begin
          if (list_index == 4'(LIST_LENGTH)) begin
            gram_done <= 1'b1;
            state <= IDLE;
          end else if ({1'b0, list_code} < count) begin
            code <= list_code;
            chip <= '0;
            group <= '0;
            word <= '0;
            update_chip <= '0;
            update_group <= '0;
            state <= READ;
          end else begin
            list_index <= list_index + 4'd1;
          end
        end

        READ: begin
          word <= word + 3'd1;
          if (word == 3'd7) begin
            if (group == last_group(chip, half_code, pairs)) begin
              group <= '0;
              chip <= chip + 5'd1;
            end else begin
              group <= group + 4'd1;
            end
          end
          if (read_last) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (update_second && update_last) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if ((!blk_valid || blk_ready) && !drain_more) begin
            list_index <= list_index + 4'd1;
            state <= SELECT;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (update_second) begin
        if (update_group == last_group(update_chip, half_code, pairs)) begin
          update_group <= '0;
          update_chip <= update_chip + 5'd1;
        end else begin
          update_group <= update_group + 4'd1;
        end
      end
    end
  end

  // READ REQUESTS
  // The request and its tags leave from flops. A group is eight words in a row,
  // one from each antenna in the order this lane owns them.
  logic request_first;
  logic request_start;
  logic request_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_rd_en <= 1'b0;
    end else begin
      st_rd_en <= state == READ && !clear;
    end
  end

  always_ff @(posedge clk) begin
    st_rd_addr <= {request_group.pair, request_group.lag1 ? chip - 5'd16 : chip};
    request_first <= group == 4'd0;
    request_start <= word == 3'd0;
    request_end <= word == 3'd7;
  end

  // Tags wait for the read data.
  logic [READ_LATENCY-1:0] pending_valid;
  logic [READ_LATENCY-1:0] pending_first;
  logic [READ_LATENCY-1:0] pending_start;
  logic [READ_LATENCY-1:0] pending_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else if (clear) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[READ_LATENCY-2:0], st_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    pending_first <= {pending_first[READ_LATENCY-2:0], request_first};
    pending_start <= {pending_start[READ_LATENCY-2:0], request_start};
    pending_end <= {pending_end[READ_LATENCY-2:0], request_end};
  end

  // CAPTURE
  // The first group of a chip holds code k itself, so its half of each word is
  // kept per antenna for the later groups of the chip.
  logic        arrive;
  logic        arrive_first;
  logic [2:0]  antenna;
  logic [23:0] arrive_own;
  logic [23:0] own [ANTENNAS];
  logic [47:0] line_word;
  logic [23:0] own_word;
  logic        capture_valid;
  logic        capture_start;
  logic        capture_end;

  assign arrive = pending_valid[READ_LATENCY-1];
  assign arrive_first = pending_first[READ_LATENCY-1];
  assign antenna = phase + ANTENNA_OFFSET;
  assign arrive_own = code[0] ? st_rd_data[47:24] : st_rd_data[23:0];

  always_ff @(posedge clk) begin
    if (arrive) begin
      line_word <= st_rd_data;
      own_word <= arrive_first ? arrive_own : own[antenna];
      if (arrive_first) begin
        own[antenna] <= arrive_own;
      end
    end
    capture_start <= pending_start[READ_LATENCY-1];
    capture_end <= pending_end[READ_LATENCY-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= arrive && !clear;
    end
  end

  // MULTIPLY, FIRST STAGE
  // y_k is split into a signed upper and an unsigned lower six bits, so each
  // real product is two 12x6 partial products. The lower ones are kept shifted
  // down by four with the carry or borrow of the dropped bits, which is all that
  // floor(p/16) needs.
  logic signed [5:0]  own_re_high;
  logic signed [5:0]  own_im_high;
  logic signed [6:0]  own_re_low;
  logic signed [6:0]  own_im_low;

  assign own_re_high = signed'(own_word[11:6]);
  assign own_im_high = signed'(own_word[23:18]);
  assign own_re_low = signed'({1'b0, own_word[5:0]});
  assign own_im_low = signed'({1'b0, own_word[17:12]});

  logic multiply_valid;
  logic multiply_start;
  logic multiply_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= capture_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    multiply_start <= capture_start;
    multiply_end <= capture_end;
  end

  logic product_valid;
  logic product_start;
  logic product_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= multiply_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    product_start <= multiply_start;
    product_end <= multiply_end;
  end

  // MAC 1 takes code 2p (bits 23:0), MAC 2 code 2p+1 (bits 47:24).
  logic signed [GROUP_BITS-1:0] group_re [2];
  logic signed [GROUP_BITS-1:0] group_im [2];

  for (genvar mac = 0; mac < 2; mac++) begin : g_mac
    logic signed [11:0] line_re;
    logic signed [11:0] line_im;
    logic signed [17:0] re_re_high;
    logic signed [17:0] im_im_high;
    logic signed [17:0] re_im_high;
    logic signed [17:0] im_re_high;
    logic signed [17:0] re_re_low;
    logic signed [17:0] im_im_low;
    logic signed [17:0] re_im_low;
    logic signed [17:0] im_re_low;
    logic signed [17:0] real_high_a;
    logic signed [17:0] real_high_b;
    logic signed [13:0] real_low_a;
    logic signed [13:0] real_low_b;
    logic               real_carry;
    logic signed [17:0] imag_high_a;
    logic signed [17:0] imag_high_b;
    logic signed [13:0] imag_low_a;
    logic signed [13:0] imag_low_b;
    logic               imag_borrow;
    logic signed [PRODUCT_BITS-1:0] product_re;
    logic signed [PRODUCT_BITS-1:0] product_im;

    assign line_re = signed'(line_word[24*mac+:12]);
    assign line_im = signed'(line_word[24*mac+12+:12]);

    // re = kr lr + ki li and im = kr li - ki lr, with k = own and l = line.
    assign re_re_high = 18'(own_re_high) * 18'(line_re);
    assign im_im_high = 18'(own_im_high) * 18'(line_im);
    assign re_im_high = 18'(own_re_high) * 18'(line_im);
    assign im_re_high = 18'(own_im_high) * 18'(line_re);
    assign re_re_low = 18'(own_re_low) * 18'(line_re);
    assign im_im_low = 18'(own_im_low) * 18'(line_im);
    assign re_im_low = 18'(own_re_low) * 18'(line_im);
    assign im_re_low = 18'(own_im_low) * 18'(line_re);

    always_ff @(posedge clk) begin
      real_high_a <= re_re_high;
      real_high_b <= im_im_high;
      real_low_a <= re_re_low[17:4];
      real_low_b <= im_im_low[17:4];
      real_carry <= 5'(re_re_low[3:0]) + 5'(im_im_low[3:0]) > 5'd15;
      imag_high_a <= re_im_high;
      imag_high_b <= im_re_high;
      imag_low_a <= re_im_low[17:4];
      imag_low_b <= im_re_low[17:4];
      imag_borrow <= re_im_low[3:0] < im_re_low[3:0];
    end

    // MULTIPLY, SECOND STAGE
    // floor(p/16) = 4 high_a +/- 4 high_b + low_a +/- low_b, plus the carry or
    // minus the borrow.
    always_ff @(posedge clk) begin
      product_re <= (PRODUCT_BITS'(real_high_a) <<< 2)
                    + (PRODUCT_BITS'(real_high_b) <<< 2)
                    + PRODUCT_BITS'(real_low_a)
                    + PRODUCT_BITS'(real_low_b)
                    + PRODUCT_BITS'({1'b0, real_carry});
      product_im <= (PRODUCT_BITS'(imag_high_a) <<< 2)
                    - (PRODUCT_BITS'(imag_high_b) <<< 2)
                    + PRODUCT_BITS'(imag_low_a)
                    - PRODUCT_BITS'(imag_low_b)
                    - PRODUCT_BITS'({1'b0, imag_borrow});
    end

    // GROUP SUM
    // The eight antennas of a group are summed here before they reach the
    // accumulators.
    always_ff @(posedge clk) begin
      if (product_valid) begin
        group_re[mac] <= (product_start ? '0 : group_re[mac]) + GROUP_BITS'(product_re);
        group_im[mac] <= (product_start ? '0 : group_im[mac]) + GROUP_BITS'(product_im);
      end
    end
  end

  // GROUP END
  // Both sums of a group are complete one cycle after its eighth product. MAC 1
  // is added in that cycle and MAC 2 in the next, from a copy.
  logic group_ending;
  logic group_done;
  logic signed [GROUP_BITS-1:0] second_re;
  logic signed [GROUP_BITS-1:0] second_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_done <= 1'b0;
      update_second <= 1'b0;
    end else if (clear) begin
      group_done <= 1'b0;
      update_second <= 1'b0;
    end else begin
      group_done <= group_ending;
      update_second <= group_done;
    end
  end

  assign group_ending = product_valid && product_end;

  always_ff @(posedge clk) begin
    if (group_done) begin
      second_re <= group_re[1];
      second_im <= group_im[1];
    end
  end

  // UPDATE DESCRIPTOR
  // Entries are numbered in drain order, T0[k,l] at l and T1[k,l] at k+1+l, and
  // stored in rows of three. The descriptor of the next group is worked out in
  // two registered steps while the current group is still being read.
  group_t     update_pair;
  logic [4:0] update_entry;
  logic [4:0] first_entry;
  logic [4:0] second_entry;
  logic [3:0] first_row;
  logic [1:0] first_bank;
  logic [3:0] second_row;
  logic [1:0] second_bank;
  logic       update_restart;
  logic       second_keep;

  assign update_pair = group_of(update_group, half_code);
  assign update_entry = 5'({update_pair.pair, 1'b0}) + (update_pair.lag1 ? 5'(code) + 5'd1 : 5'd0);

  always_ff @(posedge clk) begin
    first_entry <= update_entry;
    second_entry <= update_entry + 5'd1;
    first_row <= 4'(first_entry / 5'd3);
    first_bank <= 2'(first_entry % 5'd3);
    second_row <= 4'(second_entry / 5'd3);
    second_bank <= 2'(second_entry % 5'd3);
    update_restart <= update_chip == (update_pair.lag1 ? 5'd16 : 5'd0);
    update_last <= update_chip == 5'd30 && update_group == last_group(update_chip, half_code, pairs);
    // MAC 2 is dropped for T0[k,k+1], above the diagonal, and for a code that
    // is not present.
    if (update_pair.lag1) begin
      second_keep <= {1'b0, update_pair.pair, 1'b1} < count;
    end else begin
      second_keep <= update_group != 4'd0 || code[0];
    end
  end

  // ACCUMULATORS
  logic signed [ACC_BITS-1:0] acc_re [ENTRIES];
  logic signed [ACC_BITS-1:0] acc_im [ENTRIES];
  logic [3:0] read_row;
  logic [1:0] update_bank;
  logic signed [ACC_BITS-1:0] bank_re [3];
  logic signed [ACC_BITS-1:0] bank_im [3];

  // Each bank holds every third entry. The drain reads all three banks at one
  // row, and an update reads one bank through the same multiplexers. The row
  // and bank are registered a cycle ahead, so the select starts at flops.
  always_ff @(posedge clk) begin
    if (group_ending) begin
      read_row <= first_row;
      update_bank <= first_bank;
    end else if (group_done) begin
      read_row <= second_row;
      update_bank <= second_bank;
    end else if (state == FLUSH) begin
      read_row <= '0;
    end else if (drain_load) begin
      read_row <= read_row + 4'd1;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_re[bank] = '0;
      bank_im[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (3 * row + bank < ENTRIES && read_row == 4'(row)) begin
          bank_re[bank] = acc_re[3*row+bank];
          bank_im[bank] = acc_im[3*row+bank];
        end
      end
    end
  end

  // UPDATE
  logic                       update_enable;
  logic signed [GROUP_BITS-1:0] update_re;
  logic signed [GROUP_BITS-1:0] update_im;
  logic signed [ACC_BITS-1:0] old_re;
  logic signed [ACC_BITS-1:0] old_im;
  logic signed [ACC_BITS-1:0] sum_re;
  logic signed [ACC_BITS-1:0] sum_im;

  assign update_enable = group_done || (update_second && second_keep);
  assign update_re = update_second ? second_re : group_re[0];
  assign update_im = update_second ? second_im : group_im[0];
  assign old_re = update_restart ? '0 : bank_re[update_bank];
  assign old_im = update_restart ? '0 : bank_im[update_bank];
  assign sum_re = old_re + ACC_BITS'(update_re);
  assign sum_im = old_im + ACC_BITS'(update_im);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (update_enable && read_row == 4'(entry / 3) && update_bank == 2'(entry % 3)) begin
        acc_re[entry] <= sum_re;
        acc_im[entry] <= sum_im;
      end
    end
  end

  // DRAIN
  // rnd(acc, 8) is the upper bits plus bit 7. Places past the last entry are 0.
  logic [119:0] drain_entries;
  logic [3:0]   blk_beat;
  logic [119:0] blk_entries;
  logic [5:0]   row_entry;

  assign row_entry = 6'(read_row) * 6'd3;
  assign drain_more = row_entry < entry_total;
  assign drain_load = state == DRAIN && (!blk_valid || blk_ready) && drain_more;

  always_comb begin
    for (int place = 0; place < 3; place++) begin
      if (row_entry + 6'(place) < entry_total) begin
        drain_entries[40*place+:20] = bank_re[place][ACC_BITS-1:8] + 20'(bank_re[place][7]);
        drain_entries[40*place+20+:20] = bank_im[place][ACC_BITS-1:8] + 20'(bank_im[place][7]);
      end else begin
        drain_entries[40*place+:40] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else if (clear) begin
      blk_valid <= 1'b0;
    end else if (drain_load) begin
      blk_valid <= 1'b1;
    end else if (blk_ready) begin
      blk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_load) begin
      blk_entries <= drain_entries;
      blk_beat <= read_row;
      blk_end <= row_entry + 6'd3 >= entry_total;
    end
  end

  assign blk_data = {code, blk_beat, blk_entries};

endmodule
