// ---------------------------------------------------------------------------
// marabou_dcc.sv    dent and curvature classifier top level
// ---------------------------------------------------------------------------

module marabou_dcc #(
  parameter int LANES = 2
) (
  input  logic         pix_clk,
  input  logic         pix_rst_n,

  input  logic         slope_valid,
  output logic         slope_ready,
  input  logic [127:0] slope_data,
  input  logic         slope_sol,
  input  logic         slope_sof,

  output logic         blob_valid,
  input  logic         blob_ready,
  output logic [63:0]  blob_data,
  output logic         blob_last,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The chains are stitched in the netlist.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic pix_port_rst_n;
  logic pix_logic_rst_n;
  logic apb_port_rst_n;
  logic apb_logic_rst_n;

  dcc_reset_sync u_pix_reset_sync (
    .clk         (pix_clk),
    .rst_pin_n   (pix_rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (pix_port_rst_n),
    .logic_rst_n (pix_logic_rst_n)
  );

  dcc_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .rst_pin_n   (apb_presetn),
    .test_mode   (test_mode),
    .port_rst_n  (apb_port_rst_n),
    .logic_rst_n (apb_logic_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Nets between units
  // ---------------------------------------------------------------------------

  localparam int CYCLE_BITS = (4 / LANES > 2) ? 2 : 1;

  logic                  cfg_loaded;
  logic                  cfg_enable;
  logic [10:0]           cfg_lines_m1;
  logic [10:0]           cfg_roi_first;
  logic [10:0]           cfg_roi_last;
  logic [19:0]           cfg_k1_thresh;
  logic [19:0]           cfg_k2_thresh;
  logic [10:0]           act_roi_first;
  logic [19:0]           act_k1_thresh;
  logic [19:0]           act_k2_thresh;

  logic                  st_busy;
  logic                  st_early_sof;
  logic                  st_line_err;
  logic                  st_run_drop;
  logic                  st_frame_done;
  logic                  st_blob_sent;

  logic                  mbist_start;
  logic                  mbist_running;
  logic                  mbist_done;
  logic [12:0]           mbist_fail;
  logic                  init_start;
  logic                  frontend_idle;
  logic                  labeler_idle;
  logic                  frame_flushed;

  logic                  advance;
  logic                  advance_plan;
  logic                  beat_load;
  logic                  read_enable;
  logic [8:0]            read_address;
  logic                  write_enable;
  logic [8:0]            write_address;
  logic                  row_parity;
  logic                  window_next;
  logic                  config_taken;
  logic [CYCLE_BITS-1:0] slot_cycle;
  logic [LANES-1:0]      pixel_valid;
  logic                  group_valid;
  logic                  group_row_end;
  logic                  group_frame_end;

  logic [CYCLE_BITS-1:0] lane_slot_cycle;
  logic [LANES-1:0]      lane_pixel_valid;
  logic                  lane_group_valid;
  logic                  lane_group_row_end;
  logic                  lane_group_frame_end;
  logic                  window_load;
  logic                  carry_load;
  logic                  read_parity;
  logic [10:0]           lane_roi_first;
  logic [19:0]           lane_k1_thresh;
  logic [19:0]           lane_k2_thresh;
  logic [LANES*96-1:0]   lane_top;
  logic [LANES*96-1:0]   lane_middle;
  logic [LANES*96-1:0]   lane_bottom;
  logic [LANES-1:0]      lane_flag;
  logic [LANES*16-1:0]   lane_score;

  logic                  run_valid;
  logic                  run_ready;
  logic [1:0]            run_type;
  logic [10:0]           run_row;
  logic [10:0]           run_first;
  logic [10:0]           run_last;
  logic [26:0]           run_sum;
  logic [15:0]           run_peak;
  logic [10:0]           run_floor;

  logic                  ev_valid;
  logic                  ev_ready;
  logic [1:0]            ev_type;
  logic [8:0]            ev_label;
  logic [8:0]            ev_other;
  logic [10:0]           ev_row;
  logic [10:0]           ev_first;
  logic [10:0]           ev_last;
  logic [26:0]           ev_sum;
  logic [15:0]           ev_peak;

  logic                  bist_mode;
  logic                  bist_req;
  logic                  bist_we;
  logic [8:0]            bist_addr;
  logic                  bist_value;
  logic                  bist_port_b;
  logic [12:0]           bist_mismatch;

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  dcc_slope_ingress #(
    .LANES (LANES)
  ) u_slope_ingress (
    .clk             (pix_clk),
    .rst_n           (pix_logic_rst_n),
    .port_rst_n      (pix_port_rst_n),
    .scan_en         (scan_en),
    .slope_valid     (slope_valid),
    .slope_ready     (slope_ready),
    .slope_sol       (slope_sol),
    .slope_sof       (slope_sof),
    .cfg_loaded      (cfg_loaded),
    .cfg_enable      (cfg_enable),
    .cfg_lines_m1    (cfg_lines_m1),
    .cfg_roi_first   (cfg_roi_first),
    .cfg_roi_last    (cfg_roi_last),
    .cfg_k1_thresh   (cfg_k1_thresh),
    .cfg_k2_thresh   (cfg_k2_thresh),
    .act_roi_first   (act_roi_first),
    .act_k1_thresh   (act_k1_thresh),
    .act_k2_thresh   (act_k2_thresh),
    .mbist_start     (mbist_start),
    .mbist_running   (mbist_running),
    .labeler_idle    (labeler_idle),
    .frame_flushed   (frame_flushed),
    .frontend_idle   (frontend_idle),
    .st_busy         (st_busy),
    .st_early_sof    (st_early_sof),
    .st_line_err     (st_line_err),
    .st_frame_done   (st_frame_done),
    .advance_plan    (advance_plan),
    .beat_load       (beat_load),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .row_parity      (row_parity),
    .window_next     (window_next),
    .config_taken    (config_taken),
    .slot_cycle      (slot_cycle),
    .pixel_valid     (pixel_valid),
    .group_valid     (group_valid),
    .group_row_end   (group_row_end),
    .group_frame_end (group_frame_end)
  );

  // Every signal from the ingress to the units east of the line buffer is
  // registered here, so that the crossing of the line buffer has a cycle of
  // its own.
  dcc_lane_feed #(
    .LANES (LANES)
  ) u_lane_feed (
    .clk                  (pix_clk),
    .rst_n                (pix_logic_rst_n),
    .scan_en              (scan_en),
    .advance              (advance),
    .slot_cycle           (slot_cycle),
    .pixel_valid          (pixel_valid),
    .group_valid          (group_valid),
    .group_row_end        (group_row_end),
    .group_frame_end      (group_frame_end),
    .window_next          (window_next),
    .row_parity           (row_parity),
    .config_taken         (config_taken),
    .act_roi_first        (act_roi_first),
    .act_k1_thresh        (act_k1_thresh),
    .act_k2_thresh        (act_k2_thresh),
    .lane_slot_cycle      (lane_slot_cycle),
    .lane_pixel_valid     (lane_pixel_valid),
    .lane_group_valid     (lane_group_valid),
    .lane_group_row_end   (lane_group_row_end),
    .lane_group_frame_end (lane_group_frame_end),
    .window_load          (window_load),
    .carry_load           (carry_load),
    .read_parity          (read_parity),
    .roi_first            (lane_roi_first),
    .k1_thresh            (lane_k1_thresh),
    .k2_thresh            (lane_k2_thresh)
  );

  dcc_line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk           (pix_clk),
    .rst_n         (pix_logic_rst_n),
    .scan_en       (scan_en),
    .slope_data    (slope_data),
    .beat_load     (beat_load),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .row_parity    (row_parity),
    .read_parity   (read_parity),
    .window_load   (window_load),
    .carry_load    (carry_load),
    .slot_cycle    (lane_slot_cycle),
    .lane_top      (lane_top),
    .lane_middle   (lane_middle),
    .lane_bottom   (lane_bottom),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[3:0])
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dcc_curvature_lane u_lane (
      .clk           (pix_clk),
      .rst_n         (pix_logic_rst_n),
      .scan_en       (scan_en),
      .advance       (advance),
      .pixel_valid   (lane_pixel_valid[lane]),
      .window_top    (lane_top[lane*96 +: 96]),
      .window_middle (lane_middle[lane*96 +: 96]),
      .window_bottom (lane_bottom[lane*96 +: 96]),
      .k1_thresh     (lane_k1_thresh),
      .k2_thresh     (lane_k2_thresh),
      .flag          (lane_flag[lane]),
      .score         (lane_score[lane*16 +: 16])
    );
  end

  dcc_run_encoder #(
    .LANES (LANES)
  ) u_run_encoder (
    .clk             (pix_clk),
    .rst_n           (pix_logic_rst_n),
    .scan_en         (scan_en),
    .group_valid     (lane_group_valid),
    .group_row_end   (lane_group_row_end),
    .group_frame_end (lane_group_frame_end),
    .roi_first       (lane_roi_first),
    .lane_flag       (lane_flag),
    .lane_score      (lane_score),
    .run_valid       (run_valid),
    .run_ready       (run_ready),
    .run_type        (run_type),
    .run_row         (run_row),
    .run_first       (run_first),
    .run_last        (run_last),
    .run_sum         (run_sum),
    .run_peak        (run_peak),
    .run_floor       (run_floor),
    .advance         (advance),
    .advance_plan    (advance_plan)
  );

  // ---------------------------------------------------------------------------
  // Labels and features
  // ---------------------------------------------------------------------------

  dcc_run_labeler u_run_labeler (
    .clk           (pix_clk),
    .rst_n         (pix_logic_rst_n),
    .scan_en       (scan_en),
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
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[8:4])
  );

  dcc_feature_accumulator u_feature_accumulator (
    .clk           (pix_clk),
    .rst_n         (pix_logic_rst_n),
    .port_rst_n    (pix_port_rst_n),
    .scan_en       (scan_en),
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
    .blob_valid    (blob_valid),
    .blob_ready    (blob_ready),
    .blob_data     (blob_data),
    .blob_last     (blob_last),
    .st_blob_sent  (st_blob_sent),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[12:9])
  );

  // ---------------------------------------------------------------------------
  // Registers and memory BIST
  // ---------------------------------------------------------------------------

  dcc_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .apb_pclk       (apb_pclk),
    .apb_port_rst_n (apb_port_rst_n),
    .apb_rst_n      (apb_logic_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (pix_clk),
    .rst_n          (pix_logic_rst_n),
    .scan_en        (scan_en),
    .cfg_loaded     (cfg_loaded),
    .cfg_enable     (cfg_enable),
    .cfg_lines_m1   (cfg_lines_m1),
    .cfg_roi_first  (cfg_roi_first),
    .cfg_roi_last   (cfg_roi_last),
    .cfg_k1_thresh  (cfg_k1_thresh),
    .cfg_k2_thresh  (cfg_k2_thresh),
    .mbist_start    (mbist_start),
    .st_busy        (st_busy),
    .st_early_sof   (st_early_sof),
    .st_line_err    (st_line_err),
    .st_run_drop    (st_run_drop),
    .st_frame_done  (st_frame_done),
    .st_blob_sent   (st_blob_sent),
    .mbist_running  (mbist_running),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  dcc_mbist u_mbist (
    .clk           (pix_clk),
    .rst_n         (pix_logic_rst_n),
    .scan_en       (scan_en),
    .mbist_start   (mbist_start),
    .frontend_idle (frontend_idle),
    .bist_mismatch (bist_mismatch),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .init_start    (init_start)
  );

endmodule
