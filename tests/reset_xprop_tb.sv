// ============================================================================
// reset_xprop_tb.sv : unknown control outputs after each reset
// ============================================================================

`timescale 1ns/1ps

module reset_xprop_tb;

  localparam real CORE_HALF_NS = 3.636;
  localparam real DDC_HALF_NS  = 6.25;
  localparam int  GRACE        = 4;
  localparam int  HOLD         = 16;
  localparam int  IDLE         = 300;
  localparam int  SAMPLES      = 16;
  localparam int  READY_LIMIT  = 2000;
  localparam int  SHOWN        = 10;

  logic        clk_core      = 1'b0;
  logic        clk_ddc       = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        rst_ddc_n     = 1'b1;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        m_axis_tready = 1'b1;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire  [8:0]  scan_out;

  tsa dut (
    .clk_core      (clk_core),
    .clk_ddc       (clk_ddc),
    .rst_core_n    (rst_core_n),
    .rst_ddc_n     (rst_ddc_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(DDC_HALF_NS)  clk_ddc  = ~clk_ddc;

  // ==========================================================================
  // Monitor
  // ==========================================================================

  string phase    = "power-up";
  bit    checking = 1'b0;
  int    checks   = 0;
  int    faults   = 0;
  int    records  = 0;
  int    phase_records;

  task automatic fault(input string signal, input string value);
    faults++;
    if (faults <= SHOWN) begin
      $display("  %10.3f ns  %-28s %-26s %s", $realtime, phase, signal, value);
    end
  endtask

  // Read the outputs mid-cycle, away from both edges
  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      if ($isunknown(m_axis_tvalid)) fault("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(scan_out))      fault("scan_out", $sformatf("%b", scan_out));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        fault("m_axis_tdata while valid", $sformatf("%h", m_axis_tdata));
      end
    end
  end

  always @(negedge clk_ddc) begin
    if (checking) begin
      checks++;
      if ($isunknown(s_axis_tready)) fault("s_axis_tready", $sformatf("%b", s_axis_tready));
    end
  end

  always @(posedge clk_core) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      records++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ddc_cycles(input int count);
    repeat (count) @(posedge clk_ddc);
  endtask

  // Hold the word until it is taken, across any reset on the way
  task automatic send(input logic user, input logic [31:0] data);
    int waited;
    @(negedge clk_ddc);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = user;
    s_axis_tdata  = data;
    waited        = 0;
    do begin
      @(posedge clk_ddc);
      waited++;
    end while (s_axis_tready !== 1'b1 && waited < READY_LIMIT);
    if (waited >= READY_LIMIT) begin
      fault("s_axis_tready", $sformatf("low for %0d cycles", READY_LIMIT));
    end
    #1 s_axis_tvalid = 1'b0;
  endtask

  // A few ramp samples, then a read of ID
  task automatic traffic(input int count);
    for (int n = 0; n < count; n++) begin
      send(1'b0, {16'(8000 + 40 * n), 16'(3000 - 70 * n)});
    end
    send(1'b1, 32'h0000_0000);
  endtask

  // Change the reset pins away from the clock edges, as an asynchronous
  // reset may
  task automatic reset_pulse(input bit core, input bit ddc);
    #(2.9);
    if (core) rst_core_n = 1'b0;
    if (ddc)  rst_ddc_n  = 1'b0;
    ddc_cycles(HOLD);
    #(4.3);
    rst_core_n = 1'b1;
    rst_ddc_n  = 1'b1;
  endtask

  task automatic start_phase(input string name);
    phase         = name;
    phase_records = records;
  endtask

  task automatic end_phase;
    core_cycles(IDLE);
    $display("  %-28s records %0d", phase, records - phase_records);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string powerup;

  initial begin
    if (!$value$plusargs("powerup=%s", powerup)) powerup = "both";
    if (powerup != "both" && powerup != "core") begin
      $display("FAIL  xprop: +powerup=%s is neither both nor core", powerup);
      $fatal(1, "bad plusarg");
    end
    $display("power-up reset: %s", powerup);

    // Every flop starts unknown. The check starts a few cycles after the
    // first reset is asserted and runs to the end.
    start_phase({"power-up, ", powerup});
    ddc_cycles(2);
    fork
      reset_pulse(1'b1, powerup == "both");
      begin
        ddc_cycles(GRACE);
        checking = 1'b1;
      end
    join
    core_cycles(IDLE);
    traffic(SAMPLES);
    end_phase;

    start_phase("rst_ddc_n alone, idle");
    reset_pulse(1'b0, 1'b1);
    core_cycles(IDLE);
    traffic(SAMPLES);
    end_phase;

    start_phase("rst_ddc_n alone, traffic");
    fork
      traffic(3 * SAMPLES);
      begin
        ddc_cycles(SAMPLES);
        reset_pulse(1'b0, 1'b1);
      end
    join
    end_phase;

    start_phase("rst_core_n alone, idle");
    reset_pulse(1'b1, 1'b0);
    core_cycles(IDLE);
    traffic(SAMPLES);
    end_phase;

    start_phase("rst_core_n alone, traffic");
    fork
      traffic(3 * SAMPLES);
      begin
        ddc_cycles(SAMPLES);
        reset_pulse(1'b1, 1'b0);
      end
    join
    end_phase;

    start_phase("both, idle");
    reset_pulse(1'b1, 1'b1);
    core_cycles(IDLE);
    traffic(SAMPLES);
    end_phase;

    // Results
    if (records == 0) begin
      $display("FAIL  xprop: no record left m_axis in the whole run (power-up %s)", powerup);
      $fatal(1, "no record");
    end
    if (faults != 0) begin
      $display("FAIL  xprop: %0d unknown outputs in %0d checks (power-up %s)", faults, checks, powerup);
      $fatal(1, "unknown outputs");
    end
    $display("PASS  xprop: %0d checks, %0d records, no unknown control output (power-up %s)",
             checks, records, powerup);
    $finish;
  end

endmodule
