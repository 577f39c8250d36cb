// Estimate bus input: pin registers with skid, beat count, factor capture and write queues.
module smg_est_in #(
  parameter int LANES = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear,
  input  logic           hold,
  input  logic           bist_start_ahead,
  input  logic [2:0]     phase,

  input  logic           est_valid,
  output logic           est_ready,
  input  logic [127:0]   est_data,
  input  logic           est_first,
  input  logic           est_slot,

  input  logic           load_allow,
  input  logic           load_half,
  input  logic           load_factor_bank,
  output logic           load_begin,
  output logic           load_tag,
  output logic           load_done,
  output logic           frame_error,

  output logic           fb_wr_en,
  output logic           fb_wr_bank,
  output logic [3:0]     fb_wr_beat,
  output logic [127:0]   fb_wr_data,

  output logic [7:0]     est_wr_en,
  output logic [8*8-1:0] est_wr_addr,
  output logic [8*32-1:0] est_wr_data
);

  localparam int ANTENNAS = smg_pkg::ANTENNAS;
  localparam int LAST_BEAT = smg_pkg::SLOT_BEATS - 1;
  localparam int FACTOR_BEATS = smg_pkg::FACTOR_BEATS;
  localparam int QUEUE_DEPTH = 4;

  // PIN REGISTERS
  logic         pin_valid;
  logic         pin_ready;   // est_ready of the cycle the pins were sampled in
  logic [127:0] pin_data;
  logic         pin_first;
  logic         pin_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= est_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_valid <= est_valid;
    pin_data <= est_data;
    pin_first <= est_first;
    pin_slot <= est_slot;
  end

  // BEATS TAKEN
  // A beat is counted in the cycle after the pins took it. Strobes, register
  // actions and output beats reach the core a cycle late too, so the order of
  // events within a cycle is kept.
  logic       taken;
  logic [8:0] taken_count;
  logic [8:0] taken_count_next;
  logic       first_position;
  logic       last_position;
  logic       slot_taken;       // all beats of the carrier-slot taken, waiting for the swap
  logic       slot_taken_next;
  logic       last_at_pins;     // a beat taken at the pins now would be the last one

  assign taken = pin_valid & pin_ready;
  assign first_position = taken_count == 9'd0;
  assign last_position = taken_count == 9'(LAST_BEAT);
  assign load_begin = taken & first_position;
  assign load_tag = pin_slot;
  assign frame_error = taken & (first_position != pin_first);

  always_comb begin
    taken_count_next = taken_count;
    if (taken) begin
      taken_count_next = last_position ? 9'd0 : taken_count + 9'd1;
    end
  end

  assign last_at_pins = est_ready & (taken_count_next == 9'(LAST_BEAT));

  always_comb begin
    slot_taken_next = slot_taken;
    if (taken && last_position) begin
      slot_taken_next = 1'b1;
    end else if (!load_allow) begin
      slot_taken_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_count <= 9'd0;
      slot_taken <= 1'b0;
    end else if (clear) begin
      taken_count <= 9'd0;
      slot_taken <= 1'b0;
    end else begin
      taken_count <= taken_count_next;
      slot_taken <= slot_taken_next;
    end
  end

  // SKID BUFFER
  // Two beats can still arrive after the head stalls: the one in the pin
  // registers and one taken in this cycle. The head is the oldest spare, or
  // the pin registers when no spare is held.
  logic [127:0] spare_data [2];
  logic [1:0]   spare_count;
  logic [1:0]   spare_count_next;
  logic         spare_read;
  logic         spare_write;
  logic         from_spare;
  logic         head_valid;
  logic [127:0] head_data;
  logic         pop;
  logic         spare_push;
  logic         spare_pop;

  assign from_spare = spare_count != 2'd0;
  assign head_valid = from_spare | taken;
  assign head_data = from_spare ? spare_data[spare_read] : pin_data;
  assign spare_push = taken & (from_spare | ~pop);
  assign spare_pop = from_spare & pop;
  assign spare_count_next = spare_count + 2'(spare_push) - 2'(spare_pop);

  // READY
  // est_ready is set for the next cycle only if both beats that may still
  // arrive find a spare. It also falls a cycle early at the last beat of a
  // carrier-slot and ahead of a BIST start, since those are only seen a cycle
  // after the pins.
  logic ready_next;

  assign ready_next = (spare_count_next + 2'(est_ready) <= 2'd1)
                    & ~last_at_pins & ~slot_taken_next & load_allow & ~hold & ~bist_start_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_count <= 2'd0;
      spare_read <= 1'b0;
      spare_write <= 1'b0;
      est_ready <= 1'b0;
    end else if (clear) begin
      spare_count <= 2'd0;
      spare_read <= 1'b0;
      spare_write <= 1'b0;
      est_ready <= 1'b0;
    end else begin
      spare_count <= spare_count_next;
      if (spare_push) begin
        spare_write <= ~spare_write;
      end
      if (spare_pop) begin
        spare_read <= ~spare_read;
      end
      est_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_push) begin
      spare_data[spare_write] <= pin_data;
    end
  end

  // BEAT PROCESSING
  logic [8:0] beat_index;
  logic       factor_beat;
  logic       group;
  logic [3:0] queue_space;    // space in the four queues of the group
  logic       processed_all;  // every beat has left the skid buffer

  assign factor_beat = beat_index < 9'(FACTOR_BEATS);
  assign group = ~beat_index[0];   // tap beats start at beat 9 with group 0
  assign pop = head_valid & (factor_beat | (&queue_space));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 9'd0;
    end else if (clear) begin
      beat_index <= 9'd0;
    end else if (pop) begin
      beat_index <= (beat_index == 9'(LAST_BEAT)) ? 9'd0 : beat_index + 9'd1;
    end
  end

  assign fb_wr_en = pop & factor_beat;
  assign fb_wr_bank = load_factor_bank;
  assign fb_wr_beat = beat_index[3:0];
  assign fb_wr_data = head_data;

  // WRITE QUEUES
  // A queue writes its estimate buffer only in cycles when no lane owns it.
  logic [ANTENNAS-1:0] queue_empty;
  logic [ANTENNAS-1:0] queue_full;

  for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_queue
    localparam int ELEMENT = antenna % 4;
    localparam logic GROUP = 1'(antenna / 4);

    logic [31:0] entry_data [QUEUE_DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  fill;
    logic [6:0]  drain_tap;   // taps of an antenna arrive and leave in order
    logic        push;
    logic        drain;
    logic [2:0]  owner;

    assign owner = 3'(antenna) - phase;
    assign push = pop & ~factor_beat & (group == GROUP);
    assign drain = (fill != 3'd0) & (32'(owner) >= LANES);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        fill <= 3'd0;
        drain_tap <= 7'd0;
      end else if (clear) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        fill <= 3'd0;
        drain_tap <= 7'd0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (drain) begin
          read_pointer <= read_pointer + 2'd1;
          drain_tap <= drain_tap + 7'd1;
        end
        fill <= fill + 3'(push) - 3'(drain);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry_data[write_pointer] <= head_data[32*ELEMENT +: 32];
      end
    end

    assign est_wr_en[antenna] = drain;
    assign est_wr_addr[8*antenna +: 8] = {load_half, drain_tap};
    assign est_wr_data[32*antenna +: 32] = entry_data[read_pointer];
    assign queue_empty[antenna] = fill == 3'd0;
    assign queue_full[antenna] = fill == 3'(QUEUE_DEPTH);
  end

  for (genvar element = 0; element < 4; element++) begin : g_space
    assign queue_space[element] = group ? ~queue_full[4 + element] : ~queue_full[element];
  end

  // LOAD DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processed_all <= 1'b0;
      load_done <= 1'b0;
    end else if (clear) begin
      processed_all <= 1'b0;
      load_done <= 1'b0;
    end else begin
      load_done <= processed_all & (&queue_empty);
      if (pop && beat_index == 9'(LAST_BEAT)) begin
        processed_all <= 1'b1;
      end else if (&queue_empty) begin
        processed_all <= 1'b0;
      end
    end
  end

  // ASSERTIONS
  no_beat_in_hold: assert property (
    @(posedge clk) disable iff (!rst_n)
    hold |-> !taken
  );

  no_skid_overflow: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(spare_push && !spare_pop && spare_count == 2'd2)
  );

endmodule
