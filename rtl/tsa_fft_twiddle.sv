// ============================================================================
// tsa_fft_twiddle.sv : twiddle multiplier between radix-2^2 stages
// ============================================================================

module tsa_fft_twiddle
  import tsa_pkg::*;
#(
  parameter int STAGE = 0
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        flush,
  input  logic                        in_valid,
  input  logic [7:0]                  in_position,
  input  logic [7-2*STAGE:0]          next_offset,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_valid,
  output logic [7:0]                  out_position,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int W       = FFT_WIDTH;
  localparam int LATENCY = 2;

  // Each W x W product is split on the coefficient into a signed high part
  // and an unsigned low part of LOW bits. Only the result modulo 2^(2W-2)
  // reaches the output, so the high products are kept to HIGH_BITS.
  localparam int LOW       = W / 2;
  localparam int HIGH_BITS = 2 * W - 2 - LOW;
  localparam int LOW_BITS  = W + LOW;
  localparam int SUM_BITS  = 2 * W - 2;

  logic signed [W-1:0]         rom_cosine;
  logic signed [W-1:0]         rom_sine;
  logic signed [W-1:0]         cosine;
  logic signed [W-1:0]         sine;
  logic signed [W-LOW-1:0]     cosine_high;
  logic signed [W-LOW-1:0]     sine_high;
  logic signed [LOW:0]         cosine_low;
  logic signed [LOW:0]         sine_low;
  logic signed [HIGH_BITS-1:0] re_cosine_high;
  logic signed [HIGH_BITS-1:0] im_sine_high;
  logic signed [HIGH_BITS-1:0] re_sine_high;
  logic signed [HIGH_BITS-1:0] im_cosine_high;
  logic signed [LOW_BITS-1:0]  re_cosine_low;
  logic signed [LOW_BITS-1:0]  im_sine_low;
  logic signed [LOW_BITS-1:0]  re_sine_low;
  logic signed [LOW_BITS-1:0]  im_cosine_low;
  logic signed [SUM_BITS-1:0]  product_re;
  logic signed [SUM_BITS-1:0]  product_im;
  logic                        frame_start;

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  // Looked up a cycle ahead, from the offset in its radix-2^2 block of the
  // sample that arrives next
  tsa_fft_twiddle_rom #(
    .STAGE (STAGE)
  ) u_rom (
    .offset (next_offset),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= rom_cosine;
    sine   <= rom_sine;
  end

  assign cosine_high = cosine[W-1:LOW];
  assign sine_high   = sine[W-1:LOW];
  assign cosine_low  = {1'b0, cosine[LOW-1:0]};
  assign sine_low    = {1'b0, sine[LOW-1:0]};

  // ==========================================================================
  // Partial products
  // ==========================================================================

  always_ff @(posedge clk) begin
    re_cosine_high <= in_re * cosine_high;
    im_sine_high   <= in_im * sine_high;
    re_sine_high   <= in_re * sine_high;
    im_cosine_high <= in_im * cosine_high;
    re_cosine_low  <= in_re * cosine_low;
    im_sine_low    <= in_im * sine_low;
    re_sine_low    <= in_re * sine_low;
    im_cosine_low  <= in_im * cosine_low;
  end

  // ==========================================================================
  // Sums and scaling
  // ==========================================================================

  assign product_re = ((SUM_BITS'(re_cosine_high) - SUM_BITS'(im_sine_high)) <<< LOW)
                    + (SUM_BITS'(re_cosine_low) - SUM_BITS'(im_sine_low));
  assign product_im = ((SUM_BITS'(re_sine_high) + SUM_BITS'(im_cosine_high)) <<< LOW)
                    + (SUM_BITS'(re_sine_low) + SUM_BITS'(im_cosine_low));

  // Shift by W - 2 and wrap to W bits
  always_ff @(posedge clk) begin
    out_re <= product_re[SUM_BITS-1:W-2];
    out_im <= product_im[SUM_BITS-1:W-2];
  end

  // ==========================================================================
  // Frame tracking
  // ==========================================================================

  assign frame_start = in_valid && (in_position == 8'(LATENCY - 1));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid    <= 1'b0;
      out_position <= 8'd0;
    end else begin
      out_position <= frame_start ? 8'd0 : out_position + 8'd1;

      if (flush) begin
        out_valid <= 1'b0;
      end else if (frame_start) begin
        out_valid <= 1'b1;
      end else if (out_position == 8'd255) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
