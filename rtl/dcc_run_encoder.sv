// ---------------------------------------------------------------------------
// dcc_run_encoder.sv    runs, row tokens and pipeline advance
// ---------------------------------------------------------------------------

module dcc_run_encoder #(
  parameter int LANES        = 2,
  parameter int LANE_LATENCY = 26
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                group_valid,
  input  logic                group_row_end,
  input  logic                group_frame_end,
  input  logic [10:0]         roi_first,
  input  logic [LANES-1:0]    lane_flag,
  input  logic [LANES*16-1:0] lane_score,

  output logic                run_valid,
  input  logic                run_ready,
  output logic [1:0]          run_type,
  output logic [10:0]         run_row,
  output logic [10:0]         run_first,
  output logic [10:0]         run_last,
  output logic [26:0]         run_sum,
  output logic [15:0]         run_peak,
  output logic [10:0]         run_floor,

  output logic                advance,
  output logic                advance_plan
);

  localparam logic [1:0] RUN       = 2'd0;
  localparam logic [1:0] END_ROW   = 2'd1;
  localparam logic [1:0] END_FRAME = 2'd2;

  // ---------------------------------------------------------------------------
  // Group control, delayed to meet the lane results
  // ---------------------------------------------------------------------------

  logic [LANE_LATENCY-1:0] pipe_valid_q;
  logic [LANE_LATENCY-1:0] pipe_row_end_q;
  logic [LANE_LATENCY-1:0] pipe_frame_end_q;
  logic                    pipe_enable;
  logic                    pipe_clk;

  assign pipe_enable = advance && (group_valid || group_row_end || group_frame_end
                                   || (|pipe_valid_q) || (|pipe_row_end_q) || (|pipe_frame_end_q));

  dcc_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      ((pipe_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_q     <= '0;
      pipe_row_end_q   <= '0;
      pipe_frame_end_q <= '0;
    end else begin
      pipe_valid_q     <= LANE_LATENCY'({pipe_valid_q, group_valid});
      pipe_row_end_q   <= LANE_LATENCY'({pipe_row_end_q, group_row_end});
      pipe_frame_end_q <= LANE_LATENCY'({pipe_frame_end_q, group_frame_end});
    end
  end

  logic out_valid;
  logic out_row_end;
  logic out_frame_end;

  assign out_valid     = pipe_valid_q[LANE_LATENCY-1];
  assign out_row_end   = pipe_row_end_q[LANE_LATENCY-1];
  assign out_frame_end = pipe_frame_end_q[LANE_LATENCY-1];

  // ---------------------------------------------------------------------------
  // Run building
  // ---------------------------------------------------------------------------

  logic        run_open_q;
  logic [10:0] run_first_q;
  logic [26:0] run_sum_q;
  logic [15:0] run_peak_q;
  logic [10:0] column_q;
  logic        row_start_q;
  logic [10:0] row_number_q;
  logic        end_row_pending_q;
  logic        end_frame_pending_q;

  logic [10:0] base;
  logic [LANES:0] first_clear;
  logic [LANES:0] last_clear;
  logic [17:0] trail_sum;
  logic [15:0] trail_peak;
  logic [26:0] joined_sum;
  logic [15:0] joined_peak;

  logic        open;
  logic [10:0] first;
  logic [26:0] sum;
  logic [15:0] peak;
  logic        close;
  logic [10:0] close_first;
  logic [10:0] close_last;
  logic [26:0] close_sum;
  logic [15:0] close_peak;

  // The first group of a row starts at the first beat of the region.
  assign base = row_start_q ? {roi_first[10:2], 2'b00} : column_q;

  // Flagged lanes ahead of the first clear one join the open run, and those
  // after the last clear one start the next. A pixel beside a flagged one
  // must be clear for a run to close, and the first group of a row never
  // closes one, so at most one run closes a step.
  logic [LANES*16-1:0] lead_terms;
  logic [LANES*16-1:0] trail_terms;

  always_comb begin
    first_clear = (LANES+1)'(LANES);
    last_clear  = (LANES+1)'(LANES);
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (!lane_flag[lane]) first_clear = (LANES+1)'(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_flag[lane]) last_clear = (LANES+1)'(lane);
    end
  end

  // masked scores, so that each sum is one adder tree
  always_comb begin
    lead_terms  = '0;
    trail_terms = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((LANES+1)'(lane) < first_clear) begin
        lead_terms[lane*16 +: 16] = lane_score[lane*16 +: 16];
      end
      if ((LANES+1)'(lane) > last_clear) begin
        trail_terms[lane*16 +: 16] = lane_score[lane*16 +: 16];
      end
    end
  end

  always_comb begin
    joined_sum  = run_open_q ? run_sum_q : 27'd0;
    joined_peak = run_open_q ? run_peak_q : 16'd0;
    trail_sum   = '0;
    trail_peak  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      joined_sum  = joined_sum + 27'(lead_terms[lane*16 +: 16]);
      trail_sum   = trail_sum + 18'(trail_terms[lane*16 +: 16]);
      if (lead_terms[lane*16 +: 16] > joined_peak) joined_peak = lead_terms[lane*16 +: 16];
      if (trail_terms[lane*16 +: 16] > trail_peak) trail_peak = trail_terms[lane*16 +: 16];
    end
  end

  always_comb begin
    open        = run_open_q;
    first       = run_first_q;
    sum         = run_sum_q;
    peak        = run_peak_q;
    close       = 1'b0;
    close_first = run_open_q ? run_first_q : base;
    close_last  = base + 11'(first_clear) - 11'd1;
    close_sum   = joined_sum;
    close_peak  = joined_peak;
    if (out_valid) begin
      close = (first_clear != (LANES+1)'(LANES)) && (run_open_q || (first_clear != '0));
      if (first_clear == (LANES+1)'(LANES)) begin
        open  = 1'b1;
        first = close_first;
        sum   = joined_sum;
        peak  = joined_peak;
      end else begin
        open  = lane_flag[LANES-1];
        first = base + 11'(last_clear) + 11'd1;
        sum   = 27'(trail_sum);
        peak  = trail_peak;
      end
    end else if (out_row_end && run_open_q) begin
      // a row cut by an early start of frame ends after its last group
      close       = 1'b1;
      close_last  = column_q - 11'd1;
      close_sum   = run_sum_q;
      close_peak  = run_peak_q;
      open        = 1'b0;
    end
  end

  logic push_run;
  logic push_end_row;
  logic push_end_frame;
  logic run_enable;
  logic run_clk;

  assign push_run       = advance && close;
  assign push_end_row   = advance && !close && end_row_pending_q;
  assign push_end_frame = advance && !close && !end_row_pending_q && end_frame_pending_q;

  assign run_enable = advance && (out_valid || out_row_end || out_frame_end
                                  || end_row_pending_q || end_frame_pending_q);

  dcc_clock_gate u_run_gate (
    .clk         (clk),
    .enable      ((run_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open_q          <= 1'b0;
      column_q            <= '0;
      row_start_q         <= 1'b1;
      row_number_q        <= 11'd1;
      end_row_pending_q   <= 1'b0;
      end_frame_pending_q <= 1'b0;
    end else begin
      run_open_q <= open;
      if (out_valid) begin
        column_q    <= base + 11'(LANES);
        row_start_q <= 1'b0;
      end
      if (out_row_end || out_frame_end) begin
        row_start_q <= 1'b1;
      end
      end_row_pending_q   <= out_row_end || (end_row_pending_q && !push_end_row);
      end_frame_pending_q <= out_frame_end || (end_frame_pending_q && !push_end_frame);
      if (push_end_row) begin
        row_number_q <= row_number_q + 11'd1;
      end
      if (push_end_frame) begin
        row_number_q <= 11'd1;
      end
    end
  end

  always_ff @(posedge run_clk) begin
    run_first_q <= first;
    run_sum_q   <= sum;
    run_peak_q  <= peak;
  end

  // Every run still to be queued in this row starts at or after this column.
  // It is 0 from a row end until the next row's first group, so that it never
  // passes the labeler a column of the row before.
  assign run_floor = row_start_q ? 11'd0 : (run_open_q ? run_first_q : column_q);

  // ---------------------------------------------------------------------------
  // Output queue and advance
  // ---------------------------------------------------------------------------

  // The advance of each step is decided three cycles ahead, so that the
  // ingress can take its own copy from a register. The pipeline holds once
  // eight tokens wait, where a queue of eight with a one-cycle decision
  // stopped, so the same frames hold. Once eight wait, the two steps
  // already decided may still push a token each, hence ten places. The
  // waiting tokens take up the labeler's stalls on bunched runs and at row
  // starts, which would otherwise hold the line.
  localparam int DEPTH      = 10;
  localparam int AHEAD      = 3;
  localparam int COUNT_BITS = 4;
  localparam int INDEX_BITS = 4;

  logic [77:0]           entry_d;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_d;
  logic                  push;
  logic                  pop;

  always_comb begin
    entry_d = '0;
    if (push_run) begin
      entry_d = {RUN, row_number_q, close_first, close_last, close_sum, close_peak};
    end else if (push_end_row) begin
      entry_d = {END_ROW, row_number_q, 65'd0};
    end else begin
      entry_d = {END_FRAME, 76'd0};
    end
  end

  assign push    = push_run || push_end_row || push_end_frame;
  assign pop     = run_valid && run_ready;
  assign count_d = count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // The queue is a ring, so that a pop moves only the head pointer. The
  // labeler's run_ready arrives late and must not reach the entries' clock
  // gates.
  logic [DEPTH-1:0][77:0]  entry_q;
  logic [INDEX_BITS-1:0]   head_q;
  logic [INDEX_BITS-1:0]   tail_q;
  logic [INDEX_BITS-1:0]   head_next;
  logic [INDEX_BITS-1:0]   tail_next;

  assign head_next = (head_q == INDEX_BITS'(DEPTH - 1)) ? '0 : head_q + 1'b1;
  assign tail_next = (tail_q == INDEX_BITS'(DEPTH - 1)) ? '0 : tail_q + 1'b1;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    dcc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && (tail_q == INDEX_BITS'(k))) || !rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[k] <= entry_d;
    end
  end

  logic advance_plan_q;
  logic advance_ahead_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q         <= '0;
      head_q          <= '0;
      tail_q          <= '0;
      advance_plan_q  <= 1'b1;
      advance_ahead_q <= 1'b1;
      advance         <= 1'b1;
    end else begin
      count_q         <= count_d;
      head_q          <= pop ? head_next : head_q;
      tail_q          <= push ? tail_next : tail_q;
      advance_plan_q  <= (count_d <= COUNT_BITS'(DEPTH - AHEAD));
      advance_ahead_q <= advance_plan_q;
      advance         <= advance_ahead_q;
    end
  end

  assign advance_plan = advance_plan_q;
  assign run_valid    = (count_q != '0);

  // The type and columns of the head entry, which the labeler's walk
  // compares before it decides run_ready, come from registers of their own
  // rather than through the ring's multiplexer. run_ready selects only their
  // next value, which is the entry behind the head, or the arriving one.
  // The ring wraps at DEPTH, not at a power of two, so the entry behind the
  // head is found through head_next.
  logic [23:0] head_walk_q;
  logic [23:0] head_walk_d;
  logic [77:0] behind_head;
  logic        head_walk_clk;

  assign behind_head = entry_q[head_next];

  always_comb begin
    head_walk_d = head_walk_q;
    if (pop) begin
      head_walk_d = (count_q > COUNT_BITS'(1)) ? {behind_head[77:76], behind_head[64:43]}
                                               : {entry_d[77:76], entry_d[64:43]};
    end else if (count_q == '0) begin
      head_walk_d = {entry_d[77:76], entry_d[64:43]};
    end
  end

  dcc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((push || run_valid) || !rst_n),
    .test_enable (scan_en),
    .gclk        (head_walk_clk)
  );

  always_ff @(posedge head_walk_clk) begin
    head_walk_q <= head_walk_d;
  end

  assign {run_type, run_first, run_last} = head_walk_q;
  assign {run_row, run_sum, run_peak}    = {entry_q[head_q][75:65], entry_q[head_q][42:0]};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start once an edge has seen the reset. A bit starts at zero in
  // simulation, where the design state may start random or all ones.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && (count_q == COUNT_BITS'(DEPTH)) && !pop))
        else $error("%m: run queue overflow");
      assert (!(advance && out_valid && row_start_q && end_row_pending_q && close))
        else $error("%m: run of a new row ahead of the end of the last one");
    end
  end

endmodule
