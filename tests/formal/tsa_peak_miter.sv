// ============================================================================
// tsa_peak_miter.sv : peak search against its product_valid mutant
// ============================================================================

module tsa_peak_miter
  import tsa_pkg::*;
#(
  parameter bit PROTOCOL   = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input logic                        clk,
  input logic                        reset_n,
  input logic                        flush,
  input logic                        scan_en,
  input logic                        bin_valid,
  input logic signed [FFT_WIDTH-1:0] bin_re,
  input logic signed [FFT_WIDTH-1:0] bin_im,
  input logic [7:0]                  bin_index,
  input logic                        bin_first,
  input logic                        bin_last,
  input frame_tag_t                  bin_tag
);

  logic        started = 1'b0;
  logic        state_equal;
  logic        memory_equal;
  logic        search_equal;
  logic        maximum_equal;
  logic        outputs_equal;
  logic [255:0] word_equal [2];

  logic        base_peak_valid;
  logic [63:0] base_peak_record;
  logic        base_freq_valid;
  logic [16:0] base_freq;
  frame_tag_t  base_freq_tag;
  logic        mutant_peak_valid;
  logic [63:0] mutant_peak_record;
  logic        mutant_freq_valid;
  logic [16:0] mutant_freq;
  frame_tag_t  mutant_freq_tag;

  // ==========================================================================
  // Copies
  // ==========================================================================

  tsa_peak u_base (
    .clk         (clk),
    .reset_n     (reset_n),
    .flush       (flush),
    .scan_en     (scan_en),
    .bin_valid   (bin_valid),
    .bin_re      (bin_re),
    .bin_im      (bin_im),
    .bin_index   (bin_index),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .bin_tag     (bin_tag),
    .peak_valid  (base_peak_valid),
    .peak_record (base_peak_record),
    .freq_valid  (base_freq_valid),
    .freq        (base_freq),
    .freq_tag    (base_freq_tag)
  );

  tsa_peak_mutant u_mutant (
    .clk         (clk),
    .reset_n     (reset_n),
    .flush       (flush),
    .scan_en     (scan_en),
    .bin_valid   (bin_valid),
    .bin_re      (bin_re),
    .bin_im      (bin_im),
    .bin_index   (bin_index),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .bin_tag     (bin_tag),
    .peak_valid  (mutant_peak_valid),
    .peak_record (mutant_peak_record),
    .freq_valid  (mutant_freq_valid),
    .freq        (mutant_freq),
    .freq_tag    (mutant_freq_tag)
  );

  // ==========================================================================
  // Transform output rules
  // ==========================================================================

  if (PROTOCOL) begin : g_protocol
    tsa_bin_protocol #(
      .ASSUME (1'b1)
    ) u_protocol (
      .clk       (clk),
      .reset_n   (reset_n),
      .flush     (flush),
      .bin_valid (bin_valid),
      .bin_index (bin_index),
      .bin_first (bin_first),
      .bin_last  (bin_last)
    );
  end

  // ==========================================================================
  // State of the two copies
  // ==========================================================================

  // Every register outside the running maximum and its two valid flags
  assign state_equal =
      u_base.product_first                               == u_mutant.product_first
   && u_base.product_last                                == u_mutant.product_last
   && u_base.product_index                               == u_mutant.product_index
   && u_base.power_first                                 == u_mutant.power_first
   && u_base.power_last                                  == u_mutant.power_last
   && u_base.power_index                                 == u_mutant.power_index
   && u_base.bin_power                                   == u_mutant.bin_power
   && u_base.peak_tag                                    == u_mutant.peak_tag
   && u_base.write_bank                                  == u_mutant.write_bank
   && u_base.handoff_active                              == u_mutant.handoff_active
   && u_base.handoff_step                                == u_mutant.handoff_step
   && u_base.output_valid                                == u_mutant.output_valid
   && u_base.spectrum_re[0]                              == u_mutant.spectrum_re[0]
   && u_base.spectrum_re[1]                              == u_mutant.spectrum_re[1]
   && u_base.spectrum_im[0]                              == u_mutant.spectrum_im[0]
   && u_base.spectrum_im[1]                              == u_mutant.spectrum_im[1]
   && u_base.peak_index                                  == u_mutant.peak_index
   && u_base.peak_power                                  == u_mutant.peak_power
   && u_base.neighbour_re                                == u_mutant.neighbour_re
   && u_base.neighbour_im                                == u_mutant.neighbour_im
   && u_base.power_above                                 == u_mutant.power_above
   && u_base.power_below                                 == u_mutant.power_below
   && u_base.offset_negative                             == u_mutant.offset_negative
   && u_base.coarse_frequency                            == u_mutant.coarse_frequency
   && u_base.coarse_flat                                 == u_mutant.coarse_flat
   && u_base.u_bin_power.re_high_square                  == u_mutant.u_bin_power.re_high_square
   && u_base.u_bin_power.im_high_square                  == u_mutant.u_bin_power.im_high_square
   && u_base.u_bin_power.re_low_square                   == u_mutant.u_bin_power.re_low_square
   && u_base.u_bin_power.im_low_square                   == u_mutant.u_bin_power.im_low_square
   && u_base.u_bin_power.re_cross                        == u_mutant.u_bin_power.re_cross
   && u_base.u_bin_power.im_cross                        == u_mutant.u_bin_power.im_cross
   && u_base.u_neighbour_power.re_high_square            == u_mutant.u_neighbour_power.re_high_square
   && u_base.u_neighbour_power.im_high_square            == u_mutant.u_neighbour_power.im_high_square
   && u_base.u_neighbour_power.re_low_square             == u_mutant.u_neighbour_power.re_low_square
   && u_base.u_neighbour_power.im_low_square             == u_mutant.u_neighbour_power.im_low_square
   && u_base.u_neighbour_power.re_cross                  == u_mutant.u_neighbour_power.re_cross
   && u_base.u_neighbour_power.im_cross                  == u_mutant.u_neighbour_power.im_cross
   && u_base.u_divider.remainder                         == u_mutant.u_divider.remainder
   && u_base.u_divider.divisor                           == u_mutant.u_divider.divisor
   && u_base.u_divider.quotient                          == u_mutant.u_divider.quotient
   && u_base.u_spectrum[0].u_sram.u_macro.A_DOUT         == u_mutant.u_spectrum[0].u_sram.u_macro.A_DOUT
   && u_base.u_spectrum[1].u_sram.u_macro.A_DOUT         == u_mutant.u_spectrum[1].u_sram.u_macro.A_DOUT
   && memory_equal;

  for (genvar word = 0; word < 256; word++) begin : g_word
    assign word_equal[0][word] = u_base.u_spectrum[0].u_sram.u_macro.memory[word]
                              == u_mutant.u_spectrum[0].u_sram.u_macro.memory[word];
    assign word_equal[1][word] = u_base.u_spectrum[1].u_sram.u_macro.memory[word]
                              == u_mutant.u_spectrum[1].u_sram.u_macro.memory[word];
  end

  assign memory_equal = &word_equal[0] && &word_equal[1];

  assign search_equal  = u_base.product_valid == u_mutant.product_valid
                      && u_base.power_valid   == u_mutant.power_valid;
  assign maximum_equal = u_base.max_power == u_mutant.max_power
                      && u_base.max_index == u_mutant.max_index;

  // Both copies power up alike
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      same_start: assume (state_equal && search_equal && maximum_equal);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // The mutant compares on a superset of the base's cycles. The maximum can
  // differ only outside a frame, and it is equal whenever the handoff reads
  // it.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      state_held:     assert (state_equal);
      product_subset: assert (!u_base.product_valid || u_mutant.product_valid);
      power_subset:   assert (!u_base.power_valid || u_mutant.power_valid);
      frame_maximum:  assert (!u_base.power_valid || u_base.power_first || maximum_equal);
      read_maximum:   assert (!u_base.read_below || maximum_equal);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign outputs_equal = base_peak_valid  == mutant_peak_valid
                      && base_peak_record == mutant_peak_record
                      && base_freq_valid  == mutant_freq_valid
                      && base_freq        == mutant_freq
                      && base_freq_tag    == mutant_freq_tag;

  always_comb begin
    outputs_held: assert (outputs_equal);
  end

endmodule
