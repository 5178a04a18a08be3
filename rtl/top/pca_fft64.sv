// ============================================================================
// pca_fft64.sv : 64-point radix-2^2 single-path delay feedback FFT
// ============================================================================
module pca_fft64 #(
  parameter int TAG_WIDTH = 18
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic                        in_start,
  input  logic signed [15:0]          in_re,
  input  logic signed [15:0]          in_im,
  input  logic        [TAG_WIDTH-1:0] in_tag,
  output logic                        out_valid,
  output logic        [5:0]           out_position,
  output logic        [TAG_WIDTH-1:0] out_tag,
  output logic signed [22:0]          out_re,
  output logic signed [22:0]          out_im
);

  // Clock gate
  // The pipeline runs for 75 cycles after the last input sample, which
  // covers the 73 cycles to the last output and the clearing of out_valid.
  logic [6:0] busy;
  logic       active;
  logic       gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (in_valid) begin
      busy <= 7'd75;
    end else if (busy != '0) begin
      busy <= busy - 7'd1;
    end
  end

  assign active = in_valid || (busy != '0);

  // The gate also opens during reset, so the registers behind it see a
  // clock edge while reset is low.
  pca_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // First radix-4 stage
  logic signed [16:0] stage1_re;
  logic signed [16:0] stage1_im;
  logic               stage1_start;
  logic signed [17:0] stage2_re;
  logic signed [17:0] stage2_im;
  logic               stage2_early;

  pca_fft_butterfly #(
    .WIDTH  (16),
    .DEPTH  (32),
    .ROTATE (1'b0)
  ) u_stage1 (
    .clk             (gclk),
    .rst_n           (rst_n),
    .in_start        (in_start),
    .in_re           (in_re),
    .in_im           (in_im),
    .out_start_early (),
    .out_start       (stage1_start),
    .out_re          (stage1_re),
    .out_im          (stage1_im)
  );

  pca_fft_butterfly #(
    .WIDTH  (17),
    .DEPTH  (16),
    .ROTATE (1'b1)
  ) u_stage2 (
    .clk             (gclk),
    .rst_n           (rst_n),
    .in_start        (stage1_start),
    .in_re           (stage1_re),
    .in_im           (stage1_im),
    .out_start_early (stage2_early),
    .out_start       (),
    .out_re          (stage2_re),
    .out_im          (stage2_im)
  );

  // First twiddle, W(64, n e[G])
  logic signed [18:0] twiddle1_re;
  logic signed [18:0] twiddle1_im;
  logic               twiddle1_start;

  pca_fft_twiddle #(
    .WIDTH     (18),
    .OUT_WIDTH (19),
    .POINTS    (64)
  ) u_twiddle1 (
    .clk             (gclk),
    .rst_n           (rst_n),
    .in_start_early  (stage2_early),
    .in_re           (stage2_re),
    .in_im           (stage2_im),
    .out_start_early (),
    .out_start       (twiddle1_start),
    .out_re          (twiddle1_re),
    .out_im          (twiddle1_im)
  );

  // Second radix-4 stage
  logic signed [19:0] stage3_re;
  logic signed [19:0] stage3_im;
  logic               stage3_start;
  logic signed [20:0] stage4_re;
  logic signed [20:0] stage4_im;
  logic               stage4_early;

  pca_fft_butterfly #(
    .WIDTH  (19),
    .DEPTH  (8),
    .ROTATE (1'b0)
  ) u_stage3 (
    .clk             (gclk),
    .rst_n           (rst_n),
    .in_start        (twiddle1_start),
    .in_re           (twiddle1_re),
    .in_im           (twiddle1_im),
    .out_start_early (),
    .out_start       (stage3_start),
    .out_re          (stage3_re),
    .out_im          (stage3_im)
  );

  pca_fft_butterfly #(
    .WIDTH  (20),
    .DEPTH  (4),
    .ROTATE (1'b1)
  ) u_stage4 (
    .clk             (gclk),
    .rst_n           (rst_n),
    .in_start        (stage3_start),
    .in_re           (stage3_re),
    .in_im           (stage3_im),
    .out_start_early (stage4_early),
    .out_start       (),
    .out_re          (stage4_re),
    .out_im          (stage4_im)
  );

  // Second twiddle, W(16, n e[G])
  logic signed [20:0] twiddle2_re;
  logic signed [20:0] twiddle2_im;
  logic               twiddle2_start;

  pca_fft_twiddle #(
    .WIDTH     (21),
    .OUT_WIDTH (21),
    .POINTS    (16)
  ) u_twiddle2 (
    .clk             (gclk),
    .rst_n           (rst_n),
    .in_start_early  (stage4_early),
    .in_re           (stage4_re),
    .in_im           (stage4_im),
    .out_start_early (),
    .out_start       (twiddle2_start),
    .out_re          (twiddle2_re),
    .out_im          (twiddle2_im)
  );

  // Third radix-4 stage
  logic signed [21:0] stage5_re;
  logic signed [21:0] stage5_im;
  logic               stage5_start;
  logic               stage6_early;

  pca_fft_butterfly #(
    .WIDTH  (21),
    .DEPTH  (2),
    .ROTATE (1'b0)
  ) u_stage5 (
    .clk             (gclk),
    .rst_n           (rst_n),
    .in_start        (twiddle2_start),
    .in_re           (twiddle2_re),
    .in_im           (twiddle2_im),
    .out_start_early (),
    .out_start       (stage5_start),
    .out_re          (stage5_re),
    .out_im          (stage5_im)
  );

  pca_fft_butterfly #(
    .WIDTH  (22),
    .DEPTH  (1),
    .ROTATE (1'b1)
  ) u_stage6 (
    .clk             (gclk),
    .rst_n           (rst_n),
    .in_start        (stage5_start),
    .in_re           (stage5_re),
    .in_im           (stage5_im),
    .out_start_early (stage6_early),
    .out_start       (),
    .out_re          (out_re),
    .out_im          (out_im)
  );

  // Column token
  // The tag is handed on at mid-pipeline, because a column spends longer
  // in the FFT than the 64 cycles between two column starts.
  logic [TAG_WIDTH-1:0] middle_tag;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      middle_tag <= '0;
    end else if (stage2_early) begin
      middle_tag <= in_tag;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= '0;
    end else if (stage6_early) begin
      out_tag <= middle_tag;
    end
  end

  // Output framing
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_position <= '0;
    end else if (stage6_early) begin
      out_valid    <= 1'b1;
      out_position <= '0;
    end else begin
      out_valid    <= out_valid && (out_position != 6'd63);
      out_position <= out_position + 6'd1;
    end
  end

endmodule
