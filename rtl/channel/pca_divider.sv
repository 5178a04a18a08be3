// ============================================================================
// pca_divider.sv : bit-serial fraction divider, floor(num * 128 / den)
// ============================================================================
module pca_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [40:0] numerator,
  input  logic [41:0] denominator,
  output logic        done,
  output logic [7:0]  quotient
);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic       busy_q;
  logic [2:0] step_q;
  logic       done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= busy_q && (step_q == 3'd7);
      if (start) begin
        busy_q <= 1'b1;
        step_q <= '0;
      end else if (busy_q) begin
        step_q <= step_q + 3'd1;
        if (step_q == 3'd7) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  assign done = done_q;

  // --------------------------------------------------------------------------
  // Datapath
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

  // The remainder is doubled after each trial, so every step is the same
  // compare against the denominator. The numerator must not exceed the
  // denominator, which keeps the quotient within 128.
  logic [41:0] rem_q;
  logic [41:0] den_q;
  logic [7:0]  quot_q;
  logic [42:0] trial;
  logic        fits_den;
  logic [40:0] rem_next;

  assign trial    = {1'b0, rem_q} - {1'b0, den_q};
  assign fits_den = !trial[42];
  assign rem_next = fits_den ? trial[40:0] : rem_q[40:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rem_q  <= '0;
      den_q  <= '0;
      quot_q <= '0;
    end else if (start) begin
      rem_q  <= {1'b0, numerator};
      den_q  <= denominator;
      quot_q <= '0;
    end else begin
      rem_q  <= {rem_next, 1'b0};
      quot_q <= {quot_q[6:0], fits_den};
    end
  end

  assign quotient = quot_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  numerator_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> ({1'b0, numerator} <= denominator));

endmodule
