// ---------------------------------------------------------------------------
// dcc_apb_regs.sv    APB register file and clock-domain handshake
// ---------------------------------------------------------------------------

module dcc_apb_regs #(
  parameter int LANES = 2
) (
  input  logic        apb_pclk,
  input  logic        apb_port_rst_n,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_FRAME_LINES = 12'h004;
  localparam logic [11:0] ADDR_ROI         = 12'h008;
  localparam logic [11:0] ADDR_K1_THRESH   = 12'h00C;
  localparam logic [11:0] ADDR_K2_THRESH   = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h020;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h024;
  localparam logic [11:0] ADDR_BLOB_COUNT  = 12'h028;
  localparam logic [11:0] ADDR_DROP_COUNT  = 12'h02C;
  localparam logic [11:0] ADDR_MBIST       = 12'h030;
  localparam logic [11:0] ADDR_CLEAR       = 12'h034;
  localparam logic [11:0] ADDR_ID          = 12'h03C;

  localparam logic [31:0] ID_VALUE = {16'hDCC0, 8'd0, 8'(LANES)};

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
  // Address decode
  // ---------------------------------------------------------------------------

  logic        setup;
  logic        is_config;
  logic        is_local_read;
  logic        is_remote;
  logic        is_error;
  logic [1:0]  remote_command;
  logic [2:0]  remote_select;
  logic [31:0] local_value;

  logic        ctrl_enable_q;
  logic [10:0] frame_lines_q;
  logic [10:0] roi_first_q;
  logic [10:0] roi_last_q;
  logic [19:0] k1_thresh_q;
  logic [19:0] k2_thresh_q;

  // A select seen while idle opens a transfer even when the setup cycle was
  // missed, as it is when the master starts before the reset synchronizer
  // has released the logic. The access phase then takes wait states.
  assign setup = apb_psel;

  always_comb begin
    is_config      = 1'b0;
    is_local_read  = 1'b0;
    is_remote      = 1'b0;
    is_error       = 1'b0;
    remote_command = CMD_READ;
    remote_select  = SEL_STATUS;
    local_value    = 32'd0;
    case (apb_paddr)
      ADDR_CTRL: begin
        is_config   = 1'b1;
        local_value = {31'd0, ctrl_enable_q};
      end
      ADDR_FRAME_LINES: begin
        is_config   = 1'b1;
        local_value = {21'd0, frame_lines_q};
      end
      ADDR_ROI: begin
        is_config   = 1'b1;
        local_value = {5'd0, roi_last_q, 5'd0, roi_first_q};
      end
      ADDR_K1_THRESH: begin
        is_config   = 1'b1;
        local_value = {12'd0, k1_thresh_q};
      end
      ADDR_K2_THRESH: begin
        is_config   = 1'b1;
        local_value = {12'd0, k2_thresh_q};
      end
      ADDR_STATUS: begin
        is_remote     = !apb_pwrite;
        is_error      = apb_pwrite;
        remote_select = SEL_STATUS;
      end
      ADDR_FRAME_COUNT: begin
        is_remote     = !apb_pwrite;
        is_error      = apb_pwrite;
        remote_select = SEL_FRAMES;
      end
      ADDR_BLOB_COUNT: begin
        is_remote     = !apb_pwrite;
        is_error      = apb_pwrite;
        remote_select = SEL_BLOBS;
      end
      ADDR_DROP_COUNT: begin
        is_remote     = !apb_pwrite;
        is_error      = apb_pwrite;
        remote_select = SEL_DROPS;
      end
      ADDR_MBIST: begin
        is_remote      = 1'b1;
        remote_command = apb_pwrite ? CMD_MBIST : CMD_READ;
        remote_select  = SEL_MBIST;
      end
      ADDR_CLEAR: begin
        // CLEAR is write-only and reads as 0 without an error.
        is_remote      = apb_pwrite;
        is_local_read  = !apb_pwrite;
        remote_command = CMD_CLEAR;
      end
      ADDR_ID: begin
        is_local_read = !apb_pwrite;
        is_error      = apb_pwrite;
        local_value   = ID_VALUE;
      end
      default: begin
        is_error = 1'b1;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ST_IDLE        = 2'd0,
    ST_WAIT_CONFIG = 2'd1,
    ST_WAIT_REMOTE = 2'd2,
    ST_DONE        = 2'd3
  } apb_state_t;

  apb_state_t  state_q;
  apb_state_t  state_next;
  logic        active_q;
  logic        pixel_alive_seen;
  logic        ack_seen;
  logic        hs_open;
  logic        hs_start;
  logic        hs_answered;
  logic        load_q;
  logic        req_q;
  logic        serves_transfer_q;
  logic        hs_ack;
  logic        pixel_alive;
  logic        config_pending_q;
  logic        commit;
  logic        done_next;
  logic        error_next;
  logic        read_local_next;
  logic        read_remote_next;
  logic [31:0] read_hold;

  logic        xfer_clk;
  logic        xfer_config_write_q;
  logic [1:0]  xfer_command_q;
  logic [2:0]  xfer_select_q;
  logic [2:0]  xfer_register_q;
  logic        xfer_flag_q;

  assign hs_open     = load_q || req_q || ack_seen;
  assign hs_answered = req_q && ack_seen;
  assign hs_start    = !hs_open && pixel_alive_seen
                       && (config_pending_q || (state_q == ST_WAIT_REMOTE));

  always_comb begin
    state_next       = state_q;
    error_next       = 1'b0;
    read_local_next  = 1'b0;
    read_remote_next = 1'b0;
    case (state_q)
      ST_IDLE: begin
        if (setup && active_q) begin
          if (is_error || (is_remote && !pixel_alive_seen)) begin
            state_next = ST_DONE;
            error_next = 1'b1;
          end else if (is_local_read || (is_config && !apb_pwrite)) begin
            state_next      = ST_DONE;
            read_local_next = 1'b1;
          end else if (is_config) begin
            state_next = hs_open ? ST_WAIT_CONFIG : ST_DONE;
          end else begin
            state_next = ST_WAIT_REMOTE;
          end
        end
      end
      ST_WAIT_CONFIG: begin
        if (!hs_open) begin
          state_next = ST_DONE;
        end
      end
      ST_WAIT_REMOTE: begin
        if (!pixel_alive_seen) begin
          state_next = ST_DONE;
          error_next = 1'b1;
        end else if (hs_answered && serves_transfer_q) begin
          state_next       = ST_DONE;
          read_remote_next = (xfer_command_q == CMD_READ);
        end
      end
      default: begin
        state_next = ST_IDLE;
      end
    endcase
  end

  assign done_next = (state_next == ST_DONE);
  assign commit    = (state_q == ST_DONE) && xfer_config_write_q;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state_q  <= ST_IDLE;
      active_q <= 1'b0;
    end else begin
      state_q  <= state_next;
      active_q <= 1'b1;
    end
  end

  // accepted transfer
  dcc_clock_gate u_xfer_gate (
    .clk         (apb_pclk),
    .enable      (((state_q == ST_IDLE) && setup) || !apb_rst_n),
    .test_enable (scan_en),
    .gclk        (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_config_write_q <= is_config && apb_pwrite;
    xfer_command_q      <= remote_command;
    xfer_select_q       <= remote_select;
    xfer_register_q     <= apb_paddr[4:2];
    xfer_flag_q         <= apb_pwdata[0];
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic ctrl_clk;
  logic frame_lines_clk;
  logic roi_clk;
  logic k1_clk;
  logic k2_clk;

  // Gates in front of reset flops open during reset. A simulation that starts
  // with the reset already low gives the flops no reset edge, and they then
  // take the reset at a clock edge instead.
  dcc_clock_gate u_ctrl_gate (
    .clk         (apb_pclk),
    .enable      ((commit && (xfer_register_q == 3'd0)) || !apb_rst_n),
    .test_enable (scan_en),
    .gclk        (ctrl_clk)
  );

  dcc_clock_gate u_frame_lines_gate (
    .clk         (apb_pclk),
    .enable      ((commit && (xfer_register_q == 3'd1)) || !apb_rst_n),
    .test_enable (scan_en),
    .gclk        (frame_lines_clk)
  );

  dcc_clock_gate u_roi_gate (
    .clk         (apb_pclk),
    .enable      ((commit && (xfer_register_q == 3'd2)) || !apb_rst_n),
    .test_enable (scan_en),
    .gclk        (roi_clk)
  );

  dcc_clock_gate u_k1_gate (
    .clk         (apb_pclk),
    .enable      ((commit && (xfer_register_q == 3'd3)) || !apb_rst_n),
    .test_enable (scan_en),
    .gclk        (k1_clk)
  );

  dcc_clock_gate u_k2_gate (
    .clk         (apb_pclk),
    .enable      ((commit && (xfer_register_q == 3'd4)) || !apb_rst_n),
    .test_enable (scan_en),
    .gclk        (k2_clk)
  );

  always_ff @(posedge ctrl_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_enable_q <= 1'b0;
    end else begin
      ctrl_enable_q <= apb_pwdata[0];
    end
  end

  always_ff @(posedge frame_lines_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      frame_lines_q <= 11'h7FF;
    end else begin
      frame_lines_q <= apb_pwdata[10:0];
    end
  end

  always_ff @(posedge roi_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      roi_first_q <= 11'h000;
      roi_last_q  <= 11'h7FF;
    end else begin
      roi_first_q <= apb_pwdata[10:0];
      roi_last_q  <= apb_pwdata[26:16];
    end
  end

  always_ff @(posedge k1_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      k1_thresh_q <= 20'h7FFFF;
    end else begin
      k1_thresh_q <= apb_pwdata[19:0];
    end
  end

  always_ff @(posedge k2_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      k2_thresh_q <= 20'h7FFFF;
    end else begin
      k2_thresh_q <= apb_pwdata[19:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake, APB side
  // ---------------------------------------------------------------------------

  // The acknowledge synchronizer resets to 1, so after an APB reset no new
  // request starts before a low acknowledge has actually been seen.
  dcc_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (hs_ack),
    .q     (ack_seen)
  );

  // The alive synchronizer resets to 1, so an access right after an APB
  // reset waits for the handshake instead of failing while the synchronizer
  // fills. A pixel domain that is really in reset shows two cycles later.
  dcc_sync #(.RESET_VALUE(1'b1)) u_alive_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (pixel_alive),
    .q     (pixel_alive_seen)
  );

  // A request is raised one cycle after the holding register is loaded and
  // dropped at once when the pixel domain is seen in reset.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      load_q            <= 1'b0;
      req_q             <= 1'b0;
      serves_transfer_q <= 1'b0;
    end else if (!pixel_alive_seen) begin
      load_q            <= 1'b0;
      req_q             <= 1'b0;
      serves_transfer_q <= 1'b0;
    end else begin
      load_q <= hs_start;
      if (load_q) begin
        req_q <= 1'b1;
      end else if (hs_answered) begin
        req_q <= 1'b0;
      end
      if (hs_start) begin
        serves_transfer_q <= !config_pending_q;
      end
    end
  end

  // Set wins over clear, so a configuration written while the holding
  // register loads is sent again.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_pending_q <= 1'b1;
    end else if (commit || !pixel_alive_seen) begin
      config_pending_q <= 1'b1;
    end else if (hs_start) begin
      config_pending_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Holding register, APB side
  // ---------------------------------------------------------------------------

  // No reset reaches the holding register, so a reset on either side never
  // changes a value that the pixel side is taking.
  logic        hold_clk;
  logic [1:0]  hold_command;
  logic [2:0]  hold_select;
  logic        hold_flag;
  logic [73:0] hold_config;

  dcc_clock_gate u_hold_gate (
    .clk         (apb_pclk),
    .enable      (hs_start),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_command <= config_pending_q ? CMD_CONFIG : xfer_command_q;
    hold_select  <= xfer_select_q;
    hold_flag    <= xfer_flag_q;
    hold_config  <= {ctrl_enable_q, frame_lines_q, roi_first_q, roi_last_q, k1_thresh_q, k2_thresh_q};
  end

  // ---------------------------------------------------------------------------
  // APB response
  // ---------------------------------------------------------------------------

  logic response_clk;

  always_ff @(posedge apb_pclk or negedge apb_port_rst_n) begin
    if (!apb_port_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= done_next;
      apb_pslverr <= error_next;
    end
  end

  dcc_clock_gate u_response_gate (
    .clk         (apb_pclk),
    .enable      (done_next || !apb_port_rst_n),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk or negedge apb_port_rst_n) begin
    if (!apb_port_rst_n) begin
      apb_prdata <= 32'd0;
    end else if (read_local_next) begin
      apb_prdata <= local_value;
    end else if (read_remote_next) begin
      apb_prdata <= read_hold;
    end else begin
      apb_prdata <= 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel side
  // ---------------------------------------------------------------------------

  dcc_pixel_regs u_pixel_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hs_req        (req_q),
    .hs_ack        (hs_ack),
    .pixel_alive   (pixel_alive),
    .hold_command  (hold_command),
    .hold_select   (hold_select),
    .hold_flag     (hold_flag),
    .hold_config   (hold_config),
    .read_hold     (read_hold),
    .cfg_loaded    (cfg_loaded),
    .cfg_enable    (cfg_enable),
    .cfg_lines_m1  (cfg_lines_m1),
    .cfg_roi_first (cfg_roi_first),
    .cfg_roi_last  (cfg_roi_last),
    .cfg_k1_thresh (cfg_k1_thresh),
    .cfg_k2_thresh (cfg_k2_thresh),
    .mbist_start   (mbist_start),
    .st_busy       (st_busy),
    .st_early_sof  (st_early_sof),
    .st_line_err   (st_line_err),
    .st_run_drop   (st_run_drop),
    .st_frame_done (st_frame_done),
    .st_blob_sent  (st_blob_sent),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

endmodule
