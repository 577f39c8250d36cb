// Memory BIST engine: March C- over all macros, then a port B read of the estimate buffers.
module smg_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        bist_start,
  input  logic        idle,
  output logic        bist_refused,
  output logic        hold,
  output logic        clear,

  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_pass,
  input  logic [23:0] bist_fail,

  output logic        bist_en,
  output logic        bist_block,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic        bist_port_b,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_expect,
  output logic        bist_clear_fail
);

  typedef enum logic [3:0] {
    IDLE,
    BLOCK,      // functional enables held low
    ENABLE,     // BIST_EN up, no access yet
    MARCH,
    GAP,        // last March reads compared before port B is selected
    PORT_B,
    DRAIN,      // last port B reads compared
    RELEASE,    // BIST_EN down, functional enables still low
    CLEAR
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] COMPARE_WAIT = 2'd2;

  // CLOCK GATE
  logic   gated_clk;
  state_t state;
  logic   accept;

  assign bist_running = state != IDLE;
  assign accept = bist_start & idle & ~bist_running;
  assign bist_refused = bist_start & ~accept;
  assign hold = bist_running | accept;

  smg_clock_gate u_clock_gate (
    .clk(clk),
    .enable(bist_start | bist_running),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // MARCH ELEMENTS
  // Elements 1 to 4 read the background and write its complement at each
  // address; element 0 only writes 0 and element 5 only reads 0. Elements 3
  // and 4 run down the addresses.
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic [1:0] wait_count;
  logic       single_op;
  logic       descending;
  logic       march_read;
  logic       march_value;
  logic       address_done;
  logic       element_done;
  logic       next_descending;

  assign single_op = (element == 3'd0) | (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign march_read = (element == LAST_ELEMENT) | ((element != 3'd0) & ~second_op);
  assign march_value = (element == 3'd0) | (element == LAST_ELEMENT) ? 1'b0 : (element[0] ^ ~second_op);
  assign address_done = single_op | second_op;
  assign element_done = address_done & (address == (descending ? 8'd0 : 8'd255));
  assign next_descending = (element == 3'd2) | (element == 3'd3);

  // SEQUENCE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      wait_count <= 2'd0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (accept) begin
            state <= BLOCK;
          end
        end
        BLOCK: begin
          state <= ENABLE;
        end
        ENABLE: begin
          state <= MARCH;
          element <= 3'd0;
          address <= 8'd0;
          second_op <= 1'b0;
        end
        MARCH: begin
          if (!address_done) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!element_done) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= GAP;
              wait_count <= COMPARE_WAIT;
              address <= 8'd0;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 8'd255 : 8'd0;
            end
          end
        end
        GAP: begin
          if (wait_count == 2'd0) begin
            state <= PORT_B;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        PORT_B: begin
          address <= address + 8'd1;
          if (address == 8'd255) begin
            state <= DRAIN;
            wait_count <= COMPARE_WAIT;
          end
        end
        DRAIN: begin
          if (wait_count == 2'd0) begin
            state <= RELEASE;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        RELEASE: begin
          state <= CLEAR;
        end
        CLEAR: begin
          state <= IDLE;
          bist_done <= 1'b1;
          bist_pass <= ~|bist_fail;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TEST BUS
  assign bist_block = (state != IDLE) & (state != CLEAR);
  assign bist_en = (state == ENABLE) | (state == MARCH) | (state == GAP) | (state == PORT_B) | (state == DRAIN);
  assign bist_men = (state == MARCH) | (state == PORT_B);
  assign bist_ren = ((state == MARCH) & march_read) | (state == PORT_B);
  assign bist_wen = (state == MARCH) & ~march_read;
  assign bist_port_b = (state == PORT_B) | (state == DRAIN);
  assign bist_addr = address;
  assign bist_data = (state == MARCH) & march_value;
  assign bist_clear_fail = state == BLOCK;
  assign clear = state == CLEAR;

  // COMPARE ALIGNMENT
  // Read data reaches the capture registers three cycles after the request.
  logic [2:0] compare_pipe;
  logic [2:0] expect_pipe;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= 3'd0;
    end else begin
      compare_pipe <= {compare_pipe[1:0], bist_ren};
    end
  end

  always_ff @(posedge gated_clk) begin
    expect_pipe <= {expect_pipe[1:0], bist_data};
  end

  assign bist_compare = compare_pipe[2];
  assign bist_expect = expect_pipe[2];

endmodule
