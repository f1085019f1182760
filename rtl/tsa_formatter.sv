// ============================================================================
// tsa_formatter.sv : output FIFO, admission and result stream
// ============================================================================

module tsa_formatter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,

  input  logic        peak_valid,
  input  logic [63:0] peak_record,
  input  logic        fine_valid,
  input  logic [63:0] fine_record,
  input  logic        reply_valid,
  input  logic [63:0] reply_record,
  output logic        reply_ready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic [15:0] drop_count
);

  localparam int ENTRIES = 8;

  // Entry 0 is the head and drives m_axis directly. The entries are a packed
  // array, so that synthesis keeps them as registers under their own names
  // instead of merging them into wide memory words.
  logic [ENTRIES-1:0][63:0] entry;
  logic [ENTRIES-1:0] occupied;

  // Hops whose peak record has been decided and whose fine record is due
  logic [1:0]         pending_valid;
  logic [1:0]         pending_admitted;
  logic [1:0]         promised;

  logic               fine_held;
  logic [63:0]        fine_held_record;

  logic               admit_room;
  logic               reply_room;
  logic               peak_take;
  logic               fine_take;
  logic               fine_admitted;
  logic               reply_take;
  logic               write_enable;
  logic [63:0]        write_record;
  logic               pop;
  logic [ENTRIES-1:0] write_here;
  logic [ENTRIES-1:0] occupied_above;
  logic [ENTRIES-1:0] occupied_below;

  // ==========================================================================
  // Admission
  // ==========================================================================

  assign promised = {1'b0, pending_valid[0] && pending_admitted[0]}
                  + {1'b0, pending_valid[1] && pending_admitted[1]};

  // Entries in use plus promised, read from the thermometer of occupied
  // entries: at most four to admit a hop, fewer than eight for a reply.
  always_comb begin
    case (promised)
      2'd0:    admit_room = !occupied[4];
      2'd1:    admit_room = !occupied[3];
      default: admit_room = !occupied[2];
    endcase
    case (promised)
      2'd0:    reply_room = !occupied[7];
      2'd1:    reply_room = !occupied[6];
      default: reply_room = !occupied[5];
    endcase
  end

  // One write a cycle: a peak record at once, since it is a pulse, then a
  // held fine record, then a reply.
  assign peak_take     = peak_valid && !flush;
  assign fine_take     = fine_held && !peak_valid && !flush;
  assign fine_admitted = fine_take && pending_valid[0] && pending_admitted[0];
  assign reply_ready   = reply_room && !peak_valid && !fine_held;
  assign reply_take    = reply_valid && reply_ready;

  assign write_enable  = (peak_take && admit_room) || fine_admitted || reply_take;

  always_comb begin
    if (peak_valid) begin
      write_record = peak_record;
    end else if (fine_held) begin
      write_record = fine_held_record;
    end else begin
      write_record = reply_record;
    end
  end

  // --------------------------------------------------------------------------
  // Fine record hold
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fine_held <= 1'b0;
    end else if (flush) begin
      fine_held <= 1'b0;
    end else if (fine_valid) begin
      fine_held <= 1'b1;
    end else if (fine_take) begin
      fine_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_valid) begin
      fine_held_record <= fine_record;
    end
  end

  // --------------------------------------------------------------------------
  // Pending hops
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 2'b00;
    end else if (flush) begin
      pending_valid <= 2'b00;
    end else if (peak_take) begin
      pending_valid <= {pending_valid[0], 1'b1};
    end else if (fine_take) begin
      pending_valid <= {1'b0, pending_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (peak_take) begin
      if (pending_valid[0]) begin
        pending_admitted[1] <= admit_room;
      end else begin
        pending_admitted[0] <= admit_room;
      end
    end else if (fine_take) begin
      pending_admitted[0] <= pending_admitted[1];
    end
  end

  // --------------------------------------------------------------------------
  // Drop counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drop_count <= 16'd0;
    end else if (peak_take && !admit_room && (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  // Shift toward the head on each transfer
  assign pop = occupied[0] && m_axis_tready;

  assign occupied_above = {1'b0, occupied[ENTRIES-1:1]};
  assign occupied_below = {occupied[ENTRIES-2:0], 1'b1};
  assign write_here     = pop ? ({ENTRIES{write_enable}} & occupied & ~occupied_above)
                              : ({ENTRIES{write_enable}} & ~occupied & occupied_below);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      if (write_here[i]) begin
        entry[i] <= write_record;
      end else if (pop) begin
        entry[i] <= entry[i+1];
      end
    end
    if (write_here[ENTRIES-1]) begin
      entry[ENTRIES-1] <= write_record;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      occupied <= '0;
    end else if (write_enable && !pop) begin
      occupied <= {occupied[ENTRIES-2:0], 1'b1};
    end else if (pop && !write_enable) begin
      occupied <= {1'b0, occupied[ENTRIES-1:1]};
    end
  end

  assign m_axis_tdata  = entry[0];
  assign m_axis_tvalid = occupied[0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // At most two hops are pending, and a held fine record leaves long before
  // the next one arrives, because a fine pass ends within its hop.
  always_ff @(posedge clk) begin
    if (!flush) begin
      assert (!(peak_take && pending_valid[1]))
        else $error("tsa_formatter: a third hop is pending");
      assert (!(fine_valid && fine_held && !fine_take))
        else $error("tsa_formatter: fine record overwritten");
    end
  end

endmodule
