// ============================================================================
// tsa_sample_fifo_reset.sv : the sample FIFO across both resets, formal
// ============================================================================

// The sample FIFO with its two reset synchronizers, joined as in tsa.sv, on
// clocks of 2 steps (clk_core) and 3 or 4 steps (clk_ddc) a period from a
// free phase: a ratio of 1.5 to 2, about the 1.72 of 12.5 ns to 7.272 ns
// and the 1.88 of the speed grade. gclk is the proof's step:
// tests/formal/reset_race.py turns the registers on it into the proof's own,
// and gives each register of the FIFO without a reset, or with the other
// one, its own view of every register on its clock that a reset clears
// asynchronously. A reset that falls just before an edge can then reach some
// registers before the edge and others after it. The reset pins, the stream
// and read_ready are free in every step.
//
// A slot is published when the write pointer moves on from it, and the word
// written into it at that edge is its tag. Every word that the core takes
// must be in a slot published since the core last took from it or flushed,
// and must still be the word published there. One slot, any of them, is
// watched, which checks it for each.

module tsa_sample_fifo_reset (
  input  logic        gclk,
  input  logic        rst_core_n,
  input  logic        rst_ddc_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  input  logic        read_ready,
  input  logic        ddc_long,
  input  logic [3:0]  watched
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       core_phase;
  logic [1:0] ddc_phase;
  logic       clk_core;
  logic       clk_ddc;
  logic       started = 1'b0;

  always_ff @(posedge gclk) begin
    started    <= 1'b1;
    core_phase <= !core_phase;
    if (ddc_phase == 2'd3 || (ddc_phase == 2'd2 && !ddc_long)) begin
      ddc_phase <= 2'd0;
    end else begin
      ddc_phase <= ddc_phase + 2'd1;
    end
  end

  assign clk_core = core_phase;
  assign clk_ddc  = ddc_phase < 2'd2;

  // Both sides start in reset
  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  logic core_reset_n;
  logic ddc_reset_n;

  tsa_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  tsa_reset_sync u_ddc_reset (
    .clk         (clk_ddc),
    .reset_in_n  (rst_ddc_n && rst_core_n),
    .test_mode   (1'b0),
    .reset_out_n (ddc_reset_n)
  );

  // ==========================================================================
  // Sample FIFO
  // ==========================================================================

  logic        s_axis_tready;
  logic        read_valid;
  logic [32:0] read_data;
  logic        flush;

  tsa_sample_fifo u_fifo (
    .clk_ddc       (clk_ddc),
    .ddc_reset_n   (ddc_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .clk_core      (clk_core),
    .core_reset_n  (core_reset_n),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_ready    (read_ready),
    .flush         (flush)
  );

  // ==========================================================================
  // The watched slot
  // ==========================================================================

  // One slot, any of the sixteen, is watched. Its number is free at the
  // start and then held.
  logic [3:0] watched_before;

  always_comb begin
    if (started) begin
      assume (watched == watched_before);
    end
  end

  // Values of the step before: an edge in this step has taken them
  logic       clk_core_before;
  logic       clk_ddc_before;
  logic       ddc_reset_before;
  logic [4:0] write_pointer_before;
  logic       word_before;
  logic       load_before;
  logic       start_flush_before;
  logic [4:0] read_pointer_before;
  logic       memory_before;

  always_ff @(posedge gclk) begin
    watched_before       <= watched;
    clk_core_before      <= clk_core;
    clk_ddc_before       <= clk_ddc;
    ddc_reset_before     <= ddc_reset_n;
    write_pointer_before <= u_fifo.write_pointer;
    word_before          <= u_fifo.input_word[0];
    load_before          <= u_fifo.load;
    start_flush_before   <= u_fifo.start_flush;
    read_pointer_before  <= u_fifo.read_pointer;
    memory_before        <= u_fifo.memory[watched][0];
  end

  logic ddc_edge;
  logic core_edge;
  logic publish;
  logic take;

  assign ddc_edge  = started && clk_ddc && !clk_ddc_before;
  assign core_edge = started && clk_core && !clk_core_before;
  assign publish   = ddc_edge && u_fifo.write_pointer == write_pointer_before + 5'd1;
  assign take      = core_edge && load_before && !start_flush_before;

  // The watched slot is published when the write pointer moves on from it,
  // and the word written into it at that edge is its tag. A flush, or the
  // core taking the slot, ends the publication.
  logic published = 1'b0;
  logic tag;

  always_ff @(posedge gclk) begin
    if (publish && write_pointer_before[3:0] == watched) begin
      published <= 1'b1;
      tag       <= word_before;
    end
    if (core_edge && start_flush_before) begin
      published <= 1'b0;
    end else if (take && read_pointer_before[3:0] == watched) begin
      published <= 1'b0;
    end
  end

  always_comb begin
    if (take && read_pointer_before[3:0] == watched) begin
      fresh_entry: assert (published && memory_before == tag);
    end
  end

  // A word published while the sample side is in reset, and a word taken by
  // the core after a reset of the sample side alone
  logic sample_reset_seen = 1'b0;

  always_ff @(posedge gclk) begin
    if (started && !ddc_reset_n && core_reset_n) begin
      sample_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    published_in_reset: cover (publish && !ddc_reset_before);
    if (take) begin
      taken_after_sample_reset: cover (sample_reset_seen);
    end
  end

endmodule
