// ---------------------------------------------------------------------------
// marabou_dcc_tb.sv    self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module marabou_dcc_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int  LANES            = 2;
  localparam int  READY_SPACING    = 4 / LANES;
  localparam int  LINE_LIMIT       = 1024;
  localparam int  LONG_LINES_SHOWN = 16;
  localparam int  INIT_CYCLES      = 512;
  localparam int  PORT_STOP_EDGES  = 2;
  localparam int  PIX_RESET_CYCLES = 16;
  localparam int  APB_RESET_CYCLES = 8;
  localparam int  APB_SEES_RESET   = 3;

  localparam int  SCRIPT_DEPTH     = 1 << 18;
  localparam int  BLOB_DEPTH       = 1 << 16;

  localparam real APB_PERIOD_NS    = 20.0;
  localparam real APB_PHASE_NS     = 6.37;
  localparam real SKEW_NS          = 1.0;
  localparam real ALIVE_DELAY_NS   = 30.7;

  // Wait states are bounded only once both domains have been out of reset
  // long enough for the memory initialization and the configuration send
  // to finish (Marabou-DCC Interface 4): a status read or command with every
  // handshake closed, and a configuration write behind any transfer.
  localparam int  APB_QUIET_CYCLES = 64;
  localparam int  APB_SETTLE       = 2000;
  localparam int  APB_STATUS_WAITS = 6;
  localparam int  APB_CONFIG_WAITS = 8;
  localparam int  APB_MAX_WAITS    = 8192;
  localparam int  BLOB_QUIET       = 64;
  localparam int  END_QUIET        = 4000;

  // A March C- run takes 2 x 10 x 512 cycles at least, so slope_ready is
  // checked low over a slightly shorter window.
  localparam int  MBIST_START      = 64;
  localparam int  MBIST_CYCLES     = 10000;

  // A timed APB reset is driven with test_mode high, so that it enters the
  // APB logic between clock edges, as a late reset tree would. Through the
  // synchronizer it enters at an apb_pclk edge, and the pixel side then
  // takes a request that rose before it at least 14 ns ahead of the next
  // edge. The pin falls RESET_DELAY_NS behind the pix_clk edge that first
  // samples the request, which must lie REQUEST_EARLY_NS to REQUEST_LATE_NS
  // behind the apb_pclk edge at which the request rises.
  localparam real REQUEST_EARLY_NS = 4.0;
  localparam real REQUEST_LATE_NS  = 7.5;
  localparam real RESET_DELAY_NS   = 0.5;
  localparam int  TEST_MODE_EDGES  = 4;
  localparam int  ALIGN_TRIES      = 16;

  localparam logic [3:0] OP_BEAT   = 4'd0;
  localparam logic [3:0] OP_WRITE  = 4'd1;
  localparam logic [3:0] OP_READ   = 4'd2;
  localparam logic [3:0] OP_WAIT   = 4'd3;
  localparam logic [3:0] OP_DRAIN  = 4'd4;
  localparam logic [3:0] OP_PIXRST = 4'd5;
  localparam logic [3:0] OP_APBRST = 4'd6;
  localparam logic [3:0] OP_MARK   = 4'd7;
  localparam logic [3:0] OP_PIXPIN = 4'd8;
  localparam logic [3:0] OP_SLOW   = 4'd9;
  localparam logic [3:0] OP_FLUSH  = 4'd10;
  localparam logic [3:0] OP_SPAN   = 4'd11;
  localparam logic [3:0] OP_END    = 4'd15;

  localparam logic [11:0] STATUS_ADDRESS = 12'h020;
  localparam logic [11:0] MBIST_ADDRESS  = 12'h030;
  localparam logic [67:0] BLOB_SENTINEL  = '1;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         pix_clk;
  logic         pix_rst_n;
  logic         slope_valid;
  logic         slope_ready;
  logic [127:0] slope_data;
  logic         slope_sol;
  logic         slope_sof;
  logic         blob_valid;
  logic         blob_ready;
  logic [63:0]  blob_data;
  logic         blob_last;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  marabou_dcc dut (
    .pix_clk     (pix_clk),
    .pix_rst_n   (pix_rst_n),
    .slope_valid (slope_valid),
    .slope_ready (slope_ready),
    .slope_data  (slope_data),
    .slope_sol   (slope_sol),
    .slope_sof   (slope_sof),
    .blob_valid  (blob_valid),
    .blob_ready  (blob_ready),
    .blob_data   (blob_data),
    .blob_last   (blob_last),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string       test_name;
  string       case_folder;
  real         period_ns;
  int unsigned seed;
  bit          random_traffic;

  logic [143:0] script [SCRIPT_DEPTH];
  logic [67:0]  blobs  [BLOB_DEPTH];
  int           script_length = 0;
  int           blob_total;
  int           mark_count;
  int           mark_values [$];

  longint      pix_cycle = 0;
  longint      apb_cycle = 0;
  longint      watchdog_limit;
  int          op_index;
  bit          finished;

  int unsigned gap_state;
  int unsigned ready_state;
  int unsigned idle_state;
  int unsigned foreign_state;
  int          ready_hold;
  int          blob_period;

  // APB bus
  bit          bus_checks_on = 1'b0;
  int          foreign_left  = 0;
  int          last_waits;

  // Pixel reset tracking, counted on pix_clk edges
  bit          pix_reset_acted = 1'b0;
  int          pix_low_edges   = 0;
  longint      pix_high_edges  = 0;
  bit          sof_since_reset;
  int          pix_reset_left = 0;

  // APB reset and handshake tracking, counted on apb_pclk edges
  int          apb_reset_left        = 0;
  int          test_mode_left        = 0;
  realtime     last_pix_rise         = 0;
  longint      apb_high_edges        = 0;
  longint      pix_release_apb_cycle = 0;
  longint      last_handshake_cycle;

  // Blob checker
  int          blob_index;
  int          segment_end;
  int          segment_number;
  int          blob_beats_seen;
  bit          blob_pending;
  logic [64:0] blob_pending_beat;
  int          blob_quiet_cycles;
  bit          beats_since_drain;
  bit          frame_may_be_open;

  // Slope stream and line time
  longint      beats_accepted;
  bit          ready_seen_high;
  int          ready_low_cycles;
  longint      mbist_from_cycle;
  longint      mbist_to_cycle;
  bit          offered_paced;
  longint      last_beat_cycle;
  bit          frame_paced;
  bit          paced_seen;
  bit          line_started;
  longint      last_sol_cycle;
  longint      line_cycle_sum;
  longint      line_count;
  longint      longest_line;
  int          paced_frames;
  int          frame_line;
  int          long_lines;

  // Flush and blob port rate
  longint      flush_bound;
  bit          flush_start;
  bit          span_open;
  int          span_first;
  int          span_last;
  longint      span_cycles;
  longint      span_start_cycle;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string op_name(logic [3:0] op);
    case (op)
      OP_BEAT:   return "BEAT";
      OP_WRITE:  return "WRITE";
      OP_READ:   return "READ";
      OP_WAIT:   return "WAIT";
      OP_DRAIN:  return "DRAIN";
      OP_PIXRST: return "PIXRST";
      OP_APBRST: return "APBRST";
      OP_MARK:   return "MARK";
      OP_PIXPIN: return "PIXPIN";
      OP_SLOW:   return "SLOW";
      OP_FLUSH:  return "FLUSH";
      OP_SPAN:   return "SPAN";
      OP_END:    return "END";
      default:   return $sformatf("op %0d", op);
    endcase
  endfunction

  function automatic bit configuration_address(logic [11:0] address);
    return address == 12'h000 || address == 12'h004 || address == 12'h008 || address == 12'h00C || address == 12'h010;
  endfunction

  function automatic bit handshake_address(logic [11:0] address);
    return address == 12'h020 || address == 12'h024 || address == 12'h028 || address == 12'h02C ||
           address == 12'h030 || address == 12'h034;
  endfunction

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1;
      if (script_length > 0) begin
        $display("at pix_clk cycle %0d, script command %0d (%s), blob beat %0d, %0d slope beats accepted",
                 pix_cycle, op_index + 1, op_name(script[op_index][143:140]), blob_index, beats_accepted);
      end
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    pix_clk  = 1'b0;
    apb_pclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      period_ns = 8.51;
    end
    fork
      forever begin
        #(period_ns / 2.0) pix_clk = ~pix_clk;
      end
      begin
        #(APB_PHASE_NS);
        forever begin
          #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
        end
      end
    join_none
  end

  always @(posedge pix_clk) begin
    pix_cycle     <= pix_cycle + 1;
    last_pix_rise  = $realtime;
  end

  function automatic realtime next_pix_rise(realtime after);
    realtime rise;
    rise = last_pix_rise;
    while (rise <= after) begin
      rise = rise + period_ns;
    end
    return rise;
  endfunction

  always @(posedge apb_pclk) begin
    apb_cycle <= apb_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  always @(posedge pix_clk) begin
    if (watchdog_limit > 0 && pix_cycle >= watchdog_limit) begin
      fail($sformatf("watchdog after %0d pix_clk cycles", pix_cycle));
    end
  end

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------

  // The pins change SKEW_NS after an edge, so a posedge sees the value that
  // the reset synchronizer samples.
  always @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      pix_low_edges   <= pix_low_edges + 1;
      pix_high_edges  <= 0;
      if (pix_low_edges + 1 >= PORT_STOP_EDGES) begin
        pix_reset_acted <= 1'b1;
      end
    end else begin
      pix_low_edges  <= 0;
      pix_high_edges <= pix_high_edges + 1;
    end
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_high_edges <= 0;
    end else begin
      apb_high_edges <= apb_high_edges + 1;
    end
    if (!pix_rst_n) begin
      pix_release_apb_cycle <= apb_cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Slope port checks
  // ---------------------------------------------------------------------------

  // Outputs are sampled at the falling edge, where they hold the values that
  // the next rising edge acts on.
  always @(negedge pix_clk) begin
    if (!finished && pix_reset_acted) begin
      if (!pix_rst_n && pix_low_edges >= PORT_STOP_EDGES && slope_ready) begin
        fail("slope_ready high during pixel reset");
      end
      if (pix_rst_n && pix_high_edges <= INIT_CYCLES && slope_ready) begin
        fail($sformatf("slope_ready high %0d cycles after the pixel reset, before the equivalence memory is initialized",
                       pix_high_edges));
      end
      if (slope_ready && pix_cycle >= mbist_from_cycle && pix_cycle < mbist_to_cycle) begin
        fail("slope_ready high while the memory BIST runs");
      end
      if (slope_ready && ready_seen_high && ready_low_cycles < READY_SPACING - 1) begin
        fail($sformatf("slope_ready high twice within %0d cycles", READY_SPACING));
      end

      if (slope_ready) begin
        ready_seen_high  = 1'b1;
        ready_low_cycles = 0;
      end else begin
        ready_low_cycles = ready_low_cycles + 1;
      end

      if (slope_valid && slope_ready) begin
        if (flush_bound > 0) begin
          if (flush_start && !slope_sof) begin
            fail("beat after a timed flush is not a start of frame");
          end
          $display("flush: beat taken %0d cycles after the beat before, limit %0d",
                   pix_cycle - last_beat_cycle, flush_bound);
          if (pix_cycle - last_beat_cycle > flush_bound) begin
            fail($sformatf("beat taken %0d cycles after the beat before, more than the %0d of a flush",
                           pix_cycle - last_beat_cycle, flush_bound));
          end
          flush_bound = 0;
        end
        last_beat_cycle = pix_cycle;
        beats_accepted  = beats_accepted + 1;
        if (slope_sof) begin
          sof_since_reset = 1'b1;
          frame_paced     = offered_paced;
          paced_seen      = paced_seen || offered_paced;
          paced_frames    = paced_frames + int'(offered_paced);
          frame_line      = 0;
        end
        if (slope_sol) begin
          if (line_started && !slope_sof && frame_paced) begin
            note_line(pix_cycle - last_sol_cycle);
          end
          line_started   = 1'b1;
          last_sol_cycle = pix_cycle;
        end
      end
    end
    if (!pix_rst_n && pix_low_edges >= PORT_STOP_EDGES) begin
      line_started    = 1'b0;
      sof_since_reset = 1'b0;
    end
  end

  // A line of a paced frame is timed from its first beat to the next line's,
  // so the last line of a frame goes untimed. Lines over the limit are
  // listed by paced frame (from 1) and row (from 0).
  task automatic note_line(longint cycles);
    line_cycle_sum = line_cycle_sum + cycles;
    line_count     = line_count + 1;
    if (cycles > longest_line) begin
      longest_line = cycles;
    end
    if (cycles > LINE_LIMIT) begin
      long_lines = long_lines + 1;
      if (long_lines <= LONG_LINES_SHOWN) begin
        $display("long line: paced frame %0d, row %0d, %0d cycles", paced_frames, frame_line, cycles);
      end
    end
    frame_line = frame_line + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Blob port checks
  // ---------------------------------------------------------------------------

  always @(negedge pix_clk) begin
    if (!finished && pix_reset_acted) begin
      if (!pix_rst_n && pix_low_edges >= PORT_STOP_EDGES && blob_valid) begin
        fail("blob_valid high during pixel reset");
      end
      if (blob_valid && !sof_since_reset) begin
        fail("blob_valid high with no frame started since the pixel reset");
      end

      if (blob_pending && pix_rst_n) begin
        if (!blob_valid) begin
          fail("blob_valid fell before the beat transferred");
        end else if ({blob_last, blob_data} != blob_pending_beat) begin
          fail($sformatf("blob beat changed while stalled: %017h then %017h", blob_pending_beat, {blob_last, blob_data}));
        end
      end
      blob_pending      = blob_valid && !blob_ready && pix_rst_n;
      blob_pending_beat = {blob_last, blob_data};

      if (blob_valid) begin
        blob_quiet_cycles = 0;
      end else begin
        blob_quiet_cycles = blob_quiet_cycles + 1;
      end

      if (blob_valid && blob_ready) begin
        check_blob_beat({blob_last, blob_data});
      end
    end
  end

  task automatic check_blob_beat(logic [64:0] beat);
    logic [67:0] expected;
    blob_beats_seen = blob_beats_seen + 1;
    if (blob_index >= segment_end) begin
      fail($sformatf("unexpected blob beat %017h, all %0d expected beats of segment %0d have arrived",
                     beat, segment_end, segment_number));
    end else begin
      expected = blobs[blob_index];
      if (beat != expected[64:0]) begin
        $display("blob beat %0d: expected last %0d data %016h, got last %0d data %016h",
                 blob_index, expected[64], expected[63:0], beat[64], beat[63:0]);
        fail($sformatf("blob beat %0d mismatch", blob_index));
      end
      if (span_open) begin
        note_span();
      end
      blob_index = blob_index + 1;
    end
  endtask

  // Beats span_first to span_last of blobs.hex must transfer within
  // span_cycles, timed from first beat to first beat.
  task automatic note_span();
    if (blob_index == span_first) begin
      span_start_cycle = pix_cycle;
    end
    if (blob_index == span_last) begin
      span_open = 1'b0;
      $display("blob span: beats %0d to %0d in %0d cycles, limit %0d",
               span_first, span_last, pix_cycle - span_start_cycle, span_cycles);
      if (pix_cycle - span_start_cycle > span_cycles) begin
        fail($sformatf("blob beats %0d to %0d took %0d cycles, more than %0d",
                       span_first, span_last, pix_cycle - span_start_cycle, span_cycles));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stall generators
  // ---------------------------------------------------------------------------

  // A SLOW command overrides the run's own pattern.
  always @(posedge pix_clk) begin
    #(SKEW_NS);
    if (blob_period > 1) begin
      blob_ready = pix_cycle % blob_period == 0;
    end else if (!random_traffic) begin
      blob_ready = 1'b1;
    end else if (ready_hold > 0) begin
      ready_hold = ready_hold - 1;
      blob_ready = 1'b0;
    end else begin
      int unsigned draw;
      draw = next_random(ready_state);
      if (draw[5:0] == 6'd0) begin
        ready_hold = 16 + int'(draw[13:8]);
      end
      blob_ready = draw[17:16] != 2'b00;
    end
  end

  // ---------------------------------------------------------------------------
  // Slope driver
  // ---------------------------------------------------------------------------

  task automatic drive_idle_slope();
    int unsigned draw;
    slope_valid = 1'b0;
    if (random_traffic) begin
      for (int word = 0; word < 4; word++) begin
        slope_data[32 * word +: 32] = next_random(idle_state);
      end
      draw      = next_random(idle_state);
      slope_sol = draw[0];
      slope_sof = draw[1];
    end
  endtask

  // Called at a pix_clk edge plus SKEW_NS. Returns at the edge plus SKEW_NS
  // after the one at which the beat transferred.
  task automatic send_beat(logic [143:0] command);
    int unsigned draw;
    if (random_traffic) begin
      draw = next_random(gap_state);
      if (draw[1:0] == 2'b00) begin
        repeat (1 + int'(draw[6:4])) begin
          drive_idle_slope();
          @(posedge pix_clk);
          #(SKEW_NS);
        end
      end
    end

    slope_valid     = 1'b1;
    slope_data      = command[127:0];
    slope_sol       = command[128];
    slope_sof       = command[129];
    offered_paced   = command[130];
    do begin
      @(negedge pix_clk);
    end while (!slope_ready);
    @(posedge pix_clk);
    #(SKEW_NS);
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  task automatic drive_idle_apb();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (random_traffic) begin
      apb_pwrite = next_random(idle_state) % 2 == 1;
      apb_paddr  = 12'(next_random(idle_state));
      apb_pwdata = next_random(idle_state);
    end
  endtask

  function automatic logic [11:0] foreign_address(logic [2:0] pick);
    case (pick)
      3'd0:    return 12'h000;
      3'd1:    return 12'h004;
      3'd2:    return 12'h008;
      3'd3:    return 12'h00C;
      3'd4:    return 12'h010;
      3'd5:    return 12'h034;
      3'd6:    return 12'h030;
      default: return 12'h020;
    endcase
  endfunction

  // Transfers to other slaves of the same bus, mostly writes with bit 0 set
  // to this block's own addresses, so that one taken by mistake shows as a
  // changed register, a cleared counter or a started MBIST.
  task automatic drive_foreign_apb();
    int unsigned draw;
    apb_psel = 1'b0;
    if (foreign_left == 0) begin
      draw         = next_random(foreign_state);
      apb_penable  = 1'b0;
      apb_pwrite   = draw[1:0] != 2'b00;
      apb_paddr    = foreign_address(draw[4:2]);
      apb_pwdata   = next_random(foreign_state) | 32'd1;
      foreign_left = 1 + int'(draw[6:5]);
    end else begin
      apb_penable  = 1'b1;
      foreign_left = foreign_left - 1;
    end
  endtask

  // A chained transfer starts its setup phase in the cycle after the previous
  // transfer ended, which left apb_psel high (keep_select). Idle cycles are
  // added after the usual one and end with a whole foreign transfer.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error,
                              input bit chained = 1'b0, input bit keep_select = 1'b0, input int idle_cycles = 0);
    int  waits;
    bit  awake;
    bit  settled;
    if (!apb_presetn) begin
      wait (apb_presetn);
    end
    if (!chained) begin
      @(posedge apb_pclk);
      #(SKEW_NS);
      if (idle_cycles > 0) begin
        foreign_left = 0;
        for (int cycle = 0; cycle < idle_cycles || foreign_left > 0; cycle++) begin
          drive_foreign_apb();
          @(posedge apb_pclk);
          #(SKEW_NS);
        end
      end
    end
    awake   = apb_high_edges >= APB_SETTLE && apb_cycle - pix_release_apb_cycle >= APB_SETTLE;
    settled = awake && apb_cycle - last_handshake_cycle >= APB_QUIET_CYCLES;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(posedge apb_pclk);
    #(SKEW_NS);
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready) begin
        break;
      end
      waits = waits + 1;
      if (waits >= APB_MAX_WAITS) begin
        fail($sformatf("apb_pready stayed low for %0d cycles, address %03h", waits, address));
      end
    end
    read_data  = apb_prdata;
    error      = apb_pslverr;
    last_waits = waits;

    // A configuration access needs no handshake unless one is still open.
    if (settled && configuration_address(address) && waits != 0) begin
      fail($sformatf("configuration %s of %03h took %0d wait states with no handshake open",
                     write ? "write" : "read", address, waits));
    end
    if (settled && handshake_address(address) && waits > APB_STATUS_WAITS) begin
      fail($sformatf("access to %03h took %0d wait states with the pixel domain idle", address, waits));
    end
    if (awake && write && configuration_address(address) && waits > APB_CONFIG_WAITS) begin
      fail($sformatf("configuration write of %03h took %0d wait states", address, waits));
    end
    if (handshake_address(address) || (write && configuration_address(address))) begin
      last_handshake_cycle = apb_cycle;
    end

    @(posedge apb_pclk);
    #(SKEW_NS);
    if (!keep_select) begin
      drive_idle_apb();
    end
  endtask

  // The slave answers only in the access phase of its own transfer.
  always @(negedge apb_pclk) begin
    if (!finished && bus_checks_on && (apb_pready || apb_pslverr) && !(apb_psel && apb_penable)) begin
      fail($sformatf("apb_pready %0d, apb_pslverr %0d outside an access phase (psel %0d, penable %0d, address %03h)",
                     apb_pready, apb_pslverr, apb_psel, apb_penable, apb_paddr));
    end
  end

  // ---------------------------------------------------------------------------
  // Script operations
  // ---------------------------------------------------------------------------

  // The script line at index, or an END line where the script has none.
  function automatic logic [143:0] script_line(int index);
    if (index < 0 || index >= script_length) begin
      return {OP_END, 140'd0};
    end
    return script[index];
  endfunction

  function automatic bit chained_next();
    logic [143:0] next;
    next = script_line(op_index + 1);
    return (next[143:140] == OP_WRITE || next[143:140] == OP_READ) && next[46];
  endfunction

  task automatic check_waits(logic [143:0] command);
    if (command[47] && last_waits == 0) begin
      fail($sformatf("access to %03h completed without the expected wait state", command[43:32]));
    end
    if (command[45] && last_waits != 0) begin
      fail($sformatf("access to %03h took %0d wait states, expected none", command[43:32], last_waits));
    end
  endtask

  function automatic bit timed_reset_next();
    logic [143:0] next;
    next = script_line(op_index + 1);
    return next[143:140] == OP_APBRST && next[32];
  endfunction

  // The pix_clk edge that first samples a request must lie this far behind
  // the apb_pclk edge at which the request rises.
  function automatic bit request_in_window(realtime offset);
    return offset > REQUEST_EARLY_NS && offset < REQUEST_LATE_NS;
  endfunction

  // A write followed by a timed APB reset starts at an apb_pclk edge whose
  // fourth successor, where the request rises, has a pix_clk edge between
  // REQUEST_EARLY_NS and REQUEST_LATE_NS behind it.
  task automatic align_write(logic [143:0] command);
    realtime request_edge;
    realtime offset;
    if (command[46] || command[55:48] != 0) begin
      fail("a write before a timed APB reset must be neither chained nor idle");
      return;
    end
    for (int tries = 0; tries <= ALIGN_TRIES; tries++) begin
      if (tries == ALIGN_TRIES) begin
        fail("no apb_pclk edge found for the write before a timed APB reset");
        return;
      end
      @(posedge apb_pclk);
      request_edge = $realtime + 5 * APB_PERIOD_NS;
      offset       = next_pix_rise(request_edge) - request_edge;
      if (request_in_window(offset)) begin
        break;
      end
    end
  endtask

  task automatic run_write(logic [143:0] command);
    logic [31:0] read_data;
    logic        error;
    if (timed_reset_next()) begin
      align_write(command);
    end
    apb_transfer(1'b1, command[43:32], command[31:0], read_data, error, command[46], chained_next(), int'(command[55:48]));
    if (error !== command[44]) begin
      fail($sformatf("write of %08h to %03h: pslverr %0d, expected %0d", command[31:0], command[43:32], error, command[44]));
    end
    check_waits(command);

    // With no frame open the MBIST starts once the command has crossed, and
    // slope_ready stays low for the whole run.
    if (command[43:32] == MBIST_ADDRESS && command[0] && !error && !frame_may_be_open) begin
      mbist_from_cycle = pix_cycle + MBIST_START;
      mbist_to_cycle   = pix_cycle + MBIST_CYCLES;
    end
  endtask

  task automatic run_read(logic [143:0] command);
    logic [31:0] read_data;
    logic        error;
    logic [31:0] mask;
    mask = command[95:64];
    apb_transfer(1'b0, command[43:32], 32'd0, read_data, error, command[46], chained_next(), int'(command[55:48]));
    if (error !== command[44]) begin
      fail($sformatf("read of %03h: pslverr %0d, expected %0d", command[43:32], error, command[44]));
    end
    check_waits(command);
    if ((read_data & mask) !== (command[31:0] & mask)) begin
      fail($sformatf("read of %03h: %08h, expected %08h under mask %08h", command[43:32], read_data, command[31:0], mask));
    end
  endtask

  // The count is the number of blobs.hex lines that must have arrived once
  // the frame has been flushed.
  task automatic run_drain(int count);
    logic [31:0] status;
    logic        error;
    forever begin
      apb_transfer(1'b0, STATUS_ADDRESS, 32'd0, status, error);
      if (error) begin
        fail("STATUS read with pslverr while draining");
      end
      if (finished || !status[0]) begin
        break;
      end
      repeat (16) @(posedge apb_pclk);
    end

    blob_quiet_cycles = 0;
    while (!finished && blob_index < count && blob_quiet_cycles < END_QUIET) begin
      @(negedge pix_clk);
    end
    if (blob_index < count) begin
      fail($sformatf("drained with %0d of %0d expected blob beats, next expected %017h",
                     blob_index, count, blobs[blob_index]));
    end else if (blob_index > count) begin
      fail($sformatf("drained with %0d blob beats, %0d expected at this point", blob_index, count));
    end
    beats_since_drain = 1'b0;
    frame_may_be_open = 1'b0;
  endtask

  // A STATUS read is placed inside every pixel reset of at least the
  // minimum length, once the APB side has had three apb_pclk cycles to see
  // the reset, and must end with pslverr. With start_mbist set it is an
  // MBIST start instead, which must also have no effect after the reset.
  // With at_once set the access starts in the same apb_pclk cycle as the
  // reset, so its handshake is already open when the APB side sees the
  // reset. The pin is released by its own process, so that the access
  // cannot stretch the reset. With go_on set no access is placed, and the
  // script goes on at once while the pin is low.
  task automatic run_pixel_reset(int cycles, bit start_mbist, bit at_once, bit go_on);
    logic [31:0] status;
    logic        error;
    @(posedge pix_clk);
    #(SKEW_NS);
    pix_rst_n         = 1'b0;
    pix_reset_left    = cycles > 0 ? cycles : 1;
    frame_may_be_open = 1'b0;
    if (go_on) begin
      return;
    end
    if (cycles >= PIX_RESET_CYCLES && apb_presetn) begin
      if (!at_once) begin
        repeat (APB_SEES_RESET) @(posedge apb_pclk);
      end
      if (start_mbist) begin
        apb_transfer(1'b1, MBIST_ADDRESS, 32'd1, status, error);
      end else begin
        apb_transfer(1'b0, STATUS_ADDRESS, 32'd0, status, error);
      end
      if (!error) begin
        fail($sformatf("%s during a pixel reset ended without pslverr", start_mbist ? "MBIST start" : "STATUS read"));
      end
    end
    wait (pix_rst_n);
  endtask

  // The pin stays at its new level while the commands that follow run.
  task automatic run_pixel_pin(bit level, int cycles);
    @(posedge pix_clk);
    #(SKEW_NS);
    pix_rst_n = level;
    if (!level) begin
      frame_may_be_open = 1'b0;
    end
    repeat (cycles) @(posedge pix_clk);
    #(SKEW_NS);
  endtask

  always @(posedge pix_clk) begin
    if (pix_reset_left > 0) begin
      pix_reset_left = pix_reset_left - 1;
      if (pix_reset_left == 0) begin
        #(SKEW_NS);
        pix_rst_n = 1'b1;
      end
    end
  end

  task automatic run_apb_reset(int cycles);
    @(posedge apb_pclk);
    #(SKEW_NS);
    apb_presetn    = 1'b0;
    apb_reset_left = cycles > 0 ? cycles : 1;
    wait (apb_presetn);
  endtask

  // The write before has just completed. Its request rises two apb_pclk
  // edges later, the pixel side's synchronizer takes it at the next pix_clk
  // edge, and the pin falls right behind that edge, with test_mode high
  // until the synchronizer holds the reset. The script goes on at once, and
  // the next access waits for the release.
  task automatic run_timed_apb_reset(int cycles);
    realtime request_edge;
    realtime offset;
    if (cycles <= TEST_MODE_EDGES || previous_command_op() != OP_WRITE) begin
      fail("a timed APB reset must follow a write and last more than the test_mode window");
      return;
    end
    repeat (2) @(posedge apb_pclk);
    request_edge = $realtime;
    @(posedge pix_clk);
    offset = $realtime - request_edge;
    if (!request_in_window(offset)) begin
      fail($sformatf("timed APB reset: pix_clk edge %0.2f ns after the request edge, outside %0.1f to %0.1f ns",
                     offset, REQUEST_EARLY_NS, REQUEST_LATE_NS));
      return;
    end
    $display("timed APB reset: pix_clk edge %0.2f ns and pin low %0.2f ns after the request edge",
             offset, offset + RESET_DELAY_NS);
    #(RESET_DELAY_NS);
    test_mode      = 1'b1;
    apb_presetn    = 1'b0;
    test_mode_left = TEST_MODE_EDGES;
    apb_reset_left = cycles;
  endtask

  function automatic logic [3:0] previous_command_op();
    logic [143:0] previous;
    previous = script_line(op_index - 1);
    return previous[143:140];
  endfunction

  always @(posedge apb_pclk) begin
    if (test_mode_left > 0) begin
      test_mode_left = test_mode_left - 1;
      if (test_mode_left == 0) begin
        #(SKEW_NS);
        test_mode = 1'b0;
      end
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_reset_left > 0) begin
      apb_reset_left = apb_reset_left - 1;
      if (apb_reset_left == 0) begin
        #(SKEW_NS);
        apb_presetn = 1'b1;
      end
    end
  end

  // Both pins fall together on a pix_clk edge. apb_presetn is held for one
  // more apb_pclk edge, so its low time is not shorter than its minimum.
  // With after_apb set, pix_rst_n is instead released on the first pix_clk
  // edge at least ALIVE_DELAY_NS after apb_presetn rises. The pixel logic
  // then leaves reset four pix_clk edges later, between the apb_pclk edge
  // that releases the APB logic and the next one, so the APB side must see
  // the pixel domain alive throughout.
  task automatic run_both_resets(int apb_cycles, int pix_cycles, bit after_apb);
    @(posedge pix_clk);
    #(SKEW_NS);
    pix_rst_n         = 1'b0;
    apb_presetn       = 1'b0;
    pix_reset_left    = after_apb ? 0 : (pix_cycles > 0 ? pix_cycles : 1);
    apb_reset_left    = apb_cycles + 1;
    frame_may_be_open = 1'b0;
    if (after_apb) begin
      wait (apb_presetn);
      #(ALIVE_DELAY_NS);
      @(posedge pix_clk);
      #(SKEW_NS);
      pix_rst_n = 1'b1;
    end
    wait (pix_rst_n && apb_presetn);
  endtask

  task automatic run_mark(int value);
    if (!beats_since_drain && blob_index != segment_end) begin
      fail($sformatf("segment %0d ended with %0d of %0d expected blob beats", segment_number, blob_index, segment_end));
    end
    blob_index     = value;
    segment_number = segment_number + 1;
    segment_end    = segment_number < mark_count ? mark_values[segment_number] : blob_total;
    blob_pending   = 1'b0;
  endtask

  task automatic run_end();
    int quiet;
    quiet = 0;
    while (blob_index < segment_end && quiet < END_QUIET) begin
      @(negedge pix_clk);
      quiet = blob_valid ? 0 : quiet + 1;
    end
    if (blob_index != segment_end) begin
      fail($sformatf("run ended with %0d of %0d expected blob beats, next expected %017h",
                     blob_index, segment_end, blobs[blob_index]));
    end
    if (span_open) begin
      fail($sformatf("blob span from beat %0d to %0d never closed", span_first, span_last));
    end
    if (flush_bound > 0) begin
      fail("timed flush with no start of frame after it");
    end
    repeat (BLOB_QUIET) @(negedge pix_clk);
  endtask

  task automatic run_span(logic [143:0] command);
    if (span_open) begin
      fail("blob span given while another is open");
    end
    span_first  = int'(command[95:64]);
    span_last   = int'(command[63:32]);
    span_cycles = longint'(command[31:0]);
    span_open   = 1'b1;
    if (span_first < blob_index || span_last <= span_first || span_last >= blob_total) begin
      fail($sformatf("blob span from beat %0d to %0d does not lie ahead in blobs.hex", span_first, span_last));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case loading
  // ---------------------------------------------------------------------------

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string       script_path;
    string       blob_path;
    longint      budget;
    logic [3:0]  op;

    script_path = {case_folder, "/", test_name, "/script.hex"};
    blob_path   = {case_folder, "/", test_name, "/blobs.hex"};
    if (!file_exists(script_path)) begin
      fail({"no test case file ", script_path});
      return;
    end
    if (!file_exists(blob_path)) begin
      fail({"no test case file ", blob_path});
      return;
    end

    for (int line = 0; line < SCRIPT_DEPTH; line++) begin
      script[line] = '1;
    end
    for (int line = 0; line < BLOB_DEPTH; line++) begin
      blobs[line] = BLOB_SENTINEL;
    end
    $readmemh(script_path, script);
    $readmemh(blob_path, blobs);

    blob_total = 0;
    while (blob_total < BLOB_DEPTH && blobs[blob_total] != BLOB_SENTINEL) begin
      if (blobs[blob_total][67:65] != 3'b000) begin
        fail($sformatf("blobs.hex line %0d is not a blob beat", blob_total + 1));
        return;
      end
      blob_total = blob_total + 1;
    end
    if (blob_total == BLOB_DEPTH) begin
      fail("blobs.hex has no end line");
      return;
    end

    // The watchdog allows each operation several times its nominal length.
    script_length = -1;
    budget        = 20000;
    for (int line = 0; line < SCRIPT_DEPTH; line++) begin
      op = script[line][143:140];
      case (op)
        OP_BEAT:   budget += random_traffic ? 24 : 8;
        OP_WRITE:  budget += 400 + 3 * longint'(script[line][55:48]);
        OP_READ:   budget += 400 + 3 * longint'(script[line][55:48]);
        OP_WAIT:   budget += 2 * longint'(script[line][31:0]);
        OP_PIXRST: budget += 2 * longint'(script[line][31:0]) + 2000;
        OP_PIXPIN: budget += 2 * longint'(script[line][31:0]) + 2000;
        OP_SLOW:   budget += longint'(script[line][63:32]);
        OP_APBRST: budget += 6 * longint'(script[line][31:0]) + 2000;
        OP_FLUSH:  budget += longint'(script[line][31:0]);
        OP_SPAN:   budget += longint'(script[line][31:0]);
        OP_MARK:   mark_values.push_back(int'(script[line][31:0]));
        OP_DRAIN: begin
          budget += 8000;
          if (script[line][31:0] > blob_total) begin
            fail($sformatf("DRAIN in script.hex command %0d expects more than the %0d lines of blobs.hex", line + 1, blob_total));
          end
        end
        OP_END:    budget += END_QUIET + 2000;
        default:   fail($sformatf("script.hex command %0d has the unknown operation %0d", line + 1, op));
      endcase
      if ((op == OP_WRITE || op == OP_READ) && script[line][46] &&
          (line == 0 || (script[line - 1][143:140] != OP_WRITE && script[line - 1][143:140] != OP_READ))) begin
        fail($sformatf("script.hex command %0d is chained but does not follow an access", line + 1));
      end
      if (finished) begin
        return;
      end
      if (op == OP_END) begin
        script_length = line + 1;
        break;
      end
    end
    if (script_length < 0) begin
      fail("script.hex has no END line");
      return;
    end

    mark_count     = mark_values.size();
    segment_number = 0;
    segment_end    = mark_count > 0 ? mark_values[0] : blob_total;
    foreach (mark_values[mark]) begin
      if (mark_values[mark] > blob_total) begin
        fail($sformatf("MARK %0d lies beyond the %0d lines of blobs.hex", mark_values[mark], blob_total));
        return;
      end
    end
    watchdog_limit = budget;
    $display("case %s: %0d script lines, %0d blob beats, %0d marks, watchdog at %0d pix_clk cycles",
             test_name, script_length, blob_total, mark_count, watchdog_limit);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [143:0] command;
    logic [3:0]   op;
    logic [3:0]   previous_op;

    finished          = 1'b0;
    op_index          = 0;
    watchdog_limit    = 0;
    sof_since_reset   = 1'b0;
    last_handshake_cycle = 0;
    blob_index        = 0;
    blob_beats_seen   = 0;
    blob_pending      = 1'b0;
    blob_pending_beat = '0;
    blob_quiet_cycles = 0;
    beats_since_drain = 1'b0;
    frame_may_be_open = 1'b0;
    beats_accepted    = 0;
    ready_seen_high   = 1'b0;
    ready_low_cycles  = 0;
    mbist_from_cycle  = 0;
    mbist_to_cycle    = 0;
    offered_paced     = 1'b0;
    last_beat_cycle   = 0;
    frame_paced       = 1'b0;
    paced_seen        = 1'b0;
    line_started      = 1'b0;
    last_sol_cycle    = 0;
    line_cycle_sum    = 0;
    line_count        = 0;
    longest_line      = 0;
    paced_frames      = 0;
    frame_line        = 0;
    long_lines        = 0;
    flush_bound       = 0;
    flush_start       = 1'b0;
    span_open         = 1'b0;
    span_first        = 0;
    span_last         = 0;
    span_cycles       = 0;
    span_start_cycle  = 0;
    ready_hold        = 0;
    blob_period       = 1;

    pix_rst_n   = 1'b0;
    apb_presetn = 1'b0;
    slope_valid = 1'b0;
    slope_data  = '0;
    slope_sol   = 1'b0;
    slope_sof   = 1'b0;
    blob_ready  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    // Options
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    random_traffic = test_name == "stalls";
    if ($value$plusargs("seed=%d", seed)) begin
      random_traffic = 1'b1;
    end else begin
      seed = 1;
    end
    gap_state     = (32'h9E3779B9 ^ seed) | 1;
    ready_state   = (32'h7F4A7C15 ^ (seed * 3)) | 1;
    idle_state    = (32'h2545F491 ^ (seed * 7)) | 1;
    foreign_state = (32'h6A09E667 ^ (seed * 11)) | 1;
    if (test_name == "") begin
      fail("no +test=NAME given");
    end
    load_case();

    // Both resets at their minimum length
    @(posedge pix_clk);
    #(SKEW_NS);
    pix_reset_left = PIX_RESET_CYCLES;
    @(posedge apb_pclk);
    #(SKEW_NS);
    apb_reset_left = APB_RESET_CYCLES;
    wait (pix_rst_n && apb_presetn);
    bus_checks_on = 1'b1;

    previous_op = OP_END;
    for (op_index = 0; op_index < script_length && !finished; op_index++) begin
      command = script[op_index];
      op      = command[143:140];
      if (op != OP_BEAT && previous_op == OP_BEAT) begin
        drive_idle_slope();
      end
      case (op)
        OP_BEAT: begin
          if (previous_op != OP_BEAT) begin
            @(posedge pix_clk);
            #(SKEW_NS);
          end
          send_beat(command);
          beats_since_drain = 1'b1;
          frame_may_be_open = 1'b1;
        end
        OP_WRITE:  run_write(command);
        OP_READ:   run_read(command);
        OP_WAIT: begin
          repeat (command[31:0]) @(posedge pix_clk);
          #(SKEW_NS);
        end
        OP_DRAIN:  run_drain(int'(command[31:0]));
        OP_PIXRST: run_pixel_reset(int'(command[31:0]), command[32], command[33], command[35]);
        OP_PIXPIN: run_pixel_pin(command[32], int'(command[31:0]));
        OP_SLOW:   blob_period = int'(command[15:0]);
        OP_APBRST: begin
          if (command[32]) begin
            run_timed_apb_reset(int'(command[31:0]));
          end else if (script[op_index + 1][143:140] == OP_PIXRST) begin
            op_index = op_index + 1;
            run_both_resets(int'(command[31:0]), int'(script[op_index][31:0]), script[op_index][34]);
          end else begin
            run_apb_reset(int'(command[31:0]));
          end
        end
        OP_MARK:   run_mark(int'(command[31:0]));
        OP_FLUSH: begin
          flush_bound = longint'(command[31:0]);
          flush_start = command[32];
        end
        OP_SPAN:   run_span(command);
        OP_END:    run_end();
        default:   fail($sformatf("unknown operation %0d", op));
      endcase
      previous_op = op;
    end

    // Line time of the paced frames
    if (!finished && !random_traffic && (paced_seen || test_name == "workload" || test_name == "half")) begin
      real line_cycles;
      if (line_count == 0) begin
        fail("no line of a paced frame completed, so the line time is unknown");
      end else begin
        line_cycles = real'(line_cycle_sum) / real'(line_count);
        if (test_name == "workload") begin
          $display("FIGURE line_cycles %0.2f", line_cycles);
        end else begin
          $display("line_cycles %0.2f", line_cycles);
        end
        $display("%0d lines timed, longest %0d cycles, %0d over %0d", line_count, longest_line, long_lines, LINE_LIMIT);
        if (line_cycles > real'(LINE_LIMIT) || longest_line > LINE_LIMIT) begin
          fail($sformatf("lines of paced frames took %0.2f cycles on average and %0d at most, against %0d",
                         line_cycles, longest_line, LINE_LIMIT));
        end
      end
    end

    if (!finished) begin
      $display("FIGURE cycles %0d", pix_cycle);
      $display("%0d slope beats accepted, %0d blob beats checked", beats_accepted, blob_beats_seen);
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
