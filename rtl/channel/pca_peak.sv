// ============================================================================
// pca_peak.sv : lag power, peak search and parabolic fraction
// ============================================================================
module pca_peak #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   pass_valid,
  input  logic [3:0]             pass_index,
  input  logic [LANES-1:0][21:0] lane_re,
  input  logic [LANES-1:0][21:0] lane_im,
  output logic                   done,
  output logic [4:0]             peak_lag,
  output logic [8:0]             frac,
  output logic [21:0]            peak_re,
  output logic [21:0]            peak_im
);

  localparam int LAST_LAG = 16;

  // --------------------------------------------------------------------------
  // Lag sequence
  // --------------------------------------------------------------------------

  // Each lag takes two cycles, squares and then compare, and the captured
  // results shift by one lane after the compare. Lags above 16 are dropped.
  logic       busy;
  logic       phase_q;
  logic [3:0] left_q;
  logic [4:0] lag_q;
  logic       compare;
  logic       last_compare;
  logic       fraction_go_q;

  assign busy         = (left_q != 4'd0) && (lag_q <= 5'(LAST_LAG));
  assign compare      = busy && phase_q;
  assign last_compare = compare && (lag_q == 5'(LAST_LAG));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q       <= 1'b0;
      left_q        <= '0;
      lag_q         <= '0;
      fraction_go_q <= 1'b0;
    end else if (start) begin
      phase_q       <= 1'b0;
      left_q        <= '0;
      lag_q         <= '0;
      fraction_go_q <= 1'b0;
    end else begin
      fraction_go_q <= last_compare;
      if (pass_valid) begin
        phase_q <= 1'b0;
        left_q  <= 4'(LANES);
        lag_q   <= 5'(pass_index * 4'(LANES));
      end else if (busy) begin
        phase_q <= !phase_q;
        if (phase_q) begin
          left_q <= left_q - 4'd1;
          lag_q  <= lag_q + 5'd1;
        end
      end else begin
        left_q <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Capture and lane shift
  // --------------------------------------------------------------------------

  logic gclk;

  // Held open in reset, because a simulator applies an asynchronous
  // reset to a gated register only on a clock edge
  pca_clock_gate u_gate (
    .clk         (clk),
    .enable      (pass_valid || busy || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  logic [21:0] cap_re [LANES];
  logic [21:0] cap_im [LANES];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        cap_re[l] <= '0;
        cap_im[l] <= '0;
      end
    end else if (pass_valid) begin
      for (int l = 0; l < LANES; l++) begin
        cap_re[l] <= lane_re[l];
        cap_im[l] <= lane_im[l];
      end
    end else if (compare) begin
      for (int l = 0; l < LANES - 1; l++) begin
        cap_re[l] <= cap_re[l+1];
        cap_im[l] <= cap_im[l+1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lag power
  // --------------------------------------------------------------------------

  // A lane result is a sum of 32 products of 8-bit complex values, so its
  // magnitude is at most 32 * 2**15 = 2**20, and each square and their sum
  // are at most 2**40, within 41 bits. The full lane result is squared,
  // without truncation. One squarer serves both parts. The real square of a
  // lag is taken in the cycle before its first phase (the capture, or the
  // compare of the lag before), and the imaginary square is added in the
  // first phase.
  logic signed [21:0] square_in;
  logic [40:0]        square;
  logic [40:0]        power_q;
  logic [40:0]        power;

  always_comb begin
    if (pass_valid) begin
      square_in = lane_re[0];
    end else if (!phase_q) begin
      square_in = cap_im[0];
    end else begin
      square_in = cap_re[1];
    end
  end

  assign square = 41'(square_in * square_in);
  assign power  = power_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      power_q <= '0;
    end else if (pass_valid || phase_q) begin
      power_q <= square;
    end else begin
      power_q <= power_q + square;
    end
  end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------

  // Lag 0 always opens the search. Lag 8, zero delay, wins a tie with the
  // peak so far, and any other lag only a strictly larger power, so the
  // lower lag wins a tie among the others. The power after a new peak is
  // its right neighbour, and the power before it its left neighbour.
  // The fraction's numerator N = Pp - Pm (as sign and magnitude) and its
  // denominator D = 2 P0 - Pm - Pp are formed and registered when the right
  // neighbour arrives, so the divider starts from registers.
  logic        new_peak;
  logic [40:0] prev_q;
  logic [40:0] centre_q;
  logic [40:0] minus_q;
  logic        want_plus_q;
  logic [41:0]        plus_less;
  logic [40:0]        minus_less;
  logic signed [42:0] denom_next;
  logic               numer_neg_q;
  logic [40:0]        numer_mag_q;
  logic signed [42:0] denom_q;
  logic [4:0]  peak_lag_q;
  logic [21:0] peak_re_q;
  logic [21:0] peak_im_q;

  assign new_peak = (lag_q == 5'd0) || (power > centre_q) || ((lag_q == 5'd8) && (power == centre_q));

  // The sign of the numerator is the borrow of its own subtraction
  assign plus_less  = {1'b0, power} - {1'b0, minus_q};
  assign minus_less = minus_q - power;
  assign denom_next = $signed({1'b0, centre_q, 1'b0}) - $signed({2'b00, minus_q}) - $signed({2'b00, power});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prev_q      <= '0;
      centre_q    <= '0;
      minus_q     <= '0;
      want_plus_q <= 1'b0;
      numer_neg_q <= 1'b0;
      numer_mag_q <= '0;
      denom_q     <= '0;
      peak_lag_q  <= '0;
      peak_re_q   <= '0;
      peak_im_q   <= '0;
    end else if (compare) begin
      prev_q <= power;
      if (new_peak) begin
        centre_q    <= power;
        minus_q     <= prev_q;
        want_plus_q <= 1'b1;
        peak_lag_q  <= lag_q;
        peak_re_q   <= cap_re[0];
        peak_im_q   <= cap_im[0];
      end else if (want_plus_q) begin
        numer_neg_q <= plus_less[41];
        numer_mag_q <= plus_less[41] ? minus_less : plus_less[40:0];
        denom_q     <= denom_next;
        want_plus_q <= 1'b0;
      end
    end
  end

  assign peak_lag = peak_lag_q;
  assign peak_re  = peak_re_q;
  assign peak_im  = peak_im_q;

  // --------------------------------------------------------------------------
  // Fraction
  // --------------------------------------------------------------------------

  logic               edge_peak;
  logic               div_done;
  logic [7:0]         quotient;
  logic               denom_bad_q;
  logic               divide_q;
  logic [8:0]         frac_q;
  logic               done_q;

  // A peak at lag 0 or 16 skips the divider and ends with a zero fraction
  assign edge_peak = (peak_lag_q == 5'd0) || (peak_lag_q == 5'(LAST_LAG));

  // Numerator and denominator are held from the last compare until the
  // next pulse's passes. The peak power is at least either neighbour's, so
  // D is never negative and |N| never exceeds D. D is 0 only when both
  // neighbours equal the peak (all three powers 0, for instance), and N is
  // then 0 as well; the fraction is then 0.

  pca_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (fraction_go_q && !edge_peak),
    .numerator   (numer_mag_q),
    .denominator (denom_q[41:0]),
    .done        (div_done),
    .quotient    (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denom_bad_q <= 1'b0;
      divide_q    <= 1'b0;
      frac_q      <= '0;
      done_q      <= 1'b0;
    end else if (start) begin
      divide_q <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (fraction_go_q) begin
        denom_bad_q <= (denom_q <= 0);
        divide_q    <= !edge_peak;
        if (edge_peak) begin
          frac_q <= '0;
          done_q <= 1'b1;
        end
      end
      if (divide_q && div_done) begin
        divide_q <= 1'b0;
        done_q   <= 1'b1;
        if (denom_bad_q) begin
          frac_q <= '0;
        end else if (numer_neg_q) begin
          frac_q <= -{1'b0, quotient};
        end else begin
          frac_q <= {1'b0, quotient};
        end
      end
    end
  end

  assign done = done_q;
  assign frac = frac_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  capture_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pass_valid |-> !busy);

  denominator_not_negative : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (fraction_go_q && !edge_peak) |-> (denom_q >= 0));

endmodule
