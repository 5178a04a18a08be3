// ============================================================================
// pca_top.sv : Rectorite-PCA top level
// ============================================================================
module pca_top (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        smp_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        smp_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [29:0] scan_in,
  output logic [29:0] scan_out,
  input  logic [31:0] ch0_smp_data,
  input  logic        ch0_smp_valid,
  input  logic        ch0_smp_start,
  input  logic [31:0] ch1_smp_data,
  input  logic        ch1_smp_valid,
  input  logic        ch1_smp_start,
  input  logic [31:0] ch2_smp_data,
  input  logic        ch2_smp_valid,
  input  logic        ch2_smp_start,
  input  logic [31:0] ch3_smp_data,
  input  logic        ch3_smp_valid,
  input  logic        ch3_smp_start,
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clock;
  logic cfg_clock;
  logic smp_clock;
  logic core_reset_n;
  logic cfg_reset_n;
  logic port_reset_n;
  logic core_active;

  pca_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  pca_clock_mux u_cfg_clock_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clock)
  );

  pca_clock_mux u_smp_clock_mux (
    .func_clk  (smp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (smp_clock)
  );

  // Core reset, 12 stages as in every partition, so the whole block enters
  // and leaves reset on the same core_clk edge. The AXI side sees the port
  // within 8 core edges, so its ready outputs fall first.
  pca_reset_sync #(
    .STAGES      (12),
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  // Register file and AXI handshakes
  pca_reset_sync #(
    .STAGES      (2),
    .SYNC_ASSERT (1'b1)
  ) u_cfg_reset (
    .clk       (cfg_clock),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_reset_n)
  );

  // AXI ready and valid outputs. cfg_rst_n is the AXI side's own reset, and
  // the valid outputs must be low while it is asserted, so it clears them at
  // once. They are released at the same edge as the register file.
  pca_reset_sync #(
    .STAGES      (2),
    .SYNC_ASSERT (1'b0)
  ) u_port_reset (
    .clk       (cfg_clock),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_reset_n)
  );

  // Core reset seen in cfg_clk, ahead of the core's own 12 stages
  pca_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_cfg (
    .clk   (cfg_clock),
    .rst_n (cfg_reset_n),
    .d     (core_rst_n),
    .q     (core_active)
  );

  // ==========================================================================
  // Channel partitions
  // ==========================================================================
  logic [3:0]  ctl_enable;
  logic [2:0]  ctl_alpha;
  logic [3:0]  ctl_clear;
  logic [3:0]  col_req;
  logic [3:0]  col_gate;
  logic [3:0]  cpi_release;
  logic [3:0]  part_col_valid;
  logic [31:0] part_col_data [4];
  logic [3:0]  part_cpi_ready;
  logic [3:0]  part_cpi_buf;
  logic [15:0] part_pulses [4];
  logic [15:0] part_drops [4];
  logic [8:0]  part_interval [4];
  logic [3:0]  part_overrun;
  logic [3:0]  part_wq_overflow;

  pca_channel u_channel0 (
    .core_clk        (core_clock),
    .smp_clk         (smp_clock),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0]),
    .smp_data        (ch0_smp_data),
    .smp_valid       (ch0_smp_valid),
    .smp_start       (ch0_smp_start),
    .ctl_enable      (ctl_enable[0]),
    .ctl_alpha       (ctl_alpha),
    .ctl_clear       (ctl_clear[0]),
    .col_req         (col_req[0]),
    .col_gate        (col_gate),
    .cpi_release     (cpi_release[0]),
    .col_valid       (part_col_valid[0]),
    .col_data        (part_col_data[0]),
    .cpi_ready       (part_cpi_ready[0]),
    .cpi_buf         (part_cpi_buf[0]),
    .sts_pulses      (part_pulses[0]),
    .sts_drops       (part_drops[0]),
    .sts_interval    (part_interval[0]),
    .sts_overrun     (part_overrun[0]),
    .sts_wq_overflow (part_wq_overflow[0])
  );

  pca_channel u_channel1 (
    .core_clk        (core_clock),
    .smp_clk         (smp_clock),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6]),
    .smp_data        (ch1_smp_data),
    .smp_valid       (ch1_smp_valid),
    .smp_start       (ch1_smp_start),
    .ctl_enable      (ctl_enable[1]),
    .ctl_alpha       (ctl_alpha),
    .ctl_clear       (ctl_clear[1]),
    .col_req         (col_req[1]),
    .col_gate        (col_gate),
    .cpi_release     (cpi_release[1]),
    .col_valid       (part_col_valid[1]),
    .col_data        (part_col_data[1]),
    .cpi_ready       (part_cpi_ready[1]),
    .cpi_buf         (part_cpi_buf[1]),
    .sts_pulses      (part_pulses[1]),
    .sts_drops       (part_drops[1]),
    .sts_interval    (part_interval[1]),
    .sts_overrun     (part_overrun[1]),
    .sts_wq_overflow (part_wq_overflow[1])
  );

  pca_channel u_channel2 (
    .core_clk        (core_clock),
    .smp_clk         (smp_clock),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12]),
    .smp_data        (ch2_smp_data),
    .smp_valid       (ch2_smp_valid),
    .smp_start       (ch2_smp_start),
    .ctl_enable      (ctl_enable[2]),
    .ctl_alpha       (ctl_alpha),
    .ctl_clear       (ctl_clear[2]),
    .col_req         (col_req[2]),
    .col_gate        (col_gate),
    .cpi_release     (cpi_release[2]),
    .col_valid       (part_col_valid[2]),
    .col_data        (part_col_data[2]),
    .cpi_ready       (part_cpi_ready[2]),
    .cpi_buf         (part_cpi_buf[2]),
    .sts_pulses      (part_pulses[2]),
    .sts_drops       (part_drops[2]),
    .sts_interval    (part_interval[2]),
    .sts_overrun     (part_overrun[2]),
    .sts_wq_overflow (part_wq_overflow[2])
  );

  pca_channel u_channel3 (
    .core_clk        (core_clock),
    .smp_clk         (smp_clock),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18]),
    .smp_data        (ch3_smp_data),
    .smp_valid       (ch3_smp_valid),
    .smp_start       (ch3_smp_start),
    .ctl_enable      (ctl_enable[3]),
    .ctl_alpha       (ctl_alpha),
    .ctl_clear       (ctl_clear[3]),
    .col_req         (col_req[3]),
    .col_gate        (col_gate),
    .cpi_release     (cpi_release[3]),
    .col_valid       (part_col_valid[3]),
    .col_data        (part_col_data[3]),
    .cpi_ready       (part_cpi_ready[3]),
    .cpi_buf         (part_cpi_buf[3]),
    .sts_pulses      (part_pulses[3]),
    .sts_drops       (part_drops[3]),
    .sts_interval    (part_interval[3]),
    .sts_overrun     (part_overrun[3]),
    .sts_wq_overflow (part_wq_overflow[3])
  );

  // The top's own chains are stitched in the layout database
  assign scan_out[29:24] = '0;

  // ==========================================================================
  // Partition input registers
  // ==========================================================================
  logic [3:0]  col_valid_in;
  logic [31:0] col_data_in [4];
  logic [3:0]  cpi_ready_in;
  logic [3:0]  cpi_buf_in;
  logic [15:0] pulses_in [4];
  logic [15:0] drops_in [4];
  logic [8:0]  interval_in [4];
  logic [3:0]  overrun_in;
  logic [3:0]  wq_overflow_in;
  logic [3:0]  drops_lsb;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      col_valid_in   <= '0;
      cpi_ready_in   <= '0;
      cpi_buf_in     <= '0;
      overrun_in     <= '0;
      wq_overflow_in <= '0;
      for (int c = 0; c < 4; c++) begin
        col_data_in[c] <= '0;
        pulses_in[c]   <= '0;
        drops_in[c]    <= '0;
        interval_in[c] <= '0;
      end
    end else begin
      col_valid_in   <= part_col_valid;
      cpi_ready_in   <= part_cpi_ready;
      cpi_buf_in     <= part_cpi_buf;
      overrun_in     <= part_overrun;
      wq_overflow_in <= part_wq_overflow;
      for (int c = 0; c < 4; c++) begin
        col_data_in[c] <= part_col_data[c];
        pulses_in[c]   <= part_pulses[c];
        drops_in[c]    <= part_drops[c];
        interval_in[c] <= part_interval[c];
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_drops
    assign drops_lsb[c] = drops_in[c][0];
  end

  // ==========================================================================
  // Column scheduler and FFT
  // ==========================================================================
  logic [7:0]  cpi_count;
  logic [4:0]  pwr_shift;
  logic [4:0]  rpt_shift;
  logic        result_pop;
  logic        fft_in_valid;
  logic        fft_in_start;
  logic [15:0] fft_in_re;
  logic [15:0] fft_in_im;
  logic [17:0] fft_in_tag;

  pca_col_sched u_col_sched (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cpi_ready     (cpi_ready_in),
    .cpi_buf       (cpi_buf_in),
    .col_valid     (col_valid_in),
    .col_data      (col_data_in),
    .cfg_cpi_count (cpi_count),
    .cfg_pwr_shift (pwr_shift),
    .cfg_rpt_shift (rpt_shift),
    .result_pop    (result_pop),
    .col_req       (col_req),
    .col_gate      (col_gate),
    .cpi_release   (cpi_release),
    .fft_valid     (fft_in_valid),
    .fft_start     (fft_in_start),
    .fft_re        (fft_in_re),
    .fft_im        (fft_in_im),
    .fft_tag       (fft_in_tag)
  );

  logic        bin_valid;
  logic [5:0]  bin_position;
  logic [17:0] bin_tag;
  logic [22:0] bin_re;
  logic [22:0] bin_im;

  pca_fft64 u_fft (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .in_valid     (fft_in_valid),
    .in_start     (fft_in_start),
    .in_re        (fft_in_re),
    .in_im        (fft_in_im),
    .in_tag       (fft_in_tag),
    .out_valid    (bin_valid),
    .out_position (bin_position),
    .out_tag      (bin_tag),
    .out_re       (bin_re),
    .out_im       (bin_im)
  );

  // Column tag fields
  logic [1:0] tag_channel;
  logic [3:0] tag_gate;
  logic       tag_first;
  logic       tag_last;
  logic [4:0] tag_pwr_shift;
  logic [4:0] tag_rpt_shift;

  assign {tag_channel, tag_gate, tag_first, tag_last, tag_pwr_shift, tag_rpt_shift} = bin_tag;

  // ==========================================================================
  // Power, accumulation and report
  // ==========================================================================
  logic        power_valid;
  logic [31:0] power;
  logic        sum_valid;
  logic [5:0]  sum_position;
  logic [31:0] sum;
  logic        result_push;
  logic [63:0] result_word;
  logic        result_sent;

  pca_power u_power (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (bin_valid),
    .in_shift  (tag_pwr_shift),
    .in_re     (bin_re),
    .in_im     (bin_im),
    .out_valid (power_valid),
    .out_power (power)
  );

  pca_accum u_accum (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .bin_valid    (bin_valid),
    .bin_position (bin_position),
    .bin_channel  (tag_channel),
    .bin_gate     (tag_gate),
    .bin_first    (tag_first),
    .power_valid  (power_valid),
    .power        (power),
    .sum_valid    (sum_valid),
    .sum_position (sum_position),
    .sum          (sum)
  );

  pca_report u_report (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_position   (sum_position),
    .sum            (sum),
    .column_channel (tag_channel),
    .column_gate    (tag_gate),
    .column_last    (tag_last),
    .column_shift   (tag_rpt_shift),
    .result_push    (result_push),
    .result_word    (result_word)
  );

  pca_result_fifo u_result_fifo (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .push      (result_push),
    .push_word (result_word),
    .pop       (result_pop),
    .sent      (result_sent),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [3:0]  cfg_enable;
  logic [2:0]  cfg_alpha;
  logic [7:0]  cfg_cpi_count;
  logic [4:0]  cfg_pwr_shift;
  logic [4:0]  cfg_rpt_shift;
  logic        clear_strobe;
  logic [3:0]  clear_mask;
  logic        w1c_strobe;
  logic [11:0] w1c_mask;
  logic [11:0] status;
  logic [15:0] results;

  pca_axi_regs u_axi_regs (
    .clk           (cfg_clock),
    .rst_n         (cfg_reset_n),
    .port_rst_n    (port_reset_n),
    .scan_en       (scan_en),
    .core_active   (core_active),
    .core_rst_n    (core_reset_n),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .cfg_enable    (cfg_enable),
    .cfg_alpha     (cfg_alpha),
    .cfg_cpi_count (cfg_cpi_count),
    .cfg_pwr_shift (cfg_pwr_shift),
    .cfg_rpt_shift (cfg_rpt_shift),
    .clear_strobe  (clear_strobe),
    .clear_mask    (clear_mask),
    .w1c_strobe    (w1c_strobe),
    .w1c_mask      (w1c_mask),
    .status        (status),
    .results       (results),
    .pulses        (pulses_in),
    .drops         (drops_in),
    .interval      (interval_in)
  );

  pca_core_regs u_core_regs (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .cfg_alpha     (cfg_alpha),
    .cfg_cpi_count (cfg_cpi_count),
    .cfg_pwr_shift (cfg_pwr_shift),
    .cfg_rpt_shift (cfg_rpt_shift),
    .clear_strobe  (clear_strobe),
    .clear_mask    (clear_mask),
    .w1c_strobe    (w1c_strobe),
    .w1c_mask      (w1c_mask),
    .drops_lsb     (drops_lsb),
    .overrun       (overrun_in),
    .wq_overflow   (wq_overflow_in),
    .result_sent   (result_sent),
    .ctl_enable    (ctl_enable),
    .ctl_alpha     (ctl_alpha),
    .ctl_clear     (ctl_clear),
    .cpi_count     (cpi_count),
    .pwr_shift     (pwr_shift),
    .rpt_shift     (rpt_shift),
    .status        (status),
    .results       (results)
  );

endmodule
