// ============================================================================
// tsa_fine_nco.sv : phase accumulator and cosine and sine lookup
// ============================================================================

module tsa_fine_nco
  import tsa_fine_rom_pkg::*;
(
  input  logic               clk,
  input  logic               load,
  input  logic               step,
  input  logic [15:0]        increment,
  input  logic [15:0]        start_phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // Bits 31:16 of the 32-bit phase. The increment is F * 2^16, so the low
  // half of the accumulator never leaves zero and is not built.
  logic [15:0]        phase;
  logic [15:0]        current;
  logic [1:0]         quadrant;
  logic [5:0]         offset;
  logic [10:0]        direct;
  logic [10:0]        mirror;
  logic signed [11:0] cosine_next;
  logic signed [11:0] sine_next;

  // ==========================================================================
  // Phase
  // ==========================================================================

  // A load restarts at start_phase, phi[0] = -64 * inc, which the fine
  // stage registers with the frequency so that the negation stays off the
  // table look-up. The register then holds the phase one sample ahead of the
  // coefficients.
  assign current = load ? start_phase : phase;

  always_ff @(posedge clk) begin
    if (load || step) begin
      phase  <= current + increment;
      cosine <= cosine_next;
      sine   <= sine_next;
    end
  end

  // ==========================================================================
  // Quarter-wave lookup
  // ==========================================================================

  assign quadrant = current[15:14];
  assign offset   = current[13:8];
  assign direct   = sine_quarter({1'b0, offset});
  assign mirror   = sine_quarter(7'd64 - {1'b0, offset});

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine_next = $signed({1'b0, mirror});
        sine_next   = $signed({1'b0, direct});
      end
      2'd1: begin
        cosine_next = -$signed({1'b0, direct});
        sine_next   = $signed({1'b0, mirror});
      end
      2'd2: begin
        cosine_next = -$signed({1'b0, mirror});
        sine_next   = -$signed({1'b0, direct});
      end
      default: begin
        cosine_next = $signed({1'b0, direct});
        sine_next   = -$signed({1'b0, mirror});
      end
    endcase
  end

endmodule
