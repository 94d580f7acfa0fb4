// ---------------------------------------------------------------------------
// dcc_reset_sync.sv    reset synchronizer with port and logic outputs
// ---------------------------------------------------------------------------

module dcc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic logic_rst_n
);

  // The chain has no reset of its own, so the outputs assert as well as
  // release on clock edges and never move inside a partner's setup window.
  // It holds the reset request active high, so that a simulation in which
  // every flop starts at zero still sees the outputs fall.
  logic stage0_q;
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage0_q <= !rst_pin_n;
    stage1_q <= stage0_q;
    stage2_q <= stage1_q;
  end

  // Ports stop with the synchronized stage and open only with the logic
  // stage, so a port is never open while the logic behind it is in reset.
  assign port_rst_n  = test_mode ? rst_pin_n : !(stage1_q || stage2_q);
  assign logic_rst_n = test_mode ? rst_pin_n : !stage2_q;

endmodule
