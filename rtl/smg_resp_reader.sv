// Response reader: streams the read half of the store as groups of three beats.
module smg_resp_reader
  import smg_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [2:0]   phase,
  input  logic         resp_start,
  input  logic [4:0]   resp_count,
  output logic         rr_rd_en,
  output logic [7:0]   rr_rd_addr,
  input  logic [47:0]  rr_rd_data,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic         rd_last,
  input  logic         rd_ready,
  output logic         resp_done,
  output logic         resp_busy
);

  localparam logic [2:0] ANTENNA_OFFSET = 3'((LANES + ANTENNAS - READ_LATENCY) % ANTENNAS);

  // CONTROL
  // A group is read as eight words in a row, then sent. The next group is read
  // only after the last beat has been taken, so backpressure holds the reads.
  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT,
    SEND
  } state_t;

  state_t     state;
  logic [4:0] count;
  logic [2:0] pair;
  logic [4:0] chip;
  logic [2:0] word;
  logic [1:0] beat;
  logic       last_pair;
  logic       last_group;
  logic       odd_tail;
  logic       landing_last;

  logic [READ_LATENCY-1:0] pending;

  assign last_pair = 4'(pair) == 4'((count - 5'd1) >> 1);
  assign last_group = last_pair && chip == 5'd30;
  assign odd_tail = last_pair && count[0];
  assign landing_last = pending == {1'b1, {(READ_LATENCY - 1){1'b0}}};
  assign resp_busy = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      resp_done <= 1'b1;
      rd_valid <= 1'b0;
      count <= '0;
      pair <= '0;
      chip <= '0;
      word <= '0;
      beat <= '0;
    end else if (clear) begin
      state <= IDLE;
      resp_done <= 1'b1;
      rd_valid <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (resp_start) begin
            count <= resp_count;
            pair <= '0;
            chip <= '0;
            word <= '0;
            resp_done <= 1'b0;
            state <= READ;
          end
        end

        READ: begin
          word <= word + 3'd1;
          if (word == 3'd7) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (landing_last) begin
            beat <= '0;
            rd_valid <= 1'b1;
            state <= SEND;
          end
        end

        SEND: begin
          if (rd_ready) begin
            beat <= beat + 2'd1;
            if (beat == 2'd2) begin
              rd_valid <= 1'b0;
              if (last_group) begin
                resp_done <= 1'b1;
                state <= IDLE;
              end else begin
                if (chip == 5'd30) begin
                  chip <= '0;
                  pair <= pair + 3'd1;
                end else begin
                  chip <= chip + 5'd1;
                end
                state <= READ;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_rd_en <= 1'b0;
      pending <= '0;
    end else if (clear) begin
      rr_rd_en <= 1'b0;
      pending <= '0;
    end else begin
      rr_rd_en <= state == READ;
      pending <= {pending[READ_LATENCY-2:0], rr_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    rr_rd_addr <= {pair, chip};
  end

  // GROUP
  // The word of antenna a lands at bits 48a+47:48a. Code 2p+1 is not present
  // in the last pair of an odd count, so its half is sent as 0.
  logic [2:0]   antenna;
  logic [383:0] group;

  assign antenna = phase + ANTENNA_OFFSET;

  always_ff @(posedge clk) begin
    for (int word = 0; word < 8; word++) begin
      if (pending[READ_LATENCY-1] && antenna == 3'(word)) begin
        group[48*word+:48] <= {odd_tail ? 24'd0 : rr_rd_data[47:24], rr_rd_data[23:0]};
      end
    end
  end

  // BEATS
  always_comb begin
    unique case (beat)
      2'd0: rd_data = group[127:0];
      2'd1: rd_data = group[255:128];
      default: rd_data = group[383:256];
    endcase
  end

  assign rd_last = last_group && beat == 2'd2;

endmodule
