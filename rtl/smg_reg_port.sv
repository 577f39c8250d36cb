// Register port front end on reg_clk: holds each request and hands it to the core.
module smg_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // PIN REGISTERS
  // The host holds the fields with reg_req, so they arrive here together.
  logic        req_pin;
  logic        write_pin;
  logic [7:0]  addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_pin <= reg_write;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // SYNCHRONIZERS
  // The core reset is seen at once and released two reg_clk edges after it;
  // it only gates the acknowledge, so reg_ack still changes on reg_clk alone.
  logic ack_seen;
  logic core_running;

  smg_sync2 u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(core_ack),
    .q(ack_seen)
  );

  smg_sync2 u_core_reset_sync (
    .clk(reg_clk),
    .rst_n(core_rst_n),
    .d(1'b1),
    .q(core_running)
  );

  // HANDSHAKE
  // The request level falls on the edge that raises reg_ack. If it stayed up
  // until reg_req fell, a short core reset in that window would let the core
  // take the same request a second time.
  logic accept;
  logic grant;
  logic release_ack;

  assign accept = req_pin & ~request_level & ~reg_ack & ~ack_seen;
  assign grant = request_level & ack_seen & core_running;
  assign release_ack = reg_ack & ~req_pin & ~ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
    end else if (accept) begin
      request_level <= 1'b1;
    end else if (grant) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (grant) begin
      reg_ack <= 1'b1;
    end else if (release_ack) begin
      reg_ack <= 1'b0;
    end
  end

  // HOLDING REGISTERS
  // Left out of every reset, so a cut request can only act with its own fields.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      request_write <= write_pin;
      request_addr <= addr_pin;
      request_wdata <= wdata_pin;
    end
  end

  // READ DATA
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (grant) begin
      reg_rdata <= core_rdata;
    end
  end

  // ASSERTIONS
  ack_needs_core: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n)
    $rose(reg_ack) |-> $past(core_running)
  );

endmodule
