// ============================================================================
// fine_second_monitor.sv : held fine record against second-peak records
// ============================================================================

module fine_second_monitor (
  input logic clk,
  input logic reset_n,
  input logic flush,
  input logic fine_held,
  input logic fine_valid,
  input logic peak_valid,
  input logic second_valid
);

  localparam int REPORT_LIMIT = 8;

  longint cycle          = 0;
  longint last_second    = -1;
  longint last_fine_held = -1;
  longint second_to_fine = -1;
  longint fine_to_second = -1;
  int     meets          = 0;
  int     peak_meets     = 0;
  int     second_records = 0;
  int     fine_records   = 0;

  logic   active;
  logic   second_seen;
  logic   fine_seen;

  assign active      = reset_n && !flush;
  assign second_seen = active && second_valid;
  assign fine_seen   = active && fine_held;

  function automatic longint smaller(longint gap, longint so_far);
    return (so_far < 0 || gap < so_far) ? gap : so_far;
  endfunction

  function automatic string shown(longint gap);
    return gap < 0 ? "none" : $sformatf("%0d", gap);
  endfunction

  function automatic void report_meet(string record, int count);
    if (count <= REPORT_LIMIT)
      $display("MONITOR fine_second meet: fine record held with a %s record, cycle %0d, %0.3f ns",
               record, cycle, $realtime);
  endfunction

  // ==========================================================================
  // Meetings
  // ==========================================================================

  always @(posedge clk) begin
    if (fine_seen && second_valid) begin
      meets++;
      report_meet("second-peak", meets);
    end

    if (fine_seen && peak_valid) begin
      peak_meets++;
      report_meet("peak", peak_meets);
    end

    // Nearest pair in each order
    if (second_seen) begin
      second_records++;
      if (last_fine_held >= 0) fine_to_second = smaller(cycle - last_fine_held, fine_to_second);
      last_second = cycle;
    end

    if (fine_seen) begin
      if (last_second >= 0) second_to_fine = smaller(cycle - last_second, second_to_fine);
      last_fine_held = cycle;
    end

    if (active && fine_valid) fine_records++;
    cycle++;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    longint min_gap;
    min_gap = second_to_fine < 0 ? fine_to_second : smaller(second_to_fine, fine_to_second);
    $display("MONITOR fine_second meets=%0d peak_meets=%0d second_records=%0d fine_records=%0d min_gap=%s second_to_fine=%s fine_to_second=%s",
             meets, peak_meets, second_records, fine_records, shown(min_gap), shown(second_to_fine), shown(fine_to_second));
  end

endmodule

bind tsa_formatter fine_second_monitor u_fine_second_monitor (
  .clk          (clk),
  .reset_n      (reset_n),
  .flush        (flush),
  .fine_held    (fine_held),
  .fine_valid   (fine_valid),
  .peak_valid   (peak_valid),
  .second_valid (second_valid)
);
