// ============================================================================
// tsa_window.sv : Kaiser window and (-1)^n rotation
// ============================================================================

module tsa_window
  import tsa_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        flush,
  input  logic                        frame_valid,
  input  logic [31:0]                 frame_data,
  input  logic [6:0]                  frame_index,
  input  frame_tag_t                  frame_tag,
  output logic                        fft_valid,
  output logic signed [FFT_WIDTH-1:0] fft_re,
  output logic signed [FFT_WIDTH-1:0] fft_im,
  output logic                        fft_first,
  output frame_tag_t                  fft_tag
);

  localparam int W     = FFT_WIDTH;
  localparam int SHIFT = 34 - W;

  // xw = (x * c) >>> SHIFT fits W - 3 bits for any 16-bit sample
  localparam int WINDOWED_BITS = W - 3;

  logic [5:0]                      address;
  logic [14:0]                     rom_coefficient;
  logic signed [15:0]              sample_re;
  logic signed [15:0]              sample_im;
  logic [14:0]                     coefficient;
  logic signed [7:0]               coefficient_high;
  logic signed [8:0]               coefficient_low;
  logic signed [22:0]              re_high;
  logic signed [22:0]              im_high;
  logic signed [23:0]              re_low;
  logic signed [23:0]              im_low;
  logic signed [30:0]              product_re;
  logic signed [30:0]              product_im;
  logic signed [WINDOWED_BITS-1:0] windowed_re;
  logic signed [WINDOWED_BITS-1:0] windowed_im;
  logic [3:1]                      valid;
  logic [3:1]                      first;
  logic [3:1]                      odd;

  // ==========================================================================
  // Coefficient lookup
  // ==========================================================================

  // c[127 - n] = c[n]
  assign address = frame_index[6] ? ~frame_index[5:0] : frame_index[5:0];

  tsa_window_rom u_rom (
    .address     (address),
    .coefficient (rom_coefficient)
  );

  always_ff @(posedge clk) begin
    sample_re   <= frame_data[31:16];
    sample_im   <= frame_data[15:0];
    coefficient <= rom_coefficient;
    odd         <= {odd[2:1], frame_index[0]};
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  assign coefficient_high = {1'b0, coefficient[14:8]};
  assign coefficient_low  = {1'b0, coefficient[7:0]};

  // Partial products
  always_ff @(posedge clk) begin
    re_high <= sample_re * coefficient_high;
    im_high <= sample_im * coefficient_high;
    re_low  <= sample_re * coefficient_low;
    im_low  <= sample_im * coefficient_low;
  end

  assign product_re = (31'(re_high) <<< 8) + 31'(re_low);
  assign product_im = (31'(im_high) <<< 8) + 31'(im_low);

  // Truncation
  always_ff @(posedge clk) begin
    windowed_re <= product_re[30:SHIFT];
    windowed_im <= product_im[30:SHIFT];
  end

  // Rotation
  always_ff @(posedge clk) begin
    fft_re <= odd[3] ? -W'(windowed_re) : W'(windowed_re);
    fft_im <= odd[3] ? -W'(windowed_im) : W'(windowed_im);
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid     <= '0;
      first     <= '0;
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
    end else begin
      valid     <= flush ? '0 : {valid[2:1], frame_valid};
      first     <= {first[2:1], frame_valid && frame_index == 7'd0};
      fft_valid <= valid[3] && !flush;
      fft_first <= first[3];
    end
  end

  // The transform takes the tag with the first sample, four cycles into the
  // frame, while the window store still holds it steady.
  assign fft_tag = frame_tag;

endmodule
