// ============================================================================
// tsa_sample_fifo.sv : sample stream crossing from clk_ddc to clk_core
// ============================================================================

module tsa_sample_fifo (
  input  logic        clk_ddc,
  input  logic        ddc_reset_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        clk_core,
  input  logic        core_reset_n,
  output logic        read_valid,
  output logic [32:0] read_data,
  input  logic        read_ready,
  output logic        flush
);

  localparam int DEPTH = 16;

  typedef enum logic [1:0] {
    STREAMING,
    FLUSH_REQUEST,
    FLUSH_CLEARED,
    FLUSH_RELEASED
  } write_state_t;

  logic [32:0]  memory [DEPTH];

  // clk_ddc side
  write_state_t write_state;
  write_state_t write_state_next;
  logic [32:0]  input_word;
  logic         input_valid;
  logic [4:0]   write_pointer;
  logic [4:0]   write_increment;
  logic [4:0]   write_advanced;
  logic [4:0]   write_gray;
  logic         flush_request;
  logic         clear_write;
  logic [4:0]   read_gray_sync;
  logic [4:0]   read_pointer_sync;
  logic [4:0]   fill;
  logic         flush_ack_sync;

  // clk_core side
  logic [4:0]   read_pointer;
  logic [4:0]   read_increment;
  logic [4:0]   read_gray;
  logic [4:0]   write_gray_sync;
  logic         flush_request_sync;
  logic         flush_ack;
  logic         awaiting_flush;
  logic         start_flush;
  logic         load;

  // ==========================================================================
  // Write side (clk_ddc)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  // input_valid is the write enable of the memory and of both pointers, and
  // none of them has a reset. It has none either, so that it changes only at
  // clk_ddc edges and every one of its loads takes the same value: a reset
  // clears it at the next edge through s_axis_tready. Cleared asynchronously,
  // it could reach a pointer before an entry and publish a stale entry.
  always_ff @(posedge clk_ddc) begin
    input_word  <= {s_axis_tuser, s_axis_tdata};
    input_valid <= s_axis_tvalid && s_axis_tready;
  end

  // --------------------------------------------------------------------------
  // Memory and write pointer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_ddc) begin
    if (input_valid) begin
      memory[write_pointer[3:0]] <= input_word;
    end
  end

  assign write_increment = write_pointer + 5'd1;
  assign write_advanced  = input_valid ? write_increment : write_pointer;

  // The pointer has no reset. A reset must never move it while the core's
  // synchronizer samples it, and it is cleared only while the core
  // acknowledges.
  always_ff @(posedge clk_ddc) begin
    if (clear_write) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
    end else if (input_valid) begin
      write_pointer <= write_increment;
      write_gray    <= write_increment ^ (write_increment >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Fill level and ready
  // --------------------------------------------------------------------------

  tsa_sync #(.WIDTH(5)) u_read_gray_sync (
    .clk     (clk_ddc),
    .reset_n (ddc_reset_n),
    .d       (read_gray),
    .q       (read_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_pointer_sync[i] = ^(read_gray_sync >> i);
    end
  end

  // Ready counts a transfer whenever it was offered, whether or not
  // s_axis_tvalid was high, to keep the valid pin off this adder. The cost
  // is one entry of slack for a cycle.
  assign fill = write_advanced + {4'd0, s_axis_tready} - read_pointer_sync;

  always_ff @(posedge clk_ddc or negedge ddc_reset_n) begin
    if (!ddc_reset_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (write_state_next == STREAMING) && (fill < 5'd16);
    end
  end

  // --------------------------------------------------------------------------
  // Flush handshake
  // --------------------------------------------------------------------------

  tsa_sync u_flush_ack_sync (
    .clk     (clk_ddc),
    .reset_n (ddc_reset_n),
    .d       (flush_ack),
    .q       (flush_ack_sync)
  );

  // This side is reset by either pin and leaves reset requesting a flush.
  // An acknowledge left from an earlier flush can be taken at once: the
  // core sees the new request within three core cycles, well inside the
  // two-cycle reset release here, and holds its acknowledge from then on.
  always_comb begin
    write_state_next = write_state;
    case (write_state)
      FLUSH_REQUEST: begin
        if (flush_ack_sync) begin
          write_state_next = FLUSH_CLEARED;
        end
      end
      FLUSH_CLEARED: begin
        write_state_next = FLUSH_RELEASED;
      end
      FLUSH_RELEASED: begin
        if (!flush_ack_sync) begin
          write_state_next = STREAMING;
        end
      end
      default: ;
    endcase
  end

  assign clear_write = (write_state == FLUSH_REQUEST) && (write_state_next == FLUSH_CLEARED);

  // The request falls one clk_ddc cycle after the pointer clears. That is
  // longer than a core period and lets the cleared Gray pointer pass the
  // core's synchronizer before the core resumes.
  always_ff @(posedge clk_ddc or negedge ddc_reset_n) begin
    if (!ddc_reset_n) begin
      write_state   <= FLUSH_REQUEST;
      flush_request <= 1'b1;
    end else begin
      write_state   <= write_state_next;
      flush_request <= (write_state_next == FLUSH_REQUEST) || (write_state_next == FLUSH_CLEARED);
    end
  end

  // ==========================================================================
  // Read side (clk_core)
  // ==========================================================================

  tsa_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk     (clk_core),
    .reset_n (core_reset_n),
    .d       (write_gray),
    .q       (write_gray_sync)
  );

  tsa_sync u_flush_request_sync (
    .clk     (clk_core),
    .reset_n (core_reset_n),
    .d       (flush_request),
    .q       (flush_request_sync)
  );

  // --------------------------------------------------------------------------
  // Flush handshake
  // --------------------------------------------------------------------------

  // After a core reset the read pointer is stale and the synchronized write
  // pointer reads zero. Nothing is read until a flush has run.
  assign start_flush = flush_request_sync && !flush_ack;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      flush_ack      <= 1'b0;
      awaiting_flush <= 1'b1;
      flush          <= 1'b0;
    end else begin
      flush <= start_flush;
      if (start_flush) begin
        flush_ack      <= 1'b1;
        awaiting_flush <= 1'b0;
      end else if (!flush_request_sync) begin
        flush_ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read pointer and output register
  // --------------------------------------------------------------------------

  // A word is taken only while the Gray pointers differ, and has then been
  // stable for the synchronizer's latency.
  assign load = !flush_ack && !awaiting_flush
             && (write_gray_sync != read_gray)
             && (!read_valid || read_ready);

  assign read_increment = read_pointer + 5'd1;

  always_ff @(posedge clk_core) begin
    if (start_flush) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
    end else if (load) begin
      read_pointer <= read_increment;
      read_gray    <= read_increment ^ (read_increment >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      read_data <= memory[read_pointer[3:0]];
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_valid <= 1'b0;
    end else if (start_flush) begin
      read_valid <= 1'b0;
    end else if (load) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
