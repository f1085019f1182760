// ============================================================================
// tsa_fine_demod.sv : sample rotation by the NCO phase
// ============================================================================

module tsa_fine_demod (
  input  logic               clk,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic signed [18:0] rotated_i,
  output logic signed [18:0] rotated_q
);

  logic signed [5:0]  cosine_high;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  cosine_low;
  logic signed [6:0]  sine_low;
  logic signed [22:0] real_high;
  logic signed [22:0] imag_high;
  logic signed [23:0] real_low;
  logic signed [23:0] imag_low;
  logic signed [28:0] real_sum;
  logic signed [28:0] imag_sum;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // The coefficients are split as c = c_high * 64 + c_low, which puts the
  // register between the partial products and the final sum.
  assign cosine_high = cosine[11:6];
  assign sine_high   = sine[11:6];
  assign cosine_low  = {1'b0, cosine[5:0]};
  assign sine_low    = {1'b0, sine[5:0]};

  always_ff @(posedge clk) begin
    real_high <= sample_i * cosine_high + sample_q * sine_high;
    real_low  <= sample_i * cosine_low + sample_q * sine_low;
    imag_high <= sample_q * cosine_high - sample_i * sine_high;
    imag_low  <= sample_q * cosine_low - sample_i * sine_low;
  end

  // ==========================================================================
  // Sum and truncation
  // ==========================================================================

  // yr = (I Cn + Q Sn) >>> 10 and yi = (Q Cn - I Sn) >>> 10
  assign real_sum = (29'(real_high) <<< 6) + 29'(real_low);
  assign imag_sum = (29'(imag_high) <<< 6) + 29'(imag_low);

  always_ff @(posedge clk) begin
    rotated_i <= real_sum[28:10];
    rotated_q <= imag_sum[28:10];
  end

endmodule
