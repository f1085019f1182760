// ============================================================================
// tsa_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module tsa_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] release_stage;

  // Asserted at once, released on the second clock edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // The release flops shift with the scan chain in test mode, where the pin
  // drives the reset directly.
  assign reset_out_n = test_mode ? reset_in_n : release_stage[1];

endmodule
