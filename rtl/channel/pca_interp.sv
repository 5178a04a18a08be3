// ============================================================================
// pca_interp.sv : four-tap cubic fractional-delay interpolator
// ============================================================================
module pca_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        first,
  input  logic [4:0]  base,
  input  logic [7:0]  mu,
  output logic        win_re,
  output logic [5:0]  win_addr,
  output logic        read_done,
  input  logic [31:0] win_data,
  output logic        load_valid,
  output logic        y_valid,
  output logic [31:0] y_data
);

  logic               gclk;
  logic               active;
  logic               first_q;
  logic [4:0]         base_q;
  logic [7:0]         mu_q;
  logic [5:0]         count_q;
  logic signed [6:0]  position;
  logic [15:0]        square_q;
  logic [23:0]        cube_q;
  logic [7:0]         mu_d1_q;
  logic [7:0]         mu_d2_q;
  logic [15:0]        square_d2_q;
  logic signed [27:0] cube;
  logic signed [27:0] square;
  logic signed [27:0] linear;
  logic signed [27:0] h [4];
  logic signed [9:0]  outer_coef_q [2];
  logic signed [13:0] inner_coef_q [2];
  logic               data_valid_q;
  logic [1:0]         fill_q;
  logic [31:0]        tap_q [3];
  logic [31:0]        tap [4];
  logic               product_valid_q;
  logic signed [25:0] outer_re_q [2];
  logic signed [25:0] outer_im_q [2];
  logic signed [29:0] inner_re_q [2];
  logic signed [29:0] inner_im_q [2];
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic signed [19:0] level_re;
  logic signed [19:0] level_im;

  assign active = start || win_re || data_valid_q || product_valid_q || y_valid || load_valid;

  // Held open in reset, because a simulator applies an asynchronous
  // reset to a gated register only on a clock edge
  pca_clock_gate u_gate (
    .clk         (clk),
    .enable      (active || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // A first pulse reads samples 8 to 39 for the reference load, any other
  // pulse reads base - 1 to base + 34 with the index clamped to the window.
  assign position = $signed({2'b00, base_q}) + $signed({1'b0, count_q}) - 7'sd1;

  always_comb begin
    if (first_q) begin
      win_addr = count_q + 6'd8;
    end else if (position < 0) begin
      win_addr = 6'd0;
    end else if (position > 7'sd47) begin
      win_addr = 6'd47;
    end else begin
      win_addr = position[5:0];
    end
  end

  assign read_done = win_re && count_q == (first_q ? 6'd31 : 6'd34);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      win_re  <= 1'b0;
      first_q <= 1'b0;
      base_q  <= '0;
      mu_q    <= '0;
      count_q <= '0;
    end else if (start) begin
      win_re  <= 1'b1;
      first_q <= first;
      base_q  <= base;
      mu_q    <= mu;
      count_q <= '0;
    end else if (win_re) begin
      win_re  <= !read_done;
      count_q <= count_q + 6'd1;
    end
  end

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      square_q    <= '0;
      mu_d1_q     <= '0;
      cube_q      <= '0;
      square_d2_q <= '0;
      mu_d2_q     <= '0;
    end else begin
      square_q    <= mu_q * mu_q;
      mu_d1_q     <= mu_q;
      cube_q      <= square_q * mu_d1_q;
      square_d2_q <= square_q;
      mu_d2_q     <= mu_d1_q;
    end
  end

  assign cube   = $signed({4'b0, cube_q});
  assign square = $signed({12'b0, square_d2_q});
  assign linear = $signed({20'b0, mu_d2_q});

  assign h[0] = -cube + (square <<< 9) - (linear <<< 16);
  assign h[1] = (cube <<< 1) + cube - (square <<< 10) - (square <<< 8) + 28'sd33554432;
  assign h[2] = -(cube <<< 1) - cube + (square <<< 10) + (linear <<< 16);
  assign h[3] = cube - (square <<< 8);

  // The outer taps have coefficients of -303 to 0 and the inner taps 0 to
  // 4096 at every mu, so the outer multipliers are narrower.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      outer_coef_q[0] <= '0;
      outer_coef_q[1] <= '0;
      inner_coef_q[0] <= '0;
      inner_coef_q[1] <= '0;
    end else begin
      outer_coef_q[0] <= 10'((h[0] + 28'sd4096) >>> 13);
      outer_coef_q[1] <= 10'((h[3] + 28'sd4096) >>> 13);
      inner_coef_q[0] <= 14'((h[1] + 28'sd4096) >>> 13);
      inner_coef_q[1] <= 14'((h[2] + 28'sd4096) >>> 13);
    end
  end

  // ==========================================================================
  // Taps
  // ==========================================================================

  // The newest tap is the window's read register itself
  assign tap[0] = tap_q[0];
  assign tap[1] = tap_q[1];
  assign tap[2] = tap_q[2];
  assign tap[3] = win_data;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      load_valid   <= 1'b0;
      fill_q       <= '0;
      for (int i = 0; i < 3; i++) begin
        tap_q[i] <= '0;
      end
    end else begin
      data_valid_q <= win_re && !first_q;
      load_valid   <= win_re && first_q;
      if (start) begin
        fill_q <= '0;
      end else if (data_valid_q) begin
        fill_q   <= (fill_q == 2'd3) ? fill_q : fill_q + 2'd1;
        tap_q[0] <= tap_q[1];
        tap_q[1] <= tap_q[2];
        tap_q[2] <= win_data;
      end
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        outer_re_q[i] <= '0;
        outer_im_q[i] <= '0;
        inner_re_q[i] <= '0;
        inner_im_q[i] <= '0;
      end
    end else begin
      product_valid_q <= data_valid_q && fill_q == 2'd3;
      for (int i = 0; i < 2; i++) begin
        outer_re_q[i] <= outer_coef_q[i] * $signed(tap[3 * i][31:16]);
        outer_im_q[i] <= outer_coef_q[i] * $signed(tap[3 * i][15:0]);
        inner_re_q[i] <= inner_coef_q[i] * $signed(tap[i + 1][31:16]);
        inner_im_q[i] <= inner_coef_q[i] * $signed(tap[i + 1][15:0]);
      end
    end
  end

  // ==========================================================================
  // Sum, rounding and saturation
  // ==========================================================================

  assign sum_re = 32'(outer_re_q[0]) + 32'(inner_re_q[0]) + 32'(inner_re_q[1]) + 32'(outer_re_q[1]) + 32'sd2048;
  assign sum_im = 32'(outer_im_q[0]) + 32'(inner_im_q[0]) + 32'(inner_im_q[1]) + 32'(outer_im_q[1]) + 32'sd2048;

  assign level_re = 20'(sum_re >>> 12);
  assign level_im = 20'(sum_im >>> 12);

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_data  <= '0;
    end else begin
      y_valid <= product_valid_q;
      if (product_valid_q) begin
        y_data <= {saturate(level_re), saturate(level_im)};
      end
    end
  end

endmodule
