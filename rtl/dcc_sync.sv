// ---------------------------------------------------------------------------
// dcc_sync.sv    two-flop single-bit synchronizer
// ---------------------------------------------------------------------------

module dcc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage0_q;
  logic stage1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_q <= RESET_VALUE;
      stage1_q <= RESET_VALUE;
    end else begin
      stage0_q <= d;
      stage1_q <= stage0_q;
    end
  end

  assign q = stage1_q;

endmodule
