// ============================================================================
// tsa_formatter_order.sv : speed grade formatter, record order and admission
// ============================================================================

module tsa_formatter_order #(
  parameter bit INVARIANTS = 1'b1
) (
  input logic        clk,
  input logic        reset_n,
  input logic        flush,
  input logic        peak_valid,
  input logic [63:0] peak_record,
  input logic        fine_valid,
  input logic [63:0] fine_record,
  input logic        reply_valid,
  input logic [63:0] reply_record,
  input logic        m_axis_tready,
  input logic        mark
);

  logic        reply_ready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic [15:0] drop_count;

  logic        started = 1'b0;
  logic        written;
  logic        sent;
  logic [7:0]  written_count;
  logic [7:0]  sent_count;
  logic [3:0]  in_flight;
  logic        tracking;
  logic [7:0]  tracked_index;
  logic [63:0] tracked_record;
  logic [7:0]  place;
  logic [63:0] record_at_place;
  logic [3:0]  in_use_promised;
  logic        counting;
  logic        drop_due;
  logic [15:0] drops_before;

  tsa_formatter u_formatter (
    .clk           (clk),
    .reset_n       (reset_n),
    .flush         (flush),
    .peak_valid    (peak_valid),
    .peak_record   (peak_record),
    .fine_valid    (fine_valid),
    .fine_record   (fine_record),
    .reply_valid   (reply_valid),
    .reply_record  (reply_record),
    .reply_ready   (reply_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .drop_count    (drop_count)
  );

  // ==========================================================================
  // Start
  // ==========================================================================

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_start: assume (!reset_n);
    end
  end

  // ==========================================================================
  // Record numbers
  // ==========================================================================

  // Records are numbered as they are written to the output FIFO and as they
  // leave on m_axis. The record written while mark is high is tracked, so
  // that the solver may pick any n.
  assign written = u_formatter.write_enable;
  assign sent    = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written_count <= 8'd0;
      sent_count    <= 8'd0;
      tracking      <= 1'b0;
    end else begin
      written_count <= written_count + 8'(written);
      sent_count    <= sent_count + 8'(sent);
      if (tracking && sent && sent_count == tracked_index) begin
        tracking <= 1'b0;
      end else if (!tracking && written && mark) begin
        tracking <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!tracking && written && mark) begin
      tracked_index  <= written_count;
      tracked_record <= u_formatter.write_record;
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Oldest first: the port register, the skid register, then the FIFO from
  // its head
  assign in_flight = 4'(u_formatter.held) + u_formatter.fifo_count;
  assign place     = tracked_index - sent_count;

  always_comb begin
    if (place == 8'd0 && u_formatter.port_valid) begin
      record_at_place = u_formatter.port_data;
    end else if (place == 8'd1 && u_formatter.skid_valid) begin
      record_at_place = u_formatter.skid_data;
    end else begin
      record_at_place = u_formatter.entry[3'(place - 8'(u_formatter.held))];
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  always_comb begin
    if (reset_n) begin
      order_held: assert (!(tracking && sent && sent_count == tracked_index)
                          || m_axis_tdata == tracked_record);
    end
  end

  // Admission by the rule of the specification (section 4), with the port
  // and skid registers counted as entries in use (speed grade plan): a hop's
  // peak record is written exactly when the records in use plus those
  // promised number at most four, a reply is taken only when they number
  // fewer than eight, and each hop that is not admitted counts one drop.
  assign in_use_promised = in_flight + 4'(u_formatter.promised);

  always_comb begin
    if (reset_n) begin
      admission_rule: assert (!u_formatter.peak_take
                              || (u_formatter.write_enable == (in_use_promised <= 4'd4)));
      reply_rule:     assert (reply_ready == (in_use_promised < 4'd8 && !peak_valid
                                              && !u_formatter.fine_held));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      counting     <= 1'b0;
      drop_due     <= 1'b0;
      drops_before <= 16'd0;
    end else begin
      counting     <= 1'b1;
      drop_due     <= u_formatter.peak_take && !(in_use_promised <= 4'd4);
      drops_before <= drop_count;
    end
  end

  always_comb begin
    if (reset_n && counting) begin
      drop_counted: assert (drop_count == drops_before
                            + 16'(drop_due && drops_before != 16'hFFFF));
    end
  end

  // The queue's shape, so that induction starts only from states the
  // formatter can reach. A check of a visible fault leaves them out, so
  // that it fails on the record sent.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (reset_n) begin
        count_held:    assert (8'(in_flight) == written_count - sent_count);
        place_held:    assert (!tracking || (place < 8'(in_flight) && record_at_place == tracked_record));
        occupied_held: assert ((u_formatter.occupied & (u_formatter.occupied + 6'd1)) == 6'd0);
      end
    end
  end

endmodule
