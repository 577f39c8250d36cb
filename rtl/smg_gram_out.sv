// Gram bus output: takes whole blocks from the lanes and drives the pin registers.
module smg_gram_out #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 gram_start,
  input  logic [4:0]           gram_count,
  input  logic [LANES-1:0]     blk_valid,
  input  logic [LANES*128-1:0] blk_data,
  input  logic [LANES-1:0]     blk_end,
  output logic [LANES-1:0]     blk_ready,
  output logic                 gram_valid,
  input  logic                 gram_ready,
  output logic [127:0]         gram_data,
  output logic                 gram_last,
  output logic                 last_taken,
  output logic                 out_done
);

  localparam int LANE_BITS = 3;                // up to eight lanes

  // LANE SELECTION
  // A lane is picked when no block is open, lowest index first, and keeps the
  // bus until its end beat has been taken.
  logic                 selected;
  logic [LANE_BITS-1:0] lane;
  logic [LANE_BITS-1:0] first_lane;
  logic                 any_valid;

  always_comb begin
    first_lane = '0;
    any_valid = 1'b0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (blk_valid[i]) begin
        first_lane = LANE_BITS'(i);
        any_valid = 1'b1;
      end
    end
  end

  // Beat from the selected lane
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_end;
  logic         in_ready;
  logic         take;

  always_comb begin
    in_valid = 1'b0;
    in_data = '0;
    in_end = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (lane == LANE_BITS'(i)) begin
        in_valid = selected && blk_valid[i];
        in_data = blk_data[128*i+:128];
        in_end = blk_end[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      blk_ready[i] = selected && lane == LANE_BITS'(i) && in_ready;
    end
  end

  assign take = in_valid && in_ready;

  // BLOCK COUNT
  logic [4:0] count;
  logic [4:0] blocks;
  logic       in_last;

  assign in_last = in_end && blocks == count - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
      lane <= '0;
      count <= '0;
      blocks <= '0;
    end else if (clear) begin
      selected <= 1'b0;
      blocks <= '0;
    end else begin
      if (gram_start) begin
        count <= gram_count;
        blocks <= '0;
      end else if (take && in_end) begin
        blocks <= blocks + 5'd1;
      end

      if (!selected) begin
        selected <= any_valid;
        lane <= first_lane;
      end else if (take && in_end) begin
        selected <= 1'b0;
      end
    end
  end

  // SKID BUFFER
  // in_ready comes from a flop, so one beat can arrive while the pin register
  // is stalled. It waits here and goes out first.
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         out_free;

  assign in_ready = !skid_valid;
  assign out_free = !gram_valid || gram_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (clear) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

  // PIN REGISTERS
  // gram_ready only selects whether these registers load, because the beat
  // leaves in the cycle both are high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_valid <= 1'b0;
      gram_data <= '0;
      gram_last <= 1'b0;
    end else if (clear) begin
      gram_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        gram_valid <= 1'b1;
        gram_data <= skid_data;
        gram_last <= skid_last;
      end else begin
        gram_valid <= take;
        if (take) begin
          gram_data <= in_data;
          gram_last <= in_last;
        end
      end
    end
  end

  // LAST BEAT TAKEN
  // The toggle loads with the pin registers and flips when a last beat leaves
  // them, so last_taken pulses in the cycle after, without gram_ready going
  // past the load enables.
  logic sent_toggle;
  logic sent_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_toggle <= 1'b0;
      sent_seen <= 1'b0;
    end else begin
      if (out_free) begin
        sent_toggle <= sent_toggle ^ (gram_valid & gram_last);
      end
      sent_seen <= sent_toggle;
    end
  end

  assign last_taken = sent_toggle ^ sent_seen;

  // DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_done <= 1'b1;
    end else if (clear) begin
      out_done <= 1'b1;
    end else if (gram_start) begin
      out_done <= 1'b0;
    end else if (last_taken) begin
      out_done <= 1'b1;
    end
  end

endmodule
