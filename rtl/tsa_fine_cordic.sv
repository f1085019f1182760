// ============================================================================
// tsa_fine_cordic.sv : vectoring CORDIC, one iteration a cycle
// ============================================================================

module tsa_fine_cordic
  import tsa_fine_rom_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               flush,
  input  logic               start,
  input  logic signed [23:0] real_in,
  input  logic signed [23:0] imag_in,
  output logic               done,
  output logic [15:0]        phase,
  output logic [25:0]        magnitude
);

  localparam logic [3:0] LAST_STEP = 4'(CORDIC_STEPS - 1);

  logic                  busy;
  logic [3:0]            step;
  logic signed [26:0]    x;
  logic signed [26:0]    y;
  logic [ANGLE_BITS-1:0] z;
  logic signed [26:0]    x_shifted;
  logic signed [26:0]    y_shifted;
  logic [ANGLE_BITS-1:0] angle;

  // ==========================================================================
  // Iteration
  // ==========================================================================

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign angle     = arctangent(step);

  always_ff @(posedge clk) begin
    if (start) begin

      // Left half plane: turn by half a turn first
      if (real_in < 0) begin
        x <= -27'(real_in);
        y <= -27'(imag_in);
        z <= 16'h8000;
      end else begin
        x <= 27'(real_in);
        y <= 27'(imag_in);
        z <= 16'h0000;
      end

    end else if (busy) begin

      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end

    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      if (flush || step == LAST_STEP) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
      end

      step <= (busy && !flush && step != LAST_STEP) ? step + 4'd1 : 4'd0;
      done <= (step == LAST_STEP) && !flush;
    end
  end

  assign phase     = z;
  assign magnitude = x[25:0];

endmodule
