// ============================================================================
// pca_col_sched.sv : column scheduler and FFT input register
// ============================================================================
module pca_col_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  cpi_ready,
  input  logic [3:0]  cpi_buf,
  input  logic [3:0]  col_valid,
  input  logic [31:0] col_data [4],
  input  logic [7:0]  cfg_cpi_count,
  input  logic [4:0]  cfg_pwr_shift,
  input  logic [4:0]  cfg_rpt_shift,
  input  logic        result_pop,
  output logic [3:0]  col_req,
  output logic [3:0]  col_gate,
  output logic [3:0]  cpi_release,
  output logic        fft_valid,
  output logic        fft_start,
  output logic [15:0] fft_re,
  output logic [15:0] fft_im,
  output logic [17:0] fft_tag
);

  localparam int FIFO_DEPTH = 4;

  logic        serving;
  logic [1:0]  channel;
  logic [1:0]  last_served;
  logic [4:0]  next_gate;
  logic [5:0]  spacing;
  logic        awaiting;
  logic [5:0]  beat;
  logic [3:0]  columns_done;
  logic [3:0]  expect_buf;
  logic [7:0]  cpi_index [4];
  logic [7:0]  cpi_total [4];
  logic [4:0]  pwr_shift [4];
  logic [4:0]  rpt_shift [4];
  logic [2:0]  in_flight;
  logic        current_last;
  logic [17:0] column_tag;
  logic        gclk;

  // Eligible channels
  // A channel is served only when cpi_buf names the buffer expected next,
  // because cpi_ready stays high for a few cycles after a release.
  logic [3:0] eligible;
  logic       pick_valid;
  logic [1:0] pick;

  assign eligible = cpi_ready & ~(cpi_buf ^ expect_buf);

  always_comb begin
    pick_valid = 1'b0;
    pick       = last_served;
    for (int step = 1; step <= 4; step++) begin
      if (!pick_valid && eligible[2'(last_served + 2'(step))]) begin
        pick_valid = 1'b1;
        pick       = 2'(last_served + 2'(step));
      end
    end
  end

  // Settings of the next column
  logic       use_config;
  logic [7:0] period_count;
  logic [7:0] final_index;
  logic [4:0] column_pwr_shift;
  logic [4:0] column_rpt_shift;
  logic       column_first;
  logic       column_last;
  logic       credit;
  logic       request;

  assign use_config       = (cpi_index[channel] == 8'd0) && (next_gate == 5'd0);
  assign period_count     = use_config ? cfg_cpi_count : cpi_total[channel];
  assign final_index      = (period_count == 8'd0) ? 8'd0 : period_count - 8'd1;
  assign column_pwr_shift = use_config ? cfg_pwr_shift : pwr_shift[channel];
  assign column_rpt_shift = use_config ? cfg_rpt_shift : rpt_shift[channel];
  assign column_first     = cpi_index[channel] == 8'd0;
  assign column_last      = cpi_index[channel] == final_index;

  // A last-CPI column is started only when its result has a FIFO entry
  assign credit  = !column_last || (in_flight < 3'(FIFO_DEPTH));
  assign request = serving && (next_gate != 5'd16) && !awaiting && (spacing == 6'd63) && credit;

  // Column data of the served channel
  logic selected_valid;
  logic column_start;
  logic column_end;
  logic cpi_end;

  assign selected_valid = serving && col_valid[channel];
  assign column_start   = selected_valid && (beat == 6'd0);
  assign column_end     = selected_valid && (beat == 6'd63);
  assign cpi_end        = column_end && (columns_done == 4'd15);

  // Clock gate
  // The gate also opens during reset, so the registers behind it see a
  // clock edge while reset is low.
  pca_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || serving || pick_valid || result_pop || fft_valid || (col_req != '0) || (cpi_release != '0)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Channel selection and release
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      serving     <= 1'b0;
      channel     <= '0;
      last_served <= 2'd3;
      expect_buf  <= '0;
      cpi_release <= '0;
      for (int c = 0; c < 4; c++) begin
        cpi_index[c] <= '0;
      end
    end else begin
      cpi_release <= '0;
      if (cpi_end) begin
        serving              <= 1'b0;
        last_served          <= channel;
        expect_buf[channel]  <= !expect_buf[channel];
        cpi_release[channel] <= 1'b1;
        cpi_index[channel]   <= current_last ? 8'd0 : cpi_index[channel] + 8'd1;
      end else if (!serving && pick_valid) begin
        serving <= 1'b1;
        channel <= pick;
      end
    end
  end

  // Column requests
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_gate    <= '0;
      spacing      <= '0;
      awaiting     <= 1'b0;
      col_req      <= '0;
      column_tag   <= '0;
      for (int c = 0; c < 4; c++) begin
        cpi_total[c] <= 8'd1;
        pwr_shift[c] <= '0;
        rpt_shift[c] <= '0;
      end
    end else begin
      col_req <= '0;
      if (!serving) begin
        next_gate <= '0;
        spacing   <= 6'd63;
      end else if (request) begin
        next_gate         <= next_gate + 5'd1;
        spacing           <= '0;
        awaiting          <= 1'b1;
        col_req[channel]  <= 1'b1;
        column_tag        <= {channel, next_gate[3:0], column_first, column_last,
                              column_pwr_shift, column_rpt_shift};
        if (use_config) begin
          cpi_total[channel] <= cfg_cpi_count;
          pwr_shift[channel] <= cfg_pwr_shift;
          rpt_shift[channel] <= cfg_rpt_shift;
        end
      end else if (spacing != 6'd63) begin
        spacing <= spacing + 6'd1;
      end
      if (column_start) begin
        awaiting <= 1'b0;
      end
    end
  end

  // Gate and last flag of the requested column, taken from its tag
  assign col_gate     = column_tag[15:12];
  assign current_last = column_tag[10];

  // Results in flight, from request to FIFO read
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(request && column_last) - 3'(result_pop);
    end
  end

  // FFT input register
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      beat         <= '0;
      columns_done <= '0;
      fft_valid    <= 1'b0;
      fft_start    <= 1'b0;
      fft_re       <= '0;
      fft_im       <= '0;
      fft_tag      <= '0;
    end else begin
      fft_valid <= selected_valid;
      fft_start <= column_start;
      fft_re    <= col_data[channel][31:16];
      fft_im    <= col_data[channel][15:0];
      if (column_start) begin
        fft_tag <= column_tag;
      end
      if (!serving) begin
        beat         <= '0;
        columns_done <= '0;
      end else if (selected_valid) begin
        beat <= beat + 6'd1;
        if (column_end) begin
          columns_done <= columns_done + 4'd1;
        end
      end
    end
  end

  // Buffers alternate
  logic [3:0] served_buf;
  logic [3:0] served_once;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      served_buf  <= '0;
      served_once <= '0;
    end else if (!serving && pick_valid) begin
      served_buf[pick]  <= cpi_buf[pick];
      served_once[pick] <= 1'b1;
    end
  end

  a_buffer_alternates: assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
    (!serving && pick_valid && served_once[pick]) |-> (cpi_buf[pick] != served_buf[pick]));

  a_credit: assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) in_flight <= 3'(FIFO_DEPTH));

endmodule
