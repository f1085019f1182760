// ============================================================================
// tsa_pkg.sv : shared sizes and frame tag
// ============================================================================

package tsa_pkg;

  // Transform word width, planned 12, accepted 11 to 14
  parameter int FFT_WIDTH = 11;

  parameter int HOP_BITS  = 12;

  // Frame tag, carried from the window store to the fine stage
  typedef struct packed {
    logic [HOP_BITS-1:0] hop;
    logic [9:0]          base;
    logic [15:0]         freq_tol;
    logic [15:0]         phase_tol;
  } frame_tag_t;

endpackage
