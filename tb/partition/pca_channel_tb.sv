// ============================================================================
// pca_channel_tb.sv : partition testbench of pca_channel at LANES = 8
// ============================================================================
`timescale 1ns/1ps

module pca_channel_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  LANES         = 8;
  localparam int  SLOT_CYCLES   = 32 * ((17 + LANES - 1) / LANES) + 32;
  localparam real CORE_PERIOD   = 7.692;
  localparam real SMP_PERIOD    = 10.0;
  localparam int  WINDOW        = 48;
  localparam int  GATES         = 16;
  localparam int  CPI_PULSES    = 64;
  localparam int  COLUMN_SPAN   = 64;
  localparam int  LIVE_CYCLES   = 40;
  localparam int  ERROR_LIMIT   = 20;

  // Window spans S of run gaps, in smp_clk cycles, eight windows each
  localparam int SPAN_STEPS   = 13;
  localparam int SPAN_WINDOWS = 8;
  localparam int SPANS [SPAN_STEPS] = '{48, 56, 62, 64, 66, 68, 72, 78, 84, 90, 94, 97, 99};

  // Delayed pulses, one CPI for each envelope and delay
  localparam int  ENVELOPES     = 3;
  localparam int  DELAY_MAX     = 8;
  localparam int  DELAY_CPIS    = ENVELOPES * (2 * DELAY_MAX + 1);
  localparam int  SECOND_START  = 200;
  localparam int  EDGE_SAMPLES  = 4;
  localparam real AMPLITUDE     = 20000.0;
  localparam real PI            = 3.141592653589793;

  // Watchdogs in ns
  localparam real WATCHDOG        = 200000.0;
  localparam real DELAYS_WATCHDOG = 4000000.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic smp_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic smp_rst_n  = 1'b1;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Odd phase against core_clk
  initial begin
    #3.3;
    forever begin
      smp_clk = 1'b1;
      #(SMP_PERIOD / 2.0);
      smp_clk = 1'b0;
      #(SMP_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [31:0] smp_data    = '0;
  logic        smp_valid   = 1'b0;
  logic        smp_start   = 1'b0;
  logic        ctl_enable  = 1'b0;
  logic [2:0]  ctl_alpha   = 3'd3;
  logic        ctl_clear   = 1'b0;
  logic        col_req     = 1'b0;
  logic [3:0]  col_gate    = '0;
  logic        cpi_release = 1'b0;
  logic        col_valid;
  logic [31:0] col_data;
  logic        cpi_ready;
  logic        cpi_buf;
  logic [15:0] sts_pulses;
  logic [15:0] sts_drops;
  logic [8:0]  sts_interval;
  logic        sts_overrun;
  logic        sts_wq_overflow;

  pca_channel #(
    .LANES (LANES)
  ) dut (
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (6'd0),
    .scan_out        (),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_start       (smp_start),
    .ctl_enable      (ctl_enable),
    .ctl_alpha       (ctl_alpha),
    .ctl_clear       (ctl_clear),
    .col_req         (col_req),
    .col_gate        (col_gate),
    .cpi_release     (cpi_release),
    .col_valid       (col_valid),
    .col_data        (col_data),
    .cpi_ready       (cpi_ready),
    .cpi_buf         (cpi_buf),
    .sts_pulses      (sts_pulses),
    .sts_drops       (sts_drops),
    .sts_interval    (sts_interval),
    .sts_overrun     (sts_overrun),
    .sts_wq_overflow (sts_wq_overflow)
  );

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================
  int errors;
  int error_limit = ERROR_LIMIT;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] MISMATCH %s", $time, message);
    if (errors >= error_limit) begin
      $display("PARTITION BENCH FAIL (%0d errors, stopped at the limit)", errors);
      $error("bench stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run(input string name);
    if (errors == 0) begin
      $display("PARTITION BENCH PASS %s", name);
    end else begin
      $display("PARTITION BENCH FAIL %s (%0d errors)", name, errors);
      $error("bench found %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Status monitor
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge of their clock
  always @(negedge core_clk) begin
    if (core_rst_n && smp_rst_n) begin
      if (sts_overrun !== 1'b0) fail("sts_overrun pulsed");
      if (sts_wq_overflow !== 1'b0) fail("sts_wq_overflow pulsed");
    end
  end

  task automatic reset_block();
    #1.1;
    core_rst_n = 1'b0;
    smp_rst_n  = 1'b0;
    repeat (20) @(posedge core_clk);
    #1.3;
    core_rst_n = 1'b1;
    smp_rst_n  = 1'b1;
    repeat (LIVE_CYCLES) @(negedge core_clk);
    ctl_enable = 1'b1;
    @(negedge core_clk);
  endtask

  // ==========================================================================
  // Sample port
  // ==========================================================================
  int windows_sent;

  // Entered at a falling edge of smp_clk. The 48 valid samples are spread
  // evenly over the first span cycles of interval cycles.
  task automatic send_window(input int span, input int interval);
    int n = 0;
    for (int k = 0; k < interval; k++) begin
      if (n < WINDOW && k == n * (span - 1) / (WINDOW - 1)) begin
        smp_valid = 1'b1;
        smp_start = (n == 0);
        smp_data  = {16'(windows_sent * 97 + n * 311), 16'(16'h3000 - n * 211 + windows_sent)};
        n++;
      end else begin
        smp_valid = 1'b0;
        smp_start = 1'b0;
      end
      @(negedge smp_clk);
    end
    windows_sent++;
  endtask

  // Shortest whole number of smp_clk cycles not below one slot
  function automatic int slot_interval();
    return int'($ceil(SLOT_CYCLES * CORE_PERIOD / SMP_PERIOD));
  endfunction

  // ==========================================================================
  // Column reader
  // ==========================================================================
  // Reads every column of the buffer that it expects next, then releases
  // it, as the top's scheduler does
  bit reader_on;
  bit expected_buf;
  int cpis_read;
  int words_read;

  initial begin
    forever begin
      @(negedge core_clk);
      if (reader_on && cpi_ready === 1'b1 && cpi_buf === expected_buf) begin
        for (int gate = 0; gate < GATES; gate++) begin
          col_req  = 1'b1;
          col_gate = 4'(gate);
          @(negedge core_clk);
          col_req = 1'b0;
          repeat (COLUMN_SPAN - 1) @(negedge core_clk);
        end
        repeat (8) @(negedge core_clk);
        cpi_release = 1'b1;
        @(negedge core_clk);
        cpi_release  = 1'b0;
        expected_buf = !expected_buf;
        cpis_read++;
        $display("[%0t] CPI %0d read and released", $time, cpis_read);
        repeat (4) @(negedge core_clk);
      end
    end
  end

  // ==========================================================================
  // Column check
  // ==========================================================================
  // Each CPI read must repeat its own expected gates in every pulse. A CPI
  // is judged once, after its last word, so that one failing case gives one
  // line with its first mismatch and its largest errors.
  bit          check_columns;
  logic [31:0] expected_gates [$];
  string       cpi_names [$];
  int          cpi_mismatches;
  int          cpi_largest;
  int          delayed_largest;
  string       cpi_first;

  function automatic int word_error(input logic [31:0] got, input logic [31:0] expected);
    int i = int'($signed(got[31:16])) - int'($signed(expected[31:16]));
    int q = int'($signed(got[15:0])) - int'($signed(expected[15:0]));
    if (i < 0) i = -i;
    if (q < 0) q = -q;
    return (i > q) ? i : q;
  endfunction

  function automatic void check_word(input logic [31:0] word);
    int cpi   = words_read / (GATES * CPI_PULSES);
    int gate  = words_read / CPI_PULSES % GATES;
    int pulse = words_read % CPI_PULSES;
    logic [31:0] expected;
    int error;

    if (cpi >= cpi_names.size()) begin
      fail($sformatf("column word %h of CPI %0d, which was never sent", word, cpi + 1));
      return;
    end
    expected = expected_gates[cpi * GATES + gate];

    if (word !== expected) begin
      error = $isunknown(word) ? 0 : word_error(word, expected);
      if (cpi_mismatches == 0) begin
        cpi_first = $sformatf("pulse %0d gate %0d expected %08h got %08h (%0d LSB)", pulse, gate,
                              expected, word, error);
      end
      cpi_mismatches++;
      if (error > cpi_largest) cpi_largest = error;
      if (pulse == 1 && error > delayed_largest) delayed_largest = error;
    end

    if (gate == GATES - 1 && pulse == CPI_PULSES - 1) begin
      if (cpi_mismatches != 0) begin
        fail($sformatf({"CPI %0d (%s): %0d of %0d words differ, first at %s, ",
                        "largest error %0d LSB, %0d LSB in pulse 1"},
                       cpi + 1, cpi_names[cpi], cpi_mismatches, GATES * CPI_PULSES, cpi_first,
                       cpi_largest, delayed_largest));
      end else begin
        $display("[%0t] CPI %0d (%s): every word equals the first pulse's gates", $time, cpi + 1,
                 cpi_names[cpi]);
      end
      cpi_mismatches  = 0;
      cpi_largest     = 0;
      delayed_largest = 0;
    end
  endfunction

  always @(negedge core_clk) begin
    if (col_valid === 1'b1) begin
      if ($isunknown(col_data)) fail($sformatf("column word %h has unknown bits", col_data));
      if (check_columns) check_word(col_data);
      words_read++;
    end
  end

  // ==========================================================================
  // Run: windows with gaps
  // ==========================================================================
  // A window starts every slot, and its span rises by step until it ends in
  // the cycle before the next start
  task automatic run_gaps();
    int interval = slot_interval();

    reset_block();
    reader_on = 1'b1;
    $display("[%0t] a start every %0d smp_clk cycles, slot %0d core cycles", $time, interval,
             SLOT_CYCLES);
    @(negedge smp_clk);
    for (int step = 0; step < SPAN_STEPS; step++) begin
      for (int i = 0; i < SPAN_WINDOWS; i++) begin
        send_window(SPANS[step], interval);
      end
      $display("[%0t] span %0d: pulses %0d drops %0d", $time, SPANS[step], sts_pulses, sts_drops);
      if (sts_drops !== 16'd0) fail($sformatf("windows dropped up to span %0d", SPANS[step]));
    end

    repeat (4 * SLOT_CYCLES) @(negedge core_clk);
    if (sts_pulses !== 16'(windows_sent)) begin
      fail($sformatf("sts_pulses %0d for %0d windows", sts_pulses, windows_sent));
    end
    if (sts_drops !== 16'd0) fail($sformatf("sts_drops %0d", sts_drops));
    if (cpis_read != windows_sent / CPI_PULSES) begin
      fail($sformatf("%0d CPIs read for %0d windows", cpis_read, windows_sent));
    end
    finish_run("gaps");
  endtask

  // ==========================================================================
  // Run: releases while cpi_ready is low
  // ==========================================================================
  // Each release while cpi_ready is low must be ignored: one on the idle
  // channel after reset, then one every other cycle until the first CPI
  // shows, which also meets the cycles in which that buffer fills.
  task automatic run_release();
    int interval = slot_interval();

    reset_block();
    if (cpi_ready !== 1'b0) fail("cpi_ready not low after reset");
    cpi_release = 1'b1;
    @(negedge core_clk);
    cpi_release = 1'b0;
    repeat (10) @(negedge core_clk);
    if (cpi_ready !== 1'b0 || cpi_buf !== 1'b0) fail("release on the idle channel acted");

    fork
      begin
        @(negedge smp_clk);
        for (int i = 0; i < CPI_PULSES; i++) begin
          send_window(WINDOW, interval);
        end
      end

      // Two clears before one slot start give one first pulse
      begin
        wait (windows_sent == 20);
        @(negedge core_clk);
        ctl_clear = 1'b1;
        @(negedge core_clk);
        ctl_clear = 1'b0;
        repeat (3) @(negedge core_clk);
        ctl_clear = 1'b1;
        @(negedge core_clk);
        ctl_clear = 1'b0;
      end

      begin
        wait (windows_sent == CPI_PULSES - 2);
        while (cpi_ready !== 1'b1) begin
          cpi_release = !cpi_release;
          @(negedge core_clk);
        end
        cpi_release = 1'b0;
      end
    join

    // The full buffer must stay until its columns are read
    repeat (4 * SLOT_CYCLES) @(negedge core_clk);
    if (cpi_ready !== 1'b1 || cpi_buf !== 1'b0) begin
      fail($sformatf("first CPI not waiting: cpi_ready %b cpi_buf %b", cpi_ready, cpi_buf));
    end
    reader_on = 1'b1;
    wait (cpis_read == 1);
    repeat (20) @(negedge core_clk);
    if (words_read != GATES * CPI_PULSES) begin
      fail($sformatf("%0d column words for one CPI", words_read));
    end
    if (cpi_ready !== 1'b0 || cpi_buf !== 1'b1) fail("first CPI not released");
    if (sts_pulses !== 16'(CPI_PULSES) || sts_drops !== 16'd0) begin
      fail($sformatf("sts_pulses %0d sts_drops %0d", sts_pulses, sts_drops));
    end
    finish_run("release");
  endtask

  // ==========================================================================
  // Run: delayed pulses
  // ==========================================================================
  typedef logic [31:0] window_t [WINDOW];

  function automatic string envelope_name(input int envelope);
    case (envelope)
      0:       return "flat";
      1:       return "tapered";
      default: return "short";
    endcase
  endfunction

  // Flat over samples 8 to 39, the same with raised-cosine edges of 4
  // samples, or flat over samples 16 to 31
  function automatic real envelope_weight(input int envelope, input int n);
    int depth;

    if (envelope == 2) return (n >= 16 && n <= 31) ? 1.0 : 0.0;
    if (n < 8 || n > 39) return 0.0;
    if (envelope == 0) return 1.0;
    depth = (n - 7 < 40 - n) ? n - 7 : 40 - n;
    if (depth > EDGE_SAMPLES) return 1.0;
    return 0.5 * (1.0 - $cos(PI * depth / (EDGE_SAMPLES + 1)));
  endfunction

  // The cast rounds to nearest
  function automatic logic [31:0] pulse_sample(input int envelope, input int n);
    real weight = envelope_weight(envelope, n);
    real phase  = 0.7 * n + 0.4;
    int  i      = int'(AMPLITUDE * weight * $cos(phase));
    int  q      = int'(AMPLITUDE * weight * $sin(phase));
    return {16'(i), 16'(q)};
  endfunction

  // A first pulse takes z[n] = x[n + 8]
  function automatic logic [31:0] first_pulse_gate(input window_t window, input int gate);
    logic [31:0] even = window[8 + 2 * gate];
    logic [31:0] odd  = window[9 + 2 * gate];
    int i = (int'($signed(even[31:16])) + int'($signed(odd[31:16])) + 1) >>> 1;
    int q = (int'($signed(even[15:0])) + int'($signed(odd[15:0])) + 1) >>> 1;
    return {16'(i), 16'(q)};
  endfunction

  // Entered at a falling edge of smp_clk
  task automatic send_samples(input window_t window, input int interval);
    for (int k = 0; k < interval; k++) begin
      smp_valid = (k < WINDOW);
      smp_start = (k == 0);
      if (k < WINDOW) smp_data = window[k];
      @(negedge smp_clk);
    end
    windows_sent++;
  endtask

  // One CPI per envelope and delay s: window A as a first pulse, then A
  // delayed by s samples in the 63 other pulses, the first of them 200
  // cycles after A's start. Every pulse must give A's own gates.
  task automatic run_delays();
    int      interval = slot_interval();
    window_t source;
    window_t delayed;

    // A CPI fails at most once, so every case is reported before the limit
    error_limit   = ERROR_LIMIT + DELAY_CPIS;
    check_columns = 1'b1;
    reset_block();
    reader_on = 1'b1;

    for (int envelope = 0; envelope < ENVELOPES; envelope++) begin
      for (int delay = -DELAY_MAX; delay <= DELAY_MAX; delay++) begin

        // Windows and expected gates
        for (int n = 0; n < WINDOW; n++) source[n] = pulse_sample(envelope, n);
        for (int n = 0; n < WINDOW; n++) begin
          delayed[n] = (n - delay >= 0 && n - delay < WINDOW) ? source[n - delay] : '0;
        end
        for (int gate = 0; gate < GATES; gate++) begin
          expected_gates.push_back(first_pulse_gate(source, gate));
        end
        cpi_names.push_back($sformatf("%s, s = %0d", envelope_name(envelope), delay));

        // Clear, so that A is a first pulse
        @(negedge core_clk);
        ctl_clear = 1'b1;
        @(negedge core_clk);
        ctl_clear = 1'b0;

        @(negedge smp_clk);
        send_samples(source, SECOND_START);
        for (int pulse = 1; pulse < CPI_PULSES; pulse++) send_samples(delayed, interval);

        // Last slot start, then status
        repeat (SLOT_CYCLES) @(negedge core_clk);
        if (sts_pulses !== 16'(windows_sent) || sts_drops !== 16'd0) begin
          fail($sformatf("%s: sts_pulses %0d sts_drops %0d for %0d windows", cpi_names[$],
                         sts_pulses, sts_drops, windows_sent));
        end
      end
    end

    wait (cpis_read == DELAY_CPIS);
    repeat (20) @(negedge core_clk);
    if (words_read != DELAY_CPIS * GATES * CPI_PULSES) begin
      fail($sformatf("%0d column words for %0d CPIs", words_read, DELAY_CPIS));
    end
    finish_run("delays");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "gaps";
    end

    // Watchdog
    fork
      begin
        #((test == "delays") ? DELAYS_WATCHDOG : WATCHDOG);
        fail("watchdog");
        finish_run(test);
      end
    join_none

    case (test)
      "gaps":    run_gaps();
      "release": run_release();
      "delays":  run_delays();
      default:   begin fail({"unknown test ", test}); finish_run(test); end
    endcase
  end

endmodule
