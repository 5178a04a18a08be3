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
  logic signed [19:0] x_q [STAGES];
  logic signed [19:0] y_q [STAGES];
  logic signed [19:0] x_in;
  logic signed [19:0] y_in;
  logic signed [19:0] x_first;
  logic signed [19:0] y_first;
  logic signed [19:0] x_mid [STAGES];
  logic signed [19:0] y_mid [STAGES];
  logic signed [19:0] x_out [STAGES];
  logic signed [19:0] y_out [STAGES];
  logic               scale_valid_q;
  logic signed [35:0] scaled_re_q;
  logic signed [35:0] scaled_im_q;
  logic signed [35:0] last_re;
  logic signed [35:0] last_im;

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

  function automatic logic signed [19:0] turn(input logic signed [19:0] value,
                                              input logic signed [19:0] other,
                                              input int               shift,
                                              input logic             minus,
                                              input logic             enable);
    logic signed [19:0] term;
    term = other >>> shift;
    if (!enable) begin
      return value;
    end else if (minus) begin
      return value - term;
    end else begin
      return value + term;
    end
  endfunction

  assign x_in = 20'($signed(y_data[31:16]));
  assign y_in = 20'($signed(y_data[15:0]));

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

  // An unrotated sample is scaled by 32768, which the rounding shift undoes
  assign last_re = 36'(x_q[STAGES-1]);
  assign last_im = 36'(y_q[STAGES-1]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid_q <= 1'b0;
      scaled_re_q   <= '0;
      scaled_im_q   <= '0;
    end else begin
      scale_valid_q <= valid_q[STAGES-1];
      scaled_re_q   <= (unrotated_q ? (last_re <<< 15) : last_re * 36'sd19898) + 36'sd16384;
      scaled_im_q   <= (unrotated_q ? (last_im <<< 15) : last_im * 36'sd19898) + 36'sd16384;
    end
  end

  function automatic logic [15:0] saturate(input logic signed [35:0] value);
    logic signed [20:0] level;
    level = 21'(value >>> 15);
    if (level > 21'sd32767) begin
      return 16'h7fff;
    end else if (level < -21'sd32768) begin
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
        z_data <= {saturate(scaled_re_q), saturate(scaled_im_q)};
      end
    end
  end

endmodule
