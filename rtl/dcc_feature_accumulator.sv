// ---------------------------------------------------------------------------
// dcc_feature_accumulator.sv    per-label feature records and blob egress
// ---------------------------------------------------------------------------

module dcc_feature_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [1:0]  ev_type,
  input  logic [8:0]  ev_label,
  input  logic [8:0]  ev_other,
  input  logic [10:0] ev_row,
  input  logic [10:0] ev_first,
  input  logic [10:0] ev_last,
  input  logic [26:0] ev_sum,
  input  logic [15:0] ev_peak,

  output logic        blob_valid,
  input  logic        blob_ready,
  output logic [63:0] blob_data,
  output logic        blob_last,
  output logic        st_blob_sent,

  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_port_b,
  output logic [3:0]  bist_mismatch
);

  // ---------------------------------------------------------------------------
  // Event and record encoding
  // ---------------------------------------------------------------------------

  localparam logic [1:0] EV_NEW   = 2'd0;
  localparam logic [1:0] EV_ADD   = 2'd1;
  localparam logic [1:0] EV_MERGE = 2'd2;
  localparam logic [1:0] EV_CLOSE = 2'd3;

  // A record is held as {area, sum, beat 0 bits [59:0]}, so the low 60 bits
  // are xmin, xmax, ymin, ymax and peak in blob order.
  localparam int RECORD_BITS = 115;

  // ---------------------------------------------------------------------------
  // Event acceptance
  // ---------------------------------------------------------------------------

  logic       ev_ready_q;
  logic       accept;
  logic       accept_pair;
  logic       accept_fast;
  logic       accept_close;
  logic [1:0] close_count_q;
  logic [1:0] close_count_next;
  logic       record_pop;
  logic       named_loser;
  logic       behind_update;

  logic       stage2_valid_q;
  logic       stage2_pair_q;
  logic [1:0] stage2_type_q;
  logic [8:0] stage2_label_q;
  logic [8:0] stage3_label_q;
  logic       merge_first;

  assign ev_ready = ev_ready_q;
  assign accept   = ev_valid && ev_ready_q;

  // An ADD that names a loser right behind an update of its own label takes
  // the label's record from the write history and reads only the loser's,
  // so it needs one cycle. The update is a NEW or ADD in stage 2, or a
  // two-cycle event of the label in its first cycle in stage 3, with stage 2
  // empty: both write the label's record in the next cycle, the one before
  // the ADD's own stage 3 cycle.
  assign named_loser   = (ev_type == EV_ADD) && (ev_other != 9'd0);
  assign behind_update = (stage2_valid_q && !stage2_type_q[1] && (stage2_label_q == ev_label))
                      || (merge_first && (stage3_label_q == ev_label));
  assign accept_fast   = accept && named_loser && behind_update;
  assign accept_pair   = accept && ((ev_type == EV_MERGE) || named_loser) && !accept_fast;
  assign accept_close  = accept && (ev_type == EV_CLOSE);

  // Closes in flight and queued records share three places, and a record
  // keeps its place until its second beat is loaded. Any event may be a
  // CLOSE, so every event waits while all three are taken.
  always_comb begin
    close_count_next = close_count_q;
    if (accept_close && !record_pop) begin
      close_count_next = close_count_q + 2'd1;
    end
    else if (!accept_close && record_pop) begin
      close_count_next = close_count_q - 2'd1;
    end
  end

  // A MERGE, or an ADD that names a loser and is not taken in one cycle,
  // takes port A again in the cycle after it, so no event follows it
  // directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_ready_q    <= 1'b0;
      close_count_q <= 2'd0;
    end
    else begin
      ev_ready_q    <= !accept_pair && (close_count_next != 2'd3);
      close_count_q <= close_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, first read in flight
  // ---------------------------------------------------------------------------

  logic        stage2_fast_q;
  logic [8:0]  stage2_other_q;
  logic [10:0] stage2_row_q;
  logic [10:0] stage2_first_q;
  logic [10:0] stage2_last_q;
  logic [26:0] stage2_sum_q;
  logic [15:0] stage2_peak_q;
  logic        stage2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end
    else begin
      stage2_valid_q <= accept;
    end
  end

  dcc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      ((accept) || !rst_n),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_pair_q  <= accept_pair;
    stage2_fast_q  <= accept_fast;
    stage2_type_q  <= ev_type;
    stage2_label_q <= ev_label;
    stage2_other_q <= ev_other;
    stage2_row_q   <= ev_row;
    stage2_first_q <= ev_first;
    stage2_last_q  <= ev_last;
    stage2_sum_q   <= ev_sum;
    stage2_peak_q  <= ev_peak;
  end

  // ---------------------------------------------------------------------------
  // Stage 3, combine and write
  // ---------------------------------------------------------------------------

  logic        stage3_valid_q;
  logic        stage3_second_q;
  logic        stage3_pair_q;
  logic        stage3_fast_q;
  logic [1:0]  stage3_type_q;
  logic [11:0] stage3_area_q;
  logic [10:0] stage3_row_q;
  logic [10:0] stage3_first_q;
  logic [10:0] stage3_last_q;
  logic [26:0] stage3_sum_q;
  logic [15:0] stage3_peak_q;
  logic        stage3_clk;
  logic        stage3_new;
  logic        stage3_add;
  logic        stage3_pair;
  logic        stage3_close;
  logic        merge_second;

  assign stage3_new   = stage3_valid_q && (stage3_type_q == EV_NEW);
  assign stage3_add   = stage3_valid_q && (stage3_type_q == EV_ADD);
  assign stage3_pair  = stage3_valid_q && stage3_pair_q;
  assign stage3_close = stage3_valid_q && (stage3_type_q == EV_CLOSE);
  assign merge_first  = stage3_pair && !stage3_second_q;
  assign merge_second = stage3_pair && stage3_second_q;

  // A MERGE, or an ADD that names a loser, stays a second cycle for the
  // loser's record. Stage 2 is always empty then, because nothing was
  // accepted behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid_q  <= 1'b0;
      stage3_second_q <= 1'b0;
    end
    else if (merge_first) begin
      stage3_second_q <= 1'b1;
    end
    else begin
      stage3_valid_q  <= stage2_valid_q;
      stage3_second_q <= 1'b0;
    end
  end

  dcc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      ((stage2_valid_q) || !rst_n),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_pair_q  <= stage2_pair_q;
    stage3_fast_q  <= stage2_fast_q;
    stage3_type_q  <= stage2_type_q;
    stage3_label_q <= stage2_label_q;
    stage3_area_q  <= {1'b0, stage2_last_q} - {1'b0, stage2_first_q} + 12'd1;
    stage3_row_q   <= stage2_row_q;
    stage3_first_q <= stage2_first_q;
    stage3_last_q  <= stage2_last_q;
    stage3_sum_q   <= stage2_sum_q;
    stage3_peak_q  <= stage2_peak_q;
  end

  // ---------------------------------------------------------------------------
  // Feature macro ports
  // ---------------------------------------------------------------------------

  logic                   loser_read;
  logic                   read_issue;
  logic [8:0]             read_label;
  logic                   read_request;
  logic                   write_request;
  logic [8:0]             write_label;
  logic [RECORD_BITS-1:0] result_record;
  logic [31:0]            read_word   [4];
  logic [31:0]            write_word  [4];

  // The first read goes out in the cycle of acceptance, the loser's read of a
  // MERGE one cycle later from stage 2. A one-cycle ADD reads its loser first.
  assign loser_read    = stage2_valid_q && stage2_pair_q;
  assign read_issue    = loser_read || (accept && (ev_type != EV_NEW));
  assign read_label    = loser_read ? stage2_other_q : (accept_fast ? ev_other : ev_label);
  assign write_request = stage3_new || (stage3_add && !stage3_pair_q) || merge_second;
  assign write_label   = stage3_label_q;

  // A read of the label being written is dropped. The write reaches the
  // reader through history 2 two cycles later.
  assign read_request  = read_issue && !(write_request && (write_label == read_label));

  assign write_word[0] = result_record[31:0];
  assign write_word[1] = {4'd0, result_record[59:32]};
  assign write_word[2] = result_record[91:60];
  assign write_word[3] = {9'd0, result_record[114:92]};

  dcc_sram_2p_512x32 u_feature0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_req        (read_request),
    .rd_addr       (read_label),
    .rd_data       (read_word[0]),
    .wr_req        (write_request),
    .wr_addr       (write_label),
    .wr_data       (write_word[0]),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[0])
  );

  dcc_sram_2p_512x32 u_feature1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_req        (read_request),
    .rd_addr       (read_label),
    .rd_data       (read_word[1]),
    .wr_req        (write_request),
    .wr_addr       (write_label),
    .wr_data       (write_word[1]),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[1])
  );

  dcc_sram_2p_512x32 u_feature2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_req        (read_request),
    .rd_addr       (read_label),
    .rd_data       (read_word[2]),
    .wr_req        (write_request),
    .wr_addr       (write_label),
    .wr_data       (write_word[2]),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[2])
  );

  dcc_sram_2p_512x32 u_feature3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rd_req        (read_request),
    .rd_addr       (read_label),
    .rd_data       (read_word[3]),
    .wr_req        (write_request),
    .wr_addr       (write_label),
    .wr_data       (write_word[3]),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[3])
  );

  // ---------------------------------------------------------------------------
  // Write history and forwarding
  // ---------------------------------------------------------------------------

  // Read data is used two cycles after the access, so the writes of those two
  // cycles are still missing from it. History 1 holds the write of the last
  // cycle and history 2 the one before. The hit flags are compared one cycle
  // ahead, against the label of last cycle's read.
  logic                   read1_valid_q;
  logic [8:0]             read1_label_q;
  logic                   read1_clk;
  logic                   hit_history1_q;
  logic                   hit_history2_q;
  logic                   history1_valid_q;
  logic [8:0]             history1_label_q;
  logic [RECORD_BITS-1:0] history1_record_q;
  logic [RECORD_BITS-1:0] history2_record_q;
  logic                   history1_clk;
  logic                   history2_clk;

  dcc_clock_gate u_read1_gate (
    .clk         (clk),
    .enable      ((read_issue) || !rst_n),
    .test_enable (scan_en),
    .gclk        (read1_clk)
  );

  always_ff @(posedge read1_clk) begin
    read1_label_q <= read_label;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid_q    <= 1'b0;
      hit_history1_q   <= 1'b0;
      hit_history2_q   <= 1'b0;
      history1_valid_q <= 1'b0;
    end
    else begin
      read1_valid_q    <= read_issue;
      hit_history1_q   <= read1_valid_q && write_request && (write_label == read1_label_q);
      hit_history2_q   <= read1_valid_q && history1_valid_q && (history1_label_q == read1_label_q);
      history1_valid_q <= write_request;
    end
  end

  dcc_clock_gate u_history1_gate (
    .clk         (clk),
    .enable      ((write_request) || !rst_n),
    .test_enable (scan_en),
    .gclk        (history1_clk)
  );

  always_ff @(posedge history1_clk) begin
    history1_label_q  <= write_label;
    history1_record_q <= result_record;
  end

  dcc_clock_gate u_history2_gate (
    .clk         (clk),
    .enable      ((history1_valid_q) || !rst_n),
    .test_enable (scan_en),
    .gclk        (history2_clk)
  );

  always_ff @(posedge history2_clk) begin
    history2_record_q <= history1_record_q;
  end

  // ---------------------------------------------------------------------------
  // Record combine
  // ---------------------------------------------------------------------------

  logic [RECORD_BITS-1:0] memory_record;
  logic [RECORD_BITS-1:0] forward_record;
  logic [RECORD_BITS-1:0] run_record;
  logic [RECORD_BITS-1:0] operand_record;
  logic [RECORD_BITS-1:0] third_record;
  logic [RECORD_BITS-1:0] combined_record;
  logic [RECORD_BITS-1:0] winner_record_q;
  logic                   winner_clk;

  assign memory_record  = {read_word[3][22:0], read_word[2], read_word[1][27:0], read_word[0]};
  assign forward_record = hit_history1_q ? history1_record_q :
                          hit_history2_q ? history2_record_q : memory_record;

  assign run_record = {11'd0, stage3_area_q,
                       5'd0, stage3_sum_q,
                       stage3_peak_q,
                       stage3_row_q,
                       stage3_row_q,
                       stage3_last_q,
                       stage3_first_q};

  // The winner's record waits in its own register while the loser's is read.
  // An ADD adds its run to it first, in the cycle that has no write.
  dcc_clock_gate u_winner_gate (
    .clk         (clk),
    .enable      ((merge_first) || !rst_n),
    .test_enable (scan_en),
    .gclk        (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    winner_record_q <= stage3_add ? combined_record : forward_record;
  end

  // A one-cycle ADD folds the loser's record, its label's record from
  // history 1 and the run. Any other event folds two, with a third operand
  // that changes no field.
  localparam logic [RECORD_BITS-1:0] NO_RECORD = {23'd0, 32'd0, 16'd0, 11'd0, 11'h7FF, 11'd0, 11'h7FF};

  assign operand_record = stage3_fast_q ? history1_record_q
                        : (stage3_second_q ? winner_record_q : run_record);
  assign third_record   = stage3_fast_q ? run_record : NO_RECORD;

  function automatic logic [15:0] largest(input logic [15:0] a, input logic [15:0] b,
                                          input logic [15:0] c);
    logic b_over_a;
    logic c_over_a;
    logic c_over_b;
    b_over_a = (b > a);
    c_over_a = (c > a);
    c_over_b = (c > b);
    if (c_over_a && c_over_b) begin
      return c;
    end
    return b_over_a ? b : a;
  endfunction

  function automatic logic [15:0] smallest(input logic [15:0] a, input logic [15:0] b,
                                           input logic [15:0] c);
    logic b_under_a;
    logic c_under_a;
    logic c_under_b;
    b_under_a = (b < a);
    c_under_a = (c < a);
    c_under_b = (c < b);
    if (c_under_a && c_under_b) begin
      return c;
    end
    return b_under_a ? b : a;
  endfunction

  // Fields
  logic [22:0] area_a;
  logic [22:0] area_b;
  logic [22:0] area_c;
  logic [31:0] sum_a;
  logic [31:0] sum_b;
  logic [31:0] sum_c;
  logic [22:0] area_save;
  logic [22:0] area_carry;
  logic [33:0] sum_save;
  logic [33:0] sum_carry;
  logic [33:0] sum_total;
  logic [15:0] peak_a;
  logic [15:0] peak_b;
  logic [15:0] peak_c;
  logic [10:0] ymax_a;
  logic [10:0] ymax_b;
  logic [10:0] ymax_c;
  logic [10:0] ymin_a;
  logic [10:0] ymin_b;
  logic [10:0] ymin_c;
  logic [10:0] xmax_a;
  logic [10:0] xmax_b;
  logic [10:0] xmax_c;
  logic [10:0] xmin_a;
  logic [10:0] xmin_b;
  logic [10:0] xmin_c;
  logic [15:0] ymax_wide;
  logic [15:0] ymin_wide;
  logic [15:0] xmax_wide;
  logic [15:0] xmin_wide;

  assign {area_a, sum_a, peak_a, ymax_a, ymin_a, xmax_a, xmin_a} = forward_record;
  assign {area_b, sum_b, peak_b, ymax_b, ymin_b, xmax_b, xmin_b} = operand_record;
  assign {area_c, sum_c, peak_c, ymax_c, ymin_c, xmax_c, xmin_c} = third_record;

  // The three-way sums are taken in carry-save form first, so that each
  // needs one carry chain like a two-way sum.
  assign area_save  = area_a ^ area_b ^ area_c;
  assign area_carry = {(area_a[21:0] & area_b[21:0]) | (area_a[21:0] & area_c[21:0])
                       | (area_b[21:0] & area_c[21:0]), 1'b0};
  assign sum_save   = {2'b00, sum_a ^ sum_b ^ sum_c};
  assign sum_carry  = {1'b0, (sum_a & sum_b) | (sum_a & sum_c) | (sum_b & sum_c), 1'b0};
  assign sum_total  = sum_save + sum_carry;
  assign ymax_wide = largest({5'd0, ymax_a}, {5'd0, ymax_b}, {5'd0, ymax_c});
  assign ymin_wide = smallest({5'd0, ymin_a}, {5'd0, ymin_b}, {5'd0, ymin_c});
  assign xmax_wide = largest({5'd0, xmax_a}, {5'd0, xmax_b}, {5'd0, xmax_c});
  assign xmin_wide = smallest({5'd0, xmin_a}, {5'd0, xmin_b}, {5'd0, xmin_c});

  assign combined_record[114:92] = area_save + area_carry;
  assign combined_record[91:60]  = (sum_total[33:32] != 2'b00) ? 32'hFFFF_FFFF : sum_total[31:0];
  assign combined_record[59:44]  = largest(peak_a, peak_b, peak_c);
  assign combined_record[43:33]  = ymax_wide[10:0];
  assign combined_record[32:22]  = ymin_wide[10:0];
  assign combined_record[21:11]  = xmax_wide[10:0];
  assign combined_record[10:0]   = xmin_wide[10:0];

  // A NEW record is the run alone, so a reused label drops its old record.
  assign result_record = stage3_new ? run_record : combined_record;

  // ---------------------------------------------------------------------------
  // Blob queue
  // ---------------------------------------------------------------------------

  // Three entries, written and read in turn. The head keeps its entry until
  // its second beat is loaded.
  logic                   queue_push;
  logic [1:0]             queue_write_q;
  logic [1:0]             queue_read_q;
  logic [1:0]             queue_count_q;
  logic [8:0]             entry0_label_q;
  logic [RECORD_BITS-1:0] entry0_record_q;
  logic [8:0]             entry1_label_q;
  logic [RECORD_BITS-1:0] entry1_record_q;
  logic [8:0]             entry2_label_q;
  logic [RECORD_BITS-1:0] entry2_record_q;
  logic                   entry0_clk;
  logic                   entry1_clk;
  logic                   entry2_clk;
  logic                   beat_free;
  logic                   beat_load;
  logic                   beat_second_q;
  logic [8:0]             head_label;
  logic [RECORD_BITS-1:0] head_record;
  logic [63:0]            beat_data;

  assign queue_push = stage3_close;

  dcc_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      ((queue_push && (queue_write_q == 2'd0)) || !rst_n),
    .test_enable (scan_en),
    .gclk        (entry0_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_label_q  <= stage3_label_q;
    entry0_record_q <= forward_record;
  end

  dcc_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      ((queue_push && (queue_write_q == 2'd1)) || !rst_n),
    .test_enable (scan_en),
    .gclk        (entry1_clk)
  );

  always_ff @(posedge entry1_clk) begin
    entry1_label_q  <= stage3_label_q;
    entry1_record_q <= forward_record;
  end

  dcc_clock_gate u_entry2_gate (
    .clk         (clk),
    .enable      ((queue_push && (queue_write_q == 2'd2)) || !rst_n),
    .test_enable (scan_en),
    .gclk        (entry2_clk)
  );

  always_ff @(posedge entry2_clk) begin
    entry2_label_q  <= stage3_label_q;
    entry2_record_q <= forward_record;
  end

  always_comb begin
    case (queue_read_q)
      2'd1:    begin head_label = entry1_label_q; head_record = entry1_record_q; end
      2'd2:    begin head_label = entry2_label_q; head_record = entry2_record_q; end
      default: begin head_label = entry0_label_q; head_record = entry0_record_q; end
    endcase
  end

  // Beats
  assign beat_free  = !blob_valid || blob_ready;
  assign beat_load  = beat_free && (queue_count_q != 2'd0);
  assign record_pop = beat_load && beat_second_q;
  assign beat_data  = beat_second_q ? {head_label, head_record[114:92], head_record[91:60]}
                                    : {4'd0, head_record[59:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= 2'd0;
      queue_read_q  <= 2'd0;
      queue_count_q <= 2'd0;
      beat_second_q <= 1'b0;
    end
    else begin
      if (queue_push) begin
        queue_write_q <= (queue_write_q == 2'd2) ? 2'd0 : queue_write_q + 2'd1;
      end
      if (record_pop) begin
        queue_read_q <= (queue_read_q == 2'd2) ? 2'd0 : queue_read_q + 2'd1;
      end
      if (queue_push && !record_pop) begin
        queue_count_q <= queue_count_q + 2'd1;
      end
      else if (!queue_push && record_pop) begin
        queue_count_q <= queue_count_q - 2'd1;
      end
      if (beat_load) begin
        beat_second_q <= !beat_second_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Blob port
  // ---------------------------------------------------------------------------

  logic beat_clk;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      blob_valid <= 1'b0;
      blob_last  <= 1'b0;
    end
    else if (beat_free) begin
      blob_valid <= (queue_count_q != 2'd0);
      blob_last  <= beat_second_q;
    end
  end

  dcc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((beat_load) || !rst_n),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      blob_data <= 64'd0;
    end
    else begin
      blob_data <= beat_data;
    end
  end

  // The pulse comes in the transfer cycle, so a CLEAR in the same cycle wins.
  assign st_blob_sent = blob_valid && blob_last && blob_ready;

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
      assert (!(merge_first && stage2_valid_q))
        else $error("%m: event behind a MERGE reached stage 2 early");
      assert (!(queue_push && (queue_count_q == 2'd3) && !record_pop))
        else $error("%m: blob queue overflow");
    end
  end

endmodule
