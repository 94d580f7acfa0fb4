// ---------------------------------------------------------------------------
// dcc_sram_1p_512x32.sv    single-port 512x32 SRAM wrapper
// ---------------------------------------------------------------------------

module dcc_sram_1p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_port_b,
  output logic        bist_mismatch
);

  // ---------------------------------------------------------------------------
  // Port multiplexer
  // ---------------------------------------------------------------------------

  logic        access;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [31:0] write_data;

  assign access     = bist_mode ? (bist_req && !bist_port_b) : req;
  assign write      = bist_mode ? bist_we : we;
  assign read       = access && !write;
  assign address    = bist_mode ? bist_addr : addr;
  assign write_data = bist_mode ? {32{bist_value}} : wdata;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic        macro_clk;
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [31:0] macro_dout;

  assign macro_men = access;
  assign macro_wen = access && write;
  assign macro_ren = read;

  dcc_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  logic read_q;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_q <= read;
  end

  dcc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // The capture register takes DOUT with no logic in front of it, because
  // the macro's clock-to-output leaves little of the cycle.
  always_ff @(posedge capture_clk) begin
    rdata <= macro_dout;
  end

  // ---------------------------------------------------------------------------
  // MBIST compare
  // ---------------------------------------------------------------------------

  logic bist_check;
  logic bist_check1_q;
  logic bist_check2_q;
  logic bist_expect1_q;
  logic bist_expect2_q;
  logic bist_mismatch_q;
  logic bist_pipe_enable;
  logic bist_clk;

  assign bist_check       = bist_mode && read;
  assign bist_pipe_enable = bist_mode || bist_check1_q || bist_check2_q || bist_mismatch_q;

  dcc_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_pipe_enable),
    .test_enable (scan_en),
    .gclk        (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_check1_q   <= bist_check;
    bist_expect1_q  <= bist_value;
    bist_check2_q   <= bist_check1_q;
    bist_expect2_q  <= bist_expect1_q;
    bist_mismatch_q <= bist_check2_q && (rdata != {32{bist_expect2_q}});
  end

  assign bist_mismatch = bist_mismatch_q;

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
    if (rst_n && reset_seen && macro_men) begin
      assert (macro_wen != macro_ren)
        else $error("MEN without exactly one access");
    end
  end

endmodule
