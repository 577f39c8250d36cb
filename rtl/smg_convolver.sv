// Combined response of one code on all eight antennas, two taps a cycle.
module smg_convolver
  import smg_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  phase,

  // next code from the front end
  input  logic        code_valid,
  input  logic [3:0]  code_index,
  input  logic [31:0] code_chips,
  input  logic [6:0]  code_window,
  output logic        code_take,

  // estimate buffer reads, tap part of the address
  output logic        rd_en,
  output logic [6:0]  rd_tap_a,
  output logic [6:0]  rd_tap_b,
  input  logic [31:0] rd_data_a,
  input  logic [31:0] rd_data_b,

  // input buffer of the whitener
  output logic        chip_claim,
  output logic [8:0]  chip_tag,      // {code, chip}
  output logic        bs_valid,
  output logic [2:0]  bs_antenna,
  output logic [31:0] bs_data,       // {Q, I}
  output logic        bs_chip_end,

  output logic        busy
);

  localparam int SUM_BITS = 21;
  localparam int LAST_SEQUENCE = RESPONSE_CHIPS - 1;
  localparam int PIPE_STAGES = READ_LATENCY + 2;
  localparam logic [SUM_BITS-1:0] ROUNDING_BIAS = SUM_BITS'(8);

  typedef struct packed {
    logic [1:0] chip_a;
    logic [1:0] chip_b;
    logic       tap_b;
    logic       first;
    logic       last;
    logic       chip_end;
  } request_t;

  // CODE AND ROUND STATE
  logic        running;
  logic [31:0] chips;
  logic [6:0]  window;
  logic [3:0]  code;
  logic [4:0]  sequence_index;
  logic [3:0]  tap;
  logic [2:0]  step;

  logic [4:0]  chip;
  logic [3:0]  tap_low;
  logic [3:0]  tap_high;
  logic [4:0]  next_sequence;
  logic [4:0]  next_chip;
  logic [3:0]  next_tap_low;
  logic [3:0]  position_a;
  logic [3:0]  position_b;
  logic        first_round;
  logic        last_round;
  logic        second_tap;
  logic        chip_done;
  logic        code_done;

  // Chips are taken in the order 0, 16, 1, 17, ..., 14, 30, 15, which pairs a short
  // chip with a long one. The whitener then sees a chip about every 36 cycles instead
  // of bursts of edge chips, and three buffer slots are always enough, so the
  // convolver never waits for the whitener.
  assign chip = {sequence_index[0], sequence_index[4:1]};
  assign tap_low = chip[4] ? 4'(chip - 5'd15) : 4'd0;
  assign tap_high = chip[4] ? 4'd15 : chip[3:0];
  assign next_sequence = sequence_index + 5'd1;
  assign next_chip = {next_sequence[0], next_sequence[4:1]};
  assign next_tap_low = next_chip[4] ? 4'(next_chip - 5'd15) : 4'd0;

  assign position_a = 4'(chip - {1'b0, tap});
  assign position_b = position_a - 4'd1;
  assign first_round = tap == tap_low;
  assign second_tap = tap < tap_high;
  assign last_round = 5'(tap) + 5'd1 >= 5'(tap_high);

  assign chip_done = running && step == 3'd7 && last_round;
  assign code_done = chip_done && sequence_index == 5'(LAST_SEQUENCE);
  assign code_take = code_valid && (!running || code_done);

  // A chip claims its whitener buffer slot when its last round starts.
  assign chip_claim = running && last_round && step == 3'd0;
  assign chip_tag = {code, chip};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      sequence_index <= '0;
      tap <= '0;
      step <= '0;
    end else if (clear) begin
      running <= 1'b0;
      sequence_index <= '0;
      tap <= '0;
      step <= '0;
    end else if (code_take) begin
      running <= 1'b1;
      sequence_index <= '0;
      tap <= '0;
      step <= '0;
    end else if (running) begin
      step <= step + 3'd1;
      if (code_done) begin
        running <= 1'b0;
      end else if (chip_done) begin
        sequence_index <= next_sequence;
        tap <= next_tap_low;
      end else if (step == 3'd7) begin
        tap <= tap + 4'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_take) begin
      chips <= code_chips;
      window <= code_window;
      code <= code_index;
    end
  end

  // REQUESTS
  // Only the valid bits are reset and cleared. The other fields are read only
  // together with their valid bit.
  logic     pipe_valid [PIPE_STAGES];
  request_t pipe [PIPE_STAGES];
  request_t request;

  assign request.chip_a = chips[2*position_a +: 2];
  assign request.chip_b = chips[2*position_b +: 2];
  assign request.tap_b = second_tap;
  assign request.first = first_round;
  assign request.last = last_round;
  assign request.chip_end = last_round && step == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < PIPE_STAGES; stage++) pipe_valid[stage] <= 1'b0;
    end else if (clear) begin
      for (int stage = 0; stage < PIPE_STAGES; stage++) pipe_valid[stage] <= 1'b0;
    end else begin
      pipe_valid[0] <= running;
      for (int stage = 1; stage < PIPE_STAGES; stage++) pipe_valid[stage] <= pipe_valid[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    pipe[0] <= request;
    for (int stage = 1; stage < PIPE_STAGES; stage++) pipe[stage] <= pipe[stage-1];
  end

  assign rd_en = pipe_valid[0];

  always_ff @(posedge clk) begin
    if (running) begin
      rd_tap_a <= window + 7'(tap);
      rd_tap_b <= window + 7'(tap) + 7'd1;
    end
  end

  // READ DATA
  logic signed [15:0] tap_a_re;
  logic signed [15:0] tap_a_im;
  logic signed [15:0] tap_b_re;
  logic signed [15:0] tap_b_im;

  always_ff @(posedge clk) begin
    if (pipe_valid[READ_LATENCY]) begin
      tap_a_re <= rd_data_a[15:0];
      tap_a_im <= rd_data_a[31:16];
    end
    if (pipe_valid[READ_LATENCY] && pipe[READ_LATENCY].tap_b) begin
      tap_b_re <= rd_data_b[15:0];
      tap_b_im <= rd_data_b[31:16];
    end
  end

  // ACCUMULATE
  // Each tap is multiplied by j^v as a swap and an optional negation. The negation
  // is an inversion here, and its +1 enters the sum as a carry.
  request_t update;
  logic update_valid;
  logic [2:0] update_antenna;
  logic signed [SUM_BITS-1:0] ring_re [ANTENNAS];
  logic signed [SUM_BITS-1:0] ring_im [ANTENNAS];
  logic signed [SUM_BITS-1:0] base_re;
  logic signed [SUM_BITS-1:0] base_im;
  logic signed [SUM_BITS-1:0] term_a_re;
  logic signed [SUM_BITS-1:0] term_a_im;
  logic signed [SUM_BITS-1:0] term_b_re;
  logic signed [SUM_BITS-1:0] term_b_im;
  logic negate_a_re;
  logic negate_a_im;
  logic negate_b_re;
  logic negate_b_im;

  assign update = pipe[PIPE_STAGES-1];
  assign update_valid = pipe_valid[PIPE_STAGES-1];
  assign update_antenna = phase + 3'(LANE) - 3'(PIPE_STAGES - 1);

  assign negate_a_re = update.chip_a[0] ^ update.chip_a[1];
  assign negate_a_im = update.chip_a[1];
  assign negate_b_re = update.tap_b && (update.chip_b[0] ^ update.chip_b[1]);
  assign negate_b_im = update.tap_b && update.chip_b[1];

  always_comb begin
    term_a_re = SUM_BITS'(update.chip_a[0] ? tap_a_im : tap_a_re);
    term_a_im = SUM_BITS'(update.chip_a[0] ? tap_a_re : tap_a_im);
    if (negate_a_re) term_a_re = ~term_a_re;
    if (negate_a_im) term_a_im = ~term_a_im;

    term_b_re = '0;
    term_b_im = '0;
    if (update.tap_b) begin
      term_b_re = SUM_BITS'(update.chip_b[0] ? tap_b_im : tap_b_re);
      term_b_im = SUM_BITS'(update.chip_b[0] ? tap_b_re : tap_b_im);
    end
    if (negate_b_re) term_b_re = ~term_b_re;
    if (negate_b_im) term_b_im = ~term_b_im;
  end

  // The bias of rnd(b, 4) is loaded at the first round, so the last sum needs only a shift.
  assign base_re = update.first ? ROUNDING_BIAS : ring_re[update_antenna];
  assign base_im = update.first ? ROUNDING_BIAS : ring_im[update_antenna];

  always_ff @(posedge clk) begin
    if (update_valid) begin
      ring_re[update_antenna] <= base_re + term_a_re + term_b_re + SUM_BITS'(negate_a_re) + SUM_BITS'(negate_b_re);
      ring_im[update_antenna] <= base_im + term_a_im + term_b_im + SUM_BITS'(negate_a_im) + SUM_BITS'(negate_b_im);
    end
  end

  // OUTPUT
  function automatic logic [15:0] saturate_16(input logic signed [SUM_BITS-5:0] value);
    if (value > 17'sd32767) return 16'h7fff;
    if (value < -17'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_valid <= 1'b0;
      bs_chip_end <= 1'b0;
    end else if (clear) begin
      bs_valid <= 1'b0;
      bs_chip_end <= 1'b0;
    end else begin
      bs_valid <= update_valid && update.last;
      bs_chip_end <= update_valid && update.chip_end;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && update.last) bs_antenna <= update_antenna;
  end

  assign bs_data = {saturate_16(ring_im[bs_antenna][SUM_BITS-1:4]), saturate_16(ring_re[bs_antenna][SUM_BITS-1:4])};

  always_comb begin
    busy = running || bs_valid;
    for (int stage = 0; stage < PIPE_STAGES; stage++) busy = busy || pipe_valid[stage];
  end

endmodule
