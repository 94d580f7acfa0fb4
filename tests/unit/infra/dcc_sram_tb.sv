// ---------------------------------------------------------------------------
// dcc_sram_tb.sv    SRAM wrapper read latency and port checks
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module dcc_sram_tb;

  logic        clk = 1'b0;
  logic        req;
  logic        we;
  logic [8:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;
  logic        rd_req;
  logic [8:0]  rd_addr;
  logic [15:0] rd_data;
  logic        wr_req;
  logic [8:0]  wr_addr;
  logic [15:0] wr_data;
  logic        req_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;
  logic        rd_req_q;
  logic [8:0]  rd_addr_q;
  logic        wr_req_q;
  logic [8:0]  wr_addr_q;
  logic [15:0] wr_data_q;
  logic        mismatch_1p;
  logic        mismatch_2p;
  int          errors = 0;

  always #4 clk = !clk;

  // The wrapper inputs come from flops of the same clock, which exposes a
  // race between those flops and the gated macro clock.
  always_ff @(posedge clk) begin
    req_q     <= req;
    we_q      <= we;
    addr_q    <= addr;
    wdata_q   <= wdata;
    rd_req_q  <= rd_req;
    rd_addr_q <= rd_addr;
    wr_req_q  <= wr_req;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  dcc_sram_1p_512x64 u_single (
    .clk (clk), .rst_n (1'b1), .scan_en (1'b0),
    .req (req_q), .we (we_q), .addr (addr_q), .wdata (wdata_q), .rdata (rdata),
    .bist_mode (1'b0), .bist_req (1'b0), .bist_we (1'b0), .bist_addr (9'd0),
    .bist_value (1'b0), .bist_port_b (1'b0), .bist_mismatch (mismatch_1p)
  );

  dcc_sram_2p_512x16 u_dual (
    .clk (clk), .rst_n (1'b1), .scan_en (1'b0),
    .rd_req (rd_req_q), .rd_addr (rd_addr_q), .rd_data (rd_data),
    .wr_req (wr_req_q), .wr_addr (wr_addr_q), .wr_data (wr_data_q),
    .bist_mode (1'b0), .bist_req (1'b0), .bist_we (1'b0), .bist_addr (9'd0),
    .bist_value (1'b0), .bist_port_b (1'b0), .bist_mismatch (mismatch_2p)
  );

  // Inputs change just after the edge, as from a register.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    req = 0; we = 0; addr = 0; wdata = 0;
    rd_req = 0; rd_addr = 0; wr_req = 0; wr_addr = 0; wr_data = 0;
    step();

    // writes
    for (int i = 0; i < 8; i++) begin
      req = 1; we = 1; addr = 9'(i * 37); wdata = {32'hA5A5_0000 + 32'(i), 32'(i) * 32'h0101_0101};
      wr_req = 1; wr_addr = 9'(i * 11); wr_data = 16'hC000 + 16'(i);
      step();
    end
    req = 0; wr_req = 0;
    step();

    // back-to-back reads, data two cycles after the access cycle
    for (int i = 0; i < 11; i++) begin
      if (i < 8) begin
        req = 1; we = 0; addr = 9'(i * 37);
        rd_req = 1; rd_addr = 9'(i * 11);
      end else begin
        req = 0; rd_req = 0;
      end
      step();
      @(negedge clk);
      if (i >= 2 && i <= 9) begin
        if (rdata !== {32'hA5A5_0000 + 32'(i - 2), 32'(i - 2) * 32'h0101_0101}) begin
          $display("1P read %0d: got %h", i - 2, rdata);
          errors++;
        end
        if (rd_data !== 16'hC000 + 16'(i - 2)) begin
          $display("2P read %0d: got %h", i - 2, rd_data);
          errors++;
        end
      end
    end

    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

endmodule
