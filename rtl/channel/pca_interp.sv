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
  logic [15:0]        square;
  logic [23:0]        cube;
  logic [27:0]        outer_scaled [2];
  logic [27:0]        inner_scaled;
  logic [14:0]        remainder_sum;
  logic signed [2:0]  excess;
  logic [8:0]         outer_coef_q [2];
  logic [12:0]        inner_coef_q;
  logic signed [2:0]  excess_q;
  logic               data_valid_q;
  logic [1:0]         fill_q;
  logic signed [15:0] centre_q [2];
  logic signed [15:0] next_q [2];
  logic signed [16:0] back_diff_q [2];
  logic signed [15:0] newest [2];
  logic signed [16:0] inner_diff [2];
  logic signed [16:0] outer_diff [2];
  logic signed [29:0] sum [2];
  logic signed [17:0] level [2];
  logic               product_valid_q;
  logic signed [17:0] level_q [2];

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

  // The coefficients come from mu_q in one stage. A product is formed at
  // least four cycles after the start that loaded mu_q, so this gives the
  // same coefficients as a deeper pipeline would.
  assign square = 16'(mu_q) * 16'(mu_q);
  assign cube   = 24'(square) * 24'(mu_q);

  // c0 and c3 are never positive, so their magnitudes are formed from -H0
  // and -H3, with the rounding constant taken as 4095 for the negation.
  assign outer_scaled[0] = 28'(cube) - (28'(square) << 9) + (28'(mu_q) << 16) + 28'd4095;
  assign outer_scaled[1] = (28'(square) << 8) - 28'(cube) + 28'd4095;
  assign inner_scaled    = (28'(square) << 10) - (28'(cube) << 1) - 28'(cube) + (28'(mu_q) << 16) + 28'd4096;

  // The four H sum to 4096 << 13, so c1 is 4096 - c0 - c2 - c3 plus a
  // rounding excess of -1 to 2, which the remainders of the other three give.
  assign remainder_sum = {2'b00, ~outer_scaled[0][12:0]} + {2'b00, inner_scaled[12:0]} + {2'b00, ~outer_scaled[1][12:0]} + 15'd8191;
  assign excess        = 3'sd2 - $signed({1'b0, remainder_sum[14:13]});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      outer_coef_q[0] <= '0;
      outer_coef_q[1] <= '0;
      inner_coef_q    <= '0;
      excess_q        <= '0;
    end else begin
      outer_coef_q[0] <= outer_scaled[0][21:13];
      outer_coef_q[1] <= outer_scaled[1][21:13];
      inner_coef_q    <= inner_scaled[25:13];
      excess_q        <= excess;
    end
  end

  // ==========================================================================
  // Taps
  // ==========================================================================

  // The oldest tap is kept as t1 - t0, which is the previous inner
  // difference. The newest tap is the window's read register itself.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      load_valid   <= 1'b0;
      fill_q       <= '0;
      for (int i = 0; i < 2; i++) begin
        centre_q[i]    <= '0;
        next_q[i]      <= '0;
        back_diff_q[i] <= '0;
      end
    end else begin
      data_valid_q <= win_re && !first_q;
      load_valid   <= win_re && first_q;
      if (start) begin
        fill_q <= '0;
      end else if (data_valid_q) begin
        fill_q <= (fill_q == 2'd3) ? fill_q : fill_q + 2'd1;
        for (int i = 0; i < 2; i++) begin
          back_diff_q[i] <= inner_diff[i];
          centre_q[i]    <= next_q[i];
          next_q[i]      <= newest[i];
        end
      end
    end
  end

  assign newest[0] = $signed(win_data[31:16]);
  assign newest[1] = $signed(win_data[15:0]);

  // ==========================================================================
  // Sum, rounding and saturation
  // ==========================================================================

  // c0 t0 + c1 t1 + c2 t2 + c3 t3 is taken as (4096 + excess) t1 plus each
  // other coefficient times its tap's difference to t1. The outer magnitudes
  // take t1 minus their tap. The sum fits 29 bits.
  for (genvar i = 0; i < 2; i++) begin : g_part
    assign inner_diff[i] = 17'(next_q[i]) - 17'(centre_q[i]);
    assign outer_diff[i] = 17'(centre_q[i]) - 17'(newest[i]);
    assign sum[i] = (30'(centre_q[i]) <<< 12) + 30'(excess_q * centre_q[i]) + 30'sd2048
                  + 30'($signed({1'b0, outer_coef_q[0]}) * back_diff_q[i])
                  + 30'($signed({1'b0, inner_coef_q}) * inner_diff[i])
                  + 30'($signed({1'b0, outer_coef_q[1]}) * outer_diff[i]);
    assign level[i] = sum[i][29:12];
  end

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      level_q[0]      <= '0;
      level_q[1]      <= '0;
    end else begin
      product_valid_q <= data_valid_q && fill_q == 2'd3;
      level_q[0]      <= level[0];
      level_q[1]      <= level[1];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_data  <= '0;
    end else begin
      y_valid <= product_valid_q;
      if (product_valid_q) begin
        y_data <= {saturate(level_q[0]), saturate(level_q[1])};
      end
    end
  end

endmodule
