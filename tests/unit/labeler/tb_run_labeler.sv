// ---------------------------------------------------------------------------
// tb_run_labeler.sv    unit testbench of the run labeler
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_run_labeler;

  localparam int TOKEN_LIMIT   = 1 << 17;
  localparam int STALL_LIMIT   = 200000;
  localparam int INIT_AT_FRAME = 3;

  // ---------------------------------------------------------------------------
  // Clock, reset and device
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #4.255 clk = ~clk;

  logic        run_valid;
  logic        run_ready;
  logic [1:0]  run_type;
  logic [10:0] run_row;
  logic [10:0] run_first;
  logic [10:0] run_last;
  logic [26:0] run_sum;
  logic [15:0] run_peak;
  logic [10:0] run_floor;
  logic        ev_valid;
  logic        ev_ready;
  logic [1:0]  ev_type;
  logic [8:0]  ev_label;
  logic [8:0]  ev_other;
  logic [10:0] ev_row;
  logic [10:0] ev_first;
  logic [10:0] ev_last;
  logic [26:0] ev_sum;
  logic [15:0] ev_peak;
  logic        init_start;
  logic        labeler_idle;
  logic        frame_flushed;
  logic        st_run_drop;
  logic [4:0]  bist_mismatch;

  dcc_run_labeler u_run_labeler (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .run_valid     (run_valid),
    .run_ready     (run_ready),
    .run_type      (run_type),
    .run_row       (run_row),
    .run_first     (run_first),
    .run_last      (run_last),
    .run_sum       (run_sum),
    .run_peak      (run_peak),
    .run_floor     (run_floor),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_type       (ev_type),
    .ev_label      (ev_label),
    .ev_other      (ev_other),
    .ev_row        (ev_row),
    .ev_first      (ev_first),
    .ev_last       (ev_last),
    .ev_sum        (ev_sum),
    .ev_peak       (ev_peak),
    .init_start    (init_start),
    .labeler_idle  (labeler_idle),
    .frame_flushed (frame_flushed),
    .st_run_drop   (st_run_drop),
    .bist_mode     (1'b0),
    .bist_req      (1'b0),
    .bist_we       (1'b0),
    .bist_addr     (9'd0),
    .bist_value    (1'b0),
    .bist_port_b   (1'b0),
    .bist_mismatch (bist_mismatch)
  );

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic [79:0] tokens [TOKEN_LIMIT];
  string       case_dir;
  int          valid_gap;
  int          ready_low;
  int          seed;
  int          log_file;

  int          index;
  int          frames_sent;
  int          frames_flushed;
  int          drops;
  int          errors;
  int          cycle;
  int          last_progress;
  int          row_start_cycle;
  int          row_cycles_max;
  bit          frame_first;
  bit          init_sent;
  bit          done;

  function automatic bit random_percent(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  task automatic present(int at);
    run_valid = 1'b1;
    run_type  = tokens[at][77:76];
    run_row   = tokens[at][75:65];
    run_first = tokens[at][64:54];
    run_last  = tokens[at][53:43];
    run_sum   = tokens[at][42:16];
    run_peak  = tokens[at][15:0];
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    if (!$value$plusargs("valid_gap=%d", valid_gap)) valid_gap = 0;
    if (!$value$plusargs("ready_low=%d", ready_low)) ready_low = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({case_dir, "/tokens.hex"}, tokens);
    log_file = $fopen({case_dir, "/events.log"}, "w");

    rst_n          = 1'b0;
    run_valid      = 1'b0;
    run_type       = 2'd0;
    run_row        = 11'd0;
    run_first      = 11'd0;
    run_last       = 11'd0;
    run_sum        = 27'd0;
    run_peak       = 16'd0;
    run_floor      = 11'd0;
    ev_ready       = 1'b0;
    init_start     = 1'b0;
    index          = 0;
    frames_sent    = 0;
    frames_flushed = 0;
    drops          = 0;
    errors         = 0;
    cycle          = 0;
    last_progress  = 0;
    row_cycles_max = 0;
    frame_first    = 1'b1;
    init_sent      = 1'b0;
    done           = 1'b0;
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    while (!done) begin
      bit transfer;
      bit taken;

      // sample the cycle before its edge
      @(negedge clk);
      cycle++;
      transfer = run_valid && run_ready;
      taken    = ev_valid && ev_ready;
      if (taken) begin
        $fdisplay(log_file, "ev %0d %0d %0d %0d %0d %0d %0d %0d", ev_type, ev_label, ev_other,
                  ev_row, ev_first, ev_last, ev_sum, ev_peak);
        last_progress = cycle;
      end
      if (st_run_drop) drops++;
      if (frame_flushed) begin
        frames_flushed++;
        last_progress = cycle;
      end
      if (transfer) begin
        last_progress = cycle;
        if (run_type == 2'd1) begin
          if (!frame_first && (cycle - row_start_cycle > row_cycles_max)) begin
            row_cycles_max = cycle - row_start_cycle;
          end
          row_start_cycle = cycle;
          frame_first     = 1'b0;
        end
        if (run_type == 2'd2) begin
          frame_first = 1'b1;
        end
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        $display("ERROR no progress for %0d cycles at token %0d", STALL_LIMIT, index);
        errors++;
        done = 1'b1;
      end

      // drive the next cycle
      @(posedge clk);
      #0.1;
      init_start = 1'b0;
      ev_ready   = !random_percent(ready_low);
      if (transfer) begin
        if (tokens[index][77:76] == 2'd2) begin
          frames_sent++;
        end
        index++;
        run_valid = 1'b0;
      end
      if (tokens[index][79:78] == 2'b11) begin
        run_valid = 1'b0;
        if (frames_flushed == frames_sent && labeler_idle && !ev_valid) begin
          done = 1'b1;
        end
      end
      else if (!run_valid || transfer) begin
        bit starts_frame;
        starts_frame = (index == 0) || (tokens[index - 1][77:76] == 2'd2);
        if (starts_frame && (frames_sent == INIT_AT_FRAME) && !init_sent && labeler_idle) begin
          // equivalence memory initialized again, as after an MBIST run
          init_start = 1'b1;
          init_sent  = 1'b1;
          run_valid  = 1'b0;
        end
        else if (starts_frame && !labeler_idle) begin
          run_valid = 1'b0;
        end
        else if (!random_percent(valid_gap)) begin
          present(index);
        end
      end

      // Floor column as the encoder gives it: at most the first column of
      // the next run of the row, here lowered by a random amount, and 0
      // ahead of a row or frame end.
      run_floor = 11'd0;
      if ((tokens[index][79:78] != 2'b11) && (tokens[index][77:76] == 2'd0)) begin
        int lowered;
        lowered   = int'(tokens[index][64:54]) - ($urandom_range(3) == 0 ? int'($urandom_range(40)) : 0);
        run_floor = (lowered > 0) ? 11'(lowered) : 11'd0;
      end
    end

    $fdisplay(log_file, "summary frames %0d", frames_flushed);
    $fdisplay(log_file, "summary drops %0d", drops);
    $fdisplay(log_file, "summary errors %0d", errors);
    $fdisplay(log_file, "summary cycles %0d", cycle);
    $fdisplay(log_file, "summary row_cycles_max %0d", row_cycles_max);
    $fclose(log_file);
    $display("DONE %0d cycles, %0d frames, %0d drops, %0d errors", cycle, frames_flushed, drops, errors);
    $finish;
  end

endmodule
