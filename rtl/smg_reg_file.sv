// Register decode in the core domain: ID, CONTROL, STATUS, FLAGS, BIST_FAIL and the code banks.
module smg_reg_file #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_level,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  output logic        cb_wr_en,
  output logic [7:0]  cb_addr,
  output logic [31:0] cb_wdata,
  input  logic [31:0] cb_rdata,
  input  logic        cb_refused,
  input  logic        cb_count_error,
  output logic        cb_commit,
  input  logic        cb_commit_refused,
  input  logic        tag_error,
  input  logic        status_parity,
  input  logic        status_current,
  input  logic        status_pending,
  input  logic [1:0]  status_busy,

  input  logic        in_flight,
  input  logic        frame_error,

  output logic        bist_start,
  output logic        bist_start_ahead,
  input  logic        bist_refused,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [23:0] bist_fail
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h03;
  localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h04;
  localparam logic [23:0] ID_CODE = 24'h534D47;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  smg_sync2 u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_level),
    .q(request_seen)
  );

  // HANDSHAKE
  // The fields are taken once, on the first cycle the level is seen, decoded
  // in the next cycle, acted on in the one after, and acknowledged until the
  // level is seen low.
  logic        take;
  logic        decoding;
  logic        acting;
  logic        taken_write;
  logic [7:0]  taken_addr;
  logic [31:0] taken_wdata;

  assign take = request_seen & ~decoding & ~acting & ~core_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      acting <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      decoding <= take;
      acting <= decoding;
      core_ack <= acting | (core_ack & request_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      taken_write <= request_write;
      taken_addr <= request_addr;
      taken_wdata <= request_wdata;
    end
  end

  // The estimate input sees beats a cycle after the pins, so it must drop
  // est_ready a cycle before a BIST start acts.
  assign bist_start_ahead = decoding & taken_write & (taken_addr == ADDRESS_CONTROL) & taken_wdata[1];

  // WRITE ACTIONS
  logic write_now;
  logic flags_write;

  assign write_now = acting & taken_write;
  assign cb_wr_en = write_now;
  assign cb_addr = taken_addr;
  assign cb_wdata = taken_wdata;
  assign cb_commit = write_now & (taken_addr == ADDRESS_CONTROL) & taken_wdata[0];
  assign bist_start = write_now & (taken_addr == ADDRESS_CONTROL) & taken_wdata[1];
  assign flags_write = write_now & (taken_addr == ADDRESS_FLAGS);

  // FLAGS
  // An event in the cycle of a clearing write leaves its bit set.
  logic [5:0] flags;
  logic [5:0] flag_events;
  logic [5:0] flag_clear;

  assign flag_events = {tag_error, frame_error, bist_refused, cb_commit_refused, cb_count_error, cb_refused};
  assign flag_clear = flags_write ? taken_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_events;
    end
  end

  // READ DATA
  // The read-data register has no reset: the register side takes it only
  // after the acknowledge that follows a load.
  logic [8:0]  status;
  logic [31:0] read_value;

  assign status = {bist_pass, bist_done, bist_running, in_flight, status_busy, status_pending, status_current, status_parity};

  always_comb begin
    unique case (taken_addr)
      ADDRESS_ID:        read_value = {ID_CODE, 8'(LANES)};
      ADDRESS_STATUS:    read_value = 32'(status);
      ADDRESS_FLAGS:     read_value = 32'(flags);
      ADDRESS_BIST_FAIL: read_value = 32'(bist_fail);
      default:           read_value = cb_rdata;
    endcase
  end

  always_ff @(posedge clk) begin
    if (acting) begin
      core_rdata <= read_value;
    end
  end

endmodule
