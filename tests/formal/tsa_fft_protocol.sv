// ============================================================================
// tsa_fft_protocol.sv : transform with its bin stream rules checked
// ============================================================================

module tsa_fft_protocol
  import tsa_pkg::*;
(
  input logic                        clk,
  input logic                        reset_n,
  input logic                        flush,
  input logic                        scan_en,
  input logic                        in_valid,
  input logic signed [FFT_WIDTH-1:0] in_re,
  input logic signed [FFT_WIDTH-1:0] in_im,
  input logic                        in_first,
  input frame_tag_t                  in_tag
);

  logic                        bin_valid;
  logic signed [FFT_WIDTH-1:0] bin_re;
  logic signed [FFT_WIDTH-1:0] bin_im;
  logic [7:0]                  bin_index;
  logic                        bin_first;
  logic                        bin_last;
  frame_tag_t                  bin_tag;

  tsa_fft u_fft (
    .clk       (clk),
    .reset_n   (reset_n),
    .flush     (flush),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_first  (in_first),
    .in_tag    (in_tag),
    .out_valid (bin_valid),
    .out_re    (bin_re),
    .out_im    (bin_im),
    .out_index (bin_index),
    .out_first (bin_first),
    .out_last  (bin_last),
    .out_tag   (bin_tag)
  );

  tsa_bin_protocol #(
    .ASSUME (1'b0)
  ) u_protocol (
    .clk       (clk),
    .reset_n   (reset_n),
    .flush     (flush),
    .bin_valid (bin_valid),
    .bin_index (bin_index),
    .bin_first (bin_first),
    .bin_last  (bin_last)
  );

endmodule
