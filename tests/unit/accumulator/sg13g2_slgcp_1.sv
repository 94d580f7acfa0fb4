// ---------------------------------------------------------------------------
// sg13g2_slgcp_1.sv    behavioural clock gate cell for unit benches
// ---------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
