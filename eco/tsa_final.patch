diff --git a/rtl/tsa.sv b/rtl/tsa.sv
index 17d9bb4..7f478e4 100644
--- a/rtl/tsa.sv
+++ b/rtl/tsa.sv
@@ -73,6 +73,7 @@ module tsa
 
   // Peak search to fine stage and formatter
   logic         peak_valid;
+  logic         second_valid;
   logic [63:0]  peak_record;
   logic         freq_valid;
   logic [16:0]  freq;
@@ -214,22 +215,23 @@ module tsa
   );
 
   tsa_peak u_peak (
-    .clk         (clk_core),
-    .reset_n     (core_reset_n),
-    .flush       (flush),
-    .scan_en     (scan_en),
-    .bin_valid   (bin_valid),
-    .bin_re      (bin_re),
-    .bin_im      (bin_im),
-    .bin_index   (bin_index),
-    .bin_first   (bin_first),
-    .bin_last    (bin_last),
-    .bin_tag     (bin_tag),
-    .peak_valid  (peak_valid),
-    .peak_record (peak_record),
-    .freq_valid  (freq_valid),
-    .freq        (freq),
-    .freq_tag    (freq_tag)
+    .clk          (clk_core),
+    .reset_n      (core_reset_n),
+    .flush        (flush),
+    .scan_en      (scan_en),
+    .bin_valid    (bin_valid),
+    .bin_re       (bin_re),
+    .bin_im       (bin_im),
+    .bin_index    (bin_index),
+    .bin_first    (bin_first),
+    .bin_last     (bin_last),
+    .bin_tag      (bin_tag),
+    .peak_valid   (peak_valid),
+    .second_valid (second_valid),
+    .peak_record  (peak_record),
+    .freq_valid   (freq_valid),
+    .freq         (freq),
+    .freq_tag     (freq_tag)
   );
 
   // ==========================================================================
@@ -258,6 +260,7 @@ module tsa
     .reset_n       (core_reset_n),
     .flush         (flush),
     .peak_valid    (peak_valid),
+    .second_valid  (second_valid),
     .peak_record   (peak_record),
     .fine_valid    (fine_valid),
     .fine_record   (fine_record),
diff --git a/rtl/tsa_formatter.sv b/rtl/tsa_formatter.sv
index 8f91acf..4233cd1 100644
--- a/rtl/tsa_formatter.sv
+++ b/rtl/tsa_formatter.sv
@@ -8,6 +8,7 @@ module tsa_formatter (
   input  logic        flush,
 
   input  logic        peak_valid,
+  input  logic        second_valid,
   input  logic [63:0] peak_record,
   input  logic        fine_valid,
   input  logic [63:0] fine_record,
@@ -35,12 +36,18 @@ module tsa_formatter (
   logic [1:0]         pending_admitted;
   logic [1:0]         promised;
 
+  // The latest hop's second-peak record, due before the next peak record
+  logic               second_pending;
+  logic               second_admitted;
+
   logic               fine_held;
   logic [63:0]        fine_held_record;
 
   logic               admit_room;
   logic               reply_room;
   logic               peak_take;
+  logic               second_take;
+  logic               second_written;
   logic               fine_take;
   logic               fine_admitted;
   logic               reply_take;
@@ -55,36 +62,41 @@ module tsa_formatter (
   // Admission
   // ==========================================================================
 
-  assign promised = {1'b0, pending_valid[0] && pending_admitted[0]}
+  assign promised = {1'b0, second_pending && second_admitted}
+                  + {1'b0, pending_valid[0] && pending_admitted[0]}
                   + {1'b0, pending_valid[1] && pending_admitted[1]};
 
   // Entries in use plus promised, read from the thermometer of occupied
-  // entries: at most four to admit a hop, fewer than eight for a reply.
+  // entries: at most three to admit a hop, fewer than eight for a reply.
   always_comb begin
     case (promised)
-      2'd0:    admit_room = !occupied[4];
-      2'd1:    admit_room = !occupied[3];
-      default: admit_room = !occupied[2];
+      2'd0:    admit_room = !occupied[3];
+      2'd1:    admit_room = !occupied[2];
+      2'd2:    admit_room = !occupied[1];
+      default: admit_room = !occupied[0];
     endcase
     case (promised)
       2'd0:    reply_room = !occupied[7];
       2'd1:    reply_room = !occupied[6];
-      default: reply_room = !occupied[5];
+      2'd2:    reply_room = !occupied[5];
+      default: reply_room = !occupied[4];
     endcase
   end
 
-  // One write a cycle: a peak record at once, since it is a pulse, then a
-  // held fine record, then a reply.
-  assign peak_take     = peak_valid && !flush;
-  assign fine_take     = fine_held && !peak_valid && !flush;
-  assign fine_admitted = fine_take && pending_valid[0] && pending_admitted[0];
-  assign reply_ready   = reply_room && !peak_valid && !fine_held;
-  assign reply_take    = reply_valid && reply_ready;
+  // One write a cycle: a peak or second-peak record at once, since both are
+  // pulses and never meet, then a held fine record, then a reply.
+  assign peak_take      = peak_valid && !flush;
+  assign second_take    = second_valid && !flush;
+  assign second_written = second_take && second_pending && second_admitted;
+  assign fine_take      = fine_held && !peak_valid && !second_valid && !flush;
+  assign fine_admitted  = fine_take && pending_valid[0] && pending_admitted[0];
+  assign reply_ready    = reply_room && !peak_valid && !second_valid && !fine_held;
+  assign reply_take     = reply_valid && reply_ready;
 
-  assign write_enable  = (peak_take && admit_room) || fine_admitted || reply_take;
+  assign write_enable   = (peak_take && admit_room) || second_written || fine_admitted || reply_take;
 
   always_comb begin
-    if (peak_valid) begin
+    if (peak_valid || second_valid) begin
       write_record = peak_record;
     end else if (fine_held) begin
       write_record = fine_held_record;
@@ -143,6 +155,25 @@ module tsa_formatter (
     end
   end
 
+  // Second-peak record due
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      second_pending <= 1'b0;
+    end else if (flush) begin
+      second_pending <= 1'b0;
+    end else if (peak_take) begin
+      second_pending <= 1'b1;
+    end else if (second_take) begin
+      second_pending <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (peak_take) begin
+      second_admitted <= admit_room;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Drop counter
   // --------------------------------------------------------------------------
@@ -198,13 +229,20 @@ module tsa_formatter (
   // ==========================================================================
 
   // At most two hops are pending, and a held fine record leaves long before
-  // the next one arrives, because a fine pass ends within its hop.
+  // the next one arrives, because a fine pass ends within its hop. A hop's
+  // second-peak record comes 16 cycles after its peak record.
   always_ff @(posedge clk) begin
     if (!flush) begin
       assert (!(peak_take && pending_valid[1]))
         else $error("tsa_formatter: a third hop is pending");
       assert (!(fine_valid && fine_held && !fine_take))
         else $error("tsa_formatter: fine record overwritten");
+      assert (!(peak_valid && second_valid))
+        else $error("tsa_formatter: peak and second-peak records at once");
+      assert (!(second_take && !second_pending))
+        else $error("tsa_formatter: second-peak record with no hop pending");
+      assert (!(peak_take && second_pending))
+        else $error("tsa_formatter: second-peak record missing before the next hop");
     end
   end
 
diff --git a/rtl/tsa_peak.sv b/rtl/tsa_peak.sv
index ae441f7..eb44091 100644
--- a/rtl/tsa_peak.sv
+++ b/rtl/tsa_peak.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// tsa_peak.sv : peak search, spectrum banks and interpolation
+// tsa_peak.sv : ranked peak search, spectrum banks and interpolation
 // ============================================================================
 
 module tsa_peak
@@ -17,6 +17,7 @@ module tsa_peak
   input  logic                        bin_last,
   input  frame_tag_t                  bin_tag,
   output logic                        peak_valid,
+  output logic                        second_valid,
   output logic [63:0]                 peak_record,
   output logic                        freq_valid,
   output logic [16:0]                 freq,
@@ -25,12 +26,23 @@ module tsa_peak
 
   localparam int W             = FFT_WIDTH;
   localparam int DIVIDER_WIDTH = 2 * W + 1;
+  localparam int RANKS         = 10;
 
-  // Handoff steps, from the cycle after the last bin's compare
-  localparam logic [3:0] STEP_READ_BELOW = 4'd0;
-  localparam logic [3:0] STEP_READ_ABOVE = 4'd1;
-  localparam logic [3:0] STEP_DIVIDE     = 4'd6;
-  localparam logic [3:0] STEP_OUTPUT     = 4'd15;
+  // Bins k0 - 4 to k0 + 4 lie 0 to 8 above k0 - 4
+  localparam logic [7:0] EXCLUSION_REACH = 8'd4;
+  localparam logic [7:0] EXCLUSION_SPAN  = 8'd8;
+
+  // Handoff steps within a pass, from the cycle after the last bin's
+  // compare. The main peak takes steps 0 to 15, the second peak 16 to 31.
+  localparam logic [3:0] STEP_READ_BELOW  = 4'd0;
+  localparam logic [3:0] STEP_READ_ABOVE  = 4'd1;
+  localparam logic [3:0] STEP_POWER_BELOW = 4'd5;
+  localparam logic [3:0] STEP_DIVIDE      = 4'd6;
+  localparam logic [3:0] STEP_OUTPUT      = 4'd15;
+  localparam logic [4:0] STEP_LAST        = 5'd31;
+
+  localparam logic [3:0] RECORD_PEAK      = 4'd1;
+  localparam logic [3:0] RECORD_SECOND    = 4'd4;
 
   logic                       product_valid;
   logic                       product_first;
@@ -42,8 +54,24 @@ module tsa_peak
   logic [7:0]                 power_index;
   logic [2*W-1:0]             power_sum;
   logic [2*W-1:0]             bin_power;
-  logic [2*W-1:0]             max_power;
-  logic [7:0]                 max_index;
+
+  // Ranked list, entry 0 highest. Packed, so that synthesis keeps the
+  // entries as registers under their own names.
+  logic [RANKS-1:0][2*W-1:0]  rank_power;
+  logic [RANKS-1:0][7:0]      rank_index;
+  logic [RANKS-1:0]           rank_valid;
+  logic [RANKS-1:0]           rank_above;
+  logic [RANKS-1:0]           rank_load;
+
+  logic [7:0]                 exclusion_start;
+  logic [RANKS-1:1]           rank_outside;
+  logic [RANKS-1:1]           outside_before;
+  logic [RANKS-1:1]           second_pick;
+  logic [7:0]                 pick_index;
+  logic [2*W-1:0]             pick_power;
+  logic                       exclusion_step;
+  logic [7:0]                 second_index;
+  logic [2*W-1:0]             second_power;
 
   logic                       write_bank;
   logic [7:0]                 write_address;
@@ -55,11 +83,14 @@ module tsa_peak
   logic signed [W-1:0]        spectrum_im [2];
 
   logic                       handoff_active;
-  logic [3:0]                 handoff_step;
+  logic [4:0]                 handoff_step;
+  logic                       second_pass;
   logic                       handoff_clk;
   logic                       divide_load;
-  logic                       handoff_end;
+  logic                       record_step;
   frame_tag_t                 peak_tag;
+  logic [7:0]                 pass_index;
+  logic [2*W-1:0]             pass_power;
   logic [7:0]                 peak_index;
   logic [2*W-1:0]             peak_power;
   logic signed [W-1:0]        neighbour_re;
@@ -67,6 +98,8 @@ module tsa_peak
   logic [2*W-1:0]             neighbour_power;
   logic [2*W-1:0]             power_above;
   logic [2*W-1:0]             power_below;
+  logic                       peak_not_lower;
+  logic                       local_max;
   logic [2*W:0]               numerator;
   logic                       numerator_negative;
   logic [2*W-1:0]             numerator_magnitude;
@@ -77,6 +110,7 @@ module tsa_peak
   logic signed [8:0]          offset;
   logic [16:0]                coarse_frequency;
   logic                       coarse_flat;
+  logic                       record_second;
   logic                       output_valid;
 
   // ==========================================================================
@@ -110,15 +144,68 @@ module tsa_peak
   end
 
   // ==========================================================================
-  // Running maximum
+  // Ranked list
   // ==========================================================================
 
-  // Keep this cycle to the compare and the select. The second-peak test of
-  // the final revision is added here and needs the remaining slack.
+  // Keep this cycle to the ten compares and the update. A new bin goes below
+  // every entry of equal power, so among equal powers the earlier bin ranks
+  // higher, and entry 0 is the running maximum.
+  for (genvar i = 0; i < RANKS; i++) begin : u_rank
+    assign rank_above[i] = !rank_valid[i] || (bin_power > rank_power[i]);
+  end
+
+  // A frame's first bin empties the list before it is placed
+  assign rank_load[0]         = power_valid && (power_first || rank_above[0]);
+  assign rank_load[RANKS-1:1] = {(RANKS-1){power_valid}} & rank_above[RANKS-1:1];
+
   always_ff @(posedge clk) begin
-    if (power_valid && (power_first || bin_power > max_power)) begin
-      max_power <= bin_power;
-      max_index <= power_index;
+    if (power_valid) begin
+      rank_valid <= power_first ? RANKS'(1) : {rank_valid[RANKS-2:0], 1'b1};
+    end
+
+    if (rank_load[0]) begin
+      rank_power[0] <= bin_power;
+      rank_index[0] <= power_index;
+    end
+
+    for (int i = 1; i < RANKS; i++) begin
+      if (rank_load[i]) begin
+        rank_power[i] <= rank_above[i-1] ? rank_power[i-1] : bin_power;
+        rank_index[i] <= rank_above[i-1] ? rank_index[i-1] : power_index;
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Exclusion test
+  // ==========================================================================
+
+  // Runs once a frame, in the first handoff step, on the list as the last
+  // compare left it. The next frame's first bin may update the list at the
+  // end of that same step, so k2 and P2 are held for the second pass.
+  assign exclusion_start = rank_index[0] - EXCLUSION_REACH;
+
+  for (genvar i = 1; i < RANKS; i++) begin : u_exclusion
+    assign rank_outside[i] = (rank_index[i] - exclusion_start) > EXCLUSION_SPAN;
+  end
+
+  // At most eight of entries 1 to 9 are excluded, so entry 9 is taken
+  // without its own test when none before it is outside
+  assign outside_before[1] = 1'b0;
+
+  for (genvar i = 2; i < RANKS; i++) begin : u_before
+    assign outside_before[i] = outside_before[i-1] || rank_outside[i-1];
+  end
+
+  assign second_pick[RANKS-2:1] = rank_outside[RANKS-2:1] & ~outside_before[RANKS-2:1];
+  assign second_pick[RANKS-1]   = !outside_before[RANKS-1];
+
+  always_comb begin
+    pick_index = '0;
+    pick_power = '0;
+    for (int i = 1; i < RANKS; i++) begin
+      pick_index = pick_index | ({8{second_pick[i]}} & rank_index[i]);
+      pick_power = pick_power | ({(2*W){second_pick[i]}} & rank_power[i]);
     end
   end
 
@@ -129,10 +216,14 @@ module tsa_peak
   // A frame writes one bank while the other serves the previous frame's
   // neighbour reads, so reads always go to the bank not being written. The
   // step count rests at zero, so the first read also needs handoff_active.
+  // Each pass reads below its peak at its step 0 and above it at step 1.
+  assign second_pass  = handoff_step[4];
+  assign pass_index   = second_pass ? second_index : rank_index[0];
+  assign pass_power   = second_pass ? second_power : rank_power[0];
   assign write_data   = {16'(bin_re), 16'(bin_im)};
-  assign read_below   = handoff_active && (handoff_step == STEP_READ_BELOW);
-  assign read_above   = (handoff_step == STEP_READ_ABOVE);
-  assign read_address = read_below ? max_index - 8'd1 : peak_index + 8'd1;
+  assign read_below   = handoff_active && (handoff_step[3:0] == STEP_READ_BELOW);
+  assign read_above   = (handoff_step[3:0] == STEP_READ_ABOVE);
+  assign read_address = read_below ? pass_index - 8'd1 : peak_index + 8'd1;
 
   for (genvar b = 0; b < 2; b++) begin : u_spectrum
 
@@ -168,7 +259,7 @@ module tsa_peak
   // ==========================================================================
 
   // Everything below runs only from the last bin's compare to the
-  // frequency output
+  // second-peak record
   tsa_clock_gate u_clock_gate (
     .clk         (clk),
     .enable      (handoff_active),
@@ -180,10 +271,20 @@ module tsa_peak
   // Neighbours
   // ==========================================================================
 
+  assign exclusion_step = read_below && !second_pass;
+
+  always_ff @(posedge handoff_clk) begin
+    if (exclusion_step) begin
+      second_index <= pick_index;
+      second_power <= pick_power;
+    end
+  end
+
+  // The peak record reads peak_power in step 16, when P2 takes its place
   always_ff @(posedge handoff_clk) begin
     if (read_below) begin
-      peak_index <= max_index;
-      peak_power <= max_power;
+      peak_index <= pass_index;
+      peak_power <= pass_power;
     end
 
     neighbour_re <= spectrum_re[!write_bank];
@@ -203,12 +304,23 @@ module tsa_peak
     power_below <= power_above;
   end
 
+  // Local maximum test, against Pm and then Pp. The main peak always passes.
+  assign peak_not_lower = (peak_power >= power_above);
+
+  always_ff @(posedge handoff_clk) begin
+    if (handoff_step[3:0] == STEP_POWER_BELOW) begin
+      local_max <= peak_not_lower;
+    end else if (divide_load) begin
+      local_max <= local_max && peak_not_lower;
+    end
+  end
+
   // ==========================================================================
   // Interpolation
   // ==========================================================================
 
-  assign divide_load = (handoff_step == STEP_DIVIDE);
-  assign handoff_end = (handoff_step == STEP_OUTPUT);
+  assign divide_load = (handoff_step[3:0] == STEP_DIVIDE);
+  assign record_step = (handoff_step[3:0] == STEP_OUTPUT);
 
   // N = Pp - Pm and D / 2 = 2 P0 - Pm - Pp
   assign numerator           = {1'b0, power_above} - {1'b0, power_below};
@@ -239,15 +351,17 @@ module tsa_peak
   // ==========================================================================
 
   // F = (k0 - 128) * 256 + offset, where k0 - 128 is k0 with its top bit
-  // inverted. These registers load on every handoff clock and hold the value
-  // of the last step, because the gate closes after it.
-  assign offset = divide_by_zero  ? 9'sd0
-                : offset_negative ? -$signed({1'b0, quotient})
-                :                   $signed({1'b0, quotient});
+  // inverted. These registers load on every handoff clock. The fine stage
+  // takes the frequency in step 16, and the second-peak record keeps the
+  // values of step 31, because the gate closes after it.
+  assign offset = (divide_by_zero || !local_max) ? 9'sd0
+                : offset_negative                ? -$signed({1'b0, quotient})
+                :                                  $signed({1'b0, quotient});
 
   always_ff @(posedge handoff_clk) begin
     coarse_frequency <= {~peak_index[7], ~peak_index[7], peak_index[6:0], 8'd0} + 17'(offset);
-    coarse_flat      <= divide_by_zero;
+    coarse_flat      <= divide_by_zero && local_max;
+    record_second    <= second_pass;
   end
 
   // ==========================================================================
@@ -262,7 +376,7 @@ module tsa_peak
       power_last     <= 1'b0;
       write_bank     <= 1'b0;
       handoff_active <= 1'b0;
-      handoff_step   <= 4'd0;
+      handoff_step   <= 5'd0;
       output_valid   <= 1'b0;
     end else begin
       product_valid <= bin_valid && !flush;
@@ -274,14 +388,14 @@ module tsa_peak
         write_bank <= !write_bank;
       end
 
-      if (flush || handoff_end) begin
+      if (flush || handoff_step == STEP_LAST) begin
         handoff_active <= 1'b0;
       end else if (power_last) begin
         handoff_active <= 1'b1;
       end
 
-      handoff_step <= (handoff_active && !flush) ? handoff_step + 4'd1 : 4'd0;
-      output_valid <= handoff_end && !flush;
+      handoff_step <= (handoff_active && !flush) ? handoff_step + 5'd1 : 5'd0;
+      output_valid <= record_step && !flush;
     end
   end
 
@@ -289,11 +403,31 @@ module tsa_peak
   // Outputs
   // ==========================================================================
 
-  // A record presented in the flush cycle belongs to a discarded frame
-  assign peak_valid  = output_valid && !flush;
-  assign peak_record = {4'd1, peak_tag.hop, coarse_frequency, coarse_flat, 2'b00, 28'(peak_power)};
-  assign freq_valid  = output_valid && !flush;
-  assign freq        = coarse_frequency;
-  assign freq_tag    = peak_tag;
+  // A record presented in the flush cycle belongs to a discarded frame. The
+  // peak record (step 16) and the second-peak record (step 32) share one bus.
+  assign peak_valid   = output_valid && !record_second && !flush;
+  assign second_valid = output_valid && record_second && !flush;
+  assign peak_record  = {record_second ? RECORD_SECOND : RECORD_PEAK, peak_tag.hop,
+                         coarse_frequency, coarse_flat, record_second && local_max, 1'b0,
+                         28'(peak_power)};
+  assign freq_valid   = peak_valid;
+  assign freq         = coarse_frequency;
+  assign freq_tag     = peak_tag;
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // The list is full after 256 bins, and nine bins at most are excluded
+  always_ff @(posedge clk) begin
+    if (exclusion_step && !flush) begin
+      assert ((&rank_valid) && (|rank_outside))
+        else $error("tsa_peak: no second peak among the ranked entries");
+    end
+    if (peak_valid) begin
+      assert (local_max)
+        else $error("tsa_peak: main peak below a neighbour");
+    end
+  end
 
 endmodule
diff --git a/tb/tsa_tb.sv b/tb/tsa_tb.sv
index 9dafc11..2b28ba3 100644
--- a/tb/tsa_tb.sv
+++ b/tb/tsa_tb.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// tsa_tb.sv : self-checking top-level testbench of Waikato-TSA
+// tsa_tb.sv : self-checking testbench of Waikato-TSA, final revision
 // ============================================================================
 
 `timescale 1ns / 1ps
@@ -19,6 +19,14 @@ module tsa_tb;
   localparam int SETTLE_LIMIT = 4000;     // core cycles after the script for the last records
   localparam int FLUSH_GRACE  = 16;       // ready cycles after rst_ddc_n falls that older records may take
   localparam int HOP_CYCLES   = 256;
+  localparam int HOP_MODULO   = 4096;
+
+  // record fields
+  localparam int POWER_BITS   = 2 * tsa_pkg::FFT_WIDTH;
+  localparam int FREQ_LOWEST  = -32896;
+  localparam int FREQ_HIGHEST = 32640;
+  localparam int FREQ_TURN    = 65536;    // 256 bins in 1/256 bin
+  localparam int SECOND_APART = 1024;     // five bins less two half-bin offsets
 
   localparam realtime DDC_HALF = 6.25;
 
@@ -41,6 +49,7 @@ module tsa_tb;
   localparam logic [3:0] OP_ALIGN      = 4'hB;
   localparam logic [3:0] OP_BOTH_RESET = 4'hC;
   localparam logic [3:0] OP_AWAIT      = 4'hD;
+  localparam logic [3:0] OP_ADMITS     = 4'hE;
   localparam logic [3:0] OP_END        = 4'hF;
 
   // m_axis_tready modes
@@ -54,9 +63,11 @@ module tsa_tb;
   localparam int FLAG_END    = 67;
 
   // record kinds
-  localparam int PEAK  = 0;
-  localparam int FINE  = 1;
-  localparam int REPLY = 2;
+  localparam int PEAK   = 0;
+  localparam int FINE   = 1;
+  localparam int REPLY  = 2;
+  localparam int SECOND = 3;
+  localparam int KINDS  = 4;
 
   // record states
   localparam byte PENDING  = 0;
@@ -133,12 +144,18 @@ module tsa_tb;
   logic [75:0] peak_expected   [RECORD_DEPTH];
   logic [75:0] fine_expected   [RECORD_DEPTH];
   logic [75:0] reply_expected  [RECORD_DEPTH];
-  byte         record_state    [3][RECORD_DEPTH];
+  logic [75:0] second_expected [RECORD_DEPTH];
+  byte         record_state    [KINDS][RECORD_DEPTH];
   int          peak_arrival    [RECORD_DEPTH];
+  logic [63:0] peak_received   [RECORD_DEPTH];
+
+  int          expected_count  [KINDS];
+  int          next_index      [KINDS];
+  int          received_count  [KINDS];
 
-  int          expected_count  [3];
-  int          next_index      [3];
-  int          received_count  [3];
+  // last hop number seen of each kind, and its segment
+  int          last_hop        [KINDS];
+  int          last_hop_seg    [KINDS];
 
   int          errors          = 0;
   int          core_cycle      = 0;
@@ -178,6 +195,14 @@ module tsa_tb;
   int          drop_read_seg   [RECORD_DEPTH];
   bit          drop_read_exact [RECORD_DEPTH];
 
+  // hops that the next m_axis_tready stall must admit whole
+  int          admits_wanted   = -1;
+  bit          stall_watched   = 1'b0;
+  int          stall_first     = -1;
+  int          stall_start     = 0;
+  int          stall_cycles    = 0;
+  bit          stall_clean     = 1'b1;
+
   // throughput window, as peak record indices
   int          measure_first   = -1;
   int          measure_last    = -1;
@@ -205,6 +230,7 @@ module tsa_tb;
     case (kind)
       PEAK:    return peak_expected[index];
       FINE:    return fine_expected[index];
+      SECOND:  return second_expected[index];
       default: return reply_expected[index];
     endcase
   endfunction
@@ -218,6 +244,7 @@ module tsa_tb;
     case (kind)
       PEAK:    return "peak";
       FINE:    return "fine";
+      SECOND:  return "second-peak";
       default: return "reply";
     endcase
   endfunction
@@ -232,10 +259,91 @@ module tsa_tb;
                              record[25:0], record[29:26]);
       4'd3: return $sformatf("reply address 0x%02h data 0x%04h reserved 0x%09h",
                              record[23:16], record[15:0], record[59:24]);
+      4'd4: return $sformatf("second hop %0d freq %0d flat %0d local %0d power %0d reserved %0d",
+                             record[59:48], $signed(record[47:31]), record[30], record[29],
+                             record[27:0], record[28]);
       default: return $sformatf("type %0d", record[63:60]);
     endcase
   endfunction
 
+  // Names of the fields in which two records of the same type differ
+  function automatic string field_differences(logic [63:0] expected, logic [63:0] actual);
+    string names = "";
+    logic [63:0] differ = expected ^ actual;
+
+    if (differ[63:60] != 0) return "type";
+    if (expected[63:60] inside {4'd1, 4'd2, 4'd4} && differ[59:48] != 0) names = {names, " hop"};
+    case (expected[63:60])
+      4'd1, 4'd4: begin
+        if (differ[47:31] != 0) names = {names, " freq"};
+        if (differ[30])         names = {names, " flat"};
+        if (expected[63:60] == 4'd4 && differ[29]) names = {names, " local"};
+        if (expected[63:60] == 4'd4 ? differ[28] : differ[29:28] != 0) names = {names, " reserved"};
+        if (differ[27:0] != 0)  names = {names, " power"};
+      end
+      4'd2: begin
+        if (differ[47:32] != 0) names = {names, " phase"};
+        if (differ[31])         names = {names, " settled"};
+        if (differ[30])         names = {names, " reference"};
+        if (differ[29:26] != 0) names = {names, " reserved"};
+        if (differ[25:0] != 0)  names = {names, " magnitude"};
+      end
+      default: begin
+        if (differ[59:24] != 0) names = {names, " reserved"};
+        if (differ[23:16] != 0) names = {names, " address"};
+        if (differ[15:0] != 0)  names = {names, " data"};
+      end
+    endcase
+    return names;
+  endfunction
+
+  function automatic bit whole_bin(logic [63:0] record);
+    return record[38:31] == 8'd0;
+  endfunction
+
+  // Rules that every record must keep whatever the case expects
+  function automatic string record_problem(logic [63:0] record);
+    int freq = int'($signed(record[47:31]));
+
+    case (record[63:60])
+      4'd1, 4'd4: begin
+        if (freq < FREQ_LOWEST || freq > FREQ_HIGHEST)
+          return "frequency out of range";
+        if (record[27:0] >> POWER_BITS != 0)
+          return "power wider than 2W bits";
+        if (record[30] && !whole_bin(record))
+          return "flat with an offset";
+        if (record[63:60] == 4'd1 && record[29:28] != 2'd0)
+          return "reserved bits set";
+        if (record[63:60] == 4'd4 && record[28])
+          return "reserved bit set";
+        if (record[63:60] == 4'd4 && !record[29] && (record[30] || !whole_bin(record)))
+          return "not a local maximum, yet flat or with an offset";
+      end
+      4'd2: begin
+        if (record[29:26] != 4'd0) return "reserved bits set";
+        if (record[31] && !record[30]) return "settled without a reference";
+      end
+      4'd3: begin
+        if (record[59:24] != 36'd0) return "reserved bits set";
+      end
+      default: ;
+    endcase
+    return "";
+  endfunction
+
+  // A second peak lies more than four bins from its main peak and ranks
+  // below it.
+  function automatic string pair_problem(logic [63:0] peak, logic [63:0] second);
+    int apart = (int'($signed(peak[47:31])) - int'($signed(second[47:31])) + 2 * FREQ_TURN) % FREQ_TURN;
+
+    if (peak[59:48] != second[59:48]) return "hop differs from its peak record";
+    if (second[27:0] > peak[27:0]) return "power above the main peak's";
+    if (apart < SECOND_APART || apart > FREQ_TURN - SECOND_APART)
+      return "within the exclusion of the main peak";
+    return "";
+  endfunction
+
   task automatic finish_run();
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -263,6 +371,8 @@ module tsa_tb;
     $display("ERROR [cycle %0d, %0.1f ns] %s", core_cycle, $realtime, message);
     $display("  expected %016h  %s", expected, describe(expected));
     $display("  actual   %016h  %s", actual, describe(actual));
+    if (expected[63:60] == actual[63:60])
+      $display("  fields differing:%s", field_differences(expected, actual));
     count_error();
   endtask
 
@@ -278,17 +388,19 @@ module tsa_tb;
       errors++;
       finish_run();
     end
-    case_path = {"tests/cases/", test_name};
+    case_path = {"tests/cases/final/", test_name};
 
     for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = {OP_END, 32'd0};
     for (int i = 0; i < RECORD_DEPTH; i++) begin
       peak_expected[i]  = 76'd0;
       fine_expected[i]  = 76'd0;
       reply_expected[i] = 76'd0;
-      peak_expected[i][FLAG_END]  = 1'b1;
-      fine_expected[i][FLAG_END]  = 1'b1;
-      reply_expected[i][FLAG_END] = 1'b1;
-      for (int kind = 0; kind < 3; kind++) record_state[kind][i] = PENDING;
+      second_expected[i] = 76'd0;
+      peak_expected[i][FLAG_END]   = 1'b1;
+      fine_expected[i][FLAG_END]   = 1'b1;
+      reply_expected[i][FLAG_END]  = 1'b1;
+      second_expected[i][FLAG_END] = 1'b1;
+      for (int kind = 0; kind < KINDS; kind++) record_state[kind][i] = PENDING;
       peak_arrival[i] = 0;
     end
 
@@ -296,8 +408,9 @@ module tsa_tb;
     $readmemh({case_path, "/peak.hex"},   peak_expected);
     $readmemh({case_path, "/fine.hex"},   fine_expected);
     $readmemh({case_path, "/reply.hex"},  reply_expected);
+    $readmemh({case_path, "/second.hex"}, second_expected);
 
-    for (int kind = 0; kind < 3; kind++) begin
+    for (int kind = 0; kind < KINDS; kind++) begin
       expected_count[kind] = RECORD_DEPTH;
       for (int i = 0; i < RECORD_DEPTH; i++) begin
         entry = expected_entry(kind, i);
@@ -308,30 +421,52 @@ module tsa_tb;
       end
       next_index[kind]     = 0;
       received_count[kind] = 0;
+      last_hop[kind]       = -1;
+      last_hop_seg[kind]   = -1;
     end
 
     if (script[0][35:32] == OP_END)
       fail({"empty or missing script in ", case_path});
 
+    // Peak, second-peak and fine lists hold one entry a frame, so one index
+    // names a frame in all three.
+    if (expected_count[SECOND] != expected_count[PEAK] || expected_count[FINE] != expected_count[PEAK])
+      fail($sformatf("case lists differ in length: %0d peak, %0d second-peak, %0d fine",
+                     expected_count[PEAK], expected_count[SECOND], expected_count[FINE]));
+    for (int i = 0; i < expected_count[PEAK] && i < expected_count[SECOND] && i < expected_count[FINE]; i++) begin
+      if (second_expected[i][75:68] != peak_expected[i][75:68] || second_expected[i][59:48] != peak_expected[i][59:48] ||
+          fine_expected[i][75:68] != peak_expected[i][75:68] || fine_expected[i][59:48] != peak_expected[i][59:48]) begin
+        fail($sformatf("case lists out of step at frame %0d", i));
+        break;
+      end
+    end
+
     for (int s = 0; s < SEGMENTS; s++) begin
       segment_core[s] = (s == 0);
       drops_in[s]     = 0;
     end
 
-    $display("test %s: %0d peak, %0d fine and %0d reply records expected",
-             test_name, expected_count[PEAK], expected_count[FINE], expected_count[REPLY]);
+    $display("test %s: %0d peak, %0d second-peak, %0d fine and %0d reply records expected",
+             test_name, expected_count[PEAK], expected_count[SECOND], expected_count[FINE],
+             expected_count[REPLY]);
   endtask
 
   // ==========================================================================
   // Record checking
   // ==========================================================================
 
-  // A peak or fine record may follow a gap in its kind only where hops were
-  // dropped (when the case allows it) or where a reset discarded frames.
+  // A peak, second-peak or fine record may follow a gap in its kind only
+  // where hops were dropped (when the case allows it) or where a reset
+  // discarded frames.
   task automatic check_hop_record(int kind, logic [63:0] record);
     logic [75:0] entry;
     int          found = -1;
     int          entry_seg;
+    string       problem;
+
+    problem = record_problem(record);
+    if (problem != "")
+      fail({kind_name(kind), " record breaks the format, ", problem, ": ", describe(record)});
 
     for (int i = next_index[kind]; i < expected_count[kind]; i++) begin
       entry     = expected_entry(kind, i);
@@ -369,8 +504,35 @@ module tsa_tb;
     if (entry[63:0] !== record)
       fail_record({kind_name(kind), " record differs from the model"}, entry[63:0], record);
 
+    // hop numbers without gaps inside a segment
+    entry_seg = int'(entry[75:68]);
+    if (!drops_allowed && last_hop_seg[kind] == entry_seg &&
+        int'(record[59:48]) != (last_hop[kind] + 1) % HOP_MODULO)
+      fail($sformatf("%s record of hop %0d follows hop %0d", kind_name(kind),
+                     record[59:48], last_hop[kind]));
+    last_hop[kind]     = int'(record[59:48]);
+    last_hop_seg[kind] = entry_seg;
+
+    // second-peak record after its peak record
+    if (kind == SECOND) begin
+      if (record_state[PEAK][found] != RECEIVED) begin
+        fail($sformatf("second-peak record of hop %0d without its peak record before it", record[59:48]));
+      end else begin
+        problem = pair_problem(peak_received[found], record);
+        if (problem != "") begin
+          $display("ERROR [cycle %0d, %0.1f ns] second-peak record %s", core_cycle, $realtime, problem);
+          $display("  peak     %016h  %s", peak_received[found], describe(peak_received[found]));
+          $display("  second   %016h  %s", record, describe(record));
+          count_error();
+        end
+      end
+    end
+
     record_state[kind][found] = RECEIVED;
-    if (kind == PEAK) peak_arrival[found] = core_cycle;
+    if (kind == PEAK) begin
+      peak_arrival[found]  = core_cycle;
+      peak_received[found] = record;
+    end
     next_index[kind] = found + 1;
   endtask
 
@@ -378,11 +540,15 @@ module tsa_tb;
     logic [75:0] entry;
     logic [63:0] mask;
     int          index = next_index[REPLY];
+    string       problem;
 
     if (index >= expected_count[REPLY]) begin
       fail({"unexpected reply: ", describe(record)});
       return;
     end
+    problem = record_problem(record);
+    if (problem != "")
+      fail({"reply breaks the format, ", problem, ": ", describe(record)});
 
     entry = reply_expected[index];
     mask  = entry[FLAG_MASKED] ? ~64'h0000_0000_0000_FFFF : ~64'd0;
@@ -415,12 +581,16 @@ module tsa_tb;
         received_count[REPLY]++;
         check_reply(record);
       end
+      4'd4: begin
+        received_count[SECOND]++;
+        check_hop_record(SECOND, record);
+      end
       default: fail({"record of an unknown type: ", describe(record)});
     endcase
   endtask
 
   function automatic bit all_received();
-    for (int kind = 0; kind < 3; kind++)
+    for (int kind = 0; kind < KINDS; kind++)
       if (next_index[kind] < expected_count[kind]) return 1'b0;
     return 1'b1;
   endfunction
@@ -451,6 +621,16 @@ module tsa_tb;
       if (ready_request) begin
         ready_request = 1'b0;
         ready_left    = (ready_mode == READY_LOW) ? ready_low_for : 0;
+        if (admits_wanted >= 0 && stall_first < 0 && ready_mode == READY_LOW) begin
+          stall_watched = 1'b1;
+          stall_first   = next_index[PEAK];
+          stall_start   = core_cycle;
+          stall_clean   = (next_index[SECOND] == stall_first) && (next_index[FINE] == stall_first);
+        end
+      end
+      if (stall_watched && ready_mode != READY_LOW) begin
+        stall_watched = 1'b0;
+        stall_cycles  = core_cycle - stall_start;
       end
       case (ready_mode)
         READY_LOW: begin
@@ -702,19 +882,21 @@ module tsa_tb;
           @(negedge clk_ddc);
         end
 
-        // A frame awaited here must deliver both records, so a flush that
-        // follows cannot excuse their absence. Peak and fine lists run in
-        // step, so one index names both.
+        // A frame awaited here must deliver all three records, so a flush
+        // that follows cannot excuse their absence.
         OP_AWAIT: begin
           s_axis_tvalid = 1'b0;
           wait_start = core_cycle;
-          while (next_index[FINE] <= int'(argument) &&
+          while ((next_index[FINE] <= int'(argument) || next_index[SECOND] <= int'(argument)) &&
                  core_cycle - wait_start < SETTLE_LIMIT) @(negedge clk_core);
-          if (record_state[PEAK][argument] != RECEIVED || record_state[FINE][argument] != RECEIVED)
+          if (record_state[PEAK][argument] != RECEIVED || record_state[SECOND][argument] != RECEIVED ||
+              record_state[FINE][argument] != RECEIVED)
             fail($sformatf("records of frame %0d not received when awaited", argument));
           @(negedge clk_ddc);
         end
 
+        OP_ADMITS: admits_wanted = int'(argument);
+
         default: fail($sformatf("unknown script operation %h at line %0d", op, pc));
       endcase
     end
@@ -737,14 +919,20 @@ module tsa_tb;
     int          total;
     int          dropped = 0;
     int          missing = 0;
+    int          peak_only = 0;
+    int          fine_lost = 0;
+    int          peak_only_wanted;
+    int          stall_last;
+    int          exact_reads = 0;
+    int          admitted    = 0;
     real         spectrum_cycles;
 
-    $display("test %s: %0d words sent; %0d peak, %0d fine and %0d reply records received",
-             test_name, words_sent, received_count[PEAK], received_count[FINE],
-             received_count[REPLY]);
+    $display("test %s: %0d words sent; %0d peak, %0d second-peak, %0d fine and %0d reply records received",
+             test_name, words_sent, received_count[PEAK], received_count[SECOND],
+             received_count[FINE], received_count[REPLY]);
 
     // records never received
-    for (int kind = 0; kind < 3; kind++) begin
+    for (int kind = 0; kind < KINDS; kind++) begin
       for (int i = next_index[kind]; i < expected_count[kind]; i++) begin
         entry = expected_entry(kind, i);
         if (int'(entry[75:68]) < segment && kind != REPLY) begin
@@ -760,16 +948,36 @@ module tsa_tb;
       end
     end
 
-    // hops dropped whole
-    for (int i = 0; i < expected_count[PEAK] && i < expected_count[FINE]; i++) begin
-      if ((record_state[PEAK][i] == DROPPED && record_state[FINE][i] == RECEIVED) ||
-          (record_state[FINE][i] == DROPPED && record_state[PEAK][i] == RECEIVED)) begin
-        entry = peak_expected[i];
-        fail($sformatf("hop %0d lost only one of its peak and fine records", entry[59:48]));
-      end
+    // Hops are dropped whole. A flush can leave a peak record alone, or a
+    // peak and a second-peak record, but the second-peak record is written
+    // before the fine record and is never suppressed without it.
+    for (int i = 0; i < expected_count[PEAK] && i < expected_count[SECOND] && i < expected_count[FINE]; i++) begin
+      entry = peak_expected[i];
+      if ((record_state[PEAK][i] == DROPPED || record_state[SECOND][i] == DROPPED ||
+           record_state[FINE][i] == DROPPED) &&
+          (record_state[PEAK][i] == RECEIVED || record_state[SECOND][i] == RECEIVED ||
+           record_state[FINE][i] == RECEIVED))
+        fail($sformatf("hop %0d lost only some of its records (peak %0d, second-peak %0d, fine %0d)",
+                       entry[59:48], record_state[PEAK][i], record_state[SECOND][i],
+                       record_state[FINE][i]));
+      else if (record_state[FINE][i] == RECEIVED && record_state[SECOND][i] != RECEIVED)
+        fail($sformatf("hop %0d gave its fine record without its second-peak record", entry[59:48]));
       if (record_state[PEAK][i] == DROPPED) dropped++;
+      if (record_state[PEAK][i] == RECEIVED && record_state[SECOND][i] == FLUSHED) peak_only++;
+      if (record_state[SECOND][i] == RECEIVED && record_state[FINE][i] == FLUSHED) fine_lost++;
     end
     if (dropped > 0) $display("test %s: %0d hops dropped", test_name, dropped);
+    if (peak_only + fine_lost > 0)
+      $display("test %s: after flushes, %0d hops kept only the peak record and %0d lost only the fine record",
+               test_name, peak_only, fine_lost);
+
+    // Flushes between a hop's peak and second-peak records. The closing
+    // line of the second-peak list gives how many such hops the case needs.
+    entry = second_expected[expected_count[SECOND]];
+    peak_only_wanted = int'(entry[31:0]);
+    if (peak_only < peak_only_wanted)
+      fail($sformatf("%0d hops kept only the peak record after a flush, the case needs %0d",
+                     peak_only, peak_only_wanted));
 
     // DROP_COUNT replies
     for (int r = 0; r < drop_reads; r++) begin
@@ -779,6 +987,41 @@ module tsa_tb;
       if (drop_read_exact[r] ? (drop_read_data[r] != total) : (drop_read_data[r] > total))
         fail($sformatf("DROP_COUNT read %0d gave %0d, %0d hops were missing",
                        r, drop_read_data[r], total));
+      if (drop_read_exact[r]) exact_reads++;
+    end
+
+    // Stall after such flushes. Its first hops must be admitted whole and
+    // the hop after them dropped, which shows that the FIFO filled.
+    if (admits_wanted >= 0) begin
+      stall_last = stall_first + admits_wanted - 1;
+      if (stall_first < 0 || stall_watched) begin
+        fail("no m_axis_tready stall ended after the admission check was set");
+      end else if (!stall_clean) begin
+        fail($sformatf("stall began with records of hop index %0d still due", stall_first));
+      end else if (stall_cycles < 3 * HOP_CYCLES) begin
+        fail($sformatf("stall of %0d cycles is shorter than three hops", stall_cycles));
+      end else if (stall_last + 1 >= expected_count[PEAK]) begin
+        fail("the case ends before the hop after the stall's admitted ones");
+      end else if (exact_reads == 0) begin
+        fail("the stall check needs an exact DROP_COUNT read");
+      end else begin
+        for (int i = stall_first; i <= stall_last; i++) begin
+          entry = peak_expected[i];
+          if (record_state[PEAK][i] == RECEIVED && record_state[SECOND][i] == RECEIVED &&
+              record_state[FINE][i] == RECEIVED)
+            admitted++;
+          else
+            fail($sformatf("stall did not admit hop %0d whole (peak %0d, second-peak %0d, fine %0d)",
+                           entry[59:48], record_state[PEAK][i], record_state[SECOND][i],
+                           record_state[FINE][i]));
+        end
+        entry = peak_expected[stall_last + 1];
+        if (record_state[PEAK][stall_last + 1] != DROPPED)
+          fail($sformatf("hop %0d after the stall's %0d admitted hops was not dropped",
+                         entry[59:48], admits_wanted));
+        $display("test %s: stall of %0d cycles admitted %0d of the first %0d hops whole, from hop %0d",
+                 test_name, stall_cycles, admitted, admits_wanted, peak_expected[stall_first][59:48]);
+      end
     end
 
     // throughput
