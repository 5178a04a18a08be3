// ============================================================================
// pca_cordic_vec.sv : iterative vectoring CORDIC for the peak phase
// ============================================================================
module pca_cordic_vec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [21:0] x,
  input  logic [21:0] y,
  output logic        done,
  output logic        unrotated,
  output logic        neg,
  output logic [11:0] dirs
);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic       busy_q;
  logic [3:0] step_q;
  logic       done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= busy_q && (step_q == 4'd11);
      if (start) begin
        busy_q <= 1'b1;
        step_q <= '0;
      end else if (busy_q) begin
        step_q <= step_q + 4'd1;
        if (step_q == 4'd11) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  assign done = done_q;

  // --------------------------------------------------------------------------
  // Pre-rotation and micro-rotations
  // --------------------------------------------------------------------------

  logic gclk;

  // Held open in reset, because a simulator applies an asynchronous
  // reset to a gated register only on a clock edge
  pca_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || busy_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  logic signed [23:0] x_wide;
  logic signed [23:0] y_wide;
  logic               x_negative;
  logic               zero;
  logic signed [23:0] vx_q;
  logic signed [23:0] vy_q;
  logic signed [23:0] vx_shift;
  logic signed [23:0] vy_shift;
  logic               up;
  logic               unrotated_q;
  logic               neg_q;
  logic [11:0]        dirs_q;

  // Inputs of at most 2^21 grow to at most 2^21 x 1.414 x 1.647 plus the
  // truncation of the steps, which is below 2^23, so 24 bits give the same
  // results as 25.
  assign x_wide     = 24'($signed(x));
  assign y_wide     = 24'($signed(y));
  assign x_negative = x[21];
  // A vector on the non-negative real axis, zero included, has zero phase
  // and leaves the pulse unrotated.
  assign zero       = (y == 22'd0) && !x_negative;
  assign vx_shift   = vx_q >>> step_q;
  assign vy_shift   = vy_q >>> step_q;
  assign up         = !vy_q[23];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      vx_q        <= '0;
      vy_q        <= '0;
      unrotated_q <= 1'b0;
      neg_q       <= 1'b0;
      dirs_q      <= '0;
    end else if (start) begin
      vx_q        <= x_negative ? -x_wide : x_wide;
      vy_q        <= x_negative ? -y_wide : y_wide;
      unrotated_q <= zero;
      neg_q       <= x_negative;
      dirs_q      <= '0;
    end else begin
      if (up) begin
        vx_q <= vx_q + vy_shift;
        vy_q <= vy_q - vx_shift;
      end else begin
        vx_q <= vx_q - vy_shift;
        vy_q <= vy_q + vx_shift;
      end
      // A vector of zero phase still steps, with its direction bits held at 0
      dirs_q <= {up && !unrotated_q, dirs_q[11:1]};
    end
  end

  assign unrotated = unrotated_q;
  assign neg       = neg_q;
  assign dirs      = dirs_q;

endmodule
