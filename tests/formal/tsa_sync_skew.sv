// ============================================================================
// tsa_sync_skew.sv : two-flop synchronizer with the crossing's skew, formal
// ============================================================================

// Stands in for rtl/tsa_sync.sv in tests/formal/tsa_sample_fifo_reset.sby.
// A crossing is bounded only by a maximum delay of one period of the
// capturing clock, so each bit of d is taken at the first edge after it
// changed or at the next one, on its own. late is left undriven and is free
// in every step of the proof.

module tsa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] d_before;
  logic             before_valid;
  logic [WIDTH-1:0] late;

  // d as the previous edge saw it
  always_ff @(posedge clk) begin
    d_before <= d;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      before_valid <= 1'b0;
      first_stage  <= '0;
      q            <= '0;
    end else begin
      before_valid <= 1'b1;
      first_stage  <= before_valid ? (late & d_before) | (~late & d) : d;
      q            <= first_stage;
    end
  end

endmodule
