// ============================================================================
// pca_corner_turn.sv : double-buffered corner-turn memory of gate columns
// ============================================================================
module pca_corner_turn (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        gate_valid,
  input  logic [3:0]  gate_index,
  input  logic [31:0] gate_data,
  input  logic        col_req,
  input  logic [3:0]  col_gate,
  input  logic        cpi_release,
  output logic        col_valid,
  output logic [31:0] col_data,
  output logic        cpi_ready,
  output logic        cpi_buf,
  output logic        sts_overrun,
  output logic        sts_wq_overflow
);

  // --------------------------------------------------------------------------
  // Column reader
  // --------------------------------------------------------------------------

  logic [3:0] read_sel_q;
  logic [5:0] read_pulse_q;
  logic [1:0] read_row_q;
  logic       read_buf_q;
  logic       read_last;
  logic [3:0] read_sel_next;
  logic [8:0] read_addr;
  logic       ready_buf_q;

  assign read_last = (read_pulse_q == 6'd63);

  // One-hot bank of the read in the next cycle, which the write side uses
  // to keep its staged write off that bank
  always_comb begin
    read_sel_next = read_last ? 4'b0000 : read_sel_q;
    if (col_req) begin
      read_sel_next = 4'b0001 << col_gate[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sel_q   <= '0;
      read_pulse_q <= '0;
      read_row_q   <= '0;
      read_buf_q   <= 1'b0;
    end else begin
      read_sel_q <= read_sel_next;
      if (col_req) begin
        read_pulse_q <= '0;
        read_row_q   <= col_gate[3:2];
        read_buf_q   <= ready_buf_q;
      end else if (|read_sel_q) begin
        read_pulse_q <= read_pulse_q + 6'd1;
      end
    end
  end

  assign read_addr = {read_buf_q, read_pulse_q, read_row_q};

  // --------------------------------------------------------------------------
  // Pulse and CPI counting
  // --------------------------------------------------------------------------

  logic       write_buf_q;
  logic [5:0] write_pulse_q;
  logic       write_keep_q;
  logic [1:0] buf_free_q;
  logic       cpi_first;
  logic       pulse_end;
  logic       cpi_end;
  logic       keep;
  logic       gate_write;

  assign cpi_first  = gate_valid && (gate_index == 4'd0) && (write_pulse_q == 6'd0);
  assign pulse_end  = gate_valid && (gate_index == 4'd15);
  assign cpi_end    = pulse_end && (write_pulse_q == 6'd63);
  assign keep       = cpi_first ? buf_free_q[write_buf_q] : write_keep_q;
  assign gate_write = gate_valid && keep;

  // A CPI whose buffer is still held is counted through all its pulses and
  // discarded, so the next attempt falls on a CPI boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buf_q   <= 1'b0;
      write_pulse_q <= '0;
      write_keep_q  <= 1'b0;
    end else begin
      if (pulse_end) begin
        write_pulse_q <= write_pulse_q + 6'd1;
      end
      if (cpi_first) begin
        write_keep_q <= buf_free_q[write_buf_q];
      end
      if (cpi_end && keep) begin
        write_buf_q <= ~write_buf_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write staging
  // --------------------------------------------------------------------------

  // A new gate takes the write stage whenever its bank is free. Only writes
  // that meet a column read enter the queue, which drains in order in the
  // cycles that no new gate uses.
  logic [1:0]  gate_bank;
  logic [8:0]  gate_addr;
  logic        gate_direct;
  logic        gate_push;
  logic        head_valid;
  logic [1:0]  head_bank;
  logic [8:0]  head_addr;
  logic [31:0] head_data;
  logic        queue_full;
  logic [1:0]  queue_pending;
  logic        queue_pop;
  logic        stage_load;
  logic        stage_gclk;
  logic [3:0]  stage_sel_q;
  logic [8:0]  stage_addr_q;
  logic [31:0] stage_data_q;

  assign gate_bank   = gate_index[1:0];
  assign gate_addr   = {write_buf_q, write_pulse_q, gate_index[3:2]};
  assign gate_direct = gate_write && !read_sel_next[gate_bank];
  assign gate_push   = gate_write && read_sel_next[gate_bank];
  assign queue_pop   = head_valid && !read_sel_next[head_bank] && !gate_direct;
  assign stage_load  = gate_direct || queue_pop;

  pca_ct_write_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (gate_push),
    .push_bank   (gate_bank),
    .push_addr   (gate_addr),
    .push_data   (gate_data),
    .pop         (queue_pop),
    .head_valid  (head_valid),
    .head_bank   (head_bank),
    .head_addr   (head_addr),
    .head_data   (head_data),
    .full        (queue_full),
    .buf_pending (queue_pending)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sel_q <= '0;
    end else if (gate_direct) begin
      stage_sel_q <= 4'b0001 << gate_bank;
    end else if (queue_pop) begin
      stage_sel_q <= 4'b0001 << head_bank;
    end else begin
      stage_sel_q <= '0;
    end
  end

  // Held open in reset, because a simulator applies an asynchronous
  // reset to a gated register only on a clock edge
  pca_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (stage_gclk)
  );

  always_ff @(posedge stage_gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_addr_q <= '0;
      stage_data_q <= '0;
    end else if (gate_direct) begin
      stage_addr_q <= gate_addr;
      stage_data_q <= gate_data;
    end else begin
      stage_addr_q <= head_addr;
      stage_data_q <= head_data;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [3:0]       capture_valid;
  logic [3:0][31:0] capture_data;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    pca_ct_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .read_sel      (read_sel_q[k]),
      .read_addr     (read_addr),
      .write_sel     (stage_sel_q[k]),
      .write_addr    (stage_addr_q),
      .write_data    (stage_data_q),
      .capture_valid (capture_valid[k]),
      .capture_data  (capture_data[k])
    );
  end

  // --------------------------------------------------------------------------
  // Column output
  // --------------------------------------------------------------------------

  logic       col_valid_q;
  logic [1:0] col_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid_q <= 1'b0;
      col_bank_q  <= '0;
    end else begin
      col_valid_q <= |capture_valid;
      if (|capture_valid) begin
        col_bank_q <= {capture_valid[3] | capture_valid[2], capture_valid[3] | capture_valid[1]};
      end
    end
  end

  assign col_valid = col_valid_q;
  assign col_data  = capture_data[col_bank_q];

  // --------------------------------------------------------------------------
  // Buffer hand-over
  // --------------------------------------------------------------------------

  // A finished buffer waits in the closing state until its last queued
  // writes have reached the macros.
  logic [1:0] buf_full_q;
  logic       closing_q;
  logic       closing_buf_q;
  logic       closing_pending;
  logic       closing_done;
  logic       release_ok;
  logic [1:0] ready_shown_q;
  logic       overrun;

  assign closing_pending = queue_pending[closing_buf_q] || (|stage_sel_q && (stage_addr_q[8] == closing_buf_q));
  assign closing_done    = closing_q && !closing_pending;
  assign release_ok      = cpi_release && ready_shown_q[1] && buf_full_q[ready_buf_q];
  assign overrun         = cpi_first && !buf_free_q[write_buf_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_free_q    <= 2'b11;
      buf_full_q    <= 2'b00;
      closing_q     <= 1'b0;
      closing_buf_q <= 1'b0;
      ready_buf_q   <= 1'b0;
    end else begin
      if (cpi_first && buf_free_q[write_buf_q]) begin
        buf_free_q[write_buf_q] <= 1'b0;
      end
      if (cpi_end && keep) begin
        closing_q     <= 1'b1;
        closing_buf_q <= write_buf_q;
      end else if (closing_done) begin
        closing_q                 <= 1'b0;
        buf_full_q[closing_buf_q] <= 1'b1;
      end
      if (release_ok) begin
        buf_free_q[ready_buf_q] <= 1'b1;
        buf_full_q[ready_buf_q] <= 1'b0;
        ready_buf_q             <= ~ready_buf_q;
      end
    end
  end

  assign cpi_ready = buf_full_q[ready_buf_q];
  assign cpi_buf   = ready_buf_q;

  // A release is judged against cpi_ready as the port showed it when the
  // release was driven, two cycles back through the partition's output and
  // input registers. A release must be ignored while the port shows a
  // buffer that has just filled as not yet ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_shown_q <= '0;
    end else begin
      ready_shown_q <= {ready_shown_q[0], cpi_ready};
    end
  end

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_overrun     <= 1'b0;
      sts_wq_overflow <= 1'b0;
    end else begin
      sts_overrun     <= overrun;
      sts_wq_overflow <= gate_push && queue_full && !queue_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_read_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (|read_sel_q) |-> buf_full_q[read_buf_q]);

  a_request_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    col_req |-> buf_full_q[ready_buf_q]);

  a_request_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    col_req |-> (read_sel_q == 4'b0000) || read_last);

  // A release while no buffer is full is ignored and allowed
  a_release_after_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cpi_release |-> read_sel_q == 4'b0000);

  a_closing_once : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (cpi_end && keep) |-> !closing_q);

  for (genvar b = 0; b < 2; b++) begin : g_buf_check
    a_full_not_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(buf_full_q[b] && buf_free_q[b]));

    a_full_drained : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      buf_full_q[b] |-> !queue_pending[b] && !(|stage_sel_q && (stage_addr_q[8] == b)));

    a_handover_written : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $rose(buf_full_q[b]) |-> $past(closing_q && (closing_buf_q == b) && !buf_free_q[b]));
  end

endmodule
