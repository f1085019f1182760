// ============================================================================
// tsa_fft_bf2ii.sv : second radix-2 butterfly with -j rotation and halving
// ============================================================================

module tsa_fft_bf2ii #(
  parameter int IN_WIDTH = 13,
  parameter int WIDTH    = 12,
  parameter int DELAY    = 16
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       flush,
  input  logic                       in_valid,
  input  logic [7:0]                 in_position,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  output logic                       out_valid,
  output logic [7:0]                 out_position,
  output logic [7:0]                 next_position,
  output logic signed [WIDTH-1:0]    out_re,
  output logic signed [WIDTH-1:0]    out_im
);

  localparam int LATENCY  = DELAY + 1;
  localparam int MODE_BIT = $clog2(DELAY);

  logic                       butterfly;
  logic                       rotate;
  logic                       frame_start;
  logic signed [IN_WIDTH-1:0] line_re;
  logic signed [IN_WIDTH-1:0] line_im;
  logic signed [IN_WIDTH-1:0] feed_re;
  logic signed [IN_WIDTH-1:0] feed_im;
  logic signed [IN_WIDTH-1:0] operand_re;
  logic signed [IN_WIDTH-1:0] operand_im;
  logic signed [WIDTH:0]      plus_re;
  logic signed [WIDTH:0]      plus_im;
  logic signed [WIDTH:0]      minus_re;
  logic signed [WIDTH:0]      minus_im;
  logic signed [WIDTH-1:0]    sum_re;
  logic signed [WIDTH-1:0]    sum_im;
  logic signed [WIDTH-1:0]    difference_re;
  logic signed [WIDTH-1:0]    difference_im;

  // ==========================================================================
  // Datapath
  // ==========================================================================

  assign butterfly = in_valid && in_position[MODE_BIT];
  assign rotate    = in_position[MODE_BIT + 1];

  tsa_fft_delay #(
    .WIDTH (2 * IN_WIDTH),
    .DEPTH (DELAY)
  ) u_delay (
    .clk (clk),
    .d   ({feed_re, feed_im}),
    .q   ({line_re, line_im})
  );

  // -j on the second operand swaps its parts and turns the imaginary
  // add into a subtract, so four adders serve both halves.
  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;

  // Only bits WIDTH to 1 survive the halving, so the adders stop at WIDTH + 1
  assign plus_re  = (WIDTH + 1)'(line_re) + (WIDTH + 1)'(operand_re);
  assign plus_im  = (WIDTH + 1)'(line_im) + (WIDTH + 1)'(operand_im);
  assign minus_re = (WIDTH + 1)'(line_re) - (WIDTH + 1)'(operand_re);
  assign minus_im = (WIDTH + 1)'(line_im) - (WIDTH + 1)'(operand_im);

  // Halving with wrap
  assign sum_re        = plus_re[WIDTH:1];
  assign difference_re = minus_re[WIDTH:1];
  assign sum_im        = rotate ? minus_im[WIDTH:1] : plus_im[WIDTH:1];
  assign difference_im = rotate ? plus_im[WIDTH:1] : minus_im[WIDTH:1];

  // The line holds raw inputs in store mode and halved differences after
  // the butterfly, so it stays IN_WIDTH wide.
  assign feed_re = butterfly ? IN_WIDTH'(difference_re) : in_re;
  assign feed_im = butterfly ? IN_WIDTH'(difference_im) : in_im;

  // Output register
  always_ff @(posedge clk) begin
    out_re <= butterfly ? sum_re : line_re[WIDTH-1:0];
    out_im <= butterfly ? sum_im : line_im[WIDTH-1:0];
  end

  // ==========================================================================
  // Frame tracking
  // ==========================================================================

  assign frame_start   = in_valid && (in_position == 8'(LATENCY - 1));
  assign next_position = frame_start ? 8'd0 : out_position + 8'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid    <= 1'b0;
      out_position <= 8'd0;
    end else begin
      out_position <= next_position;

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
