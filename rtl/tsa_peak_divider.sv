// ============================================================================
// tsa_peak_divider.sv : restoring divider, one quotient bit a cycle
// ============================================================================

module tsa_peak_divider #(
  parameter int WIDTH = 25
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] numerator,
  input  logic [WIDTH-1:0] half_denominator,
  output logic [7:0]       quotient,
  output logic             divide_by_zero
);

  logic [WIDTH-1:0] remainder;
  logic [WIDTH-1:0] divisor;
  logic [WIDTH-1:0] difference;
  logic             fits;
  logic [WIDTH-1:0] kept;

  // quotient = floor(numerator * 256 / D), with D = 2 * half_denominator
  // and numerator <= D / 2. Comparing the remainder with D / 2 before
  // doubling it is the same test as 2 r >= D and keeps every value one bit
  // narrower. The remainder stays below D, so the difference lies within
  // +-D / 2 and its top bit is the sign.
  assign difference = remainder - divisor;
  assign fits       = !difference[WIDTH-1];
  assign kept       = fits ? difference : remainder;

  // Steps run on every clock after the load, and the quotient is complete
  // eight clocks later. The kept value is below D / 2, so the doubling
  // drops a zero.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= numerator;
      divisor   <= half_denominator;
    end else begin
      remainder <= {kept[WIDTH-2:0], 1'b0};
      quotient  <= {quotient[6:0], fits};
    end
  end

  assign divide_by_zero = (divisor == '0);

endmodule
