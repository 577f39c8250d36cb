// Sequencer: phase count, the three phase records, swap, starts and in-flight state.
module smg_seq #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  output logic [2:0]       phase,

  input  logic             load_begin,
  input  logic             load_bank,
  input  logic             load_done,
  output logic             load_allow,
  output logic             load_half,
  output logic             load_factor_bank,

  output logic             fe_start,
  output logic             fe_bank,
  output logic             est_half,
  output logic             fb_rd_bank,
  output logic             write_half,
  input  logic [LANES-1:0] fe_done,

  output logic             gram_start,
  output logic             resp_start,
  output logic             gram_bank,
  input  logic [LANES-1:0] gram_done,
  input  logic             resp_done,
  input  logic             out_done,
  input  logic             gram_last_taken,
  input  logic             resp_last_taken,

  output logic [1:0]       bank_in_use,
  output logic             in_flight,
  output logic             idle
);

  // Cycles after a swap before the dones are looked at again: the units
  // drop their done levels only after they see their start.
  localparam int SETTLE_CYCLES = 4;

  // PHASE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // PHASE RECORDS
  logic load_valid;
  logic load_complete;
  logic load_code_bank;
  logic load_est_half;
  logic load_factor;
  logic fe_valid;
  logic fe_code_bank;
  logic fe_est_half;
  logic fe_factor;
  logic fe_store_half;
  logic gram_valid;
  logic gram_code_bank;
  logic gram_store_half;
  logic gram_out_finished;   // last Gram beat taken at the pins
  logic resp_out_finished;   // last response beat taken at the pins

  // SWAP
  logic [2:0] settle;
  logic       fe_finished;
  logic       gram_finished;
  logic       load_ready;
  logic       occupied;
  logic       swap;

  assign fe_finished = ~fe_valid | (&fe_done);
  assign gram_finished = ~gram_valid | ((&gram_done) & resp_done & out_done & gram_out_finished & resp_out_finished);
  assign load_ready = load_valid ? load_complete : ~load_begin;
  assign occupied = (load_valid & load_complete) | fe_valid | gram_valid;
  assign swap = (settle == 3'd0) & fe_finished & gram_finished & load_ready & occupied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_complete <= 1'b0;
      load_code_bank <= 1'b0;
      load_est_half <= 1'b0;
      load_factor <= 1'b0;
      fe_valid <= 1'b0;
      fe_code_bank <= 1'b0;
      fe_est_half <= 1'b1;
      fe_factor <= 1'b1;
      fe_store_half <= 1'b0;
      gram_valid <= 1'b0;
      gram_code_bank <= 1'b0;
      gram_store_half <= 1'b1;
      gram_out_finished <= 1'b0;
      resp_out_finished <= 1'b0;
      settle <= 3'd0;
      fe_start <= 1'b0;
      gram_start <= 1'b0;
    end else if (clear) begin
      load_valid <= 1'b0;
      load_complete <= 1'b0;
      fe_valid <= 1'b0;
      gram_valid <= 1'b0;
      gram_out_finished <= 1'b0;
      resp_out_finished <= 1'b0;
      settle <= 3'd0;
      fe_start <= 1'b0;
      gram_start <= 1'b0;
    end else begin
      fe_start <= swap & load_valid;
      gram_start <= swap & fe_valid;

      if (swap) begin
        // halves and banks rotate even through an empty phase
        load_valid <= 1'b0;
        load_complete <= 1'b0;
        load_est_half <= fe_est_half;
        load_factor <= fe_factor;
        fe_valid <= load_valid;
        fe_code_bank <= load_code_bank;
        fe_est_half <= load_est_half;
        fe_factor <= load_factor;
        fe_store_half <= gram_store_half;
        gram_valid <= fe_valid;
        gram_code_bank <= fe_code_bank;
        gram_store_half <= fe_store_half;
        gram_out_finished <= 1'b0;
        resp_out_finished <= 1'b0;
        settle <= 3'(SETTLE_CYCLES);
      end else begin
        if (load_begin) begin
          load_valid <= 1'b1;
          load_code_bank <= load_bank;
        end
        if (load_done) begin
          load_complete <= 1'b1;
        end
        if (gram_last_taken) begin
          gram_out_finished <= 1'b1;
        end
        if (resp_last_taken) begin
          resp_out_finished <= 1'b1;
        end
        if (settle != 3'd0) begin
          settle <= settle - 3'd1;
        end
      end
    end
  end

  // RECORD OUTPUTS
  assign load_allow = ~(load_valid & load_complete);
  assign load_half = load_est_half;
  assign load_factor_bank = load_factor;
  assign fe_bank = fe_code_bank;
  assign est_half = fe_est_half;
  assign fb_rd_bank = fe_factor;
  assign write_half = fe_store_half;
  assign gram_bank = gram_code_bank;
  assign resp_start = gram_start;

  // IN FLIGHT
  // A Gram carrier-slot leaves the flight once both of its last beats are
  // taken, which may be well before the next swap.
  logic gram_in_flight;

  assign gram_in_flight = gram_valid & ~(gram_out_finished & resp_out_finished);
  assign in_flight = load_valid | fe_valid | gram_in_flight;
  assign idle = ~in_flight & ~load_begin;

  for (genvar bank = 0; bank < 2; bank++) begin : g_in_use
    assign bank_in_use[bank] = (load_valid & (load_code_bank == 1'(bank)))
                             | (fe_valid & (fe_code_bank == 1'(bank)))
                             | (gram_in_flight & (gram_code_bank == 1'(bank)));
  end

endmodule
