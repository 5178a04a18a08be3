// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================
`timescale 1ns/10ps

module scan_shift_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
`ifdef SCAN_TOP
  localparam int  CHAINS      = 30;
`else
  localparam int  CHAINS      = 6;
`endif
  localparam int  MAX_LENGTH  = 1000;
  localparam real PERIOD      = 40.0;
  localparam int  ERROR_LIMIT = 4;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================
  int length [CHAINS];
  int longest;
  int segment;
  int stream_length;

  // One "CHAIN LENGTH" pair a line, every chain exactly once
  task automatic read_lengths();
    string file_name;
    int    file;
    int    chain;
    int    flops;
    int    count;
    bit    seen [CHAINS];

    if (!$value$plusargs("lengths=%s", file_name)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", file_name);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d\n", chain, flops);
      if (count == -1) begin
        break;
      end
      if (count != 2) begin
        $fatal(1, "%s: unreadable line", file_name);
      end
      if (chain < 0 || chain >= CHAINS || seen[chain]) begin
        $fatal(1, "%s: chain %0d is out of range or repeated", file_name, chain);
      end
      if (flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "%s: chain %0d has %0d flip-flops, allowed 1 to %0d",
               file_name, chain, flops, MAX_LENGTH);
      end
      seen[chain]   = 1'b1;
      length[chain] = flops;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) begin
        $fatal(1, "%s: chain %0d is missing", file_name, c);
      end
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // Three segments, each longer than the longest chain: a walking one, an
  // alternating pattern and a pseudo-random run. The one and the random
  // seed differ between chains, so that two crossed chains of equal length
  // also fail.
  logic [15:0] random_state [CHAINS];
  logic        stream [CHAINS][];

  function automatic logic [15:0] lfsr_next(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  task automatic build_streams();
    for (int c = 0; c < CHAINS; c++) begin
      stream[c]       = new[stream_length];
      random_state[c] = 16'hACE1 ^ 16'(c * 16'h1F3D);
      for (int k = 0; k < stream_length; k++) begin
        if (k < segment) begin
          stream[c][k] = (k == 8 + c);
        end else if (k < 2 * segment) begin
          stream[c][k] = k[0] ^ c[0];
        end else begin
          random_state[c] = lfsr_next(random_state[c]);
          stream[c][k]    = random_state[c][0];
        end
      end
    end
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic              scan_clk  = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

`ifdef SCAN_TOP
  // Every clock multiplexer selects scan_clk, so the functional clocks rest
  pca_top dut (
    .core_clk      (1'b0),
    .cfg_clk       (1'b0),
    .smp_clk       (1'b0),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .smp_rst_n     (1'b1),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ch0_smp_data  (32'd0),
    .ch0_smp_valid (1'b0),
    .ch0_smp_start (1'b0),
    .ch1_smp_data  (32'd0),
    .ch1_smp_valid (1'b0),
    .ch1_smp_start (1'b0),
    .ch2_smp_data  (32'd0),
    .ch2_smp_valid (1'b0),
    .ch2_smp_start (1'b0),
    .ch3_smp_data  (32'd0),
    .ch3_smp_valid (1'b0),
    .ch3_smp_start (1'b0),
    .res_data      (),
    .res_valid     (),
    .res_ready     (1'b0),
    .axi_awaddr    (12'd0),
    .axi_awprot    (3'd0),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_bresp     (),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_araddr    (12'd0),
    .axi_arprot    (3'd0),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_rdata     (),
    .axi_rresp     (),
    .axi_rvalid    (),
    .axi_rready    (1'b0)
  );
`else
  // The partition's own clock pins both take the scan clock
  pca_channel dut (
    .core_clk        (scan_clk),
    .smp_clk         (scan_clk),
    .core_rst_n      (1'b1),
    .smp_rst_n       (1'b1),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .smp_data        (32'd0),
    .smp_valid       (1'b0),
    .smp_start       (1'b0),
    .ctl_enable      (1'b0),
    .ctl_alpha       (3'd0),
    .ctl_clear       (1'b0),
    .col_req         (1'b0),
    .col_gate        (4'd0),
    .cpi_release     (1'b0),
    .col_valid       (),
    .col_data        (),
    .cpi_ready       (),
    .cpi_buf         (),
    .sts_pulses      (),
    .sts_drops       (),
    .sts_interval    (),
    .sts_overrun     (),
    .sts_wq_overflow ()
  );
`endif

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // scan_in changes on the falling edge. Bit k enters at rising edge k + 1
  // and must stand at scan_out from edge k + length until the next one.
  int errors [CHAINS];
  int failed_chains;

  initial begin
    read_lengths();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    segment       = longest + 16;
    stream_length = 3 * segment;
    build_streams();
    $display("shifting %0d bits into %0d chains (longest %0d)", stream_length, CHAINS, longest);

    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = stream[c][0];
    end
    for (int edges = 1; edges < stream_length + longest; edges++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        k = edges - length[c];
        if (k >= 0 && k < stream_length && scan_out[c] !== stream[c][k]) begin
          errors[c]++;
          if (errors[c] <= ERROR_LIMIT) begin
            $display("chain %0d: after %0d edges scan_out is %b, expected bit %0d = %b",
                     c, edges, scan_out[c], k, stream[c][k]);
          end
        end
        scan_in[c] = (edges < stream_length) ? stream[c][edges] : 1'b0;
      end
    end

    $display("chain  flops  mismatches");
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("%5d  %5d  %10d", c, length[c], errors[c]);
      if (errors[c] != 0) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan shift: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    end else begin
      $display("scan shift: %0d passed, %0d failed", CHAINS, 0);
    end
    $finish;
  end

endmodule
