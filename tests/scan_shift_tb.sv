// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS    = 9;
  localparam int PERIOD_NS = 40;
  localparam int MARGIN    = 8;

  logic        clk      = 1'b0;
  logic [8:0]  scan_in  = '0;
  logic [8:0]  scan_out;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;

  int length   [CHAINS];
  int arrival  [CHAINS];
  int errors   [CHAINS];
  int first_bad[CHAINS];
  int longest;
  int cycles;
  int flops;
  int failed;

  // Both clocks share one source in shift mode, since no chain mixes them.
  tsa dut (
    .clk_core      (clk),
    .clk_ddc       (clk),
    .rst_core_n    (1'b1),
    .rst_ddc_n     (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Zeros flush the chain, a single one marks its length, and 0011 repeated
  // shows any inversion or stuck bit. The one is placed three cycles later on
  // each chain, so that crossed chains do not line up.
  function automatic int one_cycle(int chain);
    return longest + MARGIN + 3 * chain;
  endfunction

  function automatic logic stimulus(int chain, int cycle);
    int toggle_start;
    toggle_start = one_cycle(CHAINS - 1) + longest + MARGIN;
    if (cycle == one_cycle(chain)) begin
      return 1'b1;
    end
    if (cycle >= toggle_start && cycle < toggle_start + longest + MARGIN) begin
      return 1'(((cycle - toggle_start) >> 1) & 1);
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    // Traced lengths
    longest = 0;
    flops   = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $display("FAIL  scan shift: no +length%0d given", i);
        $fatal(1, "no length");
      end
      longest      = (length[i] > longest) ? length[i] : longest;
      flops       += length[i];
      arrival[i]   = -1;
      errors[i]    = 0;
      first_bad[i] = -1;
    end
    cycles = one_cycle(CHAINS - 1) + 3 * (longest + MARGIN);

    // After rising edge c, the last flop of a chain of length L holds the
    // bit that was shifted in at edge c - L + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stimulus(i, cycle);
      end
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;

      for (int i = 0; i < CHAINS; i++) begin
        if (arrival[i] < 0 && cycle >= one_cycle(i) && scan_out[i]) begin
          arrival[i] = cycle - one_cycle(i) + 1;
        end
        if (cycle >= length[i] - 1 && scan_out[i] !== stimulus(i, cycle - length[i] + 1)) begin
          if (errors[i] == 0) first_bad[i] = cycle;
          errors[i]++;
        end
      end
    end

    // Results
    failed = 0;
    $display("%-6s %8s %9s %7s", "chain", "traced", "measured", "errors");
    for (int i = 0; i < CHAINS; i++) begin
      $display("%-6d %8d %9d %7d", i, length[i], arrival[i], errors[i]);
      if (errors[i] != 0 || arrival[i] != length[i]) begin
        failed++;
        if (arrival[i] < 0) begin
          $display("FAIL  scan shift: chain %0d, traced %0d flops, the one never arrived, first wrong bit at edge %0d",
                   i, length[i], first_bad[i]);
        end else begin
          $display("FAIL  scan shift: chain %0d, traced %0d flops, the one arrived after %0d edges, first wrong bit at edge %0d",
                   i, length[i], arrival[i], first_bad[i]);
        end
      end
    end
    if (failed != 0) begin
      $display("FAIL  scan shift: %0d of %0d chains wrong", failed, CHAINS);
      $fatal(1, "chains wrong");
    end
    $display("PASS  scan shift: %0d chains, %0d flops, %0d edges at a %0d ns period", CHAINS, flops, cycles, PERIOD_NS);
    $finish;
  end

endmodule
