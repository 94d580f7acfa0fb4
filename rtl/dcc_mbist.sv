// ---------------------------------------------------------------------------
// dcc_mbist.sv    March C- memory BIST controller
// ---------------------------------------------------------------------------

module dcc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mbist_start,
  input  logic        frontend_idle,
  input  logic [12:0] bist_mismatch,

  output logic        bist_mode,
  output logic        bist_req,
  output logic        bist_we,
  output logic [8:0]  bist_addr,
  output logic        bist_value,
  output logic        bist_port_b,

  output logic        mbist_running,
  output logic        mbist_done,
  output logic [12:0] mbist_fail,
  output logic        init_start
);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // The settle time lets the last feature reads of a frame leave the macros
  // before the multiplexers switch. The drain time covers the three-cycle
  // read and compare pipeline of the wrappers.
  localparam int SETTLE_CYCLES = 8;
  localparam int DRAIN_CYCLES  = 6;

  typedef enum logic [2:0] {
    ST_IDLE   = 3'd0,
    ST_ARMED  = 3'd1,
    ST_SETTLE = 3'd2,
    ST_RUN    = 3'd3,
    ST_DRAIN  = 3'd4,
    ST_FINISH = 3'd5
  } mbist_state_t;

  mbist_state_t state_q;
  mbist_state_t state_next;
  logic [2:0]   wait_count_q;
  logic         wait_over;
  logic         march_over;

  assign wait_over = (wait_count_q == 3'd0);

  always_comb begin
    state_next = state_q;
    case (state_q)
      ST_IDLE: begin
        if (mbist_start) state_next = ST_ARMED;
      end
      ST_ARMED: begin
        if (frontend_idle) state_next = ST_SETTLE;
      end
      ST_SETTLE: begin
        if (wait_over) state_next = ST_RUN;
      end
      ST_RUN: begin
        if (march_over) state_next = ST_DRAIN;
      end
      ST_DRAIN: begin
        if (wait_over) state_next = ST_FINISH;
      end
      default: begin
        state_next = ST_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ST_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // March position
  // ---------------------------------------------------------------------------

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 down r0. Pass 0 runs through port A and pass 1 through port B.
  logic       march_clk;
  logic       march_enable;
  logic       pass_q;
  logic [2:0] element_q;
  logic [8:0] address_q;
  logic       second_q;
  logic       two_ops;
  logic       descending;
  logic       last_address;
  logic       last_op;
  logic       op_write;
  logic       op_value;

  assign march_enable = (state_q != ST_IDLE) || !rst_n;

  dcc_clock_gate u_march_gate (
    .clk         (clk),
    .enable      ((march_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (march_clk)
  );

  assign two_ops      = (element_q != 3'd0) && (element_q != 3'd5);
  assign descending   = (element_q >= 3'd3);
  assign last_address = descending ? (address_q == 9'd0) : (address_q == 9'd511);
  assign last_op      = !two_ops || second_q;
  assign march_over   = pass_q && (element_q == 3'd5) && last_address;

  always_comb begin
    op_write = (element_q == 3'd0) || second_q;
    case (element_q)
      3'd0:    op_value = 1'b0;
      3'd1:    op_value = second_q;
      3'd2:    op_value = !second_q;
      3'd3:    op_value = second_q;
      3'd4:    op_value = !second_q;
      default: op_value = 1'b0;
    endcase
  end

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q       <= 1'b0;
      element_q    <= 3'd0;
      address_q    <= 9'd0;
      second_q     <= 1'b0;
      wait_count_q <= 3'd0;
    end else if (state_q == ST_RUN) begin
      if (!last_op) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!last_address) begin
          address_q <= descending ? address_q - 9'd1 : address_q + 9'd1;
        end else if (element_q == 3'd5) begin
          pass_q    <= 1'b1;
          element_q <= 3'd0;
          address_q <= 9'd0;
        end else begin
          element_q <= element_q + 3'd1;
          address_q <= (element_q >= 3'd2) ? 9'd511 : 9'd0;
        end
      end
      wait_count_q <= 3'(DRAIN_CYCLES - 1);
    end else if (state_q == ST_SETTLE || state_q == ST_DRAIN) begin
      wait_count_q <= wait_count_q - 3'd1;
    end else begin
      pass_q       <= 1'b0;
      element_q    <= 3'd0;
      address_q    <= 9'd0;
      second_q     <= 1'b0;
      wait_count_q <= 3'(SETTLE_CYCLES - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST bus
  // ---------------------------------------------------------------------------

  // The bus is registered because it fans out to all 13 wrappers.
  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode   <= 1'b0;
      bist_req    <= 1'b0;
      bist_we     <= 1'b0;
      bist_addr   <= 9'd0;
      bist_value  <= 1'b0;
      bist_port_b <= 1'b0;
    end else begin
      bist_mode   <= (state_q == ST_RUN) || (state_q == ST_DRAIN);
      bist_req    <= (state_q == ST_RUN);
      bist_we     <= op_write;
      bist_addr   <= address_q;
      bist_value  <= op_value;
      bist_port_b <= pass_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  logic result_clk;
  logic result_enable;
  logic init_start_q;

  assign result_enable = (state_q == ST_IDLE) ? mbist_start : 1'b1;

  dcc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_running <= 1'b0;
      mbist_done    <= 1'b0;
      mbist_fail    <= 13'd0;
      init_start_q  <= 1'b0;
    end else begin
      mbist_running <= (state_next != ST_IDLE);
      mbist_done    <= (state_q == ST_FINISH);
      mbist_fail    <= (state_q == ST_IDLE) ? 13'd0 : (mbist_fail | (bist_mismatch & {13{bist_mode}}));
      init_start_q  <= (state_q == ST_DRAIN) && wait_over;
    end
  end

  assign init_start = init_start_q;

endmodule
