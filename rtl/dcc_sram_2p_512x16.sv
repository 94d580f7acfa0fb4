// ---------------------------------------------------------------------------
// dcc_sram_2p_512x16.sv    two-port 512x16 SRAM wrapper
// ---------------------------------------------------------------------------

module dcc_sram_2p_512x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rd_data,

  input  logic        wr_req,
  input  logic [8:0]  wr_addr,
  input  logic [15:0] wr_data,

  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_port_b,
  output logic        bist_mismatch
);

  // ---------------------------------------------------------------------------
  // Port multiplexers
  // ---------------------------------------------------------------------------

  // Port A reads and port B writes in operation. The MBIST drives reads and
  // writes through one port at a time.
  logic        a_access;
  logic        a_write;
  logic        a_read;
  logic [8:0]  a_address;
  logic        b_access;
  logic        b_write;
  logic        b_read;
  logic [8:0]  b_address;
  logic [15:0] b_write_data;
  logic [15:0] bist_data;

  assign bist_data    = {16{bist_value}};

  assign a_access     = bist_mode ? (bist_req && !bist_port_b) : rd_req;
  assign a_write      = bist_mode && bist_we;
  assign a_read       = a_access && !a_write;
  assign a_address    = bist_mode ? bist_addr : rd_addr;

  assign b_access     = bist_mode ? (bist_req && bist_port_b) : wr_req;
  assign b_write      = bist_mode ? bist_we : 1'b1;
  assign b_read       = b_access && !b_write;
  assign b_address    = bist_mode ? bist_addr : wr_addr;
  assign b_write_data = bist_mode ? bist_data : wr_data;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic        a_clk;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [15:0] a_dout;
  logic        b_clk;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [15:0] b_dout;

  assign a_men = a_access;
  assign a_wen = a_access && a_write;
  assign a_ren = a_read;
  assign b_men = b_access;
  assign b_wen = b_access && b_write;
  assign b_ren = b_read;

  dcc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_access),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  dcc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_access),
    .test_enable (scan_en),
    .gclk        (b_clk)
  );

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_address),
    .A_DIN       (bist_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  logic        a_read_q;
  logic        b_read_q;
  logic        a_capture_clk;
  logic        b_capture_clk;
  logic [15:0] b_data_q;

  always_ff @(posedge clk) begin
    a_read_q <= a_read;
    b_read_q <= b_read;
  end

  dcc_clock_gate u_a_capture_gate (
    .clk         (clk),
    .enable      (a_read_q),
    .test_enable (scan_en),
    .gclk        (a_capture_clk)
  );

  dcc_clock_gate u_b_capture_gate (
    .clk         (clk),
    .enable      (b_read_q),
    .test_enable (scan_en),
    .gclk        (b_capture_clk)
  );

  // Both capture registers take DOUT with no logic in front of them, because
  // the macro's clock-to-output leaves little of the cycle. Port B reads only
  // under the MBIST.
  always_ff @(posedge a_capture_clk) begin
    rd_data <= a_dout;
  end

  always_ff @(posedge b_capture_clk) begin
    b_data_q <= b_dout;
  end

  // ---------------------------------------------------------------------------
  // MBIST compare
  // ---------------------------------------------------------------------------

  logic bist_check;
  logic bist_check1_q;
  logic bist_check2_q;
  logic bist_expect1_q;
  logic bist_expect2_q;
  logic bist_port1_q;
  logic bist_port2_q;
  logic bist_mismatch_q;
  logic bist_pipe_enable;
  logic bist_clk;
  logic bist_differs;

  assign bist_check       = bist_mode && (a_read || b_read);
  assign bist_pipe_enable = bist_mode || bist_check1_q || bist_check2_q || bist_mismatch_q;

  assign bist_differs = bist_port2_q ? (b_data_q != {16{bist_expect2_q}})
                                     : (rd_data  != {16{bist_expect2_q}});

  dcc_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_pipe_enable),
    .test_enable (scan_en),
    .gclk        (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_check1_q   <= bist_check;
    bist_expect1_q  <= bist_value;
    bist_port1_q    <= bist_port_b;
    bist_check2_q   <= bist_check1_q;
    bist_expect2_q  <= bist_expect1_q;
    bist_port2_q    <= bist_port1_q;
    bist_mismatch_q <= bist_check2_q && bist_differs;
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
    if (rst_n && reset_seen && a_men) begin
      assert (a_wen != a_ren)
        else $error("port A MEN without exactly one access");
    end
    if (rst_n && reset_seen && b_men) begin
      assert (b_wen != b_ren)
        else $error("port B MEN without exactly one access");
    end
    if (rst_n && reset_seen && a_read && b_write && b_access) begin
      assert (a_address != b_address)
        else $error("port A reads the address that port B writes");
    end
  end

endmodule
