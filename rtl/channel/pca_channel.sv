// ============================================================================
// pca_channel.sv : channel partition, alignment and corner-turn
// ============================================================================
module pca_channel #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        core_rst_n,
  input  logic        smp_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic        ctl_enable,
  input  logic [2:0]  ctl_alpha,
  input  logic        ctl_clear,
  input  logic        col_req,
  input  logic [3:0]  col_gate,
  input  logic        cpi_release,
  output logic        col_valid,
  output logic [31:0] col_data,
  output logic        cpi_ready,
  output logic        cpi_buf,
  output logic [15:0] sts_pulses,
  output logic [15:0] sts_drops,
  output logic [8:0]  sts_interval,
  output logic        sts_overrun,
  output logic        sts_wq_overflow
);

  // Reset nets
  logic                  rst_n;
  logic                  smp_reset_n;
  logic                  fifo_rd_rst_n;
  logic                  fifo_wr_rst_n;

  // Port registers
  logic                  enable_q;
  logic [2:0]            alpha_q;
  logic                  clear_q;
  logic                  col_req_q;
  logic [3:0]            col_gate_q;
  logic                  cpi_release_q;

  // Capture and window
  logic                  sample_valid;
  logic                  sample_start;
  logic [31:0]           sample_data;
  logic                  win_ready;
  logic [1:0]            win_head;
  logic                  take;
  logic                  release_valid;
  logic [1:0]            release_buf;
  logic                  drop;
  logic [31:0]           corr_data;
  logic [31:0]           rlg_data;

  // Estimator
  logic                  corr_start;
  logic                  corr_active;
  logic [1:0]            corr_buf;
  logic                  corr_re;
  logic [5:0]            corr_addr;
  logic [4:0]            refc_addr;
  logic [15:0]           refc_data;
  logic                  pass_valid;
  logic [3:0]            pass_index;
  logic [LANES-1:0][21:0] lane_re;
  logic [LANES-1:0][21:0] lane_im;
  logic [LANES-1:0][15:0] lane_first;
  logic [LANES-1:0][15:0] lane_last;
  logic                  last_valid;
  logic [20:0]           lag_energy;
  logic [15:0]           ref_first;
  logic [15:0]           ref_last;
  logic                  passes_done;
  logic                  peak_found;
  logic                  peak_done;
  logic [4:0]            peak_lag;
  logic [8:0]            peak_frac;
  logic [21:0]           peak_re;
  logic [21:0]           peak_im;
  logic                  cordic_done;
  logic                  cordic_unrotated;
  logic                  cordic_neg;
  logic [11:0]           cordic_dirs;

  // Realignment
  logic                  rlg_start;
  logic                  rlg_first;
  logic [1:0]            rlg_buf;
  logic [4:0]            rlg_base;
  logic [7:0]            rlg_mu;
  logic                  rlg_unrotated;
  logic                  rlg_neg;
  logic [11:0]           rlg_dirs;
  logic [2:0]            rlg_alpha;
  logic                  rlg_re;
  logic [5:0]            rlg_addr;
  logic                  rlg_read_done;
  logic                  load_valid;
  logic                  y_valid;
  logic [31:0]           y_data;
  logic                  z_valid;
  logic [31:0]           z_data;
  logic                  update_done;
  logic                  copy_start;
  logic                  copy_busy;
  logic                  gate_valid;
  logic [3:0]            gate_index;
  logic [31:0]           gate_data;

  // Unit outputs ahead of the port registers
  logic                  ct_col_valid;
  logic [31:0]           ct_col_data;
  logic                  ct_cpi_ready;
  logic                  ct_cpi_buf;
  logic                  ct_overrun;
  logic                  ct_wq_overflow;
  logic [15:0]           ctrl_pulses;
  logic [15:0]           ctrl_drops;
  logic [8:0]            ctrl_interval;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The core, capture and FIFO read side resets act on an edge of their own
  // clock, so no register is cleared while a running domain samples it.
  pca_reset_sync #(
    .STAGES      (12),
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // Capture registers
  pca_reset_sync #(
    .STAGES      (2),
    .SYNC_ASSERT (1'b1)
  ) u_smp_reset (
    .clk       (smp_clk),
    .rst_in_n  (smp_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_reset_n)
  );

  // The FIFO read side follows either port reset through the same twelve
  // stages as the core, so a core reset alone reaches it in the same cycle.
  pca_reset_sync #(
    .STAGES      (12),
    .SYNC_ASSERT (1'b1)
  ) u_fifo_read_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n && smp_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fifo_rd_rst_n)
  );

  // The write side is cleared only once the read side is in reset. Its
  // assertion needs no smp_clk edge, because a core reset may come with
  // smp_clk stopped, and only the read side samples the write side.
  pca_reset_sync #(
    .STAGES      (2),
    .SYNC_ASSERT (1'b0)
  ) u_fifo_write_reset (
    .clk       (smp_clk),
    .rst_in_n  (fifo_rd_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fifo_wr_rst_n)
  );

  // Chains are stitched in the layout database
  assign scan_out = '0;

  // ==========================================================================
  // Input port registers
  // ==========================================================================

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q      <= 1'b0;
      alpha_q       <= '0;
      clear_q       <= 1'b0;
      col_req_q     <= 1'b0;
      col_gate_q    <= '0;
      cpi_release_q <= 1'b0;
    end else begin
      enable_q      <= ctl_enable;
      alpha_q       <= ctl_alpha;
      clear_q       <= ctl_clear;
      col_req_q     <= col_req;
      col_gate_q    <= col_gate;
      cpi_release_q <= cpi_release;
    end
  end

  // ==========================================================================
  // Capture and windows
  // ==========================================================================

  pca_capture u_capture (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_reset_n),
    .fifo_wr_rst_n (fifo_wr_rst_n),
    .core_clk      (core_clk),
    .fifo_rd_rst_n (fifo_rd_rst_n),
    .scan_en       (scan_en),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_start     (smp_start),
    .sample_valid  (sample_valid),
    .sample_start  (sample_start),
    .sample_data   (sample_data)
  );

  pca_window u_window (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .fifo_rst_n    (fifo_rd_rst_n),
    .scan_en       (scan_en),
    .ctl_enable    (enable_q),
    .sample_valid  (sample_valid),
    .sample_start  (sample_start),
    .sample_data   (sample_data),
    .win_ready     (win_ready),
    .win_head      (win_head),
    .take          (take),
    .release_valid (release_valid),
    .release_buf   (release_buf),
    .drop          (drop),
    .corr_active   (corr_active),
    .corr_buf      (corr_buf),
    .corr_re       (corr_re),
    .corr_addr     (corr_addr),
    .corr_data     (corr_data),
    .rlg_buf       (rlg_buf),
    .rlg_re        (rlg_re),
    .rlg_addr      (rlg_addr),
    .rlg_data      (rlg_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  pca_channel_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ctl_alpha        (alpha_q),
    .ctl_clear        (clear_q),
    .win_ready        (win_ready),
    .win_head         (win_head),
    .drop             (drop),
    .take             (take),
    .release_valid    (release_valid),
    .release_buf      (release_buf),
    .corr_start       (corr_start),
    .corr_active      (corr_active),
    .corr_buf         (corr_buf),
    .passes_done      (passes_done),
    .peak_done        (peak_done),
    .peak_lag         (peak_lag),
    .peak_frac        (peak_frac),
    .cordic_done      (cordic_done),
    .cordic_unrotated (cordic_unrotated),
    .cordic_neg       (cordic_neg),
    .cordic_dirs      (cordic_dirs),
    .rlg_start        (rlg_start),
    .rlg_first        (rlg_first),
    .rlg_buf          (rlg_buf),
    .rlg_base         (rlg_base),
    .rlg_mu           (rlg_mu),
    .rlg_unrotated    (rlg_unrotated),
    .rlg_neg          (rlg_neg),
    .rlg_dirs         (rlg_dirs),
    .rlg_alpha        (rlg_alpha),
    .rlg_read_done    (rlg_read_done),
    .update_done      (update_done),
    .copy_start       (copy_start),
    .copy_busy        (copy_busy),
    .sts_pulses       (ctrl_pulses),
    .sts_drops        (ctrl_drops),
    .sts_interval     (ctrl_interval)
  );

  // ==========================================================================
  // Estimator
  // ==========================================================================

  pca_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (corr_start),
    .win_re      (corr_re),
    .win_addr    (corr_addr),
    .win_data    (corr_data),
    .refc_addr   (refc_addr),
    .refc_data   (refc_data),
    .pass_valid  (pass_valid),
    .pass_index  (pass_index),
    .lane_re     (lane_re),
    .lane_im     (lane_im),
    .lane_first  (lane_first),
    .lane_last   (lane_last),
    .last_valid  (last_valid),
    .energy      (lag_energy),
    .ref_first   (ref_first),
    .ref_last    (ref_last),
    .passes_done (passes_done)
  );

  pca_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (corr_start),
    .pass_valid (pass_valid),
    .pass_index (pass_index),
    .lane_re    (lane_re),
    .lane_im    (lane_im),
    .lane_first (lane_first),
    .lane_last  (lane_last),
    .last_valid (last_valid),
    .energy     (lag_energy),
    .ref_first  (ref_first),
    .ref_last   (ref_last),
    .found      (peak_found),
    .done       (peak_done),
    .peak_lag   (peak_lag),
    .frac       (peak_frac),
    .peak_re    (peak_re),
    .peak_im    (peak_im)
  );

  pca_cordic_vec u_cordic (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (peak_found),
    .x         (peak_re),
    .y         (peak_im),
    .done      (cordic_done),
    .unrotated (cordic_unrotated),
    .neg       (cordic_neg),
    .dirs      (cordic_dirs)
  );

  // ==========================================================================
  // Realignment and reference
  // ==========================================================================

  pca_interp u_interp (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (rlg_start),
    .first      (rlg_first),
    .base       (rlg_base),
    .mu         (rlg_mu),
    .win_re     (rlg_re),
    .win_addr   (rlg_addr),
    .read_done  (rlg_read_done),
    .win_data   (rlg_data),
    .load_valid (load_valid),
    .y_valid    (y_valid),
    .y_data     (y_data)
  );

  pca_rotator u_rotator (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (rlg_start),
    .unrotated (rlg_unrotated),
    .neg       (rlg_neg),
    .dirs      (rlg_dirs),
    .y_valid   (y_valid),
    .y_data    (y_data),
    .z_valid   (z_valid),
    .z_data    (z_data)
  );

  pca_reference u_reference (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (rlg_start),
    .first       (rlg_first),
    .alpha       (rlg_alpha),
    .z_valid     (z_valid),
    .z_data      (z_data),
    .load_valid  (load_valid),
    .load_data   (rlg_data),
    .update_done (update_done),
    .copy_start  (copy_start),
    .copy_busy   (copy_busy),
    .refc_addr   (refc_addr),
    .refc_data   (refc_data),
    .gate_valid  (gate_valid),
    .gate_index  (gate_index),
    .gate_data   (gate_data)
  );

  // ==========================================================================
  // Corner-turn
  // ==========================================================================

  pca_corner_turn u_corner_turn (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .gate_valid      (gate_valid),
    .gate_index      (gate_index),
    .gate_data       (gate_data),
    .col_req         (col_req_q),
    .col_gate        (col_gate_q),
    .cpi_release     (cpi_release_q),
    .col_valid       (ct_col_valid),
    .col_data        (ct_col_data),
    .cpi_ready       (ct_cpi_ready),
    .cpi_buf         (ct_cpi_buf),
    .sts_overrun     (ct_overrun),
    .sts_wq_overflow (ct_wq_overflow)
  );

  // ==========================================================================
  // Output port registers
  // ==========================================================================

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid       <= 1'b0;
      col_data        <= '0;
      cpi_ready       <= 1'b0;
      cpi_buf         <= 1'b0;
      sts_pulses      <= '0;
      sts_drops       <= '0;
      sts_interval    <= '0;
      sts_overrun     <= 1'b0;
      sts_wq_overflow <= 1'b0;
    end else begin
      col_valid       <= ct_col_valid;
      col_data        <= ct_col_data;
      cpi_ready       <= ct_cpi_ready;
      cpi_buf         <= ct_cpi_buf;
      sts_pulses      <= ctrl_pulses;
      sts_drops       <= ctrl_drops;
      sts_interval    <= ctrl_interval;
      sts_overrun     <= ct_overrun;
      sts_wq_overflow <= ct_wq_overflow;
    end
  end

endmodule
