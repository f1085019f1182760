// ============================================================================
// tsa_tb.sv : self-checking top-level testbench of Waikato-TSA
// ============================================================================

`timescale 1ns / 1ps

module tsa_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SCRIPT_DEPTH = 65536;
  localparam int RECORD_DEPTH = 1024;
  localparam int SEGMENTS     = 256;
  localparam int ERROR_LIMIT  = 12;

  localparam int STALL_LIMIT  = 20000;    // core cycles with no transfer on either stream
  localparam int SETTLE_LIMIT = 4000;     // core cycles after the script for the last records
  localparam int FLUSH_GRACE  = 16;       // ready cycles after rst_ddc_n falls that older records may take
  localparam int HOP_CYCLES   = 256;

  localparam realtime DDC_HALF = 6.25;

  // Start clk_ddc at an odd number of picoseconds. clk_core edges then always
  // fall on even picoseconds, so no edge of one clock meets an edge of the other.
  localparam realtime DDC_OFFSET = 1.237;

  // script operations
  localparam logic [3:0] OP_SAMPLE     = 4'h0;
  localparam logic [3:0] OP_CONFIG     = 4'h1;
  localparam logic [3:0] OP_IDLE       = 4'h2;
  localparam logic [3:0] OP_GAPS       = 4'h3;
  localparam logic [3:0] OP_READY      = 4'h4;
  localparam logic [3:0] OP_CORE_RESET = 4'h5;
  localparam logic [3:0] OP_DDC_RESET  = 4'h6;
  localparam logic [3:0] OP_DRAIN      = 4'h7;
  localparam logic [3:0] OP_SEED       = 4'h8;
  localparam logic [3:0] OP_DROPS      = 4'h9;
  localparam logic [3:0] OP_MEASURE    = 4'hA;
  localparam logic [3:0] OP_ALIGN      = 4'hB;
  localparam logic [3:0] OP_BOTH_RESET = 4'hC;
  localparam logic [3:0] OP_AWAIT      = 4'hD;
  localparam logic [3:0] OP_END        = 4'hF;

  // m_axis_tready modes
  localparam logic [3:0] READY_HIGH   = 4'h0;
  localparam logic [3:0] READY_RANDOM = 4'h1;
  localparam logic [3:0] READY_LOW    = 4'h2;

  // expected record flags
  localparam int FLAG_MASKED = 64;        // data follows the output timing (DROP_COUNT)
  localparam int FLAG_EXACT  = 65;        // DROP_COUNT must equal every hop missing
  localparam int FLAG_END    = 67;

  // record kinds
  localparam int PEAK  = 0;
  localparam int FINE  = 1;
  localparam int REPLY = 2;

  // record states
  localparam byte PENDING  = 0;
  localparam byte RECEIVED = 1;
  localparam byte DROPPED  = 2;
  localparam byte FLUSHED  = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     period_ns = 7.272;
  realtime core_half = 3.636;

  logic clk_core = 1'b0;
  logic clk_ddc  = 1'b0;

  // Round the half period to even picoseconds to keep the edges apart.
  initial begin : core_clock
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half = 2.0 * $rtoi(period_ns * 250.0 + 0.5) / 1000.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin : ddc_clock
    #(DDC_OFFSET);
    forever #(DDC_HALF) clk_ddc = ~clk_ddc;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_core_n    = 1'b0;
  logic        rst_ddc_n     = 1'b0;

  logic [31:0] s_axis_tdata  = 32'd0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  logic [8:0]  scan_out;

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

  // ==========================================================================
  // Shared state
  // ==========================================================================

  string       test_name = "";
  string       case_path = "";

  logic [35:0] script          [SCRIPT_DEPTH];
  logic [75:0] peak_expected   [RECORD_DEPTH];
  logic [75:0] fine_expected   [RECORD_DEPTH];
  logic [75:0] reply_expected  [RECORD_DEPTH];
  byte         record_state    [3][RECORD_DEPTH];
  int          peak_arrival    [RECORD_DEPTH];

  int          expected_count  [3];
  int          next_index      [3];
  int          received_count  [3];

  int          errors          = 0;
  int          core_cycle      = 0;
  int          last_progress   = 0;
  int          words_sent      = 0;

  // segments, one per reset
  int          segment         = 0;
  int          oldest_segment  = 0;
  bit          segment_core    [SEGMENTS];
  int          drops_in        [SEGMENTS];
  bit          drops_allowed   = 1'b0;

  // flush of rst_ddc_n alone
  bit          grace_armed     = 1'b0;
  int          grace_left      = 0;
  int          grace_segment   = 0;

  // m_axis_tready control
  logic [3:0]  ready_mode      = READY_HIGH;
  int          ready_low_for   = 0;
  int          ready_low_max   = 1;
  int          ready_high_min  = 16;
  int          ready_high_max  = 1;
  int          ready_left      = 0;
  bit          ready_request   = 1'b0;
  logic [31:0] ready_random    = 32'h2545F491;

  // s_axis_tvalid gaps
  int          gap_chance      = 0;
  int          gap_max         = 0;
  logic [31:0] gap_random      = 32'h9E3779B9;

  // DROP_COUNT replies, checked once every drop is known
  int          drop_reads      = 0;
  int          drop_read_data  [RECORD_DEPTH];
  int          drop_read_seg   [RECORD_DEPTH];
  bit          drop_read_exact [RECORD_DEPTH];

  // throughput window, as peak record indices
  int          measure_first   = -1;
  int          measure_last    = -1;

  // reset monitors
  int          core_low_core   = 0;
  int          core_low_ddc    = 0;
  int          ddc_low_ddc     = 0;
  int          core_free_core  = 0;
  int          both_free_ddc   = 0;
  bit          reset_seen      = 1'b0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [31:0] next_random(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [75:0] expected_entry(int kind, int index);
    case (kind)
      PEAK:    return peak_expected[index];
      FINE:    return fine_expected[index];
      default: return reply_expected[index];
    endcase
  endfunction

  function automatic int entry_segment(int kind, int index);
    logic [75:0] entry = expected_entry(kind, index);
    return int'(entry[75:68]);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      PEAK:    return "peak";
      FINE:    return "fine";
      default: return "reply";
    endcase
  endfunction

  function automatic string describe(logic [63:0] record);
    case (record[63:60])
      4'd1: return $sformatf("peak  hop %0d freq %0d flat %0d power %0d reserved %0d",
                             record[59:48], $signed(record[47:31]), record[30],
                             record[27:0], record[29:28]);
      4'd2: return $sformatf("fine  hop %0d phase %0d settled %0d reference %0d magnitude %0d reserved %0d",
                             record[59:48], record[47:32], record[31], record[30],
                             record[25:0], record[29:26]);
      4'd3: return $sformatf("reply address 0x%02h data 0x%04h reserved 0x%09h",
                             record[23:16], record[15:0], record[59:24]);
      default: return $sformatf("type %0d", record[63:60]);
    endcase
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic count_error();
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic fail(string message);
    $display("ERROR [cycle %0d, %0.1f ns] %s", core_cycle, $realtime, message);
    count_error();
  endtask

  task automatic fail_record(string message, logic [63:0] expected, logic [63:0] actual);
    $display("ERROR [cycle %0d, %0.1f ns] %s", core_cycle, $realtime, message);
    $display("  expected %016h  %s", expected, describe(expected));
    $display("  actual   %016h  %s", actual, describe(actual));
    count_error();
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_case();
    logic [75:0] entry;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      errors++;
      finish_run();
    end
    case_path = {"tests/cases/", test_name};

    for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = {OP_END, 32'd0};
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      peak_expected[i]  = 76'd0;
      fine_expected[i]  = 76'd0;
      reply_expected[i] = 76'd0;
      peak_expected[i][FLAG_END]  = 1'b1;
      fine_expected[i][FLAG_END]  = 1'b1;
      reply_expected[i][FLAG_END] = 1'b1;
      for (int kind = 0; kind < 3; kind++) record_state[kind][i] = PENDING;
      peak_arrival[i] = 0;
    end

    $readmemh({case_path, "/script.hex"}, script);
    $readmemh({case_path, "/peak.hex"},   peak_expected);
    $readmemh({case_path, "/fine.hex"},   fine_expected);
    $readmemh({case_path, "/reply.hex"},  reply_expected);

    for (int kind = 0; kind < 3; kind++) begin
      expected_count[kind] = RECORD_DEPTH;
      for (int i = 0; i < RECORD_DEPTH; i++) begin
        entry = expected_entry(kind, i);
        if (entry[FLAG_END]) begin
          expected_count[kind] = i;
          break;
        end
      end
      next_index[kind]     = 0;
      received_count[kind] = 0;
    end

    if (script[0][35:32] == OP_END)
      fail({"empty or missing script in ", case_path});

    for (int s = 0; s < SEGMENTS; s++) begin
      segment_core[s] = (s == 0);
      drops_in[s]     = 0;
    end

    $display("test %s: %0d peak, %0d fine and %0d reply records expected",
             test_name, expected_count[PEAK], expected_count[FINE], expected_count[REPLY]);
  endtask

  // ==========================================================================
  // Record checking
  // ==========================================================================

  // A peak or fine record may follow a gap in its kind only where hops were
  // dropped (when the case allows it) or where a reset discarded frames.
  task automatic check_hop_record(int kind, logic [63:0] record);
    logic [75:0] entry;
    int          found = -1;
    int          entry_seg;

    for (int i = next_index[kind]; i < expected_count[kind]; i++) begin
      entry     = expected_entry(kind, i);
      entry_seg = int'(entry[75:68]);
      if (entry_seg > segment) break;
      if (entry_seg >= oldest_segment && entry[59:48] == record[59:48]) begin
        found = i;
        break;
      end
    end

    if (found < 0) begin
      if (next_index[kind] < expected_count[kind]) begin
        entry = expected_entry(kind, next_index[kind]);
        fail_record({"unexpected ", kind_name(kind), " record"}, entry[63:0], record);
      end else begin
        fail({"unexpected ", kind_name(kind), " record after the last one: ", describe(record)});
      end
      return;
    end

    for (int i = next_index[kind]; i < found; i++) begin
      entry = expected_entry(kind, i);
      if (entry_segment(kind, i) < entry_segment(kind, found)) begin
        record_state[kind][i] = FLUSHED;
      end else begin
        record_state[kind][i] = DROPPED;
        if (kind == PEAK) drops_in[entry_segment(kind, i)]++;
        if (!drops_allowed)
          fail_record({kind_name(kind), " record missing (hop gap)"}, entry[63:0], record);
      end
    end

    entry = expected_entry(kind, found);
    if (entry[63:0] !== record)
      fail_record({kind_name(kind), " record differs from the model"}, entry[63:0], record);

    record_state[kind][found] = RECEIVED;
    if (kind == PEAK) peak_arrival[found] = core_cycle;
    next_index[kind] = found + 1;
  endtask

  task automatic check_reply(logic [63:0] record);
    logic [75:0] entry;
    logic [63:0] mask;
    int          index = next_index[REPLY];

    if (index >= expected_count[REPLY]) begin
      fail({"unexpected reply: ", describe(record)});
      return;
    end

    entry = reply_expected[index];
    mask  = entry[FLAG_MASKED] ? ~64'h0000_0000_0000_FFFF : ~64'd0;
    if ((entry[63:0] & mask) !== (record & mask))
      fail_record("reply differs from the model", entry[63:0], record);

    if (entry[FLAG_MASKED]) begin
      drop_read_data[drop_reads]  = int'(record[15:0]);
      drop_read_seg[drop_reads]   = int'(entry[75:68]);
      drop_read_exact[drop_reads] = entry[FLAG_EXACT];
      drop_reads++;
    end

    record_state[REPLY][index] = RECEIVED;
    next_index[REPLY] = index + 1;
  endtask

  task automatic take_record(logic [63:0] record);
    last_progress = core_cycle;
    case (record[63:60])
      4'd1: begin
        received_count[PEAK]++;
        check_hop_record(PEAK, record);
      end
      4'd2: begin
        received_count[FINE]++;
        check_hop_record(FINE, record);
      end
      4'd3: begin
        received_count[REPLY]++;
        check_reply(record);
      end
      default: fail({"record of an unknown type: ", describe(record)});
    endcase
  endtask

  function automatic bit all_received();
    for (int kind = 0; kind < 3; kind++)
      if (next_index[kind] < expected_count[kind]) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // m_axis side
  // ==========================================================================

  // Outputs are read and m_axis_tready is driven on the falling edge, so
  // every value is settled half a cycle before the edge that uses it.
  initial begin : collector
    forever begin
      @(negedge clk_core);
      core_cycle++;

      // The flush takes effect once its request has crossed, a few cycles
      // after rst_ddc_n falls. Only records already in the output FIFO by
      // then may follow, and they leave while m_axis_tready is high.
      if (grace_armed && m_axis_tready) begin
        grace_left--;
        if (grace_left == 0) begin
          if (grace_segment > oldest_segment) oldest_segment = grace_segment;
          grace_armed = 1'b0;
        end
      end

      // m_axis_tready for the coming edge
      if (ready_request) begin
        ready_request = 1'b0;
        ready_left    = (ready_mode == READY_LOW) ? ready_low_for : 0;
      end
      case (ready_mode)
        READY_LOW: begin
          if (ready_left > 0) begin
            m_axis_tready = 1'b0;
            ready_left--;
          end else begin
            m_axis_tready = 1'b1;
            ready_mode    = READY_HIGH;
          end
        end
        READY_RANDOM: begin
          if (ready_left == 0) begin
            ready_random = next_random(ready_random);
            if (m_axis_tready)
              ready_left = 1 + int'(ready_random[15:0]) % ready_low_max;
            else
              ready_left = ready_high_min + int'(ready_random[15:0]) % ready_high_max;
            m_axis_tready = ~m_axis_tready;
          end
          ready_left--;
        end
        default: m_axis_tready = 1'b1;
      endcase

      // reset behaviour
      if (!rst_core_n) begin
        core_low_core++;
        core_free_core = 0;
      end else begin
        core_low_core = 0;
        if (core_free_core < 1000) core_free_core++;
      end

      if (reset_seen) begin
        if ($isunknown(m_axis_tvalid))
          fail("m_axis_tvalid is unknown");
        else if (m_axis_tvalid && $isunknown(m_axis_tdata))
          fail($sformatf("m_axis_tdata is unknown with m_axis_tvalid high: %h", m_axis_tdata));
        if ($isunknown(scan_out))
          fail("scan_out is unknown");
      end

      if (core_low_core >= 2 && m_axis_tvalid === 1'b1)
        fail("m_axis_tvalid high while rst_core_n is asserted");
      if (rst_core_n && core_free_core <= 2 && m_axis_tvalid === 1'b1)
        fail("m_axis_tvalid high in the first cycles after rst_core_n is released");

      // transfer at the coming edge
      if (reset_seen && rst_core_n && m_axis_tvalid === 1'b1 && m_axis_tready)
        take_record(m_axis_tdata);
    end
  end

  // ==========================================================================
  // s_axis side monitor
  // ==========================================================================

  initial begin : ddc_monitor
    forever begin
      @(negedge clk_ddc);

      if (!rst_ddc_n) ddc_low_ddc++;
      else            ddc_low_ddc = 0;
      if (!rst_core_n) core_low_ddc++;
      else             core_low_ddc = 0;
      if (rst_ddc_n && rst_core_n) begin
        if (both_free_ddc < 1000) both_free_ddc++;
      end else begin
        both_free_ddc = 0;
      end

      if (reset_seen && $isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");

      // The core learns of its own reset through the flush handshake, so
      // allow a few clk_ddc cycles before s_axis_tready must fall.
      if (ddc_low_ddc >= 2 && s_axis_tready === 1'b1)
        fail("s_axis_tready high while rst_ddc_n is asserted");
      if (core_low_ddc >= 8 && s_axis_tready === 1'b1)
        fail("s_axis_tready high while rst_core_n is asserted");
      if (reset_seen && both_free_ddc >= 1 && both_free_ddc <= 2 && s_axis_tready === 1'b1)
        fail("s_axis_tready high in the first cycles after a reset is released");
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    forever begin
      @(negedge clk_core);
      if (core_cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no transfer on either stream for %0d cycles (%0d words sent)",
                       STALL_LIMIT, words_sent));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // s_axis driver and script
  // ==========================================================================

  // Called on a falling clk_ddc edge. Returns on the falling edge after the
  // word has moved.
  task automatic send_word(logic user, logic [31:0] data);
    if (gap_chance > 0) begin
      gap_random = next_random(gap_random);
      if (int'(gap_random[7:0]) < gap_chance) begin
        s_axis_tvalid = 1'b0;
        repeat (1 + int'(gap_random[23:8]) % gap_max) @(negedge clk_ddc);
      end
    end

    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1) @(negedge clk_ddc);
    @(negedge clk_ddc);

    words_sent++;
    last_progress = core_cycle;
  endtask

  // The assertion waits 1 ns past a rising clk_core edge, so a record
  // that the collector saw move at that edge has really moved.
  task automatic pulse_core_reset(int cycles);
    s_axis_tvalid = 1'b0;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    segment++;
    segment_core[segment] = 1'b1;
    oldest_segment = segment;
    set_ready(32'd0);
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_ddc);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ddc_reset(int cycles);
    s_axis_tvalid = 1'b0;
    rst_ddc_n = 1'b0;
    segment++;
    segment_core[segment] = 1'b0;
    grace_segment = segment;
    grace_left    = FLUSH_GRACE;
    grace_armed   = 1'b1;
    repeat (cycles) @(negedge clk_ddc);
    rst_ddc_n = 1'b1;
  endtask

  // Both resets together, one released a few clk_ddc cycles after the other
  // (rst_ddc_n first when bit 8 is set).
  task automatic pulse_both_resets(logic [31:0] argument);
    s_axis_tvalid = 1'b0;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    rst_ddc_n  = 1'b0;
    segment++;
    segment_core[segment] = 1'b1;
    oldest_segment = segment;
    set_ready(32'd0);
    repeat (10) @(negedge clk_ddc);
    if (argument[8]) rst_ddc_n  = 1'b1;
    else             rst_core_n = 1'b1;
    repeat (argument[7:0]) @(negedge clk_ddc);
    rst_core_n = 1'b1;
    rst_ddc_n  = 1'b1;
  endtask

  task automatic set_ready(logic [31:0] argument);
    case (argument[31:28])
      READY_RANDOM: begin
        ready_low_max  = (argument[15:8] == 0) ? 1 : int'(argument[15:8]);
        ready_high_max = (argument[7:0]  == 0) ? 1 : int'(argument[7:0]);
        ready_high_min = int'(argument[23:16]);
        ready_mode     = READY_RANDOM;
      end
      READY_LOW: begin
        ready_low_for = int'(argument[27:0]);
        ready_mode    = READY_LOW;
      end
      default: ready_mode = READY_HIGH;
    endcase
    ready_request = 1'b1;
  endtask

  task automatic run_script();
    logic [3:0]  op;
    logic [31:0] argument;
    int          peaks_seen;
    int          wait_start;

    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      op       = script[pc][35:32];
      argument = script[pc][31:0];
      if (op == OP_END) break;

      case (op)
        OP_SAMPLE: send_word(1'b0, argument);
        OP_CONFIG: send_word(1'b1, argument);

        OP_IDLE: begin
          s_axis_tvalid = 1'b0;
          repeat (argument) @(negedge clk_ddc);
        end

        OP_GAPS: begin
          gap_chance = int'(argument[31:24]);
          gap_max    = (argument[15:0] == 0) ? 1 : int'(argument[15:0]);
        end

        OP_READY: set_ready(argument);

        OP_CORE_RESET: pulse_core_reset(int'(argument));
        OP_DDC_RESET:  pulse_ddc_reset(int'(argument));
        OP_BOTH_RESET: pulse_both_resets(argument);

        OP_DRAIN: begin
          s_axis_tvalid = 1'b0;
          while (ready_mode == READY_LOW || ready_request) @(negedge clk_core);
          repeat (argument) @(negedge clk_core);
          @(negedge clk_ddc);
        end

        OP_SEED: begin
          gap_random   = (argument == 0) ? 32'h1 : argument;
          ready_random = next_random(gap_random ^ 32'h5DEECE66);
        end

        OP_DROPS:   drops_allowed = argument[0];

        OP_MEASURE: begin
          measure_first = int'(argument[31:16]);
          measure_last  = int'(argument[15:0]);
        end

        // Holding the input while waiting lets a reset land at a chosen
        // point of the frame pipeline, measured from a peak record.
        OP_ALIGN: begin
          s_axis_tvalid = 1'b0;
          peaks_seen = received_count[PEAK];
          while (received_count[PEAK] == peaks_seen) @(negedge clk_core);
          repeat (argument) @(negedge clk_core);
          @(negedge clk_ddc);
        end

        // A frame awaited here must deliver both records, so a flush that
        // follows cannot excuse their absence. Peak and fine lists run in
        // step, so one index names both.
        OP_AWAIT: begin
          s_axis_tvalid = 1'b0;
          wait_start = core_cycle;
          while (next_index[FINE] <= int'(argument) &&
                 core_cycle - wait_start < SETTLE_LIMIT) @(negedge clk_core);
          if (record_state[PEAK][argument] != RECEIVED || record_state[FINE][argument] != RECEIVED)
            fail($sformatf("records of frame %0d not received when awaited", argument));
          @(negedge clk_ddc);
        end

        default: fail($sformatf("unknown script operation %h at line %0d", op, pc));
      endcase
    end

    s_axis_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================

  function automatic int core_group(int seg);
    for (int s = seg; s > 0; s--)
      if (segment_core[s]) return s;
    return 0;
  endfunction

  task automatic final_checks();
    logic [75:0] entry;
    int          total;
    int          dropped = 0;
    int          missing = 0;
    real         spectrum_cycles;

    $display("test %s: %0d words sent; %0d peak, %0d fine and %0d reply records received",
             test_name, words_sent, received_count[PEAK], received_count[FINE],
             received_count[REPLY]);

    // records never received
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = next_index[kind]; i < expected_count[kind]; i++) begin
        entry = expected_entry(kind, i);
        if (int'(entry[75:68]) < segment && kind != REPLY) begin
          record_state[kind][i] = FLUSHED;
        end else begin
          missing++;
          // print the first few, count the rest
          if (missing <= 4)
            fail({kind_name(kind), " record never arrived: ", describe(entry[63:0])});
          else
            errors++;
        end
      end
    end

    // hops dropped whole
    for (int i = 0; i < expected_count[PEAK] && i < expected_count[FINE]; i++) begin
      if ((record_state[PEAK][i] == DROPPED && record_state[FINE][i] == RECEIVED) ||
          (record_state[FINE][i] == DROPPED && record_state[PEAK][i] == RECEIVED)) begin
        entry = peak_expected[i];
        fail($sformatf("hop %0d lost only one of its peak and fine records", entry[59:48]));
      end
      if (record_state[PEAK][i] == DROPPED) dropped++;
    end
    if (dropped > 0) $display("test %s: %0d hops dropped", test_name, dropped);

    // DROP_COUNT replies
    for (int r = 0; r < drop_reads; r++) begin
      total = 0;
      for (int s = 0; s < SEGMENTS; s++)
        if (core_group(s) == core_group(drop_read_seg[r])) total += drops_in[s];
      if (drop_read_exact[r] ? (drop_read_data[r] != total) : (drop_read_data[r] > total))
        fail($sformatf("DROP_COUNT read %0d gave %0d, %0d hops were missing",
                       r, drop_read_data[r], total));
    end

    // throughput
    if (measure_first >= 0) begin
      if (measure_last <= measure_first || measure_last >= expected_count[PEAK] ||
          record_state[PEAK][measure_first] != RECEIVED ||
          record_state[PEAK][measure_last] != RECEIVED) begin
        fail($sformatf("throughput window of peak records %0d to %0d not received",
                       measure_first, measure_last));
      end else begin
        spectrum_cycles = real'(peak_arrival[measure_last] - peak_arrival[measure_first]) /
                          real'(measure_last - measure_first);
        $display("FIGURE spectrum_cycles %0.2f", spectrum_cycles);
        if (spectrum_cycles > real'(HOP_CYCLES))
          fail($sformatf("spectrum_cycles %0.2f exceeds %0d", spectrum_cycles, HOP_CYCLES));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : main
    int wait_start;

    load_case();

    // power-up reset, with a word offered as rst_ddc_n is released
    repeat (10) @(negedge clk_ddc);
    reset_seen = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_ddc);
    rst_ddc_n = 1'b1;

    run_script();

    // last records
    wait_start = core_cycle;
    while (!all_received() &&
           core_cycle - wait_start < SETTLE_LIMIT) @(negedge clk_core);
    repeat (64) @(negedge clk_core);

    final_checks();
    finish_run();
  end

endmodule
