// ============================================================================
// pca_peak.sv : normalized peak search and parabolic fraction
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
  input  logic [LANES-1:0][15:0] lane_first,
  input  logic [LANES-1:0][15:0] lane_last,
  input  logic                   last_valid,
  input  logic [20:0]            energy,
  input  logic [15:0]            ref_first,
  input  logic [15:0]            ref_last,
  output logic                   found,
  output logic                   done,
  output logic [4:0]             peak_lag,
  output logic [8:0]             frac,
  output logic [21:0]            peak_re,
  output logic [21:0]            peak_im
);

  localparam int LAST_LAG = 16;
  localparam int FIRST_PULSE_LAG = 8;

  // --------------------------------------------------------------------------
  // Lag sequence
  // --------------------------------------------------------------------------

  // Each lag takes three cycles. Phase 0 adds the imaginary square and
  // starts the old peak's cross product, phase 1 the new lag's, and phase 2
  // compares and shifts the captured lanes by one. Lags above 16 are dropped.
  logic       busy;
  logic [1:0] phase_q;
  logic [3:0] left_q;
  logic [4:0] lag_q;
  logic       compare;
  logic       last_compare;

  assign busy         = (left_q != 4'd0) && (lag_q <= 5'(LAST_LAG));
  assign compare      = busy && (phase_q == 2'd2);
  assign last_compare = compare && (lag_q == 5'(LAST_LAG));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      left_q  <= '0;
      lag_q   <= '0;
    end else if (start) begin
      phase_q <= '0;
      left_q  <= '0;
      lag_q   <= '0;
    end else if (pass_valid) begin
      phase_q <= '0;
      left_q  <= 4'(LANES);
      lag_q   <= 5'(pass_index * 4'(LANES));
    end else if (busy) begin
      phase_q <= compare ? 2'd0 : phase_q + 2'd1;
      if (compare) begin
        left_q <= left_q - 4'd1;
        lag_q  <= lag_q + 5'd1;
      end
    end else begin
      left_q <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Fraction sequence
  // --------------------------------------------------------------------------

  // After the last lag the squarer takes the two neighbours, one part a
  // cycle, and the numerator and denominator are registered after it. The
  // peak's lag and value are final with found, so the phase runs beside
  // the fraction. At LANES = 6 and 7 the fraction ends after the next
  // slot's start, which therefore leaves it running.
  logic [2:0] step_q;
  logic       fraction_go_q;

  logic       found_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q        <= '0;
      fraction_go_q <= 1'b0;
      found_q       <= 1'b0;
    end else begin
      found_q       <= last_compare;
      fraction_go_q <= step_q == 3'd5;
      if (last_compare) begin
        step_q <= 3'd1;
      end else if (step_q != 3'd0) begin
        step_q <= (step_q == 3'd5) ? 3'd0 : step_q + 3'd1;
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
    .enable      (pass_valid || last_valid || busy || (step_q != 3'd0) || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  logic [21:0] cap_re    [LANES];
  logic [21:0] cap_im    [LANES];
  logic [15:0] cap_first [LANES];
  logic [15:0] cap_last  [LANES];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        cap_re[l]    <= '0;
        cap_im[l]    <= '0;
        cap_first[l] <= '0;
      end
    end else if (pass_valid) begin
      for (int l = 0; l < LANES; l++) begin
        cap_re[l]    <= lane_re[l];
        cap_im[l]    <= lane_im[l];
        cap_first[l] <= lane_first[l];
      end
    end else if (compare) begin
      for (int l = 0; l < LANES - 1; l++) begin
        cap_re[l]    <= cap_re[l+1];
        cap_im[l]    <= cap_im[l+1];
        cap_first[l] <= cap_first[l+1];
      end
    end
  end

  // The last samples leave the correlator's taps a cycle before the results
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        cap_last[l] <= '0;
      end
    end else if (last_valid) begin
      for (int l = 0; l < LANES; l++) begin
        cap_last[l] <= lane_last[l];
      end
    end else if (compare) begin
      for (int l = 0; l < LANES - 1; l++) begin
        cap_last[l] <= cap_last[l+1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lag power
  // --------------------------------------------------------------------------

  // A lane result is a sum of 32 products of 8-bit complex values, so its
  // magnitude is at most 2**20 and its power at most 2**40. One squarer
  // serves both parts: the real square in the cycle before phase 0 (the
  // capture or the compare of the lag before), the imaginary one in phase 0.
  logic signed [21:0] square_in;
  logic [40:0]        square;
  logic [40:0]        power_q;
  logic [21:0]        minus_re_q;
  logic [21:0]        minus_im_q;
  logic [21:0]        plus_re_q;
  logic [21:0]        plus_im_q;

  always_comb begin
    case (step_q)
      3'd1:    square_in = minus_re_q;
      3'd2:    square_in = minus_im_q;
      3'd3:    square_in = plus_re_q;
      3'd4:    square_in = plus_im_q;
      default: begin
        if (pass_valid) begin
          square_in = lane_re[0];
        end else if (phase_q == 2'd0) begin
          square_in = cap_im[0];
        end else begin
          square_in = cap_re[1];
        end
      end
    endcase
  end

  assign square = 41'(square_in * square_in);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      power_q <= '0;
    end else if (pass_valid || compare || (step_q == 3'd1) || (step_q == 3'd3)) begin
      power_q <= square;
    end else if ((busy && phase_q == 2'd0) || (step_q == 3'd2) || (step_q == 3'd4)) begin
      power_q <= power_q + square;
    end
  end

  // --------------------------------------------------------------------------
  // Lag energy
  // --------------------------------------------------------------------------

  // E[k] covers window samples k to k + 31, so it steps from E[k - 1] by
  // the last sample of lag k in and the first sample of lag k - 1 out. Lag
  // 0's energy comes from the correlator with the first pass. An energy of
  // 0 counts as 1 in the products.
  function automatic logic [15:0] sample_energy(logic [15:0] sample);
    logic signed [7:0] re;
    logic signed [7:0] im;
    re = sample[15:8];
    im = sample[7:0];
    return 16'(re * re) + 16'(im * im);
  endfunction

  function automatic logic [20:0] energy_prime(logic [20:0] energy_value);
    return {energy_value[20:1], energy_value[0] || (energy_value == '0)};
  endfunction

  logic [15:0] prev_first_q;
  logic [15:0] step_in_first;
  logic [15:0] step_in_last;
  logic [20:0] energy_q;
  logic [20:0] energy_next;
  logic [20:0] energy_used;
  logic [20:0] best_energy_q;

  assign step_in_first = pass_valid ? prev_first_q : cap_first[0];
  assign step_in_last  = pass_valid ? cap_last[0] : cap_last[1];
  assign energy_next   = energy_q - 21'(sample_energy(step_in_first)) + 21'(sample_energy(step_in_last));
  assign energy_used   = energy_prime(energy_q);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      energy_q     <= '0;
      prev_first_q <= '0;
    end else if (pass_valid) begin
      energy_q <= (pass_index == 4'd0) ? energy : energy_next;
    end else if (compare) begin
      prev_first_q <= cap_first[0];
      if (left_q != 4'd1) begin
        energy_q <= energy_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cross products
  // --------------------------------------------------------------------------

  // A lag beats the peak so far when its power times the peak's energy
  // exceeds the peak's power times its own energy. One 41 x 21 multiplier
  // forms both products from registered operands, each in two halves of the
  // energy that are added in the next cycle: the peak's power and the lag's
  // energy in phase 0, the lag's power and the peak's energy in phase 1.
  logic [40:0] centre_q;
  logic [40:0] operand_power_q;
  logic [20:0] operand_energy_q;
  logic [51:0] mult_low;
  logic [50:0] mult_high;
  logic [51:0] low_q;
  logic [50:0] high_q;
  logic [61:0] mult_sum;
  logic [61:0] old_cross_q;
  logic        new_peak;

  assign mult_low  = operand_power_q * operand_energy_q[10:0];
  assign mult_high = operand_power_q * operand_energy_q[20:11];
  assign mult_sum  = {high_q, 11'd0} + 62'(low_q);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      operand_power_q  <= '0;
      operand_energy_q <= '0;
    end else if (pass_valid) begin
      operand_power_q  <= centre_q;
      operand_energy_q <= energy_prime(pass_index == 4'd0 ? energy : energy_next);
    end else if (compare) begin
      operand_power_q  <= new_peak ? power_q : centre_q;
      operand_energy_q <= energy_prime(energy_next);
    end else if (busy && (phase_q == 2'd0)) begin
      operand_power_q  <= power_q + square;
      operand_energy_q <= best_energy_q;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      low_q       <= '0;
      high_q      <= '0;
      old_cross_q <= '0;
    end else if (busy && (phase_q != 2'd2)) begin
      low_q  <= mult_low;
      high_q <= mult_high;
      if (phase_q == 2'd1) begin
        old_cross_q <= mult_sum;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Neighbours outside the peak's samples
  // --------------------------------------------------------------------------

  // Each neighbour loses the one product that lies outside the peak's 32
  // samples: the left one its first sample against reference sample 0, the
  // right one its last against reference sample 31. Both candidates of a
  // lag are formed ahead of its compare, the left in phase 0 from the lag
  // before and the right in phase 1 from the lag itself.
  logic [21:0] prev_re_q;
  logic [21:0] prev_im_q;
  logic [15:0] edge_sample;
  logic [15:0] edge_ref;
  logic signed [7:0]  edge_a;
  logic signed [7:0]  edge_b;
  logic signed [7:0]  edge_c;
  logic signed [7:0]  edge_d;
  logic signed [16:0] edge_re;
  logic signed [16:0] edge_im;
  logic [21:0] left_re_q;
  logic [21:0] left_im_q;
  logic [21:0] right_re_q;
  logic [21:0] right_im_q;

  assign edge_sample = (phase_q == 2'd0) ? prev_first_q : cap_last[0];
  assign edge_ref    = (phase_q == 2'd0) ? ref_first : ref_last;
  assign edge_a      = edge_sample[15:8];
  assign edge_b      = edge_sample[7:0];
  assign edge_c      = edge_ref[15:8];
  assign edge_d      = edge_ref[7:0];
  assign edge_re     = 17'(edge_a * edge_c) + 17'(edge_b * edge_d);
  assign edge_im     = 17'(edge_b * edge_c) - 17'(edge_a * edge_d);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      left_re_q  <= '0;
      left_im_q  <= '0;
      right_re_q <= '0;
      right_im_q <= '0;
    end else if (busy && (phase_q == 2'd0)) begin
      left_re_q <= prev_re_q - 22'(edge_re);
      left_im_q <= prev_im_q - 22'(edge_im);
    end else if (busy && (phase_q == 2'd1)) begin
      right_re_q <= cap_re[0] - 22'(edge_re);
      right_im_q <= cap_im[0] - 22'(edge_im);
    end
  end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------

  // Lag 0 opens the search. Lag 8, zero delay, wins a tie with the peak so
  // far, and any other lag only a larger product, so the lower lag wins a
  // tie among the others.
  logic        want_plus_q;
  logic [4:0]  peak_lag_q;
  logic [21:0] peak_re_q;
  logic [21:0] peak_im_q;

  assign new_peak = (lag_q == 5'd0) || (mult_sum > old_cross_q)
                 || ((lag_q == 5'(FIRST_PULSE_LAG)) && (mult_sum == old_cross_q));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prev_re_q     <= '0;
      prev_im_q     <= '0;
      centre_q      <= '0;
      best_energy_q <= '0;
      minus_re_q    <= '0;
      minus_im_q    <= '0;
      plus_re_q     <= '0;
      plus_im_q     <= '0;
      want_plus_q   <= 1'b0;
      peak_lag_q    <= '0;
      peak_re_q     <= '0;
      peak_im_q     <= '0;
    end else if (compare) begin
      prev_re_q <= cap_re[0];
      prev_im_q <= cap_im[0];
      if (new_peak) begin
        centre_q      <= power_q;
        best_energy_q <= energy_used;
        minus_re_q    <= left_re_q;
        minus_im_q    <= left_im_q;
        want_plus_q   <= 1'b1;
        peak_lag_q    <= lag_q;
        peak_re_q     <= cap_re[0];
        peak_im_q     <= cap_im[0];
      end else if (want_plus_q) begin
        plus_re_q   <= right_re_q;
        plus_im_q   <= right_im_q;
        want_plus_q <= 1'b0;
      end
    end
  end

  assign found    = found_q;
  assign peak_lag = peak_lag_q;
  assign peak_re  = peak_re_q;
  assign peak_im  = peak_im_q;

  // --------------------------------------------------------------------------
  // Numerator and denominator
  // --------------------------------------------------------------------------

  // N = Pp - Pm as sign and magnitude, D = 2 P0 - Pm - Pp signed, both
  // registered after the right neighbour's square, so the divider starts
  // from registers.
  logic [40:0]        minus_power_q;
  logic [41:0]        plus_less;
  logic [40:0]        minus_less;
  logic               numer_neg_q;
  logic [40:0]        numer_mag_q;
  logic signed [42:0] denom_q;

  assign plus_less  = {1'b0, power_q} - {1'b0, minus_power_q};
  assign minus_less = minus_power_q - power_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      minus_power_q <= '0;
      numer_neg_q   <= 1'b0;
      numer_mag_q   <= '0;
      denom_q       <= '0;
    end else if (step_q == 3'd3) begin
      minus_power_q <= power_q;
    end else if (step_q == 3'd5) begin
      numer_neg_q <= plus_less[41];
      numer_mag_q <= plus_less[41] ? minus_less : plus_less[40:0];
      denom_q     <= $signed({1'b0, centre_q, 1'b0}) - $signed({2'b00, minus_power_q}) - $signed({2'b00, power_q});
    end
  end

  // --------------------------------------------------------------------------
  // Fraction
  // --------------------------------------------------------------------------

  // A peak at lag 0 or 16, or a denominator that is not positive, gives a
  // zero fraction. A numerator larger than the denominator gives a full
  // fraction of 128 without the divider.
  logic       edge_peak;
  logic       denom_bad;
  logic       numer_over;
  logic       div_done;
  logic [7:0] quotient;
  logic       divide_q;
  logic [8:0] frac_q;
  logic       done_q;

  assign edge_peak  = (peak_lag_q == 5'd0) || (peak_lag_q == 5'(LAST_LAG));
  assign denom_bad  = denom_q <= 0;
  assign numer_over = $signed({2'b00, numer_mag_q}) > denom_q;

  pca_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (fraction_go_q && !edge_peak && !denom_bad && !numer_over),
    .numerator   (numer_mag_q),
    .denominator (denom_q[41:0]),
    .done        (div_done),
    .quotient    (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_q <= 1'b0;
      frac_q   <= '0;
      done_q   <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (fraction_go_q) begin
        if (edge_peak || denom_bad) begin
          frac_q <= '0;
          done_q <= 1'b1;
        end else if (numer_over) begin
          frac_q <= numer_neg_q ? -9'sd128 : 9'sd128;
          done_q <= 1'b1;
        end else begin
          divide_q <= 1'b1;
        end
      end
      if (divide_q && div_done) begin
        divide_q <= 1'b0;
        done_q   <= 1'b1;
        frac_q   <= numer_neg_q ? -{1'b0, quotient} : {1'b0, quotient};
      end
    end
  end

  assign done = done_q;
  assign frac = frac_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  capture_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (pass_valid || last_valid) |-> !busy && (step_q == 3'd0));

endmodule
