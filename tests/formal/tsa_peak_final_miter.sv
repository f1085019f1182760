// ============================================================================
// tsa_peak_final_miter.sv : final peak search against a mutant
// ============================================================================

module tsa_peak_final_miter
  import tsa_pkg::*;
#(
  parameter bit FLAG_SUPERSET = 1'b1,
  parameter bit RESET_START   = 1'b1,
  parameter bit INVARIANTS    = 1'b1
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

  localparam int RANKS = 10;

  logic             started = 1'b0;
  logic             state_equal;
  logic             memory_equal;
  logic             flags_related;
  logic             list_equal;
  logic             list_agreed;
  logic             outputs_equal;
  logic [255:0]     word_equal [2];
  logic [RANKS-1:0] entry_equal;

  logic             in_frame;
  logic             read_point;
  logic [7:0]       product_count;
  logic [7:0]       power_count;
  logic             product_input;
  logic             product_slot;
  logic             product_marks;
  logic             power_marks;
  logic             frame_order;
  logic             handoff_idle;
  logic             frame_filled;
  logic             read_filled;
  logic             frame_list;
  logic             read_list;
  logic             invariants_met;

  logic             base_peak_valid;
  logic             base_second_valid;
  logic [63:0]      base_peak_record;
  logic             base_freq_valid;
  logic [16:0]      base_freq;
  frame_tag_t       base_freq_tag;
  logic             mutant_peak_valid;
  logic             mutant_second_valid;
  logic [63:0]      mutant_peak_record;
  logic             mutant_freq_valid;
  logic [16:0]      mutant_freq;
  frame_tag_t       mutant_freq_tag;

  function automatic logic [7:0] reversed(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7-i];
    end
  endfunction

  function automatic logic [RANKS-1:0] filled(input logic [7:0] count);
    for (int i = 0; i < RANKS; i++) begin
      filled[i] = (count > 8'(i));
    end
  endfunction

  // ==========================================================================
  // Copies
  // ==========================================================================

  tsa_peak u_base (
    .clk          (clk),
    .reset_n      (reset_n),
    .flush        (flush),
    .scan_en      (scan_en),
    .bin_valid    (bin_valid),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .bin_index    (bin_index),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .bin_tag      (bin_tag),
    .peak_valid   (base_peak_valid),
    .second_valid (base_second_valid),
    .peak_record  (base_peak_record),
    .freq_valid   (base_freq_valid),
    .freq         (base_freq),
    .freq_tag     (base_freq_tag)
  );

  tsa_peak_mutant u_mutant (
    .clk          (clk),
    .reset_n      (reset_n),
    .flush        (flush),
    .scan_en      (scan_en),
    .bin_valid    (bin_valid),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .bin_index    (bin_index),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .bin_tag      (bin_tag),
    .peak_valid   (mutant_peak_valid),
    .second_valid (mutant_second_valid),
    .peak_record  (mutant_peak_record),
    .freq_valid   (mutant_freq_valid),
    .freq         (mutant_freq),
    .freq_tag     (mutant_freq_tag)
  );

  // ==========================================================================
  // Transform output rules
  // ==========================================================================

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

  // ==========================================================================
  // Start
  // ==========================================================================

  // Both copies power up alike and are reset in the first cycle. The reset
  // is needed because the list flags have none. A copy that powers up in the
  // middle of a frame with entry 0 empty shows the rank_above mutant. A
  // check of a visible mutant can start instead from any state that meets
  // the invariants, so that it can begin at the end of a frame.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      same_start:  assume (state_equal && list_equal
                           && u_base.product_valid == u_mutant.product_valid
                           && u_base.power_valid   == u_mutant.power_valid
                           && u_base.rank_valid    == u_mutant.rank_valid);
      if (RESET_START) begin
        reset_start:     assume (!reset_n);
      end else begin
        invariant_start: assume (invariants_met);
      end
    end
  end

  // ==========================================================================
  // State of the two copies
  // ==========================================================================

  // Every register outside the list and the valid flags of the compare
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
   && u_base.second_index                                == u_mutant.second_index
   && u_base.second_power                                == u_mutant.second_power
   && u_base.peak_index                                  == u_mutant.peak_index
   && u_base.peak_power                                  == u_mutant.peak_power
   && u_base.neighbour_re                                == u_mutant.neighbour_re
   && u_base.neighbour_im                                == u_mutant.neighbour_im
   && u_base.power_above                                 == u_mutant.power_above
   && u_base.power_below                                 == u_mutant.power_below
   && u_base.local_max                                   == u_mutant.local_max
   && u_base.offset_negative                             == u_mutant.offset_negative
   && u_base.coarse_frequency                            == u_mutant.coarse_frequency
   && u_base.coarse_flat                                 == u_mutant.coarse_flat
   && u_base.record_second                               == u_mutant.record_second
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

  // The product_valid mutant compares on a superset of the base's cycles, and
  // the rank_above mutant on the same cycles
  if (FLAG_SUPERSET) begin : g_superset
    assign flags_related = (!u_base.product_valid || u_mutant.product_valid)
                        && (!u_base.power_valid   || u_mutant.power_valid);
  end else begin : g_same
    assign flags_related = u_base.product_valid == u_mutant.product_valid
                        && u_base.power_valid   == u_mutant.power_valid
                        && u_base.rank_valid    == u_mutant.rank_valid;
  end

  for (genvar i = 0; i < RANKS; i++) begin : g_entry
    assign entry_equal[i] = u_base.rank_power[i] == u_mutant.rank_power[i]
                         && u_base.rank_index[i] == u_mutant.rank_index[i];
  end

  assign list_equal  = &entry_equal;
  assign list_agreed = u_base.rank_valid == u_mutant.rank_valid
                    && (entry_equal | ~u_base.rank_valid) == '1;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Counts are bin numbers, and the stage registers hold bit-reversed slots
  assign product_count = reversed(u_base.product_index);
  assign power_count   = reversed(u_base.power_index);
  assign in_frame      = u_base.power_valid && !u_base.power_first;
  assign read_point    = u_base.handoff_active && u_base.handoff_step == 5'd0;

  // A frame's bins reach the compare one a cycle, so the base list holds
  // one valid entry per bin compared, and is full when the handoff reads it.
  // Within a frame the two lists agree on their valid entries, and they are
  // equal when the handoff reads them.
  assign product_input  = u_base.product_valid == (u_protocol.past_valid && !u_protocol.past_flush
                                                   && u_protocol.past_reset_n && reset_n);
  assign product_slot   = product_count == u_protocol.past_index;
  assign product_marks  = (!u_base.product_valid || u_base.product_first == (product_count == 8'd0))
                       && u_base.product_last == (u_base.product_valid && product_count == 8'd255);
  assign power_marks    = (!u_base.power_valid || u_base.power_first == (power_count == 8'd0))
                       && u_base.power_last == (u_base.power_valid && power_count == 8'd255);
  assign frame_order    = !u_base.product_valid || product_count == 8'd0
                       || (u_base.power_valid && power_count + 8'd1 == product_count);
  assign handoff_idle   = u_base.handoff_active || u_base.handoff_step == 5'd0;
  assign frame_filled   = !in_frame || u_base.rank_valid == filled(power_count);
  assign read_filled    = !read_point || &u_base.rank_valid;
  assign frame_list     = !in_frame || list_agreed;
  assign read_list      = !read_point || list_equal;

  assign invariants_met = state_equal && flags_related && product_input && product_slot
                       && product_marks && power_marks && frame_order && handoff_idle
                       && frame_filled && read_filled && frame_list && read_list;

  // The protocol's record of the previous cycle is valid from the second
  // cycle on
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      state_held:   assert (state_equal);
      flags_held:   assert (flags_related);
      input_held:   assert (!started || product_input);
      slot_held:    assert (!started || product_slot);
      product_held: assert (product_marks);
      power_held:   assert (power_marks);
      order_held:   assert (frame_order);
      idle_held:    assert (handoff_idle);
      filled_held:  assert (frame_filled && read_filled);
      list_held:    assert (frame_list && read_list);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign outputs_equal = base_peak_valid   == mutant_peak_valid
                      && base_second_valid == mutant_second_valid
                      && base_peak_record  == mutant_peak_record
                      && base_freq_valid   == mutant_freq_valid
                      && base_freq         == mutant_freq
                      && base_freq_tag     == mutant_freq_tag;

  always_comb begin
    outputs_held: assert (outputs_equal);
  end

endmodule
