// ============================================================================
// pca_fft_twiddle.sv : FFT twiddle multiplier between radix-4 stages
// ============================================================================
module pca_fft_twiddle #(
  parameter int WIDTH     = 18,
  parameter int OUT_WIDTH = 19,
  parameter int POINTS    = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_start_early,
  input  logic signed [WIDTH-1:0]     in_re,
  input  logic signed [WIDTH-1:0]     in_im,
  output logic                        out_start_early,
  output logic                        out_start,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int PRODUCT = WIDTH + 16;

  logic [5:0]                  next_position;
  logic [5:0]                  count;
  logic [1:0]                  group;
  logic [3:0]                  index;
  logic [5:0]                  exponent;
  logic signed [15:0]          table_re;
  logic signed [15:0]          table_im;
  logic signed [15:0]          factor_re;
  logic signed [15:0]          factor_im;
  logic                        start_input;
  logic                        start_product;
  logic signed [PRODUCT:0]     sum_re;
  logic signed [PRODUCT:0]     sum_im;
  logic signed [OUT_WIDTH-1:0] rounded_re;
  logic signed [OUT_WIDTH-1:0] rounded_im;

  // Position of the next input sample
  assign next_position = in_start_early ? 6'd0 : count + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd63;
    end else begin
      count <= next_position;
    end
  end

  // Exponent n * e[G] with e = (0, 2, 1, 3)
  if (POINTS == 64) begin : g_points64
    assign group = next_position[5:4];
    assign index = next_position[3:0];
  end else begin : g_points16
    assign group = next_position[3:2];
    assign index = {2'b00, next_position[1:0]};
  end

  always_comb begin
    case (group)
      2'd0    : exponent = 6'd0;
      2'd1    : exponent = {1'b0, index, 1'b0};
      2'd2    : exponent = {2'b00, index};
      default : exponent = {1'b0, index, 1'b0} + {2'b00, index};
    endcase
    if (POINTS == 16) begin
      exponent = {exponent[3:0], 2'b00};
    end
  end

  pca_fft_twiddle_rom u_rom (
    .exponent   (exponent),
    .twiddle_re (table_re),
    .twiddle_im (table_im)
  );

  // Factor register, aligned with the input sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_re   <= 16'sd16384;
      factor_im   <= '0;
      start_input <= 1'b0;
    end else begin
      factor_re   <= table_re;
      factor_im   <= table_im;
      start_input <= in_start_early;
    end
  end

  // Complex product, rounded at bit 14
  // The products and their sum form one adder tree in the first cycle, and
  // the second cycle only delays the rounded result. This keeps the two
  // cycles of the twiddle while registering the narrow result instead of
  // four full products.
  assign sum_re = (PRODUCT+1)'(in_re * factor_re) - (PRODUCT+1)'(in_im * factor_im) + (PRODUCT+1)'(8192);
  assign sum_im = (PRODUCT+1)'(in_re * factor_im) + (PRODUCT+1)'(in_im * factor_re) + (PRODUCT+1)'(8192);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_re    <= '0;
      rounded_im    <= '0;
      start_product <= 1'b0;
    end else begin
      rounded_re    <= OUT_WIDTH'(sum_re >>> 14);
      rounded_im    <= OUT_WIDTH'(sum_im >>> 14);
      start_product <= start_input;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re    <= '0;
      out_im    <= '0;
      out_start <= 1'b0;
    end else begin
      out_re    <= rounded_re;
      out_im    <= rounded_im;
      out_start <= start_product;
    end
  end

  assign out_start_early = start_product;

endmodule
