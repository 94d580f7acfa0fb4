// ---------------------------------------------------------------------------
// dcc_mbist_tb.sv    MBIST run on all 13 macro wrappers
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module dcc_mbist_tb;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic rst_n;
  logic port_rst_n;

  always #4.255 clk = !clk;

  dcc_reset_sync u_reset (
    .clk (clk), .rst_pin_n (rst_pin_n), .test_mode (1'b0),
    .port_rst_n (port_rst_n), .logic_rst_n (rst_n)
  );

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  logic        mbist_start = 1'b0;
  logic        frontend_idle = 1'b0;
  logic [12:0] bist_mismatch;
  logic        bist_mode;
  logic        bist_req;
  logic        bist_we;
  logic [8:0]  bist_addr;
  logic        bist_value;
  logic        bist_port_b;
  logic        mbist_running;
  logic        mbist_done;
  logic [12:0] mbist_fail;
  logic        init_start;

  dcc_mbist u_mbist (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .mbist_start (mbist_start), .frontend_idle (frontend_idle), .bist_mismatch (bist_mismatch),
    .bist_mode (bist_mode), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_value (bist_value), .bist_port_b (bist_port_b),
    .mbist_running (mbist_running), .mbist_done (mbist_done), .mbist_fail (mbist_fail),
    .init_start (init_start)
  );

  // ---------------------------------------------------------------------------
  // Wrappers, in the order of the FAIL bits
  // ---------------------------------------------------------------------------

  logic        line_req = 1'b0;
  logic        line_we = 1'b0;
  logic [8:0]  line_addr = 9'd0;
  logic [63:0] line_wdata = 64'd0;
  logic [63:0] line_rdata [4];
  logic [31:0] run_rdata [4];
  logic [15:0] equiv_rdata;
  logic [31:0] feature_rdata [4];

  for (genvar i = 0; i < 4; i++) begin : g_line
    dcc_sram_1p_512x64 u_sram (
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
      .req (i == 0 ? line_req : 1'b0), .we (line_we), .addr (line_addr), .wdata (line_wdata),
      .rdata (line_rdata[i]),
      .bist_mode (bist_mode), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_value (bist_value), .bist_port_b (bist_port_b), .bist_mismatch (bist_mismatch[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_runs
    dcc_sram_1p_512x32 u_sram (
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
      .req (1'b0), .we (1'b0), .addr (9'd0), .wdata (32'd0), .rdata (run_rdata[i]),
      .bist_mode (bist_mode), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_value (bist_value), .bist_port_b (bist_port_b), .bist_mismatch (bist_mismatch[4 + i])
    );
  end

  dcc_sram_2p_512x16 u_equiv (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .rd_req (1'b0), .rd_addr (9'd0), .rd_data (equiv_rdata),
    .wr_req (1'b0), .wr_addr (9'd0), .wr_data (16'd0),
    .bist_mode (bist_mode), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_value (bist_value), .bist_port_b (bist_port_b), .bist_mismatch (bist_mismatch[8])
  );

  for (genvar i = 0; i < 4; i++) begin : g_features
    dcc_sram_2p_512x32 u_sram (
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
      .rd_req (1'b0), .rd_addr (9'd0), .rd_data (feature_rdata[i]),
      .wr_req (1'b0), .wr_addr (9'd0), .wr_data (32'd0),
      .bist_mode (bist_mode), .bist_req (bist_req), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_value (bist_value), .bist_port_b (bist_port_b), .bist_mismatch (bist_mismatch[9 + i])
    );
  end

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int errors = 0;
  int init_pulses = 0;
  int bist_cycles = 0;
  int port_a_ops = 0;
  int port_b_ops = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (init_start) init_pulses++;
      if (bist_mode) bist_cycles++;
      if (bist_req && !bist_port_b) port_a_ops++;
      if (bist_req && bist_port_b) port_b_ops++;
      if (bist_req && !bist_mode) fail("MBIST request outside MBIST mode");
    end
  end

  task automatic pulse_start();
    @(posedge clk);
    #1;
    mbist_start = 1'b1;
    @(posedge clk);
    #1;
    mbist_start = 1'b0;
  endtask

  task automatic run_once(input logic [12:0] expected_fail);
    int cycles;
    init_pulses = 0;
    bist_cycles = 0;
    port_a_ops  = 0;
    port_b_ops  = 0;
    frontend_idle = 1'b0;
    pulse_start();
    repeat (3) @(posedge clk);
    if (!mbist_running) fail("RUNNING low while the MBIST waits for the front end");
    if (bist_mode) fail("MBIST took the macros while the front end was busy");
    if (mbist_done) fail("DONE not cleared by START");
    #1;
    frontend_idle = 1'b1;

    // a second start while the run is open is ignored
    repeat (100) @(posedge clk);
    pulse_start();

    cycles = 0;
    while (!mbist_done && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    @(posedge clk);
    if (!mbist_done) fail("MBIST did not finish");
    if (mbist_running) fail("RUNNING still high after DONE");
    if (mbist_fail !== expected_fail) fail($sformatf("FAIL %h, expected %h", mbist_fail, expected_fail));
    if (init_pulses != 1) fail($sformatf("%0d init_start pulses, expected 1", init_pulses));
    if (port_a_ops != 5120 || port_b_ops != 5120) fail($sformatf("%0d port A and %0d port B operations", port_a_ops, port_b_ops));
    $display("MBIST run: FAIL %h, %0d cycles in MBIST mode", mbist_fail, bist_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [12:0] expected_fail;
    if (!$value$plusargs("expect_fail=%h", expected_fail)) expected_fail = 13'd0;
    repeat (8) @(posedge clk);
    #1;
    rst_pin_n = 1'b1;
    repeat (4) @(posedge clk);

    run_once(expected_fail);

    // ordinary access after the run
    @(posedge clk);
    #1;
    line_req = 1'b1; line_we = 1'b1; line_addr = 9'd77; line_wdata = 64'h0123_4567_89AB_CDEF;
    @(posedge clk);
    #1;
    line_we = 1'b0;
    @(posedge clk);
    #1;
    line_req = 1'b0;
    @(posedge clk);
    #1;
    if (line_rdata[0] !== 64'h0123_4567_89AB_CDEF) fail($sformatf("read after MBIST: %h", line_rdata[0]));

    // a second run clears the previous result
    run_once(expected_fail);

    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
