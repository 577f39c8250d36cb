// Response store: sixteen macros, two halves of one per antenna, shared by rotation.
module smg_store
  import smg_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          phase,
  input  logic                write_half,
  input  logic [LANES-1:0]    st_wr_en,
  input  logic [LANES*8-1:0]  st_wr_addr,
  input  logic [LANES-1:0]    st_wr_upper,
  input  logic [LANES*24-1:0] st_wr_data,
  input  logic [LANES-1:0]    st_rd_en,
  input  logic [LANES*8-1:0]  st_rd_addr,
  output logic [LANES*48-1:0] st_rd_data,
  input  logic                rr_rd_en,
  input  logic [7:0]          rr_rd_addr,
  output logic [47:0]         rr_rd_data,
  input  logic                bist_en,
  input  logic                bist_block,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_compare,
  input  logic                bist_expect,
  input  logic                bist_clear_fail,
  output logic [15:0]         bist_fail
);

  localparam int READERS = LANES + 1;          // the lanes, then the response reader

  // REQUESTS
  // In a cycle with count t, requester i owns antenna (t + i) mod 8, so
  // antenna a belongs to requester (a - t) mod 8. The response reader has
  // index LANES and only reads.
  logic [READERS-1:0]   read_en;
  logic [READERS*8-1:0] read_addr;

  assign read_en = {rr_rd_en, st_rd_en};
  assign read_addr = {rr_rd_addr, st_rd_addr};

  logic [2:0]  owner [ANTENNAS];
  logic        antenna_wr_en [ANTENNAS];
  logic [7:0]  antenna_wr_addr [ANTENNAS];
  logic        antenna_wr_upper [ANTENNAS];
  logic [23:0] antenna_wr_data [ANTENNAS];
  logic        antenna_rd_en [ANTENNAS];
  logic [7:0]  antenna_rd_addr [ANTENNAS];

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      owner[a] = 3'(a) - phase;
      antenna_wr_en[a] = 1'b0;
      antenna_wr_addr[a] = '0;
      antenna_wr_upper[a] = 1'b0;
      antenna_wr_data[a] = '0;
      antenna_rd_en[a] = 1'b0;
      antenna_rd_addr[a] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (owner[a] == 3'(i)) begin
          antenna_wr_en[a] = st_wr_en[i];
          antenna_wr_addr[a] = st_wr_addr[8*i+:8];
          antenna_wr_upper[a] = st_wr_upper[i];
          antenna_wr_data[a] = st_wr_data[24*i+:24];
        end
      end
      for (int i = 0; i < READERS; i++) begin
        if (owner[a] == 3'(i)) begin
          antenna_rd_en[a] = read_en[i];
          antenna_rd_addr[a] = read_addr[8*i+:8];
        end
      end
    end
  end

  // MACROS
  // Macro 8h + a holds antenna a of half h. The write half takes the write
  // requests and the other half the reads.
  logic [47:0] capture [2][ANTENNAS];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
      logic writing;

      assign writing = write_half == 1'(h);

      smg_sram_1p u_sram (
        .clk(clk),
        .rst_n(rst_n),
        .req_en(writing ? antenna_wr_en[a] : antenna_rd_en[a]),
        .req_write(writing),
        .req_upper(antenna_wr_upper[a]),
        .req_addr(writing ? antenna_wr_addr[a] : antenna_rd_addr[a]),
        .req_data(antenna_wr_data[a]),
        .rd_data(capture[h][a]),
        .bist_en(bist_en),
        .bist_block(bist_block),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_expect(bist_expect),
        .bist_clear_fail(bist_clear_fail),
        .bist_fail(bist_fail[8*h+a])
      );
    end
  end

  // READ DATA
  // The half is the one that was read three cycles ago, so a swap of the
  // halves never mixes data of two slots.
  logic [READ_LATENCY-1:0] read_half_history;
  logic                    data_half;
  logic [47:0]             antenna_data [ANTENNAS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half_history <= '0;
    end else begin
      read_half_history <= {read_half_history[READ_LATENCY-2:0], !write_half};
    end
  end

  assign data_half = read_half_history[READ_LATENCY-1];

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      antenna_data[a] = data_half ? capture[1][a] : capture[0][a];
    end
  end

  // Rotation back to each requester: the data in a cycle with count t is from
  // antenna (t - 3 + i) mod 8.
  logic [READERS*48-1:0] read_data;

  always_comb begin
    for (int i = 0; i < READERS; i++) begin
      read_data[48*i+:48] = antenna_data[3'(phase + 3'(i + ANTENNAS - READ_LATENCY))];
    end
  end

  assign st_rd_data = read_data[LANES*48-1:0];
  assign rr_rd_data = read_data[READERS*48-1:LANES*48];

  // REQUEST CHECK
  // Each requester's antenna is worked out again on its own. No macro may see
  // two requests in one cycle, and none may come while BIST holds the macros.
  // Every request comes from a flop with asynchronous reset, so the check also
  // holds during reset.
  function automatic logic request_clash();
    logic clash;
    int total;
    clash = 1'b0;
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        total = int'(rr_rd_en && int'(3'(phase + 3'(LANES))) == a && int'(write_half) != h);
        for (int i = 0; i < LANES; i++) begin
          total += int'(st_wr_en[i] && int'(3'(phase + 3'(i))) == a && int'(write_half) == h);
          total += int'(st_rd_en[i] && int'(3'(phase + 3'(i))) == a && int'(write_half) != h);
        end
        total += int'(bist_block && total > 0);
        clash = clash || total > 1;
      end
    end
    return clash;
  endfunction

  assert property (@(posedge clk) !request_clash());

endmodule
