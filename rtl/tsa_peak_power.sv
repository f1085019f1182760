// ============================================================================
// tsa_peak_power.sv : bin power in two pipeline stages
// ============================================================================

module tsa_peak_power
  import tsa_pkg::*;
#(
  parameter int W = FFT_WIDTH
) (
  input  logic                clk,
  input  logic signed [W-1:0] re,
  input  logic signed [W-1:0] im,
  output logic [2*W-1:0]      power
);

  localparam int LOW  = W / 2;
  localparam int HIGH = W - LOW;

  logic [W-1:0]      re_magnitude;
  logic [W-1:0]      im_magnitude;
  logic [2*HIGH-1:0] re_high_square;
  logic [2*HIGH-1:0] im_high_square;
  logic [2*LOW-1:0]  re_low_square;
  logic [2*LOW-1:0]  im_low_square;
  logic [W-1:0]      re_cross;
  logic [W-1:0]      im_cross;

  // Folded partial products: each cross term v_i v_j of a square is formed
  // once and doubled, which halves the array of a general multiplier.
  function automatic logic [2*HIGH-1:0] square(input logic [HIGH-1:0] value);
    logic [2*HIGH-1:0] sum;
    sum = '0;
    for (int i = 0; i < HIGH; i++) begin
      sum = sum + ((2*HIGH)'(value[i]) << (2 * i));
      for (int j = i + 1; j < HIGH; j++) begin
        sum = sum + ((2*HIGH)'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return sum;
  endfunction

  // ==========================================================================
  // Partial squares
  // ==========================================================================

  // |-2^(W-1)| still fits W bits unsigned
  assign re_magnitude = re[W-1] ? -re : re;
  assign im_magnitude = im[W-1] ? -im : im;

  // With v = h * 2^LOW + l, v^2 = h^2 * 2^(2 LOW) + h l * 2^(LOW + 1) + l^2
  always_ff @(posedge clk) begin
    re_high_square <= square(re_magnitude[W-1:LOW]);
    im_high_square <= square(im_magnitude[W-1:LOW]);
    re_low_square  <= (2*LOW)'(square(HIGH'(re_magnitude[LOW-1:0])));
    im_low_square  <= (2*LOW)'(square(HIGH'(im_magnitude[LOW-1:0])));
    re_cross       <= re_magnitude[W-1:LOW] * re_magnitude[LOW-1:0];
    im_cross       <= im_magnitude[W-1:LOW] * im_magnitude[LOW-1:0];
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  assign power = ((2*W)'(re_high_square) << (2 * LOW)) + ((2*W)'(re_cross) << (LOW + 1))
               + (2*W)'(re_low_square)
               + ((2*W)'(im_high_square) << (2 * LOW)) + ((2*W)'(im_cross) << (LOW + 1))
               + (2*W)'(im_low_square);

endmodule
