// Estimate bus input: pin registers with skid, beat count, factor capture and write queues.
module smg_est_in #(
  parameter int LANES = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           clear,
  input  logic           hold,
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

  // BEATS TAKEN AT THE PINS
  logic       take;
  logic [8:0] taken_count;
  logic       first_position;
  logic       last_position;
  logic       slot_taken;       // all beats of the carrier-slot taken, waiting for the swap
  logic       slot_taken_next;

  assign take = est_valid & est_ready;
  assign first_position = taken_count == 9'd0;
  assign last_position = taken_count == 9'(LAST_BEAT);
  assign load_begin = take & first_position;
  assign load_tag = est_slot;
  assign frame_error = take & (first_position != est_first);

  always_comb begin
    slot_taken_next = slot_taken;
    if (take && last_position) begin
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
      slot_taken <= slot_taken_next;
      if (take) begin
        taken_count <= last_position ? 9'd0 : taken_count + 9'd1;
      end
    end
  end

  // SKID BUFFER
  // est_ready comes from a flop, so a beat can arrive in the cycle after the
  // head stalls; the spare register takes it.
  logic         head_valid;
  logic [127:0] head_data;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         pop;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic         head_from_spare;
  logic         head_from_pins;
  logic         spare_from_pins;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    head_from_spare = 1'b0;
    head_from_pins = 1'b0;
    spare_from_pins = 1'b0;
    if (spare_valid) begin
      if (pop) begin
        head_from_spare = 1'b1;
        spare_valid_next = take;
        spare_from_pins = take;
      end
    end else if (head_valid && !pop) begin
      spare_valid_next = take;
      spare_from_pins = take;
    end else begin
      head_valid_next = take;
      head_from_pins = take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      est_ready <= 1'b0;
    end else if (clear) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      est_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      est_ready <= ~spare_valid_next & ~hold & load_allow & ~slot_taken_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      head_data <= spare_data;
    end else if (head_from_pins) begin
      head_data <= est_data;
    end
    if (spare_from_pins) begin
      spare_data <= est_data;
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
    hold |-> !take
  );

endmodule
