// ============================================================================
// tsa_window_store.sv : sample banks with writer and reader arbitration
// ============================================================================

module tsa_window_store
  import tsa_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic        sample_ready,

  input  logic [15:0] freq_tol,
  input  logic [15:0] phase_tol,
  output logic [15:0] hop_count,

  output logic        frame_valid,
  output logic [31:0] frame_data,
  output logic [6:0]  frame_index,
  output frame_tag_t  frame_tag,

  input  logic        fine_request,
  input  logic [9:0]  fine_address,
  output logic        fine_grant,
  output logic        fine_data_valid,
  output logic [31:0] fine_data
);

  localparam int BANKS = 4;

  // Writer
  logic [9:0]  sample_index;
  logic        primed;
  logic [8:0]  frame_age;
  logic        completes_hop;
  logic        hop_held;
  logic        write_enable;
  logic        frame_start;
  logic [4:0]  base_block;

  // Transform reader
  logic        reading;
  logic [6:0]  read_offset;
  logic [7:0]  transform_address;
  logic        transform_issued;
  logic [6:0]  transform_issued_index;
  logic        transform_captured;
  logic [6:0]  transform_captured_index;

  // Fine reader
  logic [1:0]  fine_bank;
  logic        fine_issued;
  logic [1:0]  fine_issued_bank;
  logic        fine_captured;
  logic [1:0]  fine_captured_bank;

  // Banks
  logic [BANKS-1:0] transform_hit;
  logic [BANKS-1:0] write_hit;
  logic [BANKS-1:0] fine_hit;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_capture;
  logic [7:0]       bank_address [BANKS];
  logic [31:0]      bank_data    [BANKS];

  // ==========================================================================
  // Writer
  // ==========================================================================

  // A hop completes on every 32nd sample once 128 have been written since
  // the flush. That sample waits until 256 cycles have passed since the
  // previous frame started.
  assign completes_hop = (sample_index[4:0] == 5'd31) && (primed || (sample_index[9:5] == 5'd3));
  assign hop_held      = completes_hop && !frame_age[8];
  assign sample_ready  = !hop_held && !transform_hit[sample_index[1:0]];
  assign write_enable  = sample_valid && sample_ready;
  assign frame_start   = write_enable && completes_hop;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_index <= 10'd0;
      primed       <= 1'b0;
    end else if (flush) begin
      sample_index <= 10'd0;
      primed       <= 1'b0;
    end else if (write_enable) begin
      sample_index <= sample_index + 10'd1;
      if (completes_hop) begin
        primed <= 1'b1;
      end
    end
  end

  // A flush leaves the age alone to keep frames 256 cycles apart across it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_age <= 9'd256;
      hop_count <= 16'd0;
    end else if (frame_start) begin
      frame_age <= 9'd1;
      hop_count <= hop_count + 16'd1;
    end else if (!frame_age[8]) begin
      frame_age <= frame_age + 9'd1;
    end
  end

  // ==========================================================================
  // Frame tag
  // ==========================================================================

  // Base of the 128 newest samples
  assign base_block = sample_index[9:5] - 5'd3;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_tag.hop       <= hop_count[HOP_BITS-1:0];
      frame_tag.base      <= {base_block, 5'd0};
      frame_tag.freq_tol  <= freq_tol;
      frame_tag.phase_tol <= phase_tol;
    end
  end

  // ==========================================================================
  // Transform reader
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading     <= 1'b0;
      read_offset <= 7'd0;
    end else if (flush) begin
      reading     <= 1'b0;
      read_offset <= 7'd0;
    end else if (frame_start) begin
      reading     <= 1'b1;
      read_offset <= 7'd0;
    end else if (reading) begin
      reading     <= (read_offset != 7'd127);
      read_offset <= read_offset + 7'd1;
    end
  end

  // Sample n is in bank n[1:0]
  assign transform_address = frame_tag.base[9:2] + {3'd0, read_offset[6:2]};

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  assign fine_bank  = fine_address[1:0];
  assign fine_grant = fine_request
                   && !transform_hit[fine_bank]
                   && !(write_enable && (sample_index[1:0] == fine_bank));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      transform_hit[b] = reading && (read_offset[1:0] == b[1:0]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_hit[b]     = write_enable && (sample_index[1:0] == b[1:0]);
      fine_hit[b]      = fine_grant && (fine_bank == b[1:0]);
      bank_read[b]     = transform_hit[b] || fine_hit[b];
      if (transform_hit[b]) begin
        bank_address[b] = transform_address;
      end else if (write_hit[b]) begin
        bank_address[b] = sample_index[9:2];
      end else begin
        bank_address[b] = fine_address[9:2];
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_capture <= '0;
    end else begin
      bank_capture <= bank_read;
    end
  end

  // A_DOUT goes straight into a flop, because the SRAM's clock-to-output
  // leaves only about 1.2 ns. The flop's clock is gated to the cycle after
  // a read instead of putting an enable in the data path.
  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    logic        gated_clk;
    logic [31:0] macro_data;
    logic [31:0] captured;

    tsa_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (bank_read[b] || write_hit[b]),
      .write      (write_hit[b]),
      .read       (bank_read[b]),
      .address    (bank_address[b]),
      .write_data (sample_data),
      .read_data  (macro_data)
    );

    tsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_capture[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      captured <= macro_data;
    end

    assign bank_data[b] = captured;
  end

  // ==========================================================================
  // Read pipelines
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      transform_issued   <= 1'b0;
      transform_captured <= 1'b0;
      frame_valid        <= 1'b0;
      fine_issued        <= 1'b0;
      fine_captured      <= 1'b0;
      fine_data_valid    <= 1'b0;
    end else if (flush) begin
      transform_issued   <= 1'b0;
      transform_captured <= 1'b0;
      frame_valid        <= 1'b0;
      fine_issued        <= 1'b0;
      fine_captured      <= 1'b0;
      fine_data_valid    <= 1'b0;
    end else begin
      transform_issued   <= reading;
      transform_captured <= transform_issued;
      frame_valid        <= transform_captured;
      fine_issued        <= fine_grant;
      fine_captured      <= fine_issued;
      fine_data_valid    <= fine_captured;
    end
  end

  always_ff @(posedge clk) begin
    transform_issued_index   <= read_offset;
    transform_captured_index <= transform_issued_index;
    frame_index              <= transform_captured_index;
    frame_data               <= bank_data[transform_captured_index[1:0]];
    fine_issued_bank         <= fine_bank;
    fine_captured_bank       <= fine_issued_bank;
    fine_data                <= bank_data[fine_captured_bank];
  end

endmodule
