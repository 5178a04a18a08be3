// ============================================================================
// pca_rotator.sv : pipelined phase rotator with inverse-gain scaling
// ============================================================================
module pca_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        unrotated,
  input  logic        neg,
  input  logic [11:0] dirs,
  input  logic        y_valid,
  input  logic [31:0] y_data,
  output logic        z_valid,
  output logic [31:0] z_data
);

  localparam int STAGES = 6;

  logic               gclk;
  logic               active;
  logic               unrotated_q;
  logic               neg_q;
  logic [11:0]        dirs_q;
  logic [STAGES-1:0]  valid_q;
  logic signed [17:0] x_q [STAGES];
  logic signed [17:0] y_q [STAGES];
  logic signed [17:0] x_in;
  logic signed [17:0] y_in;
  logic signed [17:0] x_first;
  logic signed [17:0] y_first;
  logic signed [17:0] x_mid [STAGES];
  logic signed [17:0] y_mid [STAGES];
  logic signed [17:0] x_out [STAGES];
  logic signed [17:0] y_out [STAGES];
  logic               scale_valid_q;
  logic signed [32:0] scaled_re;
  logic signed [32:0] scaled_im;
  logic signed [17:0] level_re_q;
  logic signed [17:0] level_im_q;

  assign active = start || y_valid || (|valid_q) || scale_valid_q || z_valid;

  // Held open in reset, because a simulator applies an asynchronous
  // reset to a gated register only on a clock edge
  pca_clock_gate u_gate (
    .clk         (clk),
    .enable      (active || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Pulse settings
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      unrotated_q <= 1'b0;
      neg_q       <= 1'b0;
      dirs_q      <= '0;
    end else if (start) begin
      unrotated_q <= unrotated;
      neg_q       <= neg && !unrotated;
      dirs_q      <= dirs;
    end
  end

  // ==========================================================================
  // Micro-rotations
  // ==========================================================================

  function automatic logic signed [17:0] turn(input logic signed [17:0] value,
                                              input logic signed [17:0] other,
                                              input int               shift,
                                              input logic             minus,
                                              input logic             enable);
    logic signed [17:0] term;
    term = other >>> shift;
    if (!enable) begin
      return value;
    end else if (minus) begin
      return value - term;
    end else begin
      return value + term;
    end
  endfunction

  // A sample of at most 32768 per component grows to at most 76,400 through
  // the twelve steps (gain 1.647 on a magnitude of 46,341, plus truncation),
  // so 18 bits give the same values as wider arithmetic.
  assign x_in = 18'($signed(y_data[31:16]));
  assign y_in = 18'($signed(y_data[15:0]));

  // Negation and step 0 in one sum, so the first stage has two adders.
  // The unrotated pulse keeps its sample and still takes every stage.
  assign x_first = unrotated_q ? x_in : (neg_q ? -x_in : x_in) + ((neg_q ^ !dirs_q[0]) ? -y_in : y_in);
  assign y_first = unrotated_q ? y_in : (neg_q ? -y_in : y_in) + ((neg_q ^ dirs_q[0]) ? -x_in : x_in);

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    if (s == 0) begin : g_head
      assign x_mid[s] = x_first;
      assign y_mid[s] = y_first;
    end else begin : g_body
      assign x_mid[s] = turn(x_q[s-1], y_q[s-1], 2 * s, !dirs_q[2 * s], !unrotated_q);
      assign y_mid[s] = turn(y_q[s-1], x_q[s-1], 2 * s, dirs_q[2 * s], !unrotated_q);
    end

    assign x_out[s] = turn(x_mid[s], y_mid[s], 2 * s + 1, !dirs_q[2 * s + 1], !unrotated_q);
    assign y_out[s] = turn(y_mid[s], x_mid[s], 2 * s + 1, dirs_q[2 * s + 1], !unrotated_q);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[s] <= 1'b0;
        x_q[s]     <= '0;
        y_q[s]     <= '0;
      end else begin
        valid_q[s] <= (s == 0) ? y_valid : valid_q[s-1];
        x_q[s]     <= x_out[s];
        y_q[s]     <= y_out[s];
      end
    end
  end

  // ==========================================================================
  // Inverse gain, rounding and saturation
  // ==========================================================================

  // An unrotated sample passes the scaling unchanged
  assign scaled_re = 33'(x_q[STAGES-1]) * 33'sd19898 + 33'sd16384;
  assign scaled_im = 33'(y_q[STAGES-1]) * 33'sd19898 + 33'sd16384;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid_q <= 1'b0;
      level_re_q    <= '0;
      level_im_q    <= '0;
    end else begin
      scale_valid_q <= valid_q[STAGES-1];
      level_re_q    <= unrotated_q ? x_q[STAGES-1] : scaled_re[32:15];
      level_im_q    <= unrotated_q ? y_q[STAGES-1] : scaled_im[32:15];
    end
  end

  function automatic logic [15:0] saturate(input logic signed [17:0] level);
    if (level > 18'sd32767) begin
      return 16'h7fff;
    end else if (level < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return level[15:0];
    end
  endfunction

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_data  <= '0;
    end else begin
      z_valid <= scale_valid_q;
      if (scale_valid_q) begin
        z_data <= {saturate(level_re_q), saturate(level_im_q)};
      end
    end
  end

endmodule
