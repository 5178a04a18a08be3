// ============================================================================
// xcheck_tb.sv : control outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real CORE_PERIOD   = 7.692;
  localparam real SMP_PERIOD    = 10.0;
  localparam int  RESET_CYCLES  = 40;
  localparam int  SETTLE_CYCLES = 20;
  localparam int  CHECK_CYCLES  = 64;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic smp_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n  = 1'b1;
  logic smp_rst_n  = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SMP_PERIOD / 2)  smp_clk  = ~smp_clk;

  // cfg_clk is core_clk divided by two, rising with it
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [63:0] res_data;
  logic        res_valid;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;

  pca_top dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .smp_clk       (smp_clk),
    .scan_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .smp_rst_n     (smp_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (30'd0),
    .scan_out      (),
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
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .axi_awaddr    (12'd0),
    .axi_awprot    (3'd0),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_araddr    (12'd0),
    .axi_arprot    (3'd0),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1)
  );

  // ==========================================================================
  // Checked outputs
  // ==========================================================================
  localparam int SIGNALS = 28;

  string      name       [SIGNALS];
  logic [1:0] value      [SIGNALS];
  int         width      [SIGNALS];
  int         bad_cycles [SIGNALS];

  always_comb begin
    value[0]  = res_valid;
    value[1]  = axi_awready;
    value[2]  = axi_wready;
    value[3]  = axi_bvalid;
    value[4]  = axi_bresp;
    value[5]  = axi_arready;
    value[6]  = axi_rvalid;
    value[7]  = axi_rresp;
    value[8]  = dut.u_channel0.col_valid;
    value[9]  = dut.u_channel0.cpi_ready;
    value[10] = dut.u_channel0.cpi_buf;
    value[11] = dut.u_channel0.sts_overrun;
    value[12] = dut.u_channel0.sts_wq_overflow;
    value[13] = dut.u_channel1.col_valid;
    value[14] = dut.u_channel1.cpi_ready;
    value[15] = dut.u_channel1.cpi_buf;
    value[16] = dut.u_channel1.sts_overrun;
    value[17] = dut.u_channel1.sts_wq_overflow;
    value[18] = dut.u_channel2.col_valid;
    value[19] = dut.u_channel2.cpi_ready;
    value[20] = dut.u_channel2.cpi_buf;
    value[21] = dut.u_channel2.sts_overrun;
    value[22] = dut.u_channel2.sts_wq_overflow;
    value[23] = dut.u_channel3.col_valid;
    value[24] = dut.u_channel3.cpi_ready;
    value[25] = dut.u_channel3.cpi_buf;
    value[26] = dut.u_channel3.sts_overrun;
    value[27] = dut.u_channel3.sts_wq_overflow;
  end

  initial begin
    name = '{"res_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
             "axi_arready", "axi_rvalid", "axi_rresp",
             "u_channel0.col_valid", "u_channel0.cpi_ready", "u_channel0.cpi_buf",
             "u_channel0.sts_overrun", "u_channel0.sts_wq_overflow",
             "u_channel1.col_valid", "u_channel1.cpi_ready", "u_channel1.cpi_buf",
             "u_channel1.sts_overrun", "u_channel1.sts_wq_overflow",
             "u_channel2.col_valid", "u_channel2.cpi_ready", "u_channel2.cpi_buf",
             "u_channel2.sts_overrun", "u_channel2.sts_wq_overflow",
             "u_channel3.col_valid", "u_channel3.cpi_ready", "u_channel3.cpi_buf",
             "u_channel3.sts_overrun", "u_channel3.sts_wq_overflow"};
    width = '{default: 1};
    width[4] = 2;
    width[7] = 2;
  end

  function automatic string padded(string text, int size);
    string result;
    result = text;
    while (result.len() < size) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic string shown(int i);
    return (width[i] == 2) ? $sformatf("%b", value[i]) : $sformatf("%b", value[i][0]);
  endfunction

  // ==========================================================================
  // Reset, release and check
  // ==========================================================================
  // The resets start released, so every register starts at X. Outputs that
  // are already known at 1 ns would mean that the simulation did not start
  // from X, and the check would prove nothing. All resets then fall
  // together, a block reset, and are held for longer than the 12 stages of
  // the core reset before the release.
  int unknown_at_start;
  int failed;

  initial begin
    #1;
    unknown_at_start = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if ($isunknown(value[i])) begin
        unknown_at_start++;
      end
    end
    $display("unknown before the first clock edge: %0d of %0d", unknown_at_start, SIGNALS);
    if (unknown_at_start == 0) begin
      $fatal(1, "no checked output starts unknown");
    end

    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    smp_rst_n  = 1'b0;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    smp_rst_n  = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < SIGNALS; i++) begin
        if ($isunknown(value[i])) begin
          bad_cycles[i]++;
        end
      end
    end

    $display("%s  value  unknown cycles", padded("output", 28));
    failed = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      $display("%s  %5s  %14d", padded(name[i], 28), shown(i), bad_cycles[i]);
      if (bad_cycles[i] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("xcheck: %0d passed, %0d failed", SIGNALS - failed, failed);
    end else begin
      $display("xcheck: %0d passed, %0d failed", SIGNALS, 0);
    end
    $finish;
  end

endmodule
