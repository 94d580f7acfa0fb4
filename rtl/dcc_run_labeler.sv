// ---------------------------------------------------------------------------
// dcc_run_labeler.sv    single-pass union-find run labeler
// ---------------------------------------------------------------------------

module dcc_run_labeler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run_valid,
  output logic        run_ready,
  input  logic [1:0]  run_type,
  input  logic [10:0] run_row,
  input  logic [10:0] run_first,
  input  logic [10:0] run_last,
  input  logic [26:0] run_sum,
  input  logic [15:0] run_peak,
  input  logic [10:0] run_floor,

  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [1:0]  ev_type,
  output logic [8:0]  ev_label,
  output logic [8:0]  ev_other,
  output logic [10:0] ev_row,
  output logic [10:0] ev_first,
  output logic [10:0] ev_last,
  output logic [26:0] ev_sum,
  output logic [15:0] ev_peak,

  input  logic        init_start,
  output logic        labeler_idle,
  output logic        frame_flushed,
  output logic        st_run_drop,

  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_port_b,
  output logic [4:0]  bist_mismatch
);

  // ---------------------------------------------------------------------------
  // Encodings and sizes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] TOKEN_RUN       = 2'd0;
  localparam logic [1:0] TOKEN_END_FRAME = 2'd2;

  localparam logic [1:0] EV_NEW   = 2'd0;
  localparam logic [1:0] EV_ADD   = 2'd1;
  localparam logic [1:0] EV_MERGE = 2'd2;
  localparam logic [1:0] EV_CLOSE = 2'd3;

  localparam logic [1:0] STATE_FREE     = 2'd0;
  localparam logic [1:0] STATE_ROOT     = 2'd1;
  localparam logic [1:0] STATE_MERGED   = 2'd2;
  localparam logic [1:0] STATE_RELEASED = 2'd3;

  localparam logic [1:0] READ_LOOKUP = 2'd0;
  localparam logic [1:0] READ_SCAN   = 2'd1;
  localparam logic [1:0] READ_SWEEP  = 2'd2;

  localparam logic [1:0] SLOT_NEED   = 2'd0;
  localparam logic [1:0] SLOT_FLIGHT = 2'd1;
  localparam logic [1:0] SLOT_DONE   = 2'd2;

  localparam int WINDOW  = 8;
  localparam int MERGES  = 4;
  localparam int CLOSES  = 4;
  localparam int QUEUE   = 4;
  localparam int COMMITS = 2;

  localparam logic [8:0] LABEL_LAST  = 9'd511;
  localparam logic [9:0] LABEL_COUNT = 10'd511;

  function automatic logic [15:0] equiv_word(input logic [1:0] state,
                                             input logic [1:0] tag,
                                             input logic [8:0] parent);
    return {state, tag, 3'b000, parent};
  endfunction

  function automatic logic [8:0] next_label(input logic [8:0] label);
    return (label == LABEL_LAST) ? 9'd1 : label + 9'd1;
  endfunction

  // A root is compared with the best root and with the head's and the next
  // slot's roots on their own. The compares between those candidates, which
  // decide the loser, then only select the result.
  function automatic logic loses(input logic same_best,
                                 input logic same_head,
                                 input logic same_after,
                                 input logic pair,
                                 input logic best_valid,
                                 input logic head_rooted,
                                 input logic head_below,
                                 input logic pair_below);
    logic same_x;
    logic same_y;

    same_x = best_valid ? same_best : same_head;
    same_y = (best_valid && head_rooted) ? same_head : same_after;
    return pair ? (pair_below ? same_x : same_y) : (head_below ? same_best : same_head);
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // frame and row control
  logic        init_busy_q;
  logic [8:0]  init_addr_q;
  logic        frame_open_q;
  logic        flushing_q;
  logic [1:0]  flush_left_q;
  logic        had_row_q;
  logic [1:0]  row_tag_q;
  logic [10:0] cur_count_q;
  logic [10:0] prev_count_q;
  logic [8:0]  cursor_q;
  logic        frame_flushed_q;
  logic        st_run_drop_q;

  // sweep
  logic        sweep_active_q;
  logic [8:0]  sweep_ptr_q;

  // previous-row fetch
  // A row holds up to 1,024 runs, so the counts and the fetch pointer are
  // a bit wider than a run index.
  logic [10:0] fetch_ptr_q;
  logic        fetch1_valid_q;
  logic        fetch1_two_q;
  logic        fetch2_valid_q;
  logic        fetch2_two_q;

  // previous-run window
  logic [2:0]  win_head_q;
  logic [2:0]  win_tail_q;
  logic [3:0]  win_count_q;
  logic [WINDOW-1:0][10:0] slot_first_q;
  logic [WINDOW-1:0][10:0] slot_last_q;
  logic [WINDOW-1:0][8:0]  slot_label_q;
  logic [WINDOW-1:0][1:0]  slot_state_q;
  logic [WINDOW-1:0][8:0]  slot_root_q;
  logic [WINDOW-1:0][1:0]  slot_hop_q;
  logic [WINDOW-1:0][1:0]  slot_tag_q;

  // port A read pipeline
  logic        read1_valid_q;
  logic [1:0]  read1_kind_q;
  logic [8:0]  read1_addr_q;
  logic [2:0]  read1_slot_q;
  logic        read2_valid_q;
  logic [1:0]  read2_kind_q;
  logic [8:0]  read2_addr_q;
  logic [2:0]  read2_slot_q;

  // port B write history
  logic        write1_valid_q;
  logic [8:0]  write1_addr_q;
  logic [15:0] write1_data_q;
  logic        write2_valid_q;
  logic [8:0]  write2_addr_q;
  logic [15:0] write2_data_q;

  // walk
  logic [10:0] floor_q;
  logic        best_valid_q;
  logic [8:0]  best_q;
  logic        new_wait_q;

  // allocation
  logic [8:0]  scan_ptr_q;
  logic [9:0]  scan_count_q;
  logic [QUEUE-1:0][8:0] queue_label_q;
  logic [1:0]  queue_head_q;
  logic [1:0]  queue_tail_q;
  logic [2:0]  queue_count_q;

  // pending merges
  logic [MERGES-1:0][8:0] cam_loser_q;
  logic [MERGES-1:0][8:0] cam_target_q;
  logic [MERGES-1:0] cam_valid_q;
  logic [MERGES-1:0] cam_written_q;
  logic [1:0]  cam_head_q;
  logic [1:0]  cam_tail_q;
  logic [1:0]  cam_write_ptr_q;
  logic [2:0]  cam_count_q;
  logic [2:0]  cam_unwritten_q;
  logic [2:0]  walk_losers_q;

  // commit queue
  logic [1:0]  commit_count_q;
  logic        commit_head_q;
  logic        commit_tail_q;
  logic [2:0]  commit_age_q;
  logic        commit_blocked_q;
  logic [8:0]  commit_other_q;
  logic        root_known_q;
  logic [8:0]  root_label_q;
  logic        bank_write_q;
  logic        bank_slot_q;
  logic [COMMITS-1:0]       entry_drop_q;
  logic [COMMITS-1:0]       entry_new_q;
  logic [COMMITS-1:0][8:0]  entry_label_q;
  logic [COMMITS-1:0][9:0]  entry_index_q;
  logic [COMMITS-1:0][10:0] entry_row_q;
  logic [COMMITS-1:0][10:0] entry_first_q;
  logic [COMMITS-1:0][10:0] entry_last_q;
  logic [COMMITS-1:0][26:0] entry_sum_q;
  logic [COMMITS-1:0][15:0] entry_peak_q;
  logic [COMMITS-1:0][2:0]  entry_left_q;

  // path compression
  logic        compress_valid_q;
  logic [8:0]  compress_addr_q;
  logic [15:0] compress_data_q;

  // event output
  logic [CLOSES-1:0][8:0] close_label_q;
  logic [1:0]  close_head_q;
  logic [1:0]  close_tail_q;
  logic [2:0]  close_count_q;
  logic        out_valid_q;
  logic [2:0]  close_ahead_q;
  logic [95:0] out_q;

  // equivalence and run macros
  logic        equiv_rd_req;
  logic [8:0]  equiv_rd_addr;
  logic [15:0] equiv_rd_data;
  logic        equiv_wr_req;
  logic [8:0]  equiv_wr_addr;
  logic [15:0] equiv_wr_data;

  logic [3:0]       runs_req;
  logic [3:0]       runs_we;
  logic [3:0][8:0]  runs_addr;
  logic [3:0][31:0] runs_wdata;
  logic [3:0][31:0] runs_rdata;

  // ---------------------------------------------------------------------------
  // Token decode
  // ---------------------------------------------------------------------------

  logic restart;
  logic token_run;
  logic token_end;
  logic frame_start;
  logic walking;
  logic closing;

  assign restart     = init_start;
  assign token_run   = run_valid && (run_type == TOKEN_RUN);
  assign token_end   = run_valid && (run_type != TOKEN_RUN);
  assign frame_start = run_valid && !frame_open_q && !init_busy_q && !restart;
  assign walking     = frame_open_q && !flushing_q;
  assign closing     = walking && token_end;

  // ---------------------------------------------------------------------------
  // Control clock
  // ---------------------------------------------------------------------------

  // Control state moves only with a frame, the initialization or events still
  // queued, so the whole group stops between frames.
  logic control_enable;
  logic control_clk;

  assign control_enable = init_busy_q || frame_open_q || run_valid || restart
                       || (close_count_q != 3'd0) || out_valid_q || frame_flushed_q || st_run_drop_q;

  dcc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((control_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // ---------------------------------------------------------------------------
  // Read result forwarding
  // ---------------------------------------------------------------------------

  // A read of cycle t returns in t + 2 without the port B writes of t and
  // t + 1. Those are taken from the write history, newest first. A read that
  // met a write to its own address was never issued and resolves here too.
  logic [15:0] read_word;
  logic [1:0]  read_state;
  logic [1:0]  read_tag;
  logic [8:0]  read_parent;
  logic        read2_lookup;
  logic        read2_scan;
  logic        read2_sweep;

  always_comb begin
    read_word = equiv_rd_data;
    if (write2_valid_q && (write2_addr_q == read2_addr_q)) begin
      read_word = write2_data_q;
    end
    if (write1_valid_q && (write1_addr_q == read2_addr_q)) begin
      read_word = write1_data_q;
    end
  end

  assign read_state   = read_word[15:14];
  assign read_tag     = read_word[13:12];
  assign read_parent  = read_word[8:0];
  assign read2_lookup = read2_valid_q && (read2_kind_q == READ_LOOKUP);
  assign read2_scan   = read2_valid_q && (read2_kind_q == READ_SCAN);
  assign read2_sweep  = read2_valid_q && (read2_kind_q == READ_SWEEP);

  // ---------------------------------------------------------------------------
  // Sweep decisions
  // ---------------------------------------------------------------------------

  logic [1:0]  tag_old;
  logic        sweep_close;
  logic        sweep_release;
  logic        sweep_free;
  logic        sweep_write;
  logic [15:0] sweep_write_data;
  logic        sweep_push;

  assign tag_old          = row_tag_q - 2'd2;
  assign sweep_close      = read2_sweep && (read_state == STATE_ROOT) && (read_tag == tag_old);
  assign sweep_release    = read2_sweep && (read_state == STATE_MERGED) && (read_tag == tag_old);
  assign sweep_free       = read2_sweep && (read_state == STATE_RELEASED) && (read_tag != row_tag_q);
  assign sweep_write      = sweep_close || sweep_release || sweep_free;
  assign sweep_write_data = sweep_free ? 16'd0 : equiv_word(STATE_RELEASED, row_tag_q, 9'd0);
  assign sweep_push       = sweep_close;

  // ---------------------------------------------------------------------------
  // Allocation scan results
  // ---------------------------------------------------------------------------

  logic scan_take;

  assign scan_take = read2_scan
                  && ((read_state == STATE_FREE)
                   || ((read_state == STATE_RELEASED) && (read_tag != row_tag_q)));

  // ---------------------------------------------------------------------------
  // Window head
  // ---------------------------------------------------------------------------

  logic        head_present;
  logic [10:0] head_first;
  logic [10:0] head_last;
  logic [1:0]  head_state;
  logic [8:0]  head_root;

  logic        after_present;
  logic [10:0] after_first;
  logic [10:0] after_last;
  logic [1:0]  after_state;
  logic [8:0]  after_root;

  logic        third_present;
  logic [10:0] third_first;

  logic [2:0]  after_slot;
  logic [2:0]  third_slot;

  assign after_slot    = win_head_q + 3'd1;
  assign third_slot    = win_head_q + 3'd2;

  assign head_present  = (win_count_q != 4'd0);
  assign head_first    = slot_first_q[win_head_q];
  assign head_last     = slot_last_q[win_head_q];
  assign head_state    = slot_state_q[win_head_q];
  assign head_root     = slot_root_q[win_head_q];
  assign after_present = (win_count_q >= 4'd2);
  assign after_first   = slot_first_q[after_slot];
  assign after_last    = slot_last_q[after_slot];
  assign after_state   = slot_state_q[after_slot];
  assign after_root    = slot_root_q[after_slot];
  assign third_present = (win_count_q >= 4'd3);
  assign third_first   = slot_first_q[third_slot];

  // Per-slot compares
  // Each slot's root is compared with the best root and with the other
  // slots' roots in parallel, and the head pointer selects single bits of
  // the results, so the merge decision waits for no compare behind the
  // window multiplexers. The run's columns arrive late from the encoder's
  // queue, so they are compared with the selected slots instead.
  logic [WINDOW-1:0]              slot_floored;
  logic [WINDOW-1:0]              slot_rooted;
  logic [WINDOW-1:0]              slot_same_best;
  logic [WINDOW-1:0]              slot_below_best;
  logic [WINDOW-1:0]              slot_next_same;
  logic [WINDOW-1:0]              slot_next_below;
  logic [WINDOW-1:0][WINDOW-1:0]  slot_same;

  for (genvar k = 0; k < WINDOW; k++) begin : g_slot_compare
    assign slot_floored[k]    = ({1'b0, slot_last_q[k]} + 12'd1) < {1'b0, floor_q};
    assign slot_rooted[k]     = slot_root_q[k] != 9'd0;
    assign slot_same_best[k]  = slot_root_q[k] == best_q;
    assign slot_below_best[k] = slot_root_q[k] < best_q;
    assign slot_next_same[k]  = slot_same[k][(k + 1) % WINDOW];
    assign slot_next_below[k] = slot_root_q[(k + 1) % WINDOW] < slot_root_q[k];

    for (genvar j = 0; j < WINDOW; j++) begin : g_same
      if (j == k) begin : g_self
        assign slot_same[k][j] = 1'b1;
      end
      else if (j > k) begin : g_upper
        assign slot_same[k][j] = slot_root_q[k] == slot_root_q[j];
      end
      else begin : g_lower
        assign slot_same[k][j] = slot_same[j][k];
      end
    end
  end

  logic head_same_best;
  logic after_same_best;
  logic after_below_best;
  logic head_same_after;
  logic after_below_head;

  assign head_same_best   = slot_same_best[win_head_q];
  assign after_same_best  = slot_same_best[after_slot];
  assign after_below_best = slot_below_best[after_slot];
  assign head_same_after  = slot_next_same[win_head_q];
  assign after_below_head = slot_next_below[win_head_q];

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------

  logic        walk_on;
  logic        head_skip;
  logic        head_touch;
  logic        head_keep;
  logic        head_has_root;
  logic        root_below_best;
  logic        merge_need;
  logic        cam_space;
  logic        idle_skip;
  logic        touch_step;
  logic        skip_step;
  logic        pop;
  logic        pop_pair;
  logic        merge_fire;
  logic [8:0]  merge_loser;
  logic [8:0]  merge_winner;
  logic        best_next_valid;
  logic [8:0]  best_next;
  logic        fetch_all_done;
  logic        after_beyond;
  logic        run_end_point;
  logic        final_valid;
  logic [8:0]  final_label;
  logic        scan_exhausted;
  logic        commit_space;
  logic        finalize;
  logic        finalize_new;
  logic        finalize_drop;
  logic        new_wait;
  logic        end_row_accept;
  logic        end_frame_accept;
  logic        quiet;

  assign walk_on         = walking && token_run;
  assign head_skip       = ({1'b0, head_last} + 12'd1) < {1'b0, run_first};
  assign head_touch      = !head_skip && ({1'b0, head_first} <= ({1'b0, run_last} + 12'd1));
  assign head_keep       = (head_last > run_last);
  assign head_has_root   = slot_rooted[win_head_q];
  assign root_below_best = slot_below_best[win_head_q];
  assign merge_need      = head_has_root && best_valid_q && !head_same_best;
  assign cam_space       = (cam_count_q != MERGES[2:0]);

  // With no run waiting, a previous run that ends before the encoder's floor
  // column can touch no run still to come, so it is passed without waiting
  // for one. The floor is registered and lags the encoder by a cycle, which
  // keeps it a bound because the floor never falls within a row.
  assign idle_skip = walking && !run_valid && head_present
                  && slot_floored[win_head_q];

  // Compare and select of the smallest root. Held roots are kept canonical
  // by every merge, so the head root needs no further forwarding here.
  logic [8:0] single_loser;
  logic [8:0] single_winner;

  assign single_loser  = root_below_best ? best_q : head_root;
  assign single_winner = root_below_best ? head_root : best_q;

  always_comb begin
    best_next_valid = best_valid_q;
    best_next       = best_q;
    if (head_has_root) begin
      best_next_valid = 1'b1;
      if (!best_valid_q || root_below_best) begin
        best_next = head_root;
      end
    end
  end

  // The head and the previous run after it are passed together when the run
  // touches both and they carry at most one root, or no root is held yet.
  // Each choice below comes from registers, and the run's columns only pick
  // the step.
  logic        after_touch;
  logic        after_keep;
  logic        after_has_root;
  logic        third_beyond;
  logic        pair_one_root;
  logic [8:0]  pair_root;
  logic        pair_allowed;
  logic        pair_x_valid;
  logic [8:0]  pair_x;
  logic        pair_y_valid;
  logic [8:0]  pair_y;
  logic        pair_y_below;
  logic        pair_merge_need;
  logic [8:0]  pair_loser;
  logic [8:0]  pair_winner;
  logic        pair_best_valid;
  logic [8:0]  pair_best;
  logic        pair_step;

  assign after_touch    = ({1'b0, after_first} <= ({1'b0, run_last} + 12'd1));
  assign after_keep     = (after_last > run_last);
  assign after_has_root = slot_rooted[after_slot];
  assign third_beyond   = third_present ? ({1'b0, third_first} > ({1'b0, run_last} + 12'd1))
                                        : ((win_count_q == 4'd2) && fetch_all_done);

  assign pair_one_root = !head_has_root || !after_has_root || head_same_after;
  assign pair_root     = head_has_root ? head_root : after_root;
  assign pair_allowed  = pair_one_root || !best_valid_q;

  assign pair_x_valid    = best_valid_q || head_has_root;
  assign pair_x          = best_valid_q ? best_q : head_root;
  assign pair_y_valid    = best_valid_q ? (head_has_root || after_has_root) : after_has_root;
  assign pair_y          = best_valid_q ? pair_root : after_root;
  assign pair_y_below    = best_valid_q ? (head_has_root ? root_below_best : after_below_best)
                                        : after_below_head;
  assign pair_merge_need = pair_x_valid && pair_y_valid
                        && (best_valid_q ? !(head_has_root ? head_same_best : after_same_best)
                                         : !head_same_after);
  assign pair_loser      = pair_y_below ? pair_x : pair_y;
  assign pair_winner     = pair_y_below ? pair_y : pair_x;
  assign pair_best_valid = pair_x_valid || pair_y_valid;
  assign pair_best       = (pair_y_valid && (!pair_x_valid || pair_y_below)) ? pair_y : pair_x;

  assign pair_step = walk_on && head_present && head_touch && !head_keep && (head_state == SLOT_DONE)
                  && after_present && after_touch && (after_state == SLOT_DONE)
                  && pair_allowed && (!pair_merge_need || cam_space);

  assign touch_step = walk_on && head_present && head_touch && (head_state == SLOT_DONE)
                   && (!merge_need || cam_space) && !pair_step;
  assign skip_step  = walk_on && head_present && head_skip;
  assign pop        = skip_step || idle_skip || (touch_step && !head_keep) || pair_step;
  assign pop_pair   = pair_step && !after_keep;
  assign merge_fire = (touch_step && merge_need) || (pair_step && pair_merge_need);

  assign merge_loser  = pair_step ? pair_loser : single_loser;
  assign merge_winner = pair_step ? pair_winner : single_winner;

  assign fetch_all_done = (fetch_ptr_q >= prev_count_q) && !fetch1_valid_q && !fetch2_valid_q;

  // The previous run after the head lies beyond the run, or none is left.
  // It cannot lie before the run when the head touches it.
  assign after_beyond = after_present ? ({1'b0, after_first} > ({1'b0, run_last} + 12'd1))
                                      : ((win_count_q == 4'd1) && fetch_all_done);

  // A run ends its walk at the first previous run beyond it, after the last
  // previous run, or on a previous run that reaches past it. A touched head
  // or pair with nothing more to touch behind it ends the walk in the same
  // step.
  assign run_end_point = walk_on
                      && ((!head_present && fetch_all_done)
                       || (head_present && !head_skip && !head_touch)
                       || (touch_step && (head_keep || after_beyond))
                       || (pair_step && (after_keep || third_beyond)));

  assign final_valid = pair_step ? pair_best_valid : (touch_step ? best_next_valid : best_valid_q);
  assign final_label = pair_step ? pair_best : (touch_step ? best_next : best_q);

  // A place in the commit queue is judged on its registered count, so a run
  // that the queue will take waits for no write decision of this cycle.
  assign commit_space  = (commit_count_q != 2'(COMMITS));
  assign finalize      = run_end_point && commit_space
                      && (final_valid || (queue_count_q != 3'd0) || scan_exhausted);
  assign finalize_new  = finalize && !final_valid && (queue_count_q != 3'd0);
  assign finalize_drop = finalize && !final_valid && (queue_count_q == 3'd0);
  assign new_wait      = run_end_point && !final_valid && (queue_count_q == 3'd0) && !scan_exhausted;
  // ---------------------------------------------------------------------------
  // Row end
  // ---------------------------------------------------------------------------

  logic sweep_done;

  assign quiet = (commit_count_q == 2'd0) && !compress_valid_q && sweep_done
              && !fetch1_valid_q && !fetch2_valid_q
              && !(read1_valid_q && (read1_kind_q != READ_SWEEP))
              && !(read2_valid_q && (read2_kind_q != READ_SWEEP))
              && (win_count_q == 4'd0);

  assign end_row_accept   = closing && (run_type != TOKEN_END_FRAME) && quiet;
  assign end_frame_accept = closing && (run_type == TOKEN_END_FRAME) && quiet;

  assign run_ready = finalize || end_row_accept || end_frame_accept;

  // ---------------------------------------------------------------------------
  // Lookup issue
  // ---------------------------------------------------------------------------

  logic        lookup_want;
  logic [2:0]  lookup_pick;
  logic        lookup_early;
  logic [8:0]  early_label;
  logic        lookup_any;
  logic [2:0]  lookup_slot;
  logic [8:0]  lookup_addr;
  logic        push0;
  logic [2:0]  push_slot0;
  logic [31:0] prev_even_word;

  always_comb begin
    lookup_want = 1'b0;
    lookup_pick = win_head_q;
    for (int i = WINDOW - 1; i >= 0; i--) begin
      if ((i < int'(win_count_q)) && (slot_state_q[win_head_q + 3'(i)] == SLOT_NEED)) begin
        lookup_want = 1'b1;
        lookup_pick = win_head_q + 3'(i);
      end
    end
    lookup_want = lookup_want && walking && !closing;
  end

  // With no slot waiting, the even run of an arriving pair is looked up in
  // the cycle that it enters the window, straight from the run bank's read
  // register. This saves a cycle at each row start.
  assign early_label  = prev_even_word[30:22];
  assign lookup_early = !lookup_want && push0 && (early_label != 9'd0) && walking && !closing;
  assign lookup_any   = lookup_want || lookup_early;
  assign lookup_slot  = lookup_early ? push_slot0 : lookup_pick;
  assign lookup_addr  = lookup_early ? early_label : slot_root_q[lookup_pick];

  // ---------------------------------------------------------------------------
  // Lookup results
  // ---------------------------------------------------------------------------

  logic        cam_hit;
  logic [8:0]  cam_hit_target;
  logic        lookup_follow;
  logic        lookup_resolved;
  logic [8:0]  lookup_raw_root;
  logic        lookup_loses;
  logic [8:0]  lookup_root;
  logic        compress_request;

  always_comb begin
    cam_hit        = 1'b0;
    cam_hit_target = 9'd0;
    for (int k = 0; k < MERGES; k++) begin
      if (cam_valid_q[k] && (cam_loser_q[k] == read2_addr_q)) begin
        cam_hit        = 1'b1;
        cam_hit_target = cam_target_q[k];
      end
    end
  end

  // A merge decided in this cycle is applied to the arriving root as well.
  assign lookup_follow     = read2_lookup && !cam_hit && (read_state == STATE_MERGED);
  assign lookup_resolved   = read2_lookup && !lookup_follow;
  assign lookup_raw_root   = cam_hit ? cam_hit_target : read2_addr_q;
  assign lookup_loses      = loses(lookup_raw_root == best_q, lookup_raw_root == head_root,
                                   lookup_raw_root == after_root, pair_step, best_valid_q,
                                   head_has_root, root_below_best, pair_y_below);
  assign lookup_root       = (merge_fire && lookup_loses) ? merge_winner : lookup_raw_root;
  assign compress_request  = lookup_resolved
                          && ((slot_hop_q[read2_slot_q] == 2'd2)
                           || ((slot_hop_q[read2_slot_q] == 2'd1) && cam_hit));

  // ---------------------------------------------------------------------------
  // Allocation scan control
  // ---------------------------------------------------------------------------

  logic [1:0] scan_inflight;
  logic       scan_want;

  assign scan_inflight  = {1'b0, read1_valid_q && (read1_kind_q == READ_SCAN)}
                        + {1'b0, read2_scan};
  assign scan_want      = walking && !closing && (scan_count_q != LABEL_COUNT)
                       && (({1'b0, queue_count_q} + {2'b00, scan_inflight}) < 4'(QUEUE));
  assign scan_exhausted = (queue_count_q == 3'd0) && (scan_count_q == LABEL_COUNT)
                       && (scan_inflight == 2'd0);

  // ---------------------------------------------------------------------------
  // Event output room
  // ---------------------------------------------------------------------------

  // CLOSE events wait in their own queue, and every sweep read in flight
  // keeps a place in it, so a sweep result never waits. Commit events go
  // through one output register.
  logic [1:0] sweep_inflight;
  logic       sweep_room;
  logic       present_close;
  logic       present_out;
  logic       close_pop;
  logic       out_pop;
  logic       commit_room;

  assign sweep_inflight = {1'b0, read1_valid_q && (read1_kind_q == READ_SWEEP)}
                        + {1'b0, read2_sweep};
  assign sweep_room     = ({1'b0, close_count_q} + {2'b00, sweep_inflight}) < 4'(CLOSES);

  // CLOSE and commit events leave in the order in which they were queued.
  // close_ahead_q counts the CLOSEs queued before the event in the output
  // register. A label closed by one row's sweep thus leaves before its NEW
  // in a later row, and a commit event held through a long blob stall is
  // not passed by the CLOSE of its label from a later sweep.
  assign present_close = (close_count_q != 3'd0) && (!out_valid_q || (close_ahead_q != 3'd0));
  assign present_out   = !present_close && out_valid_q;
  assign close_pop     = present_close && ev_ready;
  assign out_pop       = present_out && ev_ready;
  assign commit_room   = !out_valid_q || out_pop;

  // ---------------------------------------------------------------------------
  // Port A arbitration
  // ---------------------------------------------------------------------------

  // A scan that a run is waiting for goes first, then lookups, the sweep and
  // scan prefetch. The waiting run has passed every previous run that it
  // touches, so the lookups only serve later runs. The sweep also yields
  // while a run commits, so that a pass of sweep writes cannot hold port B
  // from the commit.
  logic       scan_urgent;
  logic       sweep_want;
  logic       grant_lookup;
  logic       grant_scan;
  logic       grant_sweep;
  logic       read_issue;
  logic [1:0] read_kind;
  logic [8:0] read_addr;

  assign scan_urgent  = scan_want && new_wait_q;
  assign sweep_want   = sweep_active_q && sweep_room && (commit_count_q == 2'd0);
  assign grant_lookup = lookup_any && !scan_urgent;
  assign grant_scan   = scan_urgent || (!lookup_any && scan_want && !sweep_want);
  assign grant_sweep  = !lookup_any && sweep_want && !scan_urgent;
  assign read_issue   = grant_lookup || grant_scan || grant_sweep;

  always_comb begin
    read_kind = READ_SWEEP;
    read_addr = sweep_ptr_q;
    if (grant_lookup) begin
      read_kind = READ_LOOKUP;
      read_addr = lookup_addr;
    end
    else if (grant_scan) begin
      read_kind = READ_SCAN;
      read_addr = scan_ptr_q;
    end
  end


  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------

  logic        commit_valid;
  logic        commit_drop;
  logic        commit_new;
  logic [8:0]  commit_label;
  logic [2:0]  commit_left;
  logic        commit_merge;
  logic        commit_final;
  logic        commit_quiet;
  logic        commit_forced;
  logic        root_written;
  logic        commit_fused;
  logic        commit_needs_port;
  logic        commit_needs_event;
  logic        port_b_free;
  logic        commit_go;
  logic        commit_port_go;
  logic        commit_event_go;
  logic        commit_write_go;
  logic        commit_final_go;
  logic [8:0]  commit_wr_addr;
  logic [15:0] commit_wr_data;
  logic [95:0] commit_event;

  // head of the commit queue
  assign commit_valid = (commit_count_q != 2'd0);
  assign commit_drop  = entry_drop_q[commit_head_q];
  assign commit_new   = entry_new_q[commit_head_q];
  assign commit_label = entry_label_q[commit_head_q];
  assign commit_left  = entry_left_q[commit_head_q];

  // Losers of a finished run are written one a cycle before the run's ROOT
  // word. Each but the last goes with its MERGE event. The last is written
  // without one, because the run's ADD names it and folds its record. When
  // the pending-merge table is full in the middle of a run and no run waits
  // to commit, the oldest loser is written early with its MERGE event,
  // pointing at the run's current best root.
  assign commit_merge       = commit_valid && (commit_left != 3'd0);
  assign commit_final       = commit_valid && (commit_left == 3'd0);
  assign commit_quiet       = commit_merge && (commit_left == 3'd1);
  assign commit_forced      = !commit_valid && (cam_count_q == MERGES[2:0])
                           && (cam_unwritten_q != 3'd0);

  // The ROOT word written last in the row is not written again, and a
  // dropped run leaves it in place. That label cannot have changed since,
  // because a merged label is never a winner later in its row and the sweep
  // and compression leave a root of the current row alone. A run whose last
  // loser is then the only write commits in one cycle, with that loser
  // written and named in its ADD.
  assign root_written       = root_known_q && (commit_label == root_label_q);
  assign commit_fused       = commit_quiet && root_written;
  assign commit_needs_port  = commit_merge || commit_forced || (commit_final && !commit_drop && !root_written);
  assign commit_needs_event = (commit_merge && (!commit_quiet || commit_fused)) || commit_forced
                           || (commit_final && !commit_drop);
  assign port_b_free        = !init_busy_q && !sweep_write;
  assign commit_go          = (commit_needs_port || commit_final)
                           && (port_b_free || !commit_needs_port)
                           && (commit_room || !commit_needs_event);
  assign commit_port_go     = commit_go && commit_needs_port;
  assign commit_event_go    = commit_go && commit_needs_event;
  assign commit_write_go    = commit_go && (commit_merge || commit_forced);
  assign commit_final_go    = commit_go && (commit_final || commit_fused);

  always_comb begin
    commit_wr_addr = cam_loser_q[cam_write_ptr_q];
    commit_wr_data = equiv_word(STATE_MERGED, row_tag_q,
                                commit_forced ? cam_target_q[cam_write_ptr_q] : commit_label);
    commit_event   = {EV_MERGE, commit_wr_data[8:0], cam_loser_q[cam_write_ptr_q], 76'd0};
    if (commit_final || commit_fused) begin
      commit_event = {commit_new ? EV_NEW : EV_ADD, commit_label,
                      commit_fused ? cam_loser_q[cam_write_ptr_q] : commit_other_q,
                      entry_row_q[commit_head_q], entry_first_q[commit_head_q],
                      entry_last_q[commit_head_q], entry_sum_q[commit_head_q],
                      entry_peak_q[commit_head_q]};
    end
    if (commit_final) begin
      commit_wr_addr = commit_label;
      commit_wr_data = equiv_word(STATE_ROOT, row_tag_q, commit_label);
    end
  end

  // ---------------------------------------------------------------------------
  // Port B arbitration
  // ---------------------------------------------------------------------------

  // Initialization owns the port. A sweep write goes out in the cycle of its
  // decision and is never held, because a held write could land after the
  // allocation of the same label.
  logic compress_go;

  assign compress_go = compress_valid_q && port_b_free && !commit_port_go;

  always_comb begin
    equiv_wr_req  = 1'b1;
    equiv_wr_addr = init_addr_q;
    equiv_wr_data = 16'd0;
    if (init_busy_q) begin
      equiv_wr_addr = init_addr_q;
      equiv_wr_data = 16'd0;
    end
    else if (sweep_write) begin
      equiv_wr_addr = read2_addr_q;
      equiv_wr_data = sweep_write_data;
    end
    else if (commit_port_go) begin
      equiv_wr_addr = commit_wr_addr;
      equiv_wr_data = commit_wr_data;
    end
    else if (compress_go) begin
      equiv_wr_addr = compress_addr_q;
      equiv_wr_data = compress_data_q;
    end
    else begin
      equiv_wr_req = 1'b0;
    end
  end

  // A read that meets a port B write to its address is not issued, and its
  // result is taken from the write history. The address compares are formed
  // beside the write decisions, which come late in the cycle.
  logic read_collides;

  assign read_collides = init_busy_q
                      || (sweep_write && (read2_addr_q == read_addr))
                      || (commit_port_go && (commit_wr_addr == read_addr))
                      || (compress_go && (compress_addr_q == read_addr));

  assign equiv_rd_addr = read_addr;
  assign equiv_rd_req  = read_issue && !read_collides;

  // ---------------------------------------------------------------------------
  // Event output
  // ---------------------------------------------------------------------------

  logic out_clk;

  assign ev_valid = present_close || present_out;
  assign ev_type  = present_close ? EV_CLOSE : out_q[95:94];
  assign ev_label = present_close ? close_label_q[close_head_q] : out_q[93:85];
  assign ev_other = out_q[84:76];
  assign ev_row   = out_q[75:65];
  assign ev_first = out_q[64:54];
  assign ev_last  = out_q[53:43];
  assign ev_sum   = out_q[42:16];
  assign ev_peak  = out_q[15:0];

  for (genvar k = 0; k < CLOSES; k++) begin : g_close
    logic close_clk;

    dcc_clock_gate u_close_gate (
      .clk         (clk),
      .enable      ((sweep_push && (close_tail_q == 2'(k))) || !rst_n),
      .test_enable (scan_en),
      .gclk        (close_clk)
    );

    always_ff @(posedge close_clk) begin
      close_label_q[k] <= read2_addr_q;
    end
  end

  dcc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((commit_event_go) || !rst_n),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= commit_event;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_head_q  <= 2'd0;
      close_tail_q  <= 2'd0;
      close_count_q <= 3'd0;
      close_ahead_q <= 3'd0;
      out_valid_q   <= 1'b0;
    end
    else if (restart) begin
      close_head_q  <= 2'd0;
      close_tail_q  <= 2'd0;
      close_count_q <= 3'd0;
      close_ahead_q <= 3'd0;
      out_valid_q   <= 1'b0;
    end
    else begin
      if (sweep_push) begin
        close_tail_q <= close_tail_q + 2'd1;
      end
      if (close_pop) begin
        close_head_q <= close_head_q + 2'd1;
      end
      close_count_q <= close_count_q + {2'b00, sweep_push} - {2'b00, close_pop};
      out_valid_q   <= commit_event_go || (out_valid_q && !out_pop);
      if (commit_event_go) begin
        close_ahead_q <= close_count_q + {2'b00, sweep_push} - {2'b00, close_pop};
      end
      else if (close_pop && out_valid_q) begin
        close_ahead_q <= close_ahead_q - 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Initialization and frame control
  // ---------------------------------------------------------------------------

  logic row_start;
  logic flush_pass_start;
  logic flush_end;

  assign sweep_done       = !sweep_active_q && (sweep_inflight == 2'd0);
  assign row_start        = frame_start || end_row_accept;
  assign flush_pass_start = flushing_q && sweep_done && (flush_left_q != 2'd0);
  assign flush_end        = flushing_q && sweep_done && (flush_left_q == 2'd0)
                         && (close_count_q == 3'd0) && !out_valid_q;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy_q     <= 1'b1;
      init_addr_q     <= 9'd0;
      frame_open_q    <= 1'b0;
      flushing_q      <= 1'b0;
      flush_left_q    <= 2'd0;
      had_row_q       <= 1'b0;
      row_tag_q       <= 2'd0;
      cur_count_q     <= 11'd0;
      prev_count_q    <= 11'd0;
      cursor_q        <= 9'd1;
      frame_flushed_q <= 1'b0;
      st_run_drop_q   <= 1'b0;
      sweep_active_q  <= 1'b0;
      sweep_ptr_q     <= 9'd1;
    end
    else if (restart) begin
      init_busy_q     <= 1'b1;
      init_addr_q     <= 9'd0;
      frame_open_q    <= 1'b0;
      flushing_q      <= 1'b0;
      flush_left_q    <= 2'd0;
      frame_flushed_q <= 1'b0;
      st_run_drop_q   <= 1'b0;
      sweep_active_q  <= 1'b0;
    end
    else begin
      frame_flushed_q <= flush_end;
      st_run_drop_q   <= commit_final_go && commit_drop;

      // initialization
      if (init_busy_q) begin
        init_addr_q <= init_addr_q + 9'd1;
        if (init_addr_q == 9'd511) begin
          init_busy_q <= 1'b0;
        end
      end

      // frame start
      if (frame_start) begin
        frame_open_q <= 1'b1;
        had_row_q    <= 1'b0;
        row_tag_q    <= run_row[1:0];
        cur_count_q  <= 11'd0;
        prev_count_q <= 11'd0;
        cursor_q     <= 9'd1;
      end

      // runs of the row
      if (finalize) begin
        cur_count_q <= cur_count_q + 11'd1;
      end
      if (finalize_new) begin
        cursor_q <= next_label(queue_label_q[queue_head_q]);
      end

      // row end
      if (end_row_accept) begin
        had_row_q    <= 1'b1;
        row_tag_q    <= row_tag_q + 2'd1;
        cur_count_q  <= 11'd0;
        prev_count_q <= cur_count_q;
      end

      // frame end and flush passes
      if (end_frame_accept) begin
        flushing_q   <= 1'b1;
        flush_left_q <= had_row_q ? 2'd2 : 2'd3;
      end
      if (flush_pass_start) begin
        row_tag_q    <= row_tag_q + 2'd1;
        flush_left_q <= flush_left_q - 2'd1;
      end
      if (flush_end) begin
        flushing_q   <= 1'b0;
        frame_open_q <= 1'b0;
      end

      // sweep pass
      if (end_row_accept || flush_pass_start) begin
        sweep_active_q <= 1'b1;
        sweep_ptr_q    <= 9'd1;
      end
      else if (grant_sweep) begin
        sweep_ptr_q <= sweep_ptr_q + 9'd1;
        if (sweep_ptr_q == LABEL_LAST) begin
          sweep_active_q <= 1'b0;
        end
      end
    end
  end

  assign labeler_idle  = !init_busy_q && !frame_open_q;
  assign frame_flushed = frame_flushed_q;
  assign st_run_drop   = st_run_drop_q;

  // ---------------------------------------------------------------------------
  // Previous-row fetch
  // ---------------------------------------------------------------------------

  logic        fetch_issue;
  logic        fetch_two;
  logic [4:0]  window_claimed;
  logic        prev_bank;
  logic [31:0] prev_odd_word;

  assign window_claimed = {1'b0, win_count_q}
                        + (fetch1_valid_q ? 5'd2 : 5'd0)
                        + (fetch2_valid_q ? 5'd2 : 5'd0);
  assign fetch_issue    = walking && !closing && (fetch_ptr_q < prev_count_q)
                       && (window_claimed <= 5'(WINDOW - 2));
  assign fetch_two      = (fetch_ptr_q + 11'd1) < prev_count_q;

  // bank of the previous row
  assign prev_bank      = !row_tag_q[0];
  assign prev_even_word = prev_bank ? runs_rdata[2] : runs_rdata[0];
  assign prev_odd_word  = prev_bank ? runs_rdata[3] : runs_rdata[1];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr_q    <= 11'd0;
      fetch1_valid_q <= 1'b0;
      fetch1_two_q   <= 1'b0;
      fetch2_valid_q <= 1'b0;
      fetch2_two_q   <= 1'b0;
    end
    else if (restart || row_start || closing) begin
      fetch_ptr_q    <= 11'd0;
      fetch1_valid_q <= 1'b0;
      fetch2_valid_q <= 1'b0;
    end
    else begin
      if (fetch_issue) begin
        fetch_ptr_q <= fetch_ptr_q + 11'd2;
      end
      fetch1_valid_q <= fetch_issue;
      fetch1_two_q   <= fetch_two;
      fetch2_valid_q <= fetch1_valid_q;
      fetch2_two_q   <= fetch1_two_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Window slots
  // ---------------------------------------------------------------------------

  logic [2:0]  push_slot1;
  logic        push1;

  assign push_slot0 = win_tail_q;
  assign push_slot1 = win_tail_q + 3'd1;
  assign push0      = fetch2_valid_q;
  assign push1      = fetch2_valid_q && fetch2_two_q;

  logic [WINDOW-1:0]       slot_push;
  logic [WINDOW-1:0][31:0] slot_word;

  for (genvar k = 0; k < WINDOW; k++) begin : g_slot
    logic slot_clk;

    assign slot_push[k] = (push0 && (push_slot0 == 3'(k))) || (push1 && (push_slot1 == 3'(k)));
    assign slot_word[k] = (push0 && (push_slot0 == 3'(k))) ? prev_even_word : prev_odd_word;

    dcc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((slot_push[k]) || !rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_label_q[k] <= slot_word[k][30:22];
      slot_first_q[k] <= slot_word[k][21:11];
      slot_last_q[k]  <= slot_word[k][10:0];
    end
  end

  // Lookup state and held roots of all slots
  logic slot_state_enable;
  logic slot_state_clk;

  // held roots that lose in this cycle's merge
  logic [WINDOW-1:0] slot_loses;

  for (genvar k = 0; k < WINDOW; k++) begin : g_slot_loses
    assign slot_loses[k] = loses(slot_same_best[k], slot_same[k][win_head_q], slot_same[k][after_slot],
                                 pair_step, best_valid_q, head_has_root, root_below_best, pair_y_below);
  end

  assign slot_state_enable = push0 || read_issue || read2_lookup || merge_fire;

  dcc_clock_gate u_slot_state_gate (
    .clk         (clk),
    .enable      ((slot_state_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (slot_state_clk)
  );

  always_ff @(posedge slot_state_clk) begin
    for (int k = 0; k < WINDOW; k++) begin
      if (slot_push[k]) begin
        slot_state_q[k] <= (slot_word[k][30:22] == 9'd0) ? SLOT_DONE
                         : ((grant_lookup && lookup_early && (push_slot0 == 3'(k))) ? SLOT_FLIGHT : SLOT_NEED);
        slot_root_q[k]  <= slot_word[k][30:22];
        slot_hop_q[k]   <= 2'd0;
      end
      else if (grant_lookup && (lookup_slot == 3'(k))) begin
        slot_state_q[k] <= SLOT_FLIGHT;
      end
      else if (read2_lookup && (read2_slot_q == 3'(k))) begin
        if (lookup_follow) begin
          slot_state_q[k] <= SLOT_NEED;
          slot_root_q[k]  <= read_parent;
          if (slot_hop_q[k] == 2'd0) begin
            slot_tag_q[k] <= read_tag;
          end
          if (slot_hop_q[k] != 2'd2) begin
            slot_hop_q[k] <= slot_hop_q[k] + 2'd1;
          end
        end
        else begin
          slot_state_q[k] <= SLOT_DONE;
          slot_root_q[k]  <= lookup_root;
        end
      end
      else if (merge_fire && (slot_state_q[k] == SLOT_DONE) && slot_loses[k]) begin
        slot_root_q[k] <= merge_winner;
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_head_q  <= 3'd0;
      win_tail_q  <= 3'd0;
      win_count_q <= 4'd0;
    end
    else if (restart || row_start || closing) begin
      win_head_q  <= 3'd0;
      win_tail_q  <= 3'd0;
      win_count_q <= 4'd0;
    end
    else begin
      win_tail_q  <= win_tail_q + {2'b00, push0} + {2'b00, push1};
      win_head_q  <= win_head_q + {2'b00, pop} + {2'b00, pop_pair};
      win_count_q <= win_count_q + {3'b000, push0} + {3'b000, push1} - {3'b000, pop} - {3'b000, pop_pair};
    end
  end

  // ---------------------------------------------------------------------------
  // Port A read pipeline
  // ---------------------------------------------------------------------------

  // Lookups of a slot that the walk drops are cancelled, and at a row end all
  // lookups and scans are cancelled. Sweep reads always complete.
  logic kill_read1;
  logic keep_issue;
  logic issue_dropped;
  logic read1_dropped;

  assign issue_dropped = (pop && (lookup_slot == win_head_q))
                      || (pop_pair && (lookup_slot == win_head_q + 3'd1));
  assign read1_dropped = (pop && (read1_slot_q == win_head_q))
                      || (pop_pair && (read1_slot_q == win_head_q + 3'd1));
  assign keep_issue    = read_issue && !(closing && (read_kind != READ_SWEEP))
                      && !(grant_lookup && issue_dropped);
  assign kill_read1    = (closing && (read1_kind_q != READ_SWEEP))
                      || ((read1_kind_q == READ_LOOKUP) && read1_dropped);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid_q  <= 1'b0;
      read2_valid_q  <= 1'b0;
      write1_valid_q <= 1'b0;
      write2_valid_q <= 1'b0;
    end
    else if (restart) begin
      read1_valid_q  <= 1'b0;
      read2_valid_q  <= 1'b0;
      write1_valid_q <= 1'b0;
      write2_valid_q <= 1'b0;
    end
    else begin
      read1_valid_q  <= keep_issue;
      read2_valid_q  <= read1_valid_q && !kill_read1;
      write1_valid_q <= equiv_wr_req;
      write2_valid_q <= write1_valid_q;
    end
  end

  always_ff @(posedge control_clk) begin
    read1_kind_q  <= read_kind;
    read1_addr_q  <= read_addr;
    read1_slot_q  <= lookup_slot;
    read2_kind_q  <= read1_kind_q;
    read2_addr_q  <= read1_addr_q;
    read2_slot_q  <= read1_slot_q;
    write1_addr_q <= equiv_wr_addr;
    write1_data_q <= equiv_wr_data;
    write2_addr_q <= write1_addr_q;
    write2_data_q <= write1_data_q;
  end

  // ---------------------------------------------------------------------------
  // Walk state
  // ---------------------------------------------------------------------------

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_q <= 11'd0;
    end
    else begin
      floor_q <= run_floor;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
      best_q       <= 9'd0;
      new_wait_q   <= 1'b0;
    end
    else if (restart || row_start) begin
      best_valid_q <= 1'b0;
      new_wait_q   <= 1'b0;
    end
    else begin
      new_wait_q <= new_wait;
      if (finalize) begin
        best_valid_q <= 1'b0;
      end
      else if (pair_step) begin
        best_valid_q <= pair_best_valid;
        best_q       <= pair_best;
      end
      else if (touch_step) begin
        best_valid_q <= best_next_valid;
        best_q       <= best_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation queue
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < QUEUE; k++) begin : g_queue
    logic queue_clk;

    dcc_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      ((scan_take && (queue_tail_q == 2'(k))) || !rst_n),
      .test_enable (scan_en),
      .gclk        (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_label_q[k] <= read2_addr_q;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_ptr_q    <= 9'd1;
      scan_count_q  <= 10'd0;
      queue_head_q  <= 2'd0;
      queue_tail_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end
    else if (restart) begin
      scan_count_q  <= 10'd0;
      queue_head_q  <= 2'd0;
      queue_tail_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end
    else if (row_start) begin
      // Labels still queued are simply given back. The scan starts again at
      // the cursor, because labels released in the last row are now free.
      scan_ptr_q    <= frame_start ? 9'd1 : cursor_q;
      scan_count_q  <= 10'd0;
      queue_head_q  <= 2'd0;
      queue_tail_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end
    else if (closing) begin
      queue_head_q  <= 2'd0;
      queue_tail_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end
    else begin
      if (grant_scan) begin
        scan_ptr_q   <= next_label(scan_ptr_q);
        scan_count_q <= scan_count_q + 10'd1;
      end
      if (scan_take) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (finalize_new) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'b00, scan_take} - {2'b00, finalize_new};
    end
  end

  // ---------------------------------------------------------------------------
  // Pending-merge table
  // ---------------------------------------------------------------------------

  // Every loser stays here from its merge until the cycle after its MERGED
  // write, with its target kept at the current best root. Lookup results are
  // resolved through it. A read issued in the write cycle or later sees the
  // write through memory or the write history.
  logic cam_data_clk;
  logic cam_retire;
  logic [MERGES-1:0] cam_loses;

  assign cam_retire = cam_valid_q[cam_head_q] && cam_written_q[cam_head_q];

  for (genvar k = 0; k < MERGES; k++) begin : g_cam_loses
    assign cam_loses[k] = loses(cam_target_q[k] == best_q, cam_target_q[k] == head_root,
                                cam_target_q[k] == after_root, pair_step, best_valid_q,
                                head_has_root, root_below_best, pair_y_below);
  end

  dcc_clock_gate u_cam_gate (
    .clk         (clk),
    .enable      ((merge_fire) || !rst_n),
    .test_enable (scan_en),
    .gclk        (cam_data_clk)
  );

  always_ff @(posedge cam_data_clk) begin
    for (int k = 0; k < MERGES; k++) begin
      if (cam_valid_q[k] && cam_loses[k]) begin
        cam_target_q[k] <= merge_winner;
      end
    end
    cam_loser_q[cam_tail_q]  <= merge_loser;
    cam_target_q[cam_tail_q] <= merge_winner;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_valid_q     <= '0;
      cam_written_q   <= '0;
      cam_head_q      <= 2'd0;
      cam_tail_q      <= 2'd0;
      cam_write_ptr_q <= 2'd0;
      cam_count_q     <= 3'd0;
      cam_unwritten_q <= 3'd0;
    end
    else if (restart) begin
      cam_valid_q     <= '0;
      cam_written_q   <= '0;
      cam_head_q      <= 2'd0;
      cam_tail_q      <= 2'd0;
      cam_write_ptr_q <= 2'd0;
      cam_count_q     <= 3'd0;
      cam_unwritten_q <= 3'd0;
    end
    else begin
      if (cam_retire) begin
        cam_valid_q[cam_head_q] <= 1'b0;
        cam_head_q              <= cam_head_q + 2'd1;
      end
      if (commit_write_go) begin
        cam_written_q[cam_write_ptr_q] <= 1'b1;
        cam_write_ptr_q                <= cam_write_ptr_q + 2'd1;
      end
      if (merge_fire) begin
        cam_valid_q[cam_tail_q]   <= 1'b1;
        cam_written_q[cam_tail_q] <= 1'b0;
        cam_tail_q                <= cam_tail_q + 2'd1;
      end
      cam_count_q     <= cam_count_q + {2'b00, merge_fire} - {2'b00, cam_retire};
      cam_unwritten_q <= cam_unwritten_q + {2'b00, merge_fire} - {2'b00, commit_write_go};
    end
  end

  // ---------------------------------------------------------------------------
  // Commit queue
  // ---------------------------------------------------------------------------

  // A run takes the tail entry when it is accepted, and the head entry
  // writes its losers and ROOT word in order. Losers still unwritten when
  // the queue is empty belong to the run being walked, and a run's count
  // leaves out those written early.
  logic [2:0] walk_losers_next;
  logic       commit_new_head;

  assign walk_losers_next = walk_losers_q + {2'b00, merge_fire} - {2'b00, commit_write_go && commit_forced};
  assign commit_new_head  = (finalize && ((commit_count_q == 2'd0) || ((commit_count_q == 2'd1) && commit_final_go)))
                         || (commit_final_go && (commit_count_q == 2'd2));

  for (genvar k = 0; k < COMMITS; k++) begin : g_commit
    logic entry_clk;

    dcc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((finalize && (commit_tail_q == 1'(k))) || !rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_drop_q[k]  <= finalize_drop;
      entry_new_q[k]   <= finalize_new;
      entry_label_q[k] <= finalize_drop ? 9'd0
                        : (finalize_new ? queue_label_q[queue_head_q] : final_label);
      entry_index_q[k] <= cur_count_q[9:0];
      entry_row_q[k]   <= run_row;
      entry_first_q[k] <= run_first;
      entry_last_q[k]  <= run_last;
      entry_sum_q[k]   <= run_sum;
      entry_peak_q[k]  <= run_peak;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_count_q   <= 2'd0;
      commit_head_q    <= 1'b0;
      commit_tail_q    <= 1'b0;
      commit_age_q     <= 3'd0;
      commit_blocked_q <= 1'b0;
      commit_other_q   <= 9'd0;
      root_known_q     <= 1'b0;
      root_label_q     <= 9'd0;
      walk_losers_q    <= 3'd0;
      bank_write_q     <= 1'b0;
      bank_slot_q      <= 1'b0;
      entry_left_q     <= '0;
    end
    else if (restart) begin
      commit_count_q <= 2'd0;
      commit_head_q  <= 1'b0;
      commit_tail_q  <= 1'b0;
      commit_other_q <= 9'd0;
      root_known_q   <= 1'b0;
      walk_losers_q  <= 3'd0;
      bank_write_q   <= 1'b0;
    end
    else begin
      // last ROOT word written in the row
      if (row_start) begin
        root_known_q <= 1'b0;
      end
      else if (commit_port_go && commit_final) begin
        root_known_q <= 1'b1;
        root_label_q <= commit_label;
      end

      commit_count_q <= commit_count_q + {1'b0, finalize} - {1'b0, commit_final_go};
      bank_write_q   <= finalize;
      if (finalize) begin
        commit_tail_q               <= commit_tail_q + 1'b1;
        bank_slot_q                 <= commit_tail_q;
        entry_left_q[commit_tail_q] <= walk_losers_next;
        walk_losers_q               <= 3'd0;
      end
      else begin
        walk_losers_q <= walk_losers_next;
      end
      if (commit_write_go && commit_merge) begin
        entry_left_q[commit_head_q] <= commit_left - 3'd1;
        commit_other_q              <= cam_loser_q[cam_write_ptr_q];
      end
      if (commit_final_go) begin
        commit_head_q  <= commit_head_q + 1'b1;
        commit_other_q <= 9'd0;
      end

      // age and hold of the head
      if (commit_new_head) begin
        commit_age_q     <= 3'd0;
        commit_blocked_q <= 1'b0;
      end
      else if (commit_valid) begin
        if (commit_age_q != 3'd7) begin
          commit_age_q <= commit_age_q + 3'd1;
        end
        if ((commit_needs_port || commit_needs_event) && !commit_go) begin
          commit_blocked_q <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Path compression buffer
  // ---------------------------------------------------------------------------

  // One write-back is held at a time. A further one found while it waits is
  // left out, which costs later lookups a read but changes no result.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      compress_valid_q <= 1'b0;
    end
    else if (restart) begin
      compress_valid_q <= 1'b0;
    end
    else if (compress_go) begin
      compress_valid_q <= 1'b0;
    end
    else if (compress_request && !compress_valid_q) begin
      compress_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (compress_request && !compress_valid_q) begin
      compress_addr_q <= slot_label_q[read2_slot_q];
      compress_data_q <= equiv_word(STATE_MERGED, slot_tag_q[read2_slot_q], lookup_root);
    end
  end

  // ---------------------------------------------------------------------------
  // Run banks
  // ---------------------------------------------------------------------------

  // Bank c mod 2 takes the runs of row c, the other bank gives the previous
  // row two runs at a time. Macro index: bank * 2 + odd.
  logic        bank_write;
  logic [31:0] bank_word;

  logic [9:0]  bank_index;

  assign bank_write = bank_write_q;
  assign bank_index = entry_index_q[bank_slot_q];
  assign bank_word  = {1'b0, entry_label_q[bank_slot_q], entry_first_q[bank_slot_q], entry_last_q[bank_slot_q]};

  for (genvar m = 0; m < 4; m++) begin : g_runs_port
    localparam logic MACRO_BANK = m[1];
    localparam logic MACRO_ODD  = m[0];

    assign runs_req[m]   = (MACRO_BANK == row_tag_q[0])
                         ? (bank_write && (bank_index[0] == MACRO_ODD))
                         : (fetch_issue && (!MACRO_ODD || fetch_two));
    assign runs_we[m]    = (MACRO_BANK == row_tag_q[0]);
    assign runs_addr[m]  = (MACRO_BANK == row_tag_q[0]) ? bank_index[9:1] : fetch_ptr_q[9:1];
    assign runs_wdata[m] = bank_word;
  end

  dcc_sram_1p_512x32 u_runs0_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (runs_req[0]),
    .we            (runs_we[0]),
    .addr          (runs_addr[0]),
    .wdata         (runs_wdata[0]),
    .rdata         (runs_rdata[0]),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[0])
  );

  dcc_sram_1p_512x32 u_runs0_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (runs_req[1]),
    .we            (runs_we[1]),
    .addr          (runs_addr[1]),
    .wdata         (runs_wdata[1]),
    .rdata         (runs_rdata[1]),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[1])
  );

  dcc_sram_1p_512x32 u_runs1_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (runs_req[2]),
    .we            (runs_we[2]),
    .addr          (runs_addr[2]),
    .wdata         (runs_wdata[2]),
    .rdata         (runs_rdata[2]),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[2])
  );

  dcc_sram_1p_512x32 u_runs1_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (runs_req[3]),
    .we            (runs_we[3]),
    .addr          (runs_addr[3]),
    .wdata         (runs_wdata[3]),
    .rdata         (runs_rdata[3]),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[3])
  );

  // ---------------------------------------------------------------------------
  // Equivalence memory
  // ---------------------------------------------------------------------------

  dcc_sram_2p_512x16 u_equiv (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_req        (equiv_rd_req),
    .rd_addr       (equiv_rd_addr),
    .rd_data       (equiv_rd_data),
    .wr_req        (equiv_wr_req),
    .wr_addr       (equiv_wr_addr),
    .wr_data       (equiv_wr_data),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[4])
  );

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

  // A run is accepted only once the roots of all previous runs that it
  // touches are known, so its label is final at acceptance. Its ADD or NEW
  // then leaves within 6 cycles of reaching the head of the commit queue
  // unless a sweep write or a full event queue held the commit.
  label_final : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !commit_final_go || (commit_age_q <= 3'd5) || commit_blocked_q);

  run_word_written : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !bank_write_q || runs_req[{row_tag_q[0], bank_index[0]}]);

  lookup_live : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(read2_lookup && !cam_hit) || (read_state == STATE_ROOT) || (read_state == STATE_MERGED));

  close_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !sweep_push || (close_count_q != 3'(CLOSES)) || close_pop);

  port_collision : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(equiv_rd_req && equiv_wr_req) || (equiv_rd_addr != equiv_wr_addr));

endmodule
