// Response bus pin registers with a skid buffer.
module smg_resp_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic         rd_last,
  output logic         rd_ready,
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [127:0] resp_data,
  output logic         resp_last,
  output logic         last_taken
);

  // SKID BUFFER
  // rd_ready comes from a flop, so a beat can arrive while the pin register
  // is stalled. It waits here and goes out first.
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         out_free;
  logic         take;

  assign rd_ready = !skid_valid;
  assign out_free = !resp_valid || resp_ready;
  assign take = rd_valid && !skid_valid;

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
      skid_data <= rd_data;
      skid_last <= rd_last;
    end
  end

  // PIN REGISTERS
  // resp_ready only selects whether these registers load, because the beat
  // leaves in the cycle both are high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_data <= '0;
      resp_last <= 1'b0;
    end else if (clear) begin
      resp_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        resp_valid <= 1'b1;
        resp_data <= skid_data;
        resp_last <= skid_last;
      end else begin
        resp_valid <= take;
        if (take) begin
          resp_data <= rd_data;
          resp_last <= rd_last;
        end
      end
    end
  end

  // LAST BEAT TAKEN
  // As in the Gram output, resp_ready reaches only the load enables.
  logic sent_toggle;
  logic sent_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_toggle <= 1'b0;
      sent_seen <= 1'b0;
    end else begin
      if (out_free) begin
        sent_toggle <= sent_toggle ^ (resp_valid & resp_last);
      end
      sent_seen <= sent_toggle;
    end
  end

  assign last_taken = sent_toggle ^ sent_seen;

endmodule
