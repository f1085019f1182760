// ============================================================================
// tsa_fft_delay.sv : delay line of a transform butterfly
// ============================================================================

module tsa_fft_delay #(
  parameter int WIDTH = 26,
  parameter int DEPTH = 128
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A plain shift register needs no read mux, unlike a rotating register
  // file, so it is both the smaller and the faster line here.
  logic [DEPTH-1:0][WIDTH-1:0] line;

  if (DEPTH == 1) begin : g_single
    always_ff @(posedge clk) begin
      line <= d;
    end
  end else begin : g_shift
    always_ff @(posedge clk) begin
      line <= {line[DEPTH-2:0], d};
    end
  end

  assign q = line[DEPTH-1];

endmodule
