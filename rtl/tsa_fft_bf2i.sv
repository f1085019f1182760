// ============================================================================
// tsa_fft_bf2i.sv : first radix-2 butterfly of a radix-2^2 stage
// ============================================================================

module tsa_fft_bf2i #(
  parameter  int WIDTH     = 12,
  parameter  int DELAY     = 32,
  parameter  bit ZERO_HALF = 1'b0,
  localparam int OUT_WIDTH = ZERO_HALF ? WIDTH : WIDTH + 1
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        flush,
  input  logic                        in_valid,
  input  logic [7:0]                  in_position,
  input  logic signed [WIDTH-1:0]     in_re,
  input  logic signed [WIDTH-1:0]     in_im,
  output logic                        out_valid,
  output logic [7:0]                  out_position,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int LATENCY  = ZERO_HALF ? DELAY : DELAY + 1;
  localparam int MODE_BIT = $clog2(DELAY);

  logic                        butterfly;
  logic                        frame_start;
  logic signed [OUT_WIDTH-1:0] line_re;
  logic signed [OUT_WIDTH-1:0] line_im;
  logic signed [OUT_WIDTH-1:0] feed_re;
  logic signed [OUT_WIDTH-1:0] feed_im;

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // Gaps between frames run in store mode, which lets the line drain
  assign butterfly = in_valid && in_position[MODE_BIT];

  tsa_fft_delay #(
    .WIDTH (2 * OUT_WIDTH),
    .DEPTH (DELAY)
  ) u_delay (
    .clk (clk),
    .d   ({feed_re, feed_im}),
    .q   ({line_re, line_im})
  );

  if (ZERO_HALF) begin : g_zero_half

    // The second half of the input is the implied zeros, so its sum and
    // difference are both the stored sample: the line recirculates.
    assign feed_re = butterfly ? line_re : in_re;
    assign feed_im = butterfly ? line_im : in_im;

    assign out_re = line_re;
    assign out_im = line_im;

  end else begin : g_full

    logic signed [OUT_WIDTH-1:0] sum_re;
    logic signed [OUT_WIDTH-1:0] sum_im;
    logic signed [OUT_WIDTH-1:0] difference_re;
    logic signed [OUT_WIDTH-1:0] difference_im;

    // Sum and difference
    assign sum_re        = line_re + in_re;
    assign sum_im        = line_im + in_im;
    assign difference_re = line_re - in_re;
    assign difference_im = line_im - in_im;

    // Line feed
    assign feed_re = butterfly ? difference_re : OUT_WIDTH'(in_re);
    assign feed_im = butterfly ? difference_im : OUT_WIDTH'(in_im);

    // Output register
    always_ff @(posedge clk) begin
      out_re <= butterfly ? sum_re : line_re;
      out_im <= butterfly ? sum_im : line_im;
    end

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
