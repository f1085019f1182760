// ============================================================================
// tsa.sv : Waikato-TSA top level
// ============================================================================

module tsa
  import tsa_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_ddc,
  input  logic        rst_core_n,
  input  logic        rst_ddc_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int         W             = FFT_WIDTH;
  localparam logic [4:0] HANDOFF_LIMIT = 5'd21;

  logic         core_reset_n;
  logic         ddc_reset_n;
  logic         flush;

  // Sample FIFO to configuration
  logic         word_valid;
  logic [32:0]  word_data;
  logic         word_ready;

  // Configuration to window store and formatter
  logic         sample_valid;
  logic [31:0]  sample_data;
  logic         sample_ready;
  logic         reply_valid;
  logic [63:0]  reply_record;
  logic         reply_ready;
  logic [15:0]  freq_tol;
  logic [15:0]  phase_tol;
  logic [15:0]  drop_count;
  logic [15:0]  hop_count;

  // Window store to window
  logic         frame_valid;
  logic [31:0]  frame_data;
  logic [6:0]   frame_index;
  frame_tag_t   frame_tag;

  // Window to transform
  logic         fft_valid;
  logic [W-1:0] fft_re;
  logic [W-1:0] fft_im;
  logic         fft_first;
  frame_tag_t   fft_tag;

  // Transform to peak search
  logic         bin_valid;
  logic [W-1:0] bin_re;
  logic [W-1:0] bin_im;
  logic [7:0]   bin_index;
  logic         bin_first;
  logic         bin_last;
  frame_tag_t   bin_tag;

  // Peak search to fine stage and formatter
  logic         peak_valid;
  logic [63:0]  peak_record;
  logic         freq_valid;
  logic [16:0]  freq;
  frame_tag_t   freq_tag;

  // Fine stage
  logic         fine_request;
  logic [9:0]   fine_address;
  logic         fine_grant;
  logic         fine_data_valid;
  logic [31:0]  fine_data;
  logic         nco_start;
  logic         fine_valid;
  logic [63:0]  fine_record;

  // Handoff check
  logic         handoff_armed;
  logic [4:0]   handoff_cycles;

  // Chains are stitched in the layout
  assign scan_out = 9'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  tsa_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // Either reset pin resets the clk_ddc side. It then holds s_axis_tready
  // low and repeats the flush handshake, even after a core reset too short
  // for a synchronizer to see.
  tsa_reset_sync u_ddc_reset (
    .clk         (clk_ddc),
    .reset_in_n  (rst_ddc_n && rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (ddc_reset_n)
  );

  // ==========================================================================
  // Input and configuration
  // ==========================================================================

  tsa_sample_fifo u_sample_fifo (
    .clk_ddc       (clk_ddc),
    .ddc_reset_n   (ddc_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .clk_core      (clk_core),
    .core_reset_n  (core_reset_n),
    .read_valid    (word_valid),
    .read_data     (word_data),
    .read_ready    (word_ready),
    .flush         (flush)
  );

  tsa_config u_config (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_ready   (word_ready),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (sample_ready),
    .reply_valid  (reply_valid),
    .reply_record (reply_record),
    .reply_ready  (reply_ready),
    .freq_tol     (freq_tol),
    .phase_tol    (phase_tol),
    .drop_count   (drop_count),
    .hop_count    (hop_count)
  );

  // ==========================================================================
  // Frames and spectrum
  // ==========================================================================

  tsa_window_store u_window_store (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .flush           (flush),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_ready    (sample_ready),
    .freq_tol        (freq_tol),
    .phase_tol       (phase_tol),
    .hop_count       (hop_count),
    .frame_valid     (frame_valid),
    .frame_data      (frame_data),
    .frame_index     (frame_index),
    .frame_tag       (frame_tag),
    .fine_request    (fine_request),
    .fine_address    (fine_address),
    .fine_grant      (fine_grant),
    .fine_data_valid (fine_data_valid),
    .fine_data       (fine_data)
  );

  tsa_window u_window (
    .clk         (clk_core),
    .reset_n     (core_reset_n),
    .flush       (flush),
    .frame_valid (frame_valid),
    .frame_data  (frame_data),
    .frame_index (frame_index),
    .frame_tag   (frame_tag),
    .fft_valid   (fft_valid),
    .fft_re      (fft_re),
    .fft_im      (fft_im),
    .fft_first   (fft_first),
    .fft_tag     (fft_tag)
  );

  tsa_fft u_fft (
    .clk       (clk_core),
    .reset_n   (core_reset_n),
    .flush     (flush),
    .scan_en   (scan_en),
    .in_valid  (fft_valid),
    .in_re     (fft_re),
    .in_im     (fft_im),
    .in_first  (fft_first),
    .in_tag    (fft_tag),
    .out_valid (bin_valid),
    .out_re    (bin_re),
    .out_im    (bin_im),
    .out_index (bin_index),
    .out_first (bin_first),
    .out_last  (bin_last),
    .out_tag   (bin_tag)
  );

  tsa_peak u_peak (
    .clk         (clk_core),
    .reset_n     (core_reset_n),
    .flush       (flush),
    .scan_en     (scan_en),
    .bin_valid   (bin_valid),
    .bin_re      (bin_re),
    .bin_im      (bin_im),
    .bin_index   (bin_index),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .bin_tag     (bin_tag),
    .peak_valid  (peak_valid),
    .peak_record (peak_record),
    .freq_valid  (freq_valid),
    .freq        (freq),
    .freq_tag    (freq_tag)
  );

  // ==========================================================================
  // Fine stage and output
  // ==========================================================================

  tsa_fine u_fine (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .flush           (flush),
    .freq_valid      (freq_valid),
    .freq            (freq),
    .freq_tag        (freq_tag),
    .fine_request    (fine_request),
    .fine_address    (fine_address),
    .fine_grant      (fine_grant),
    .fine_data_valid (fine_data_valid),
    .fine_data       (fine_data),
    .nco_start       (nco_start),
    .fine_valid      (fine_valid),
    .fine_record     (fine_record)
  );

  tsa_formatter u_formatter (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .flush         (flush),
    .peak_valid    (peak_valid),
    .peak_record   (peak_record),
    .fine_valid    (fine_valid),
    .fine_record   (fine_record),
    .reply_valid   (reply_valid),
    .reply_record  (reply_record),
    .reply_ready   (reply_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .drop_count    (drop_count)
  );

  // ==========================================================================
  // Handoff check
  // ==========================================================================

  // Counts from the cycle in which the last bin leaves the transform. Only
  // the assertion reads the counter, and synthesis removes it.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      handoff_armed  <= 1'b0;
      handoff_cycles <= 5'd0;
    end else if (flush) begin
      handoff_armed <= 1'b0;
    end else if (bin_valid && bin_last) begin
      handoff_armed  <= 1'b1;
      handoff_cycles <= 5'd1;
    end else if (nco_start) begin
      handoff_armed <= 1'b0;
    end else if (handoff_armed) begin
      handoff_armed  <= (handoff_cycles < HANDOFF_LIMIT);
      handoff_cycles <= handoff_cycles + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (handoff_armed) begin
      assert (nco_start || (handoff_cycles < HANDOFF_LIMIT))
        else $error("tsa: NCO started more than %0d cycles after the last bin", HANDOFF_LIMIT);
    end
  end

endmodule
