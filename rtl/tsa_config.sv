// ============================================================================
// tsa_config.sv : configuration decoder and register map
// ============================================================================

module tsa_config (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        word_valid,
  input  logic [32:0] word_data,
  output logic        word_ready,

  output logic        sample_valid,
  output logic [31:0] sample_data,
  input  logic        sample_ready,

  output logic        reply_valid,
  output logic [63:0] reply_record,
  input  logic        reply_ready,

  output logic [15:0] freq_tol,
  output logic [15:0] phase_tol,
  input  logic [15:0] drop_count,
  input  logic [15:0] hop_count
);

  localparam logic [7:0]  ADDRESS_ID         = 8'h00;
  localparam logic [7:0]  ADDRESS_FREQ_TOL   = 8'h01;
  localparam logic [7:0]  ADDRESS_PHASE_TOL  = 8'h02;
  localparam logic [7:0]  ADDRESS_DROP_COUNT = 8'h03;
  localparam logic [7:0]  ADDRESS_HOP_COUNT  = 8'h04;
  localparam logic [7:0]  ADDRESS_SCRATCH    = 8'h05;

  localparam logic [15:0] ID_VALUE           = 16'h7541;
  localparam logic [15:0] FREQ_TOL_RESET     = 16'h0010;
  localparam logic [15:0] PHASE_TOL_RESET    = 16'h0200;

  localparam logic [3:0]  RECORD_REPLY       = 4'h3;

  logic        is_config;
  logic        is_write;
  logic [7:0]  address;
  logic [15:0] write_value;
  logic [15:0] read_value;
  logic [15:0] scratch;
  logic        register_write;

  // --------------------------------------------------------------------------
  // Word fields
  // --------------------------------------------------------------------------

  assign is_config   = word_data[32];
  assign is_write    = word_data[31];
  assign address     = word_data[23:16];
  assign write_value = word_data[15:0];

  // --------------------------------------------------------------------------
  // Stream order
  // --------------------------------------------------------------------------

  // Words pass one at a time from the FIFO's output register. A
  // configuration word is therefore decoded only after the sample before it
  // has entered the window store.
  assign sample_valid = word_valid && !is_config;
  assign sample_data  = word_data[31:0];
  assign reply_valid  = word_valid && is_config && !is_write;

  always_comb begin
    if (!is_config) begin
      word_ready = sample_ready;
    end else if (is_write) begin
      word_ready = 1'b1;
    end else begin
      word_ready = reply_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  assign register_write = word_valid && is_config && is_write;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      freq_tol  <= FREQ_TOL_RESET;
      phase_tol <= PHASE_TOL_RESET;
      scratch   <= 16'h0000;
    end else if (register_write) begin
      case (address)
        ADDRESS_FREQ_TOL:  freq_tol  <= write_value;
        ADDRESS_PHASE_TOL: phase_tol <= write_value;
        ADDRESS_SCRATCH:   scratch   <= write_value;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Reply
  // --------------------------------------------------------------------------

  always_comb begin
    case (address)
      ADDRESS_ID:         read_value = ID_VALUE;
      ADDRESS_FREQ_TOL:   read_value = freq_tol;
      ADDRESS_PHASE_TOL:  read_value = phase_tol;
      ADDRESS_DROP_COUNT: read_value = drop_count;
      ADDRESS_HOP_COUNT:  read_value = hop_count;
      ADDRESS_SCRATCH:    read_value = scratch;
      default:            read_value = 16'h0000;
    endcase
  end

  assign reply_record = {RECORD_REPLY, 36'd0, address, read_value};

endmodule
