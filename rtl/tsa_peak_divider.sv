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
  logic [WIDTH:0]   difference;
  logic             fits;
  logic [WIDTH-1:0] kept;

  // quotient = floor(numerator * 256 / (2 * half_denominator)) for a
  // numerator of at most half_denominator. Each step compares the remainder
  // with D / 2 before doubling it, which is the same test as 2 r >= D and
  // keeps every value one bit narrower.
  assign difference = {1'b0, remainder} - {1'b0, divisor};
  assign fits       = !difference[WIDTH];
  assign kept       = fits ? difference[WIDTH-1:0] : remainder;

  // Steps run on every clock after the load, and the caller takes the
  // quotient eight clocks later. The kept value is below D / 2, so its top
  // bit is zero and the doubling drops it.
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
