diff --git a/rtl/tsa.sv b/rtl/tsa.sv
index 17d9bb4..cd0cf24 100644
--- a/rtl/tsa.sv
+++ b/rtl/tsa.sv
@@ -27,6 +27,7 @@ module tsa
 
   localparam int         W             = FFT_WIDTH;
   localparam logic [4:0] HANDOFF_LIMIT = 5'd21;
+  localparam logic [4:0] HANDOFF_LOAD  = HANDOFF_LIMIT - 5'd1;
 
   logic         core_reset_n;
   logic         ddc_reset_n;
@@ -293,10 +294,14 @@ module tsa
     end
   end
 
+  // The limit counts cycles 0 to 20 and the base uses all of them, so the
+  // load must come at a count of exactly 20. A later load would be a cycle
+  // over the limit, and an earlier one means a step of the handoff was lost.
   always_ff @(posedge clk_core) begin
     if (handoff_armed) begin
-      assert (nco_start || (handoff_cycles < HANDOFF_LIMIT))
-        else $error("tsa: NCO started more than %0d cycles after the last bin", HANDOFF_LIMIT);
+      assert (nco_start == (handoff_cycles == HANDOFF_LOAD))
+        else $error("tsa: nco_start %0b at handoff count %0d, the NCO must load at exactly %0d",
+                    nco_start, handoff_cycles, HANDOFF_LOAD);
     end
   end
 
diff --git a/rtl/tsa_fine.sv b/rtl/tsa_fine.sv
index 3c9020d..0e41b97 100644
--- a/rtl/tsa_fine.sv
+++ b/rtl/tsa_fine.sv
@@ -25,7 +25,7 @@ module tsa_fine
 
   logic                start;
   logic signed [16:0]  frequency;
-  logic [15:0]         start_phase;
+  logic [15:0]         preload_phase;
   logic [HOP_BITS-1:0] hop;
   logic [15:0]         freq_tol;
   logic [15:0]         phase_tol;
@@ -38,8 +38,8 @@ module tsa_fine
   logic signed [11:0]  sine;
   logic signed [18:0]  rotated_i;
   logic signed [18:0]  rotated_q;
-  logic [2:1]          product_valid;
-  logic [2:1]          product_last;
+  logic [3:1]          product_valid;
+  logic [3:1]          product_last;
   logic signed [23:0]  sum_i;
   logic signed [23:0]  sum_q;
   logic                sum_done;
@@ -62,6 +62,10 @@ module tsa_fine
   logic                record_settled;
   logic                record_reference;
 
+  // Pass checks
+  logic                pass_open;
+  logic [7:0]          products_added;
+
   // ==========================================================================
   // Pass start
   // ==========================================================================
@@ -74,13 +78,14 @@ module tsa_fine
       hop         <= freq_tag.hop;
       freq_tol    <= freq_tag.freq_tol;
       phase_tol   <= freq_tag.phase_tol;
-
-      // phi[0] is -64 times the increment, of which only F[9:0] reaches
-      // bits 31:16
-      start_phase <= {-freq[9:0], 6'd0};
     end
   end
 
+  // phi[0] is -64 times the increment, of which only F[9:0] reaches bits
+  // 31:16. It goes to the NCO in the start cycle, straight from the peak
+  // search's register.
+  assign preload_phase = {-freq[9:0], 6'd0};
+
   // ==========================================================================
   // Sample reads
   // ==========================================================================
@@ -103,10 +108,11 @@ module tsa_fine
 
   tsa_fine_nco u_nco (
     .clk         (clk),
+    .preload     (start),
     .load        (nco_start),
     .step        (fine_data_valid),
     .increment   (frequency[15:0]),
-    .start_phase (start_phase),
+    .start_phase (preload_phase),
     .cosine      (cosine),
     .sine        (sine)
   );
@@ -126,7 +132,7 @@ module tsa_fine
     if (start) begin
       sum_i <= 24'sd0;
       sum_q <= 24'sd0;
-    end else if (product_valid[2]) begin
+    end else if (product_valid[3]) begin
       sum_i <= sum_i + 24'(rotated_i);
       sum_q <= sum_q + 24'(rotated_q);
     end
@@ -208,9 +214,9 @@ module tsa_fine
         sample_count <= sample_count + 7'd1;
       end
 
-      product_valid <= flush ? 2'b00 : {product_valid[1], fine_data_valid};
-      product_last  <= {product_last[1], fine_data_valid && sample_count == LAST_SAMPLE};
-      sum_done      <= product_valid[2] && product_last[2] && !flush;
+      product_valid <= flush ? 3'b000 : {product_valid[2:1], fine_data_valid};
+      product_last  <= {product_last[2:1], fine_data_valid && sample_count == LAST_SAMPLE};
+      sum_done      <= product_valid[3] && product_last[3] && !flush;
 
       if (flush) begin
         reference_valid <= 1'b0;
@@ -229,4 +235,36 @@ module tsa_fine
   assign fine_valid  = record_valid && !flush;
   assign fine_record = {4'd2, hop, phase, record_settled, record_reference, 4'd0, magnitude};
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // Only the assertions read these registers, and synthesis removes them
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      pass_open <= 1'b0;
+    end else if (start) begin
+      pass_open <= 1'b1;
+    end else if (flush || record_valid) begin
+      pass_open <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      products_added <= 8'd0;
+    end else if (product_valid[3]) begin
+      products_added <= products_added + 8'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_n) begin
+      assert (!(start && pass_open && !record_valid))
+        else $error("tsa_fine: pass started before the previous one ended");
+      assert (!sum_done || products_added == 8'd128)
+        else $error("tsa_fine: %0d products added in a pass, not 128", products_added);
+    end
+  end
+
 endmodule
diff --git a/rtl/tsa_fine_cordic.sv b/rtl/tsa_fine_cordic.sv
index 40149c5..3ea7058 100644
--- a/rtl/tsa_fine_cordic.sv
+++ b/rtl/tsa_fine_cordic.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// tsa_fine_cordic.sv : vectoring CORDIC, one iteration a cycle
+// tsa_fine_cordic.sv : vectoring CORDIC, one iteration in two cycles
 // ============================================================================
 
 module tsa_fine_cordic
@@ -16,9 +16,11 @@ module tsa_fine_cordic
   output logic [25:0]        magnitude
 );
 
-  localparam logic [3:0] LAST_STEP = 4'(CORDIC_STEPS - 1);
+  localparam logic [3:0] LAST_STEP  = 4'(CORDIC_STEPS - 1);
+  localparam logic [4:0] DONE_CYCLE = 5'(2 * CORDIC_STEPS + 1);
 
   logic                  busy;
+  logic                  adding;
   logic [3:0]            step;
   logic signed [26:0]    x;
   logic signed [26:0]    y;
@@ -26,15 +28,30 @@ module tsa_fine_cordic
   logic signed [26:0]    x_shifted;
   logic signed [26:0]    y_shifted;
   logic [ANGLE_BITS-1:0] angle;
+  logic                  y_negative;
+
+  // Iteration checks
+  logic [4:0]            cycles;
+  logic [3:0]            step_before;
+  logic                  added_before;
 
   // ==========================================================================
   // Iteration
   // ==========================================================================
 
-  assign x_shifted = x >>> step;
-  assign y_shifted = y >>> step;
-  assign angle     = arctangent(step);
+  // Shift cycle. The shifter and the add or subtract each get a cycle of
+  // their own. x and y hold meanwhile, so every iteration gives the values
+  // of the single-cycle form.
+  always_ff @(posedge clk) begin
+    if (busy && !adding) begin
+      x_shifted  <= x >>> step;
+      y_shifted  <= y >>> step;
+      angle      <= arctangent(step);
+      y_negative <= y[26];
+    end
+  end
 
+  // Add cycle
   always_ff @(posedge clk) begin
     if (start) begin
 
@@ -49,9 +66,9 @@ module tsa_fine_cordic
         z <= 16'h0000;
       end
 
-    end else if (busy) begin
+    end else if (busy && adding) begin
 
-      if (y >= 0) begin
+      if (!y_negative) begin
         x <= x + y_shifted;
         y <= y - x_shifted;
         z <= z + angle;
@@ -70,22 +87,54 @@ module tsa_fine_cordic
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      busy <= 1'b0;
-      step <= 4'd0;
-      done <= 1'b0;
+      busy   <= 1'b0;
+      adding <= 1'b0;
+      step   <= 4'd0;
+      done   <= 1'b0;
     end else begin
-      if (flush || step == LAST_STEP) begin
+      if (flush || (adding && step == LAST_STEP)) begin
         busy <= 1'b0;
       end else if (start) begin
         busy <= 1'b1;
       end
 
-      step <= (busy && !flush && step != LAST_STEP) ? step + 4'd1 : 4'd0;
-      done <= (step == LAST_STEP) && !flush;
+      adding <= busy && !adding && !flush;
+
+      if (!busy || flush || (adding && step == LAST_STEP)) begin
+        step <= 4'd0;
+      end else if (adding) begin
+        step <= step + 4'd1;
+      end
+
+      done <= adding && (step == LAST_STEP) && !flush;
     end
   end
 
   assign phase     = z;
   assign magnitude = x[25:0];
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // Only the assertions read these registers, and synthesis removes them
+  always_ff @(posedge clk) begin
+    if (start) begin
+      cycles <= 5'd1;
+    end else if (cycles != 5'd31) begin
+      cycles <= cycles + 5'd1;
+    end
+    step_before  <= step;
+    added_before <= adding;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_n) begin
+      assert (!done || cycles == DONE_CYCLE)
+        else $error("tsa_fine_cordic: done %0d cycles after start, not %0d", cycles, DONE_CYCLE);
+      assert (step == step_before || step == 4'd0 || (added_before && step == step_before + 4'd1))
+        else $error("tsa_fine_cordic: step %0d follows %0d without an add cycle", step, step_before);
+    end
+  end
+
 endmodule
diff --git a/rtl/tsa_fine_demod.sv b/rtl/tsa_fine_demod.sv
index f6269eb..0f6ce2f 100644
--- a/rtl/tsa_fine_demod.sv
+++ b/rtl/tsa_fine_demod.sv
@@ -16,6 +16,14 @@ module tsa_fine_demod (
   logic signed [5:0]  sine_high;
   logic signed [6:0]  cosine_low;
   logic signed [6:0]  sine_low;
+  logic signed [21:0] real_high_cosine;
+  logic signed [21:0] real_high_sine;
+  logic signed [21:0] imag_high_cosine;
+  logic signed [21:0] imag_high_sine;
+  logic signed [22:0] real_low_cosine;
+  logic signed [22:0] real_low_sine;
+  logic signed [22:0] imag_low_cosine;
+  logic signed [22:0] imag_low_sine;
   logic signed [22:0] real_high;
   logic signed [22:0] imag_high;
   logic signed [23:0] real_low;
@@ -34,11 +42,28 @@ module tsa_fine_demod (
   assign cosine_low  = {1'b0, cosine[5:0]};
   assign sine_low    = {1'b0, sine[5:0]};
 
+  // The products are registered separately, so that the stage holds one
+  // multiplier and its final adder. The sums below are exact at every width.
   always_ff @(posedge clk) begin
-    real_high <= sample_i * cosine_high + sample_q * sine_high;
-    real_low  <= sample_i * cosine_low + sample_q * sine_low;
-    imag_high <= sample_q * cosine_high - sample_i * sine_high;
-    imag_low  <= sample_q * cosine_low - sample_i * sine_low;
+    real_high_cosine <= sample_i * cosine_high;
+    real_high_sine   <= sample_q * sine_high;
+    imag_high_cosine <= sample_q * cosine_high;
+    imag_high_sine   <= sample_i * sine_high;
+    real_low_cosine  <= sample_i * cosine_low;
+    real_low_sine    <= sample_q * sine_low;
+    imag_low_cosine  <= sample_q * cosine_low;
+    imag_low_sine    <= sample_i * sine_low;
+  end
+
+  // ==========================================================================
+  // Pair sums
+  // ==========================================================================
+
+  always_ff @(posedge clk) begin
+    real_high <= real_high_cosine + real_high_sine;
+    real_low  <= real_low_cosine + real_low_sine;
+    imag_high <= imag_high_cosine - imag_high_sine;
+    imag_low  <= imag_low_cosine - imag_low_sine;
   end
 
   // ==========================================================================
diff --git a/rtl/tsa_fine_nco.sv b/rtl/tsa_fine_nco.sv
index 7ee6c8d..8d2b39b 100644
--- a/rtl/tsa_fine_nco.sv
+++ b/rtl/tsa_fine_nco.sv
@@ -6,6 +6,7 @@ module tsa_fine_nco
   import tsa_fine_rom_pkg::*;
 (
   input  logic               clk,
+  input  logic               preload,
   input  logic               load,
   input  logic               step,
   input  logic [15:0]        increment,
@@ -17,7 +18,6 @@ module tsa_fine_nco
   // Bits 31:16 of the 32-bit phase. The increment is F * 2^16, so the low
   // half of the accumulator never leaves zero and is not built.
   logic [15:0]        phase;
-  logic [15:0]        current;
   logic [1:0]         quadrant;
   logic [5:0]         offset;
   logic [10:0]        direct;
@@ -29,15 +29,20 @@ module tsa_fine_nco
   // Phase
   // ==========================================================================
 
-  // A load restarts at start_phase, phi[0] = -64 * inc, which the fine
-  // stage registers with the frequency so that the negation stays off the
-  // table look-up. The register then holds the phase one sample ahead of the
-  // coefficients.
-  assign current = load ? start_phase : phase;
+  // The preload sets phi[0] = -64 * inc one cycle ahead of the load, so
+  // that the table is always addressed by the register and the load only
+  // enables it. After the load the register holds the phase one sample
+  // ahead of the coefficients.
+  always_ff @(posedge clk) begin
+    if (preload) begin
+      phase <= start_phase;
+    end else if (load || step) begin
+      phase <= phase + increment;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (load || step) begin
-      phase  <= current + increment;
       cosine <= cosine_next;
       sine   <= sine_next;
     end
@@ -47,8 +52,8 @@ module tsa_fine_nco
   // Quarter-wave lookup
   // ==========================================================================
 
-  assign quadrant = current[15:14];
-  assign offset   = current[13:8];
+  assign quadrant = phase[15:14];
+  assign offset   = phase[13:8];
   assign direct   = sine_quarter({1'b0, offset});
   assign mirror   = sine_quarter(7'd64 - {1'b0, offset});
 
@@ -73,4 +78,13 @@ module tsa_fine_nco
     endcase
   end
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  always_ff @(posedge clk) begin
+    assert (!(preload && (load || step)))
+      else $error("tsa_fine_nco: preload over a running phase");
+  end
+
 endmodule
diff --git a/rtl/tsa_formatter.sv b/rtl/tsa_formatter.sv
index 8f91acf..5d6c023 100644
--- a/rtl/tsa_formatter.sv
+++ b/rtl/tsa_formatter.sv
@@ -22,14 +22,24 @@ module tsa_formatter (
   output logic [15:0] drop_count
 );
 
-  localparam int ENTRIES = 8;
+  localparam int ENTRIES = 6;
 
-  // Entry 0 is the head and drives m_axis directly. The entries are a packed
-  // array, so that synthesis keeps them as registers under their own names
-  // instead of merging them into wide memory words.
+  // The entries are a packed array, so that synthesis keeps them as
+  // registers under their own names instead of merging them into wide memory
+  // words.
   logic [ENTRIES-1:0][63:0] entry;
   logic [ENTRIES-1:0] occupied;
 
+  // Port and skid registers between the FIFO head and m_axis
+  logic [63:0]        port_data;
+  logic               port_valid;
+  logic [63:0]        skid_data;
+  logic               skid_valid;
+  logic [1:0]         held;
+  logic [2:0]         claimed;
+  logic               port_load;
+  logic               sent;
+
   // Hops whose peak record has been decided and whose fine record is due
   logic [1:0]         pending_valid;
   logic [1:0]         pending_admitted;
@@ -51,6 +61,13 @@ module tsa_formatter (
   logic [ENTRIES-1:0] occupied_above;
   logic [ENTRIES-1:0] occupied_below;
 
+  // Output checks
+  logic               stalled_before;
+  logic [63:0]        data_before;
+  logic [15:0]        popped_count;
+  logic [15:0]        sent_count;
+  logic [3:0]         fifo_count;
+
   // ==========================================================================
   // Admission
   // ==========================================================================
@@ -58,18 +75,28 @@ module tsa_formatter (
   assign promised = {1'b0, pending_valid[0] && pending_admitted[0]}
                   + {1'b0, pending_valid[1] && pending_admitted[1]};
 
-  // Entries in use plus promised, read from the thermometer of occupied
-  // entries: at most four to admit a hop, fewer than eight for a reply.
+  // The port and skid registers hold records in use as the entries do
+  assign held    = {1'b0, port_valid} + {1'b0, skid_valid};
+  assign claimed = {1'b0, held} + {1'b0, promised};
+
+  // Records in use plus promised, read from the thermometer of occupied
+  // entries: at most four to admit a hop, fewer than eight for a reply. A
+  // reply with one claim or none always has room, because the FIFO never
+  // holds more than six.
   always_comb begin
-    case (promised)
-      2'd0:    admit_room = !occupied[4];
-      2'd1:    admit_room = !occupied[3];
-      default: admit_room = !occupied[2];
+    case (claimed)
+      3'd0:    admit_room = !occupied[4];
+      3'd1:    admit_room = !occupied[3];
+      3'd2:    admit_room = !occupied[2];
+      3'd3:    admit_room = !occupied[1];
+      default: admit_room = !occupied[0];
     endcase
-    case (promised)
-      2'd0:    reply_room = !occupied[7];
-      2'd1:    reply_room = !occupied[6];
-      default: reply_room = !occupied[5];
+    case (claimed)
+      3'd0,
+      3'd1:    reply_room = 1'b1;
+      3'd2:    reply_room = !occupied[5];
+      3'd3:    reply_room = !occupied[4];
+      default: reply_room = !occupied[3];
     endcase
   end
 
@@ -159,8 +186,9 @@ module tsa_formatter (
   // Output FIFO
   // ==========================================================================
 
-  // Shift toward the head on each transfer
-  assign pop = occupied[0] && m_axis_tready;
+  // Shift toward the head whenever the skid register is free. m_axis_tready
+  // reaches no entry, so its path ends at the port register and skid_valid.
+  assign pop = occupied[0] && !skid_valid;
 
   assign occupied_above = {1'b0, occupied[ENTRIES-1:1]};
   assign occupied_below = {occupied[ENTRIES-2:0], 1'b1};
@@ -190,8 +218,43 @@ module tsa_formatter (
     end
   end
 
-  assign m_axis_tdata  = entry[0];
-  assign m_axis_tvalid = occupied[0];
+  // ==========================================================================
+  // Port and skid registers
+  // ==========================================================================
+
+  // The port takes the skid's record first, since it is older than any in
+  // the FIFO. The skid takes the head on every pop and counts only when
+  // skid_valid is set.
+  assign sent      = port_valid && m_axis_tready;
+  assign port_load = !port_valid || m_axis_tready;
+
+  always_ff @(posedge clk) begin
+    if (port_load) begin
+      port_data <= skid_valid ? skid_data : entry[0];
+    end
+    if (pop) begin
+      skid_data <= entry[0];
+    end
+  end
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      port_valid <= 1'b0;
+      skid_valid <= 1'b0;
+    end else begin
+      if (port_load) begin
+        port_valid <= skid_valid || pop;
+      end
+      if (skid_valid) begin
+        skid_valid <= !m_axis_tready;
+      end else begin
+        skid_valid <= pop && port_valid && !m_axis_tready;
+      end
+    end
+  end
+
+  assign m_axis_tdata  = port_data;
+  assign m_axis_tvalid = port_valid;
 
   // ==========================================================================
   // Checks
@@ -208,4 +271,46 @@ module tsa_formatter (
     end
   end
 
+  // Only the assertions read these registers, and synthesis removes them
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      stalled_before <= 1'b0;
+      popped_count   <= 16'd0;
+      sent_count     <= 16'd0;
+    end else begin
+      stalled_before <= m_axis_tvalid && !m_axis_tready;
+      popped_count   <= popped_count + 16'(pop);
+      sent_count     <= sent_count + 16'(sent);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    data_before <= m_axis_tdata;
+  end
+
+  always_comb begin
+    fifo_count = 4'd0;
+    for (int i = 0; i < ENTRIES; i++) begin
+      fifo_count = fifo_count + 4'(occupied[i]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_n) begin
+      record_held:     assert (!stalled_before || (m_axis_tvalid && m_axis_tdata == data_before))
+        else $error("tsa_formatter: record changed or withdrawn before its transfer");
+      skid_behind:     assert (port_valid || !skid_valid)
+        else $error("tsa_formatter: skid register full with the port empty");
+      skid_kept:       assert (!(pop && skid_valid))
+        else $error("tsa_formatter: pop with the skid register full");
+      records_counted: assert (popped_count - sent_count == 16'(held))
+        else $error("tsa_formatter: %0d records popped, %0d sent, %0d held",
+                    popped_count, sent_count, held);
+      records_bounded: assert (5'(fifo_count) + 5'(claimed) <= 5'd8)
+        else $error("tsa_formatter: %0d records in use and promised", fifo_count + 4'(claimed));
+      fifo_bounded:    assert (!(write_enable && !pop && occupied[ENTRIES-1]))
+        else $error("tsa_formatter: record written to a full FIFO");
+    end
+  end
+
 endmodule
