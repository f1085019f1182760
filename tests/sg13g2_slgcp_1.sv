// ============================================================================
// sg13g2_slgcp_1.sv : clock gate model for the scan simulation
// ============================================================================

// Hand-written, because Yosys builds no model from the Liberty file, which
// describes this cell by a state table.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
