// Two code banks with the timeslot parity, bank binding, commit and busy rules.
module smg_code_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cb_wr_en,
  input  logic [7:0]   cb_addr,
  input  logic [31:0]  cb_wdata,
  output logic [31:0]  cb_rdata,
  output logic         cb_refused,
  output logic         cb_count_error,
  input  logic         cb_commit,
  output logic         cb_commit_refused,

  input  logic         slot_strobe,
  input  logic         load_begin,
  input  logic         load_tag,
  output logic         load_bank,
  output logic         tag_error,

  input  logic [1:0]   bank_in_use,
  input  logic         fe_bank,
  input  logic         gram_bank,
  output logic [511:0] code_chips_flat,
  output logic [111:0] code_window_flat,
  output logic [4:0]   fe_count,
  output logic [4:0]   gram_count,

  output logic         status_parity,
  output logic         status_current,
  output logic         status_pending,
  output logic [1:0]   status_busy
);

  localparam int CODES = smg_pkg::CODES;
  localparam int WINDOW_BITS = 7;

  // BANK REGISTERS
  logic [31:0]            code [2][CODES];
  logic [WINDOW_BITS-1:0] window [2][CODES];
  logic [4:0]             count [2];

  // BINDING STATE
  logic parity;
  logic bound [2];        // bank bound to each parity value
  logic pending;
  logic committed;        // bank waiting for the next strobe
  logic current_started;  // a carrier-slot tagged with the current parity began since the strobe

  // STROBE
  // The strobe acts first in its cycle; a commit and a first beat in the same
  // cycle see the state it leaves.
  logic parity_after;
  logic bound_after [2];
  logic pending_after;
  logic started_after;

  always_comb begin
    parity_after = parity;
    bound_after = bound;
    pending_after = pending;
    started_after = current_started;
    if (slot_strobe) begin
      parity_after = ~parity;
      bound_after[~parity] = pending ? committed : bound[parity];
      pending_after = 1'b0;
      started_after = 1'b0;
    end
  end

  // COMMIT AND FIRST BEAT
  logic commit_accepted;

  assign cb_commit_refused = cb_commit & pending_after;
  assign commit_accepted = cb_commit & ~pending_after;
  assign load_bank = bound_after[load_tag];
  assign tag_error = load_begin & (load_tag != parity_after) & started_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      bound[0] <= 1'b0;
      bound[1] <= 1'b0;
      pending <= 1'b0;
      committed <= 1'b0;
      current_started <= 1'b0;
    end else begin
      parity <= parity_after;
      bound <= bound_after;
      pending <= pending_after | commit_accepted;
      if (commit_accepted) begin
        committed <= ~bound_after[parity_after];
      end
      current_started <= started_after | (load_begin & (load_tag == parity_after));
    end
  end

  // BUSY RULES
  // A write is judged on the state at the start of its cycle, with a
  // carrier-slot that starts in the same cycle already counted as in flight.
  // That slot's bank is looked up before the strobe: the strobe can only bind
  // a bank that is busy already, and the strobe input stays off this path.
  logic [1:0] busy;

  for (genvar bank = 0; bank < 2; bank++) begin : g_busy
    assign busy[bank] = (bound[parity] == 1'(bank))
                      | (pending & (committed == 1'(bank)))
                      | ((bound[~parity] == 1'(bank)) & ~current_started)
                      | bank_in_use[bank]
                      | (load_begin & (bound[load_tag] == 1'(bank)));
  end

  // REGISTER DECODE
  logic       address_bank;
  logic       bank_space;
  logic       code_address;
  logic       window_address;
  logic       count_address;
  logic       bank_register;
  logic [3:0] code_index;
  logic [4:0] count_value;
  logic       count_invalid;
  logic       write_allowed;

  assign address_bank = cb_addr[7];
  assign bank_space = cb_addr[7] ^ cb_addr[6];
  assign code_address = bank_space & (cb_addr[5:4] == 2'd0);
  assign window_address = bank_space & (cb_addr[5:4] == 2'd1);
  assign count_address = bank_space & (cb_addr[5:0] == 6'h20);
  assign bank_register = code_address | window_address | count_address;
  assign code_index = cb_addr[3:0];
  assign count_value = cb_wdata[4:0];
  assign count_invalid = (count_value == 5'd0) | (count_value > 5'd16);

  assign cb_refused = cb_wr_en & bank_register & busy[address_bank];
  assign cb_count_error = cb_wr_en & count_address & count_invalid;
  assign write_allowed = cb_wr_en & ~busy[address_bank] & ~(count_address & count_invalid);

  // BANK WRITES
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar index = 0; index < CODES; index++) begin : g_code
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          code[bank][index] <= '0;
          window[bank][index] <= '0;
        end else if (write_allowed && address_bank == 1'(bank) && code_index == 4'(index)) begin
          if (code_address) begin
            code[bank][index] <= cb_wdata;
          end
          if (window_address) begin
            window[bank][index] <= cb_wdata[WINDOW_BITS-1:0];
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[bank] <= 5'd16;
      end else if (write_allowed && count_address && address_bank == 1'(bank)) begin
        count[bank] <= count_value;
      end
    end
  end

  // REGISTER READ
  always_comb begin
    cb_rdata = '0;
    if (code_address) begin
      cb_rdata = code[address_bank][code_index];
    end else if (window_address) begin
      cb_rdata = 32'(window[address_bank][code_index]);
    end else if (count_address) begin
      cb_rdata = 32'(count[address_bank]);
    end
  end

  // LANE SELECTS
  for (genvar index = 0; index < CODES; index++) begin : g_select
    assign code_chips_flat[32*index +: 32] = code[fe_bank][index];
    assign code_window_flat[WINDOW_BITS*index +: WINDOW_BITS] = window[fe_bank][index];
  end

  assign fe_count = count[fe_bank];
  assign gram_count = count[gram_bank];

  // STATUS
  assign status_parity = parity;
  assign status_current = bound[parity];
  assign status_pending = pending;
  assign status_busy = busy;

endmodule
