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

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] MISMATCH %s", $time, message);
    if (errors >= ERROR_LIMIT) begin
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

  always @(negedge core_clk) begin
    if (col_valid === 1'b1) begin
      words_read++;
      if ($isunknown(col_data)) fail($sformatf("column word %h has unknown bits", col_data));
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
  // Main
  // ==========================================================================
  string test;

  initial begin
    #200000;
    fail("watchdog");
    finish_run(test);
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "gaps";
    end
    case (test)
      "gaps":    run_gaps();
      "release": run_release();
      default:   begin fail({"unknown test ", test}); finish_run(test); end
    endcase
  end

endmodule
