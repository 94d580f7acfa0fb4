// ---------------------------------------------------------------------------
// dcc_curvature_lane.sv    Hessian, eigenvalues and concavity flag
// ---------------------------------------------------------------------------

module dcc_curvature_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        pixel_valid,
  input  logic [95:0] window_top,
  input  logic [95:0] window_middle,
  input  logic [95:0] window_bottom,
  input  logic [19:0] k1_thresh,
  input  logic [19:0] k2_thresh,

  output logic        flag,
  output logic [15:0] score
);

  // Every register stage moves only on an advancing cycle that carries a
  // pixel, so flag and score leave exactly LATENCY advancing cycles after
  // the window. dcc_run_encoder delays its group control by the same count.
  localparam int LATENCY     = 26;
  localparam int ROOT_STAGES = 19;
  localparam int ROOT_FIRST  = 7;

  // ---------------------------------------------------------------------------
  // Valid pipe
  // ---------------------------------------------------------------------------

  logic [LATENCY:1]   valid_q;
  logic [LATENCY-1:0] stage_valid;
  logic               valid_enable;
  logic               valid_clk;

  assign stage_valid  = {valid_q[LATENCY-1:1], pixel_valid};
  assign valid_enable = advance && (pixel_valid || (|valid_q));

  dcc_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      ((valid_enable) || !rst_n),
    .test_enable (scan_en),
    .gclk        (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid;
    end
  end

  // One gate a stage, opened by the pixel that enters it
  logic [LATENCY:1] stage_clk;

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage_gate
    dcc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((advance && stage_valid[stage-1]) || !rst_n),
      .test_enable (scan_en),
      .gclk        (stage_clk[stage])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 1: stencil differences
  // ---------------------------------------------------------------------------

  logic signed [18:0] top_left_sx,     top_left_sy;
  logic signed [18:0] top_center_sx,   top_center_sy;
  logic signed [18:0] top_right_sx,    top_right_sy;
  logic signed [18:0] middle_left_sx,  middle_left_sy;
  logic signed [18:0] middle_right_sx, middle_right_sy;
  logic signed [18:0] bottom_left_sx,  bottom_left_sy;
  logic signed [18:0] bottom_center_sx, bottom_center_sy;
  logic signed [18:0] bottom_right_sx, bottom_right_sy;

  // pixel {sy, sx}, left column in the low word
  assign top_left_sx      = 19'($signed(window_top[15:0]));
  assign top_left_sy      = 19'($signed(window_top[31:16]));
  assign top_center_sx    = 19'($signed(window_top[47:32]));
  assign top_center_sy    = 19'($signed(window_top[63:48]));
  assign top_right_sx     = 19'($signed(window_top[79:64]));
  assign top_right_sy     = 19'($signed(window_top[95:80]));
  assign middle_left_sx   = 19'($signed(window_middle[15:0]));
  assign middle_left_sy   = 19'($signed(window_middle[31:16]));
  assign middle_right_sx  = 19'($signed(window_middle[79:64]));
  assign middle_right_sy  = 19'($signed(window_middle[95:80]));
  assign bottom_left_sx   = 19'($signed(window_bottom[15:0]));
  assign bottom_left_sy   = 19'($signed(window_bottom[31:16]));
  assign bottom_center_sx = 19'($signed(window_bottom[47:32]));
  assign bottom_center_sy = 19'($signed(window_bottom[63:48]));
  assign bottom_right_sx  = 19'($signed(window_bottom[79:64]));
  assign bottom_right_sy  = 19'($signed(window_bottom[95:80]));

  // three differences a stencil, weighted 1, 2, 1 in stage 2
  logic signed [16:0] a_top_q,     a_middle_q,  a_bottom_q;
  logic signed [16:0] c_left_q,    c_center_q,  c_right_q;
  logic signed [16:0] bx_left_q,   bx_center_q, bx_right_q;
  logic signed [16:0] by_top_q,    by_middle_q, by_bottom_q;

  always_ff @(posedge stage_clk[1]) begin
    a_top_q     <= 17'(top_right_sx    - top_left_sx);
    a_middle_q  <= 17'(middle_right_sx - middle_left_sx);
    a_bottom_q  <= 17'(bottom_right_sx - bottom_left_sx);
    c_left_q    <= 17'(bottom_left_sy   - top_left_sy);
    c_center_q  <= 17'(bottom_center_sy - top_center_sy);
    c_right_q   <= 17'(bottom_right_sy  - top_right_sy);
    bx_left_q   <= 17'(bottom_left_sx   - top_left_sx);
    bx_center_q <= 17'(bottom_center_sx - top_center_sx);
    bx_right_q  <= 17'(bottom_right_sx  - top_right_sx);
    by_top_q    <= 17'(top_right_sy    - top_left_sy);
    by_middle_q <= 17'(middle_right_sy - middle_left_sy);
    by_bottom_q <= 17'(bottom_right_sy - bottom_left_sy);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: stencils
  // ---------------------------------------------------------------------------

  logic signed [18:0] a_q, c_q, bx_q, by_q;

  always_ff @(posedge stage_clk[2]) begin
    a_q  <= 19'(a_top_q)   + (19'(a_middle_q)  <<< 1) + 19'(a_bottom_q);
    c_q  <= 19'(c_left_q)  + (19'(c_center_q)  <<< 1) + 19'(c_right_q);
    bx_q <= 19'(bx_left_q) + (19'(bx_center_q) <<< 1) + 19'(bx_right_q);
    by_q <= 19'(by_top_q)  + (19'(by_middle_q) <<< 1) + 19'(by_bottom_q);
  end

  // ---------------------------------------------------------------------------
  // Stage 3: half sum and differences, magnitudes
  // ---------------------------------------------------------------------------

  // The shifts round toward minus infinity, so a negative half difference
  // has the magnitude (c - a + 1) >> 1. Both signs are formed side by side
  // to keep the negation out of the carry chain.
  logic signed [19:0] ac_sum;
  logic signed [19:0] ac_difference;
  logic signed [19:0] ca_difference;
  logic signed [19:0] b_sum;
  logic signed [19:0] b_negated;
  logic        [17:0] d_magnitude_q;
  logic        [17:0] b_magnitude_q;
  logic signed [18:0] m3_q;

  assign ac_sum        = 20'(a_q) + 20'(c_q);
  assign ac_difference = 20'(a_q) - 20'(c_q);
  assign ca_difference = 20'(c_q) - 20'(a_q) + 20'sd1;
  assign b_sum         = 20'(bx_q) + 20'(by_q);
  assign b_negated     = 20'sd1 - 20'(bx_q) - 20'(by_q);

  always_ff @(posedge stage_clk[3]) begin
    m3_q          <= ac_sum[19:1];
    d_magnitude_q <= ac_difference[19] ? ca_difference[18:1] : ac_difference[18:1];
    b_magnitude_q <= b_sum[19] ? b_negated[18:1] : b_sum[18:1];
  end

  // ---------------------------------------------------------------------------
  // Stages 4 to 6: squares from 9-bit halves
  // ---------------------------------------------------------------------------

  logic [17:0] d_high_high_q, d_high_low_q, d_low_low_q;
  logic [17:0] b_high_high_q, b_high_low_q, b_low_low_q;
  logic signed [18:0] m4_q;

  always_ff @(posedge stage_clk[4]) begin
    d_high_high_q <= d_magnitude_q[17:9] * d_magnitude_q[17:9];
    d_high_low_q  <= d_magnitude_q[17:9] * d_magnitude_q[8:0];
    d_low_low_q   <= d_magnitude_q[8:0]  * d_magnitude_q[8:0];
    b_high_high_q <= b_magnitude_q[17:9] * b_magnitude_q[17:9];
    b_high_low_q  <= b_magnitude_q[17:9] * b_magnitude_q[8:0];
    b_low_low_q   <= b_magnitude_q[8:0]  * b_magnitude_q[8:0];
    m4_q          <= m3_q;
  end

  // (h * 2^9 + l)^2 = {h^2, l^2} + h * l * 2^10, because l^2 < 2^18. The
  // radicand takes two stages so that each holds one carry chain.
  logic [37:0] square_pair_q;
  logic [18:0] cross_sum_q;
  logic signed [18:0] m5_q;

  always_ff @(posedge stage_clk[5]) begin
    square_pair_q <= 38'({d_high_high_q, d_low_low_q}) + 38'({b_high_high_q, b_low_low_q});
    cross_sum_q   <= 19'(d_high_low_q) + 19'(b_high_low_q);
    m5_q          <= m4_q;
  end

  logic [37:0] square_sum_q;
  logic signed [18:0] m6_q;

  always_ff @(posedge stage_clk[6]) begin
    square_sum_q <= square_pair_q + (38'(cross_sum_q) << 10);
    m6_q         <= m5_q;
  end

  // ---------------------------------------------------------------------------
  // Stages 7 to 25: non-restoring square root
  // ---------------------------------------------------------------------------

  // Stage k takes radicand bits [37-2k:36-2k] and gives root bit 18-k. Its
  // remainder lies in [-(2Q+1), 2Q] for the partial root Q of k+1 bits, so
  // it is held in k+3 bits and never needs restoring.
  for (genvar k = 0; k < ROOT_STAGES; k++) begin : g_root
    localparam int REMAINDER_BITS = k + 3;
    localparam int ROOT_BITS      = k + 1;
    localparam int REST_BITS      = 36 - 2 * k;
    localparam int SUM_BITS       = k + 4;

    logic [ROOT_BITS-1:0]      root_q;
    logic signed [18:0]        m_q;
    logic [SUM_BITS-1:0]       shifted;
    logic [SUM_BITS-1:0]       operand;
    logic [SUM_BITS-1:0]       sum;
    logic                      negative;
    logic                      root_bit;
    logic signed [18:0]        m_d;
    logic [ROOT_BITS-1:0]      root_d;

    if (k == 0) begin : g_head
      assign negative = 1'b0;
      assign shifted  = SUM_BITS'(square_sum_q[37:36]);
      assign operand  = ~SUM_BITS'(2'b01);
      assign m_d      = m6_q;
      assign root_d   = root_bit;
    end else begin : g_body
      assign negative = g_root[k-1].g_rest.remainder_q[REMAINDER_BITS-2];
      assign shifted  = {g_root[k-1].g_rest.remainder_q, g_root[k-1].g_rest.rest_q[REST_BITS+1:REST_BITS]};
      // subtract 4Q+1 after a positive remainder, add 4Q+3 after a negative one
      assign operand  = SUM_BITS'({g_root[k-1].root_q, negative, 1'b1}) ^ {SUM_BITS{!negative}};
      assign m_d      = g_root[k-1].m_q;
      assign root_d   = {g_root[k-1].root_q, root_bit};
    end

    assign sum      = shifted + operand + SUM_BITS'(!negative);
    assign root_bit = !sum[REMAINDER_BITS-1];

    always_ff @(posedge stage_clk[ROOT_FIRST+k]) begin
      root_q <= root_d;
      m_q    <= m_d;
    end

    // remainder and radicand bits still to come
    if (k < ROOT_STAGES - 1) begin : g_rest
      logic [REMAINDER_BITS-1:0] remainder_q;
      logic [REST_BITS-1:0]      rest_q;

      always_ff @(posedge stage_clk[ROOT_FIRST+k]) begin
        remainder_q <= sum[REMAINDER_BITS-1:0];
      end

      if (k == 0) begin : g_head
        always_ff @(posedge stage_clk[ROOT_FIRST+k]) rest_q <= square_sum_q[REST_BITS-1:0];
      end else begin : g_body
        always_ff @(posedge stage_clk[ROOT_FIRST+k]) rest_q <= g_root[k-1].g_rest.rest_q[REST_BITS-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 26: eigenvalues, classifier and depth score
  // ---------------------------------------------------------------------------

  logic        [18:0] root;
  logic signed [18:0] m_final;
  logic signed [19:0] k1;
  logic signed [19:0] k2;
  logic               flag_d, flag_q;
  logic        [15:0] score_d, score_q;

  assign root    = g_root[ROOT_STAGES-1].root_q;
  assign m_final = g_root[ROOT_STAGES-1].m_q;
  assign k1      = 20'(m_final) + $signed({1'b0, root});
  assign k2      = 20'(m_final) - $signed({1'b0, root});
  assign flag_d  = (k1 >= $signed(k1_thresh)) && (k2 >= $signed(k2_thresh));
  assign score_d = m_final[18] ? 16'd0 : m_final[17:2];

  always_ff @(posedge stage_clk[LATENCY]) begin
    flag_q  <= flag_d;
    score_q <= score_d;
  end

  assign flag  = valid_q[LATENCY] && flag_q;
  assign score = score_q;

endmodule
