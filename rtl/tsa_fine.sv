// ============================================================================
// tsa_fine.sv : fine phase stage and settle test
// ============================================================================

module tsa_fine
  import tsa_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,
  input  logic        freq_valid,
  input  logic [16:0] freq,
  input  frame_tag_t  freq_tag,
  output logic        fine_request,
  output logic [9:0]  fine_address,
  input  logic        fine_grant,
  input  logic        fine_data_valid,
  input  logic [31:0] fine_data,
  output logic        nco_start,
  output logic        fine_valid,
  output logic [63:0] fine_record
);

  localparam logic [6:0] LAST_SAMPLE = 7'd127;

  logic                start;
  logic signed [16:0]  frequency;
  logic [15:0]         start_phase;
  logic [HOP_BITS-1:0] hop;
  logic [15:0]         freq_tol;
  logic [15:0]         phase_tol;

  logic                reading;
  logic [6:0]          read_count;
  logic [6:0]          sample_count;

  logic signed [11:0]  cosine;
  logic signed [11:0]  sine;
  logic signed [18:0]  rotated_i;
  logic signed [18:0]  rotated_q;
  logic [2:1]          product_valid;
  logic [2:1]          product_last;
  logic signed [23:0]  sum_i;
  logic signed [23:0]  sum_q;
  logic                sum_done;

  logic                cordic_done;
  logic [15:0]         phase;
  logic [25:0]         magnitude;

  logic                reference_valid;
  logic [15:0]         reference_phase;
  logic signed [16:0]  reference_freq;
  logic signed [15:0]  phase_error;
  logic signed [18:0]  phase_difference;
  logic signed [18:0]  freq_difference;
  logic signed [18:0]  phase_limit;
  logic signed [18:0]  freq_limit;
  logic                settled;

  logic                record_valid;
  logic                record_settled;
  logic                record_reference;

  // ==========================================================================
  // Pass start
  // ==========================================================================

  assign start = freq_valid && !flush;

  always_ff @(posedge clk) begin
    if (start) begin
      frequency   <= freq;
      hop         <= freq_tag.hop;
      freq_tol    <= freq_tag.freq_tol;
      phase_tol   <= freq_tag.phase_tol;

      // phi[0] is -64 times the increment, of which only F[9:0] reaches
      // bits 31:16
      start_phase <= {-freq[9:0], 6'd0};
    end
  end

  // ==========================================================================
  // Sample reads
  // ==========================================================================

  // A read that is not granted stays on the same address and is requested
  // again in the next cycle. Data return in grant order.
  always_ff @(posedge clk) begin
    if (start) begin
      fine_address <= freq_tag.base;
    end else if (fine_grant) begin
      fine_address <= fine_address + 10'd1;
    end
  end

  assign fine_request = reading;

  // ==========================================================================
  // NCO and demodulation
  // ==========================================================================

  tsa_fine_nco u_nco (
    .clk         (clk),
    .load        (nco_start),
    .step        (fine_data_valid),
    .increment   (frequency[15:0]),
    .start_phase (start_phase),
    .cosine      (cosine),
    .sine        (sine)
  );

  tsa_fine_demod u_demod (
    .clk       (clk),
    .sample_i  (fine_data[31:16]),
    .sample_q  (fine_data[15:0]),
    .cosine    (cosine),
    .sine      (sine),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  // The sums of a frame fit 24 bits, so they are kept modulo 2^24
  always_ff @(posedge clk) begin
    if (start) begin
      sum_i <= 24'sd0;
      sum_q <= 24'sd0;
    end else if (product_valid[2]) begin
      sum_i <= sum_i + 24'(rotated_i);
      sum_q <= sum_q + 24'(rotated_q);
    end
  end

  // ==========================================================================
  // CORDIC
  // ==========================================================================

  tsa_fine_cordic u_cordic (
    .clk       (clk),
    .reset_n   (reset_n),
    .flush     (flush),
    .start     (sum_done),
    .real_in   (sum_i),
    .imag_in   (sum_q),
    .done      (cordic_done),
    .phase     (phase),
    .magnitude (magnitude)
  );

  // ==========================================================================
  // Settle test
  // ==========================================================================

  // The phase advance of 32 samples at F, 32 * F mod 2^16, is removed first
  assign phase_error      = phase - reference_phase - {frequency[10:0], 5'd0};
  assign phase_difference = 19'(phase_error);
  assign freq_difference  = 19'(frequency) - 19'(reference_freq);
  assign phase_limit      = {3'b000, phase_tol};
  assign freq_limit       = {3'b000, freq_tol};

  assign settled = reference_valid
                && phase_difference <= phase_limit && phase_difference >= -phase_limit
                && freq_difference <= freq_limit && freq_difference >= -freq_limit;

  always_ff @(posedge clk) begin
    if (cordic_done) begin
      record_settled   <= settled;
      record_reference <= reference_valid;
      reference_phase  <= phase;
      reference_freq   <= frequency;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      nco_start       <= 1'b0;
      reading         <= 1'b0;
      read_count      <= 7'd0;
      sample_count    <= 7'd0;
      product_valid   <= '0;
      product_last    <= '0;
      sum_done        <= 1'b0;
      reference_valid <= 1'b0;
      record_valid    <= 1'b0;
    end else begin
      nco_start <= start;

      if (flush || (fine_grant && read_count == LAST_SAMPLE)) begin
        reading <= 1'b0;
      end else if (start) begin
        reading <= 1'b1;
      end

      if (start) begin
        read_count <= 7'd0;
      end else if (fine_grant) begin
        read_count <= read_count + 7'd1;
      end

      if (start) begin
        sample_count <= 7'd0;
      end else if (fine_data_valid) begin
        sample_count <= sample_count + 7'd1;
      end

      product_valid <= flush ? 2'b00 : {product_valid[1], fine_data_valid};
      product_last  <= {product_last[1], fine_data_valid && sample_count == LAST_SAMPLE};
      sum_done      <= product_valid[2] && product_last[2] && !flush;

      if (flush) begin
        reference_valid <= 1'b0;
      end else if (cordic_done) begin
        reference_valid <= 1'b1;
      end

      record_valid <= cordic_done && !flush;
    end
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  assign fine_valid  = record_valid && !flush;
  assign fine_record = {4'd2, hop, phase, record_settled, record_reference, 4'd0, magnitude};

endmodule
