// ============================================================================
// pca_window.sv : window assembler and three window buffers
// ============================================================================
module pca_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        scan_en,
  input  logic        ctl_enable,
  input  logic        sample_valid,
  input  logic        sample_start,
  input  logic [31:0] sample_data,
  output logic        win_ready,
  output logic [1:0]  win_head,
  input  logic        take,
  input  logic        release_valid,
  input  logic [1:0]  release_buf,
  output logic        drop,
  input  logic        corr_active,
  input  logic [1:0]  corr_buf,
  input  logic        corr_re,
  input  logic [5:0]  corr_addr,
  output logic [31:0] corr_data,
  input  logic [1:0]  rlg_buf,
  input  logic        rlg_re,
  input  logic [5:0]  rlg_addr,
  output logic [31:0] rlg_data
);

  localparam int BUFFERS = 3;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] BUSY = 2'd3;

  logic [1:0]         state_q [BUFFERS];
  logic               ahead_01_q;
  logic               ahead_02_q;
  logic               ahead_12_q;
  logic               fill_active_q;
  logic [1:0]         fill_buf_q;
  logic [5:0]         fill_count_q;
  logic               fill_gclk;
  logic [BUFFERS-1:0] waiting;
  logic [BUFFERS-1:0] free;
  logic               oldest_0;
  logic               oldest_1;
  logic               assign_ok;
  logic [1:0]         assign_buf;
  logic               complete;
  logic               write;
  logic [1:0]         write_buf;
  logic [5:0]         write_addr;
  logic [31:0]        write_data_q;
  logic [5:0]         read_addr [BUFFERS];
  logic [31:0]        read_data [BUFFERS];

  // ==========================================================================
  // Buffer states
  // ==========================================================================

  // A buffer being filled stays FREE here, so a restart can reuse it
  for (genvar b = 0; b < BUFFERS; b++) begin : g_flags
    assign waiting[b] = state_q[b] == WAIT;
    assign free[b]    = state_q[b] == FREE;
  end

  // Oldest waiting window. ahead_ij_q is set when buffer i completed its
  // window before buffer j, and only the bits between waiting buffers count.
  assign oldest_0  = waiting[0] && !(waiting[1] && !ahead_01_q) && !(waiting[2] && !ahead_02_q);
  assign oldest_1  = waiting[1] && !(waiting[0] && ahead_01_q) && !(waiting[2] && !ahead_12_q);
  assign win_ready = |waiting;
  assign win_head  = oldest_0 ? 2'd0 : oldest_1 ? 2'd1 : 2'd2;

  // Lowest free buffer
  assign assign_ok  = ctl_enable && (|free);
  assign assign_buf = free[0] ? 2'd0 : free[1] ? 2'd1 : 2'd2;
  assign complete   = sample_valid && !sample_start && fill_active_q && fill_count_q == 6'd47;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        state_q[b] <= FREE;
      end
      ahead_01_q <= 1'b0;
      ahead_02_q <= 1'b0;
      ahead_12_q <= 1'b0;
      drop       <= 1'b0;
    end else begin
      drop <= sample_valid && sample_start && ctl_enable && !(|free);
      if (complete) begin
        state_q[fill_buf_q] <= WAIT;
        case (fill_buf_q)
          2'd0: begin
            ahead_01_q <= 1'b0;
            ahead_02_q <= 1'b0;
          end
          2'd1: begin
            ahead_01_q <= 1'b1;
            ahead_12_q <= 1'b0;
          end
          default: begin
            ahead_02_q <= 1'b1;
            ahead_12_q <= 1'b1;
          end
        endcase
      end
      if (take) begin
        state_q[win_head] <= BUSY;
      end
      if (release_valid) begin
        state_q[release_buf] <= FREE;
      end
    end
  end

  // ==========================================================================
  // Current window
  // ==========================================================================

  // Held open in reset, because a simulator applies an asynchronous
  // reset to a gated register only on a clock edge
  pca_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (sample_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (fill_gclk)
  );

  // A start restarts the window whether or not one is in progress
  always_ff @(posedge fill_gclk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      fill_active_q <= 1'b0;
      fill_buf_q    <= '0;
      fill_count_q  <= '0;
    end else if (sample_start) begin
      fill_active_q <= assign_ok;
      fill_buf_q    <= assign_buf;
      fill_count_q  <= 6'd1;
    end else if (fill_active_q) begin
      fill_active_q <= fill_count_q != 6'd47;
      fill_count_q  <= fill_count_q + 6'd1;
    end
  end

  assign write      = sample_valid && (sample_start ? assign_ok : fill_active_q);
  assign write_buf  = sample_start ? assign_buf : fill_buf_q;
  assign write_addr = sample_start ? 6'd0 : fill_count_q;

  // One write data register serves every buffer, because a buffer's words
  // open only in the high phase after its own write cycle
  always_ff @(posedge fill_gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= sample_data;
    end
  end

  // ==========================================================================
  // Buffers and read ports
  // ==========================================================================

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    assign read_addr[b] = (corr_active && corr_buf == 2'(b)) ? corr_addr : rlg_addr;

    pca_latch_rf #(
      .WORDS     (48),
      .WIDTH     (32),
      .WDATA_REG (1'b0)
    ) u_buffer (
      .clk   (clk),
      .rst_n (rst_n),
      .we    (write && write_buf == 2'(b)),
      .waddr (write_addr),
      .wdata (write_data_q),
      .raddr (read_addr[b]),
      .rdata (read_data[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_data <= '0;
      rlg_data  <= '0;
    end else begin
      if (corr_re) begin
        corr_data <= corr_buf[1] ? read_data[2] : corr_buf[0] ? read_data[1] : read_data[0];
      end
      if (rlg_re) begin
        rlg_data <= rlg_buf[1] ? read_data[2] : rlg_buf[0] ? read_data[1] : read_data[0];
      end
    end
  end

  // Checks
  a_corr_owns: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) corr_re |-> corr_active && (state_q[corr_buf] == BUSY || take));
  a_rlg_owns: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rlg_re |-> state_q[rlg_buf] == BUSY && !(corr_active && corr_buf == rlg_buf));
  a_take_waits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> win_ready);
  a_release_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) release_valid |-> state_q[release_buf] == BUSY);

endmodule
