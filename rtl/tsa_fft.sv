// ============================================================================
// tsa_fft.sv : 256-point radix-2^2 single-path delay-feedback transform
// ============================================================================

module tsa_fft
  import tsa_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        flush,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  input  logic                        in_first,
  input  frame_tag_t                  in_tag,
  output logic                        out_valid,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im,
  output logic [7:0]                  out_index,
  output logic                        out_first,
  output logic                        out_last,
  output frame_tag_t                  out_tag
);

  localparam int W      = FFT_WIDTH;
  localparam int STAGES = 4;

  logic                input_start;
  logic                input_active;
  logic [7:0]          input_count;
  logic                stage_valid    [STAGES+1];
  logic [7:0]          stage_position [STAGES+1];
  logic signed [W-1:0] stage_re       [STAGES+1];
  logic signed [W-1:0] stage_im       [STAGES+1];
  frame_tag_t          tag_input;
  frame_tag_t          tag_middle;
  frame_tag_t          tag_output;

  // ==========================================================================
  // Input framing
  // ==========================================================================

  // A frame occupies 256 positions, the 128 samples and then the 128 implied
  // zeros, which the first butterfly never reads.
  assign input_start       = in_valid && in_first;
  assign stage_valid[0]    = input_start || input_active;
  assign stage_position[0] = input_start ? 8'd0 : input_count;
  assign stage_re[0]       = in_re;
  assign stage_im[0]       = in_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_active <= 1'b0;
      input_count  <= 8'd0;
    end else begin
      input_count <= stage_position[0] + 8'd1;

      if (flush) begin
        input_active <= 1'b0;
      end else if (input_start) begin
        input_active <= 1'b1;
      end else if (input_count == 8'd255) begin
        input_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Radix-2^2 stages
  // ==========================================================================

  for (genvar s = 0; s < STAGES; s++) begin : u_stage

    localparam int HALF      = 128 >> (2 * s);
    localparam int QUARTER   = HALF / 2;
    localparam int SUM_WIDTH = (s == 0) ? W : W + 1;

    logic                        gated_clk;
    logic                        enable;
    logic                        bf2i_valid;
    logic [7:0]                  bf2i_position;
    logic signed [SUM_WIDTH-1:0] bf2i_re;
    logic signed [SUM_WIDTH-1:0] bf2i_im;
    logic                        bf2ii_valid;
    logic [7:0]                  bf2ii_position;
    logic [7:0]                  bf2ii_next_position;
    logic signed [W-1:0]         bf2ii_re;
    logic signed [W-1:0]         bf2ii_im;

    // The stage clock runs only while one of its points holds a frame. Data
    // left in the lines after the last valid output is never read again.
    assign enable = stage_valid[s] || bf2i_valid || bf2ii_valid || stage_valid[s+1];

    tsa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    tsa_fft_bf2i #(
      .WIDTH     (W),
      .DELAY     (HALF),
      .ZERO_HALF (s == 0)
    ) u_bf2i (
      .clk          (gated_clk),
      .reset_n      (reset_n),
      .flush        (flush),
      .in_valid     (stage_valid[s]),
      .in_position  (stage_position[s]),
      .in_re        (stage_re[s]),
      .in_im        (stage_im[s]),
      .out_valid    (bf2i_valid),
      .out_position (bf2i_position),
      .out_re       (bf2i_re),
      .out_im       (bf2i_im)
    );

    tsa_fft_bf2ii #(
      .IN_WIDTH (SUM_WIDTH),
      .WIDTH    (W),
      .DELAY    (QUARTER)
    ) u_bf2ii (
      .clk           (gated_clk),
      .reset_n       (reset_n),
      .flush         (flush),
      .in_valid      (bf2i_valid),
      .in_position   (bf2i_position),
      .in_re         (bf2i_re),
      .in_im         (bf2i_im),
      .out_valid     (bf2ii_valid),
      .out_position  (bf2ii_position),
      .next_position (bf2ii_next_position),
      .out_re        (bf2ii_re),
      .out_im        (bf2ii_im)
    );

    if (s < STAGES - 1) begin : g_twiddle

      tsa_fft_twiddle #(
        .STAGE (s)
      ) u_twiddle (
        .clk           (gated_clk),
        .reset_n       (reset_n),
        .flush         (flush),
        .in_valid      (bf2ii_valid),
        .in_position   (bf2ii_position),
        .next_offset   (bf2ii_next_position[7-2*s:0]),
        .in_re         (bf2ii_re),
        .in_im         (bf2ii_im),
        .out_valid     (stage_valid[s+1]),
        .out_position  (stage_position[s+1]),
        .out_re        (stage_re[s+1]),
        .out_im        (stage_im[s+1])
      );

    end else begin : g_last

      assign stage_valid[s+1]    = bf2ii_valid;
      assign stage_position[s+1] = bf2ii_position;
      assign stage_re[s+1]       = bf2ii_re;
      assign stage_im[s+1]       = bf2ii_im;

    end

  end

  // ==========================================================================
  // Output
  // ==========================================================================

  assign out_valid = stage_valid[STAGES];
  assign out_index = stage_position[STAGES];
  assign out_re    = stage_re[STAGES];
  assign out_im    = stage_im[STAGES];
  assign out_first = out_valid && (out_index == 8'd0);
  assign out_last  = out_valid && (out_index == 8'd255);

  // ==========================================================================
  // Frame tags
  // ==========================================================================

  // A frame's first bin leaves 268 cycles after its first sample, when the
  // next frame may already have started, so the tag is handed along three
  // registers. Each follows the one before it except while its point of the
  // pipeline carries a frame.
  always_ff @(posedge clk) begin
    if (input_start) begin
      tag_input <= in_tag;
    end

    if (!stage_valid[1] || stage_position[1] == 8'd255) begin
      tag_middle <= tag_input;
    end

    if (!out_valid || out_last) begin
      tag_output <= tag_middle;
    end
  end

  assign out_tag = tag_output;

endmodule
