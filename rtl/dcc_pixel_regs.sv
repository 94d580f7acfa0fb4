// ---------------------------------------------------------------------------
// dcc_pixel_regs.sv    pixel side of the register file
// ---------------------------------------------------------------------------

module dcc_pixel_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hs_req,
  output logic        hs_ack,
  output logic        pixel_alive,
  input  logic [1:0]  hold_command,
  input  logic [2:0]  hold_select,
  input  logic        hold_flag,
  input  logic [73:0] hold_config,
  output logic [31:0] read_hold,

  output logic        cfg_loaded,
  output logic        cfg_enable,
  output logic [10:0] cfg_lines_m1,
  output logic [10:0] cfg_roi_first,
  output logic [10:0] cfg_roi_last,
  output logic [19:0] cfg_k1_thresh,
  output logic [19:0] cfg_k2_thresh,
  output logic        mbist_start,

  input  logic        st_busy,
  input  logic        st_early_sof,
  input  logic        st_line_err,
  input  logic        st_run_drop,
  input  logic        st_frame_done,
  input  logic        st_blob_sent,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [12:0] mbist_fail
);

  localparam logic [1:0] CMD_CONFIG = 2'd0;
  localparam logic [1:0] CMD_READ   = 2'd1;
  localparam logic [1:0] CMD_CLEAR  = 2'd2;
  localparam logic [1:0] CMD_MBIST  = 2'd3;

  localparam logic [2:0] SEL_STATUS = 3'd0;
  localparam logic [2:0] SEL_FRAMES = 3'd1;
  localparam logic [2:0] SEL_BLOBS  = 3'd2;
  localparam logic [2:0] SEL_DROPS  = 3'd3;
  localparam logic [2:0] SEL_MBIST  = 3'd4;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic req_seen;
  logic ack_q;
  logic alive_q;
  logic take;

  dcc_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_req),
    .q     (req_seen)
  );

  // The request is taken once, in the cycle before the acknowledge rises.
  assign take = req_seen && !ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      alive_q <= 1'b0;
    end else begin
      ack_q   <= req_seen;
      alive_q <= 1'b1;
    end
  end

  assign hs_ack      = ack_q;
  assign pixel_alive = alive_q;

  logic take_config;
  logic take_read;
  logic take_clear;
  logic take_mbist;

  assign take_config = take && (hold_command == CMD_CONFIG);
  assign take_read   = take && (hold_command == CMD_READ);
  assign take_clear  = take && (hold_command == CMD_CLEAR) && hold_flag;
  assign take_mbist  = take && (hold_command == CMD_MBIST) && hold_flag;

  // ---------------------------------------------------------------------------
  // Pending configuration
  // ---------------------------------------------------------------------------

  logic config_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
      cfg_enable <= 1'b0;
    end else if (take_config) begin
      cfg_loaded <= 1'b1;
      cfg_enable <= hold_config[73];
    end
  end

  dcc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (take_config),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_lines_m1  <= hold_config[72:62];
    cfg_roi_first <= hold_config[61:51];
    cfg_roi_last  <= hold_config[50:40];
    cfg_k1_thresh <= hold_config[39:20];
    cfg_k2_thresh <= hold_config[19:0];
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  logic mbist_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= take_mbist;
    end
  end

  assign mbist_start = mbist_start_q;

  // ---------------------------------------------------------------------------
  // Sticky status bits
  // ---------------------------------------------------------------------------

  // CLEAR wins over an event in the same cycle, as it does for the counters.
  logic early_sof_q;
  logic line_err_q;
  logic run_drop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_sof_q <= 1'b0;
      line_err_q  <= 1'b0;
      run_drop_q  <= 1'b0;
    end else if (take_clear) begin
      early_sof_q <= 1'b0;
      line_err_q  <= 1'b0;
      run_drop_q  <= 1'b0;
    end else begin
      early_sof_q <= early_sof_q || st_early_sof;
      line_err_q  <= line_err_q || st_line_err;
      run_drop_q  <= run_drop_q || st_run_drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Gates in front of reset flops open during reset. A simulation that starts
  // with the reset already low gives the flops no reset edge, and they then
  // take the reset at a clock edge instead.
  logic        frame_clk;
  logic        blob_clk;
  logic        drop_clk;
  logic [31:0] frame_count_q;
  logic [31:0] blob_count_q;
  logic [15:0] drop_count_q;

  dcc_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (st_frame_done || take_clear || !rst_n),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  dcc_clock_gate u_blob_gate (
    .clk         (clk),
    .enable      (st_blob_sent || take_clear || !rst_n),
    .test_enable (scan_en),
    .gclk        (blob_clk)
  );

  dcc_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (st_run_drop || take_clear || !rst_n),
    .test_enable (scan_en),
    .gclk        (drop_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q <= 32'd0;
    end else if (take_clear) begin
      frame_count_q <= 32'd0;
    end else begin
      frame_count_q <= frame_count_q + 32'd1;
    end
  end

  always_ff @(posedge blob_clk or negedge rst_n) begin
    if (!rst_n) begin
      blob_count_q <= 32'd0;
    end else if (take_clear) begin
      blob_count_q <= 32'd0;
    end else begin
      blob_count_q <= blob_count_q + 32'd1;
    end
  end

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q <= 16'd0;
    end else if (take_clear) begin
      drop_count_q <= 16'd0;
    end else if (drop_count_q != 16'hFFFF) begin
      drop_count_q <= drop_count_q + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read holding register
  // ---------------------------------------------------------------------------

  // No reset reaches this register, so a pixel reset never changes a word
  // that the APB side is taking.
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (hold_select)
      SEL_STATUS: read_value = {27'd0, cfg_loaded, run_drop_q, line_err_q, early_sof_q, st_busy};
      SEL_FRAMES: read_value = frame_count_q;
      SEL_BLOBS:  read_value = blob_count_q;
      SEL_DROPS:  read_value = {16'd0, drop_count_q};
      SEL_MBIST:  read_value = {14'd0, mbist_running, mbist_done, 3'd0, mbist_fail};
      default:    read_value = 32'd0;
    endcase
  end

  dcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (take_read),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule
