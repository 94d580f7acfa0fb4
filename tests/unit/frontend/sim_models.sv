// ---------------------------------------------------------------------------
// sim_models.sv    behavioural clock gate and line-buffer macro
// ---------------------------------------------------------------------------

// Latch-based gate, as sg13g2_slgcp_1: the enable is taken while CLK is low.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule

// Read data appears after the access edge and holds until the next read.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [512];

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end
    if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

endmodule
