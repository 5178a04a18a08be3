// ============================================================================
// pca_channel_ctrl.sv : slot sequencer, pulse settings and status
// ============================================================================
module pca_channel_ctrl #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  ctl_alpha,
  input  logic        ctl_clear,
  input  logic        win_ready,
  input  logic [1:0]  win_head,
  input  logic        drop,
  output logic        take,
  output logic        release_valid,
  output logic [1:0]  release_buf,
  output logic        corr_start,
  output logic        corr_active,
  output logic [1:0]  corr_buf,
  input  logic        passes_done,
  input  logic        peak_done,
  input  logic [4:0]  peak_lag,
  input  logic [8:0]  peak_frac,
  input  logic        cordic_done,
  input  logic        cordic_unrotated,
  input  logic        cordic_neg,
  input  logic [11:0] cordic_dirs,
  output logic        rlg_start,
  output logic        rlg_first,
  output logic [1:0]  rlg_buf,
  output logic [4:0]  rlg_base,
  output logic [7:0]  rlg_mu,
  output logic        rlg_unrotated,
  output logic        rlg_neg,
  output logic [11:0] rlg_dirs,
  output logic [2:0]  rlg_alpha,
  input  logic        rlg_read_done,
  input  logic        update_done,
  output logic        copy_start,
  input  logic        copy_busy,
  output logic [15:0] sts_pulses,
  output logic [15:0] sts_drops,
  output logic [8:0]  sts_interval
);

  localparam int         PASSES     = (17 + LANES - 1) / LANES;
  localparam logic [8:0] SLOT       = 9'(32 * PASSES + 32);
  localparam logic [8:0] LOAD_CYCLE = 9'd64;

  logic        slot_start;
  logic [8:0]  since_q;
  logic        since_valid_q;
  logic        waited_q;
  logic        empty_q;
  logic        clear_pending_q;
  logic        slot_first_q;
  logic [1:0]  slot_buf_q;
  logic [2:0]  slot_alpha_q;
  logic        estimate_q;
  logic [1:0]  estimate_buf_q;
  logic [2:0]  estimate_alpha_q;
  logic [12:0] position;
  logic        launch_pending_q;
  logic        fraction_ready_q;
  logic        phase_ready_q;
  logic        launch;
  logic        load;
  logic        rlg_active_q;
  logic        rlg_busy_q;
  logic [1:0]  launch_buf;
  logic        load_q;
  logic        corr_active_q;
  logic        status_gclk;

  // ==========================================================================
  // Slot start
  // ==========================================================================

  assign slot_start = win_ready && since_q >= SLOT;
  assign take       = slot_start;

  // The count starts saturated, so the first window after reset starts at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_q         <= '1;
      since_valid_q   <= 1'b0;
      waited_q        <= 1'b0;
      empty_q         <= 1'b1;
      clear_pending_q <= 1'b0;
      slot_first_q    <= 1'b0;
      slot_buf_q      <= '0;
      slot_alpha_q    <= '0;
    end else if (slot_start) begin
      since_q         <= 9'd1;
      since_valid_q   <= 1'b1;
      waited_q        <= 1'b0;
      empty_q         <= 1'b0;
      clear_pending_q <= 1'b0;
      slot_first_q    <= empty_q || clear_pending_q || ctl_clear;
      slot_buf_q      <= win_head;
      slot_alpha_q    <= ctl_alpha;
    end else begin
      since_q         <= (since_q == '1) ? since_q : since_q + 9'd1;
      waited_q        <= waited_q || (since_q == SLOT && win_ready);
      clear_pending_q <= clear_pending_q || ctl_clear;
    end
  end

  // ==========================================================================
  // Correlation and estimation
  // ==========================================================================

  // The correlator reads its first word in the cycle of its start, so the
  // ownership of the buffer begins in that cycle too.
  assign corr_start  = slot_start && !(empty_q || clear_pending_q || ctl_clear);
  assign corr_active = corr_active_q || corr_start;
  assign corr_buf   = slot_start ? win_head : slot_buf_q;
  assign position   = {peak_lag, 8'd0} + {{4{peak_frac[8]}}, peak_frac};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_active_q    <= 1'b0;
      copy_start       <= 1'b0;
      estimate_q       <= 1'b0;
      estimate_buf_q   <= '0;
      estimate_alpha_q <= '0;
      launch_pending_q <= 1'b0;
      fraction_ready_q <= 1'b0;
      phase_ready_q    <= 1'b0;
      rlg_base         <= '0;
      rlg_mu           <= '0;
      rlg_unrotated    <= 1'b0;
      rlg_neg          <= 1'b0;
      rlg_dirs         <= '0;
    end else begin
      copy_start <= (passes_done && corr_active_q) || (update_done && load_q);
      if (corr_start) begin
        corr_active_q <= 1'b1;
      end else if (passes_done) begin
        corr_active_q <= 1'b0;
      end
      if (passes_done && corr_active_q) begin
        estimate_q       <= 1'b1;
        estimate_buf_q   <= slot_buf_q;
        estimate_alpha_q <= slot_alpha_q;
      end
      if (peak_done) begin
        rlg_base <= position[12:8];
        rlg_mu   <= position[7:0];
      end
      if (launch) begin
        launch_pending_q <= 1'b0;
        estimate_q       <= 1'b0;
        fraction_ready_q <= 1'b0;
        phase_ready_q    <= 1'b0;
      end else if (estimate_q) begin
        if (peak_done) begin
          fraction_ready_q <= 1'b1;
        end
        if (cordic_done) begin
          phase_ready_q <= 1'b1;
          rlg_unrotated <= cordic_unrotated;
          rlg_neg       <= cordic_neg;
          rlg_dirs      <= cordic_dirs;
        end
        if ((fraction_ready_q || peak_done) && (phase_ready_q || cordic_done)) begin
          launch_pending_q <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Realignment launch
  // ==========================================================================

  // The launch waits for a copy in progress, because the update and the
  // copy share the reference's read port and the copy must not see the
  // update of its own slot's pulse.
  assign launch = launch_pending_q && !copy_busy && !copy_start;
  assign load   = slot_first_q && since_q == LOAD_CYCLE;

  assign rlg_start  = launch || load;
  assign rlg_first  = load;
  assign launch_buf = load ? slot_buf_q : estimate_buf_q;
  assign rlg_alpha  = estimate_alpha_q;
  assign rlg_buf    = release_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q        <= 1'b0;
      rlg_active_q  <= 1'b0;
      rlg_busy_q    <= 1'b0;
      release_valid <= 1'b0;
      release_buf   <= '0;
    end else begin
      release_valid <= rlg_read_done;
      if (rlg_start) begin
        load_q       <= load;
        rlg_active_q <= 1'b1;
        rlg_busy_q   <= 1'b1;
        release_buf  <= launch_buf;
      end else begin
        if (rlg_read_done) begin
          rlg_active_q <= 1'b0;
        end
        if (update_done) begin
          rlg_busy_q <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // Held open in reset, because a simulator applies an asynchronous
  // reset to a gated register only on a clock edge
  pca_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (slot_start || drop || !rst_n),
    .test_enable (scan_en),
    .gclk        (status_gclk)
  );

  always_ff @(posedge status_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sts_pulses   <= '0;
      sts_drops    <= '0;
      sts_interval <= '0;
    end else begin
      if (slot_start) begin
        sts_pulses <= sts_pulses + 16'd1;
      end
      if (drop) begin
        sts_drops <= sts_drops + 16'd1;
      end
      if (slot_start && since_valid_q && (waited_q || since_q == SLOT) && since_q > sts_interval) begin
        sts_interval <= since_q;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_copy_after_realign: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (passes_done && corr_active_q) |-> !rlg_busy_q);
  a_load_after_realign: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load |-> !rlg_busy_q && !launch_pending_q);
  a_estimate_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (passes_done && corr_active_q) |-> !estimate_q);
  a_buffers_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(corr_active && rlg_active_q && corr_buf == release_buf));
  a_launch_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(launch && load));

endmodule
