// ---------------------------------------------------------------------------
// dcc_line_buffer.sv    row buffers and 3x3 window registers
// ---------------------------------------------------------------------------

module dcc_line_buffer #(
  parameter  int LANES      = 2,
  localparam int CYCLES     = 4 / LANES,
  localparam int CYCLE_BITS = (CYCLES > 2) ? 2 : 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [127:0]            slope_data,
  input  logic                    beat_load,
  input  logic                    read_enable,
  input  logic [8:0]              read_address,
  input  logic                    write_enable,
  input  logic [8:0]              write_address,
  input  logic                    row_parity,
  input  logic                    window_load,
  input  logic [CYCLE_BITS-1:0]   slot_cycle,

  output logic [LANES*96-1:0]     lane_top,
  output logic [LANES*96-1:0]     lane_middle,
  output logic [LANES*96-1:0]     lane_bottom,

  input  logic                    bist_mode,
  input  logic                    bist_req,
  input  logic                    bist_we,
  input  logic [8:0]              bist_addr,
  input  logic                    bist_value,
  input  logic                    bist_port_b,
  output logic [3:0]              bist_mismatch
);

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  logic [127:0] beat_q;
  logic         beat_clk;

  dcc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= slope_data;
  end

  // ---------------------------------------------------------------------------
  // Row buffers
  // ---------------------------------------------------------------------------

  // Both buffers are read in the first cycle of a slot and the beat is
  // written into its own parity in the second, so no macro sees a read and
  // a write in one cycle.
  logic [1:0]  buffer_req;
  logic [1:0]  buffer_we;
  logic [8:0]  buffer_address;
  logic [63:0] row0_lo_data, row0_hi_data;
  logic [63:0] row1_lo_data, row1_hi_data;

  assign buffer_we[0]   = write_enable && !row_parity;
  assign buffer_we[1]   = write_enable &&  row_parity;
  assign buffer_req     = {2{read_enable}} | buffer_we;
  assign buffer_address = write_enable ? write_address : read_address;

  dcc_sram_1p_512x64 u_row0_lo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (buffer_req[0]),
    .we            (buffer_we[0]),
    .addr          (buffer_address),
    .wdata         (beat_q[63:0]),
    .rdata         (row0_lo_data),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[0])
  );

  dcc_sram_1p_512x64 u_row0_hi (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (buffer_req[0]),
    .we            (buffer_we[0]),
    .addr          (buffer_address),
    .wdata         (beat_q[127:64]),
    .rdata         (row0_hi_data),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[1])
  );

  dcc_sram_1p_512x64 u_row1_lo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (buffer_req[1]),
    .we            (buffer_we[1]),
    .addr          (buffer_address),
    .wdata         (beat_q[63:0]),
    .rdata         (row1_lo_data),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[2])
  );

  dcc_sram_1p_512x64 u_row1_hi (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (buffer_req[1]),
    .we            (buffer_we[1]),
    .addr          (buffer_address),
    .wdata         (beat_q[127:64]),
    .rdata         (row1_hi_data),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_port_b   (bist_port_b),
    .bist_mismatch (bist_mismatch[3])
  );

  // The buffer of the arriving row's own parity holds the row two above it.
  logic [127:0] read_top;
  logic [127:0] read_middle;

  assign read_top    = row_parity ? {row1_hi_data, row1_lo_data} : {row0_hi_data, row0_lo_data};
  assign read_middle = row_parity ? {row0_hi_data, row0_lo_data} : {row1_hi_data, row1_lo_data};

  // ---------------------------------------------------------------------------
  // Window registers
  // ---------------------------------------------------------------------------

  logic [127:0] window_top_q;
  logic [127:0] window_middle_q;
  logic [127:0] window_bottom_q;
  logic [31:0]  carry_top_q;
  logic [31:0]  carry_middle_q;
  logic [31:0]  carry_bottom_q;
  logic         window_clk;

  dcc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    carry_top_q     <= window_top_q[127:96];
    carry_middle_q  <= window_middle_q[127:96];
    carry_bottom_q  <= window_bottom_q[127:96];
    window_top_q    <= read_top;
    window_middle_q <= read_middle;
    window_bottom_q <= beat_q;
  end

  // ---------------------------------------------------------------------------
  // Lane windows
  // ---------------------------------------------------------------------------

  // Columns 0 to 5 are the last pixel of the previous beat, the four pixels
  // of the beat being computed and the first pixel of the arriving beat.
  logic [191:0] columns_top;
  logic [191:0] columns_middle;
  logic [191:0] columns_bottom;

  assign columns_top    = {read_top[31:0],    window_top_q,    carry_top_q};
  assign columns_middle = {read_middle[31:0], window_middle_q, carry_middle_q};
  assign columns_bottom = {beat_q[31:0],      window_bottom_q, carry_bottom_q};

  // pixel k = cycle * LANES + lane takes columns k to k+2
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      lane_top[lane*96 +: 96]    = '0;
      lane_middle[lane*96 +: 96] = '0;
      lane_bottom[lane*96 +: 96] = '0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (slot_cycle == CYCLE_BITS'(cycle)) begin
          lane_top[lane*96 +: 96]    = columns_top[(cycle*LANES+lane)*32 +: 96];
          lane_middle[lane*96 +: 96] = columns_middle[(cycle*LANES+lane)*32 +: 96];
          lane_bottom[lane*96 +: 96] = columns_bottom[(cycle*LANES+lane)*32 +: 96];
        end
      end
    end
  end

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
      assert (!(read_enable && write_enable))
        else $error("%m: row buffer read and write in one cycle");
    end
  end

endmodule
