// ============================================================================
// tsa_peak.sv : peak search, spectrum banks and interpolation
// ============================================================================

module tsa_peak
  import tsa_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        flush,
  input  logic                        scan_en,
  input  logic                        bin_valid,
  input  logic signed [FFT_WIDTH-1:0] bin_re,
  input  logic signed [FFT_WIDTH-1:0] bin_im,
  input  logic [7:0]                  bin_index,
  input  logic                        bin_first,
  input  logic                        bin_last,
  input  frame_tag_t                  bin_tag,
  output logic                        peak_valid,
  output logic [63:0]                 peak_record,
  output logic                        freq_valid,
  output logic [16:0]                 freq,
  output frame_tag_t                  freq_tag
);

  localparam int W             = FFT_WIDTH;
  localparam int DIVIDER_WIDTH = 2 * W + 1;

  // Handoff steps, from the cycle after the last bin's compare
  localparam logic [3:0] STEP_READ_BELOW = 4'd0;
  localparam logic [3:0] STEP_READ_ABOVE = 4'd1;
  localparam logic [3:0] STEP_DIVIDE     = 4'd6;
  localparam logic [3:0] STEP_OUTPUT     = 4'd15;

  logic                       product_valid;
  logic                       product_first;
  logic                       product_last;
  logic [7:0]                 product_index;
  logic                       power_valid;
  logic                       power_first;
  logic                       power_last;
  logic [7:0]                 power_index;
  logic [2*W-1:0]             power_sum;
  logic [2*W-1:0]             bin_power;
  logic [2*W-1:0]             max_power;
  logic [7:0]                 max_index;

  logic                       write_bank;
  logic [7:0]                 write_address;
  logic [31:0]                write_data;
  logic                       read_below;
  logic                       read_above;
  logic [7:0]                 read_address;
  logic signed [W-1:0]        spectrum_re [2];
  logic signed [W-1:0]        spectrum_im [2];

  logic                       handoff_active;
  logic [3:0]                 handoff_step;
  logic                       handoff_clk;
  logic                       divide_load;
  logic                       handoff_end;
  frame_tag_t                 peak_tag;
  logic [7:0]                 peak_index;
  logic [2*W-1:0]             peak_power;
  logic signed [W-1:0]        neighbour_re;
  logic signed [W-1:0]        neighbour_im;
  logic [2*W-1:0]             neighbour_power;
  logic [2*W-1:0]             power_above;
  logic [2*W-1:0]             power_below;
  logic [2*W:0]               numerator;
  logic                       numerator_negative;
  logic [2*W-1:0]             numerator_magnitude;
  logic [DIVIDER_WIDTH-1:0]   half_denominator;
  logic                       offset_negative;
  logic [7:0]                 quotient;
  logic                       divide_by_zero;
  logic signed [8:0]          offset;
  logic [16:0]                coarse_frequency;
  logic                       coarse_flat;
  logic                       output_valid;

  // ==========================================================================
  // Bin power
  // ==========================================================================

  tsa_peak_power u_bin_power (
    .clk   (clk),
    .re    (bin_re),
    .im    (bin_im),
    .power (power_sum)
  );

  // Slot j holds bin bitrev8(j)
  assign write_address = {bin_index[0], bin_index[1], bin_index[2], bin_index[3],
                          bin_index[4], bin_index[5], bin_index[6], bin_index[7]};

  always_ff @(posedge clk) begin
    product_first <= bin_first;
    product_index <= write_address;
    power_first   <= product_first;
    power_index   <= product_index;
    bin_power     <= power_sum;
  end

  // The transform holds its tag only up to the last bin
  always_ff @(posedge clk) begin
    if (bin_valid && bin_last) begin
      peak_tag <= bin_tag;
    end
  end

  // ==========================================================================
  // Running maximum
  // ==========================================================================

  // Keep this cycle to the compare and the select. The second-peak test of
  // the final revision is added here and needs the remaining slack.
  always_ff @(posedge clk) begin
    if (power_valid && (power_first || bin_power > max_power)) begin
      max_power <= bin_power;
      max_index <= power_index;
    end
  end

  // ==========================================================================
  // Spectrum banks
  // ==========================================================================

  // A frame writes one bank while the other serves the previous frame's
  // neighbour reads, so reads always go to the bank not being written. The
  // step count rests at zero, so the first read also needs handoff_active.
  assign write_data   = {16'(bin_re), 16'(bin_im)};
  assign read_below   = handoff_active && (handoff_step == STEP_READ_BELOW);
  assign read_above   = (handoff_step == STEP_READ_ABOVE);
  assign read_address = read_below ? max_index - 8'd1 : peak_index + 8'd1;

  for (genvar b = 0; b < 2; b++) begin : u_spectrum

    localparam logic BANK = (b != 0);

    logic        write_here;
    logic        read_here;
    logic [31:0] read_data;

    assign write_here = bin_valid && (write_bank == BANK);
    assign read_here  = (read_below || read_above) && (write_bank != BANK);

    tsa_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (write_here || read_here),
      .write      (write_here),
      .read       (read_here),
      .address    ((write_bank == BANK) ? write_address : read_address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    // Read data goes straight into flops at the macro's pin edge
    always_ff @(posedge clk) begin
      spectrum_re[b] <= read_data[16+W-1:16];
      spectrum_im[b] <= read_data[W-1:0];
    end

  end

  // ==========================================================================
  // Handoff clock
  // ==========================================================================

  // Everything below runs only from the last bin's compare to the
  // frequency output
  tsa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (handoff_active),
    .test_enable (scan_en),
    .gated_clk   (handoff_clk)
  );

  // ==========================================================================
  // Neighbours
  // ==========================================================================

  always_ff @(posedge handoff_clk) begin
    if (read_below) begin
      peak_index <= max_index;
      peak_power <= max_power;
    end

    neighbour_re <= spectrum_re[!write_bank];
    neighbour_im <= spectrum_im[!write_bank];
  end

  tsa_peak_power u_neighbour_power (
    .clk   (handoff_clk),
    .re    (neighbour_re),
    .im    (neighbour_im),
    .power (neighbour_power)
  );

  // Pm passes through power_above one step ahead of Pp
  always_ff @(posedge handoff_clk) begin
    power_above <= neighbour_power;
    power_below <= power_above;
  end

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  assign divide_load = (handoff_step == STEP_DIVIDE);
  assign handoff_end = (handoff_step == STEP_OUTPUT);

  // N = Pp - Pm and D / 2 = 2 P0 - Pm - Pp
  assign numerator           = {1'b0, power_above} - {1'b0, power_below};
  assign numerator_negative  = numerator[2*W];
  assign numerator_magnitude = numerator_negative ? power_below - power_above
                                                  : numerator[2*W-1:0];
  assign half_denominator    = {peak_power, 1'b0} - power_below - power_above;

  always_ff @(posedge handoff_clk) begin
    if (divide_load) begin
      offset_negative <= numerator_negative;
    end
  end

  tsa_peak_divider #(
    .WIDTH (DIVIDER_WIDTH)
  ) u_divider (
    .clk              (handoff_clk),
    .load             (divide_load),
    .numerator        (DIVIDER_WIDTH'(numerator_magnitude)),
    .half_denominator (half_denominator),
    .quotient         (quotient),
    .divide_by_zero   (divide_by_zero)
  );

  // ==========================================================================
  // Coarse frequency
  // ==========================================================================

  // F = (k0 - 128) * 256 + offset, where k0 - 128 is k0 with its top bit
  // inverted. These registers load on every handoff clock and hold the value
  // of the last step, because the gate closes after it.
  assign offset = divide_by_zero  ? 9'sd0
                : offset_negative ? -$signed({1'b0, quotient})
                :                   $signed({1'b0, quotient});

  always_ff @(posedge handoff_clk) begin
    coarse_frequency <= {~peak_index[7], ~peak_index[7], peak_index[6:0], 8'd0} + 17'(offset);
    coarse_flat      <= divide_by_zero;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid  <= 1'b0;
      product_last   <= 1'b0;
      power_valid    <= 1'b0;
      power_last     <= 1'b0;
      write_bank     <= 1'b0;
      handoff_active <= 1'b0;
      handoff_step   <= 4'd0;
      output_valid   <= 1'b0;
    end else begin
      product_valid <= bin_valid && !flush;
      product_last  <= bin_valid && bin_last && !flush;
      power_valid   <= product_valid && !flush;
      power_last    <= product_last && !flush;

      if (bin_valid && bin_last) begin
        write_bank <= !write_bank;
      end

      if (flush || handoff_end) begin
        handoff_active <= 1'b0;
      end else if (power_last) begin
        handoff_active <= 1'b1;
      end

      handoff_step <= (handoff_active && !flush) ? handoff_step + 4'd1 : 4'd0;
      output_valid <= handoff_end && !flush;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // A record presented in the flush cycle belongs to a discarded frame
  assign peak_valid  = output_valid && !flush;
  assign peak_record = {4'd1, peak_tag.hop, coarse_frequency, coarse_flat, 2'b00, 28'(peak_power)};
  assign freq_valid  = output_valid && !flush;
  assign freq        = coarse_frequency;
  assign freq_tag    = peak_tag;

endmodule
