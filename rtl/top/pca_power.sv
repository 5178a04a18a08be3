// ============================================================================
// pca_power.sv : FFT bin power with shift and saturation
// ============================================================================
module pca_power (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic        [4:0]  in_shift,
  input  logic signed [22:0] in_re,
  input  logic signed [22:0] in_im,
  output logic               out_valid,
  output logic        [31:0] out_power
);

  logic        valid_square;
  logic        valid_sum;
  logic [4:0]  shift_square;
  logic [4:0]  shift_sum;
  logic [44:0] square_re;
  logic [44:0] square_im;
  logic [45:0] energy;
  logic [45:0] shifted;
  logic        gclk;

  // Clock gate
  // The gate also opens during reset, so the registers behind it see a
  // clock edge while reset is low.
  pca_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || in_valid || valid_square || valid_sum || out_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Squares
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_square <= 1'b0;
      shift_square <= '0;
      square_re    <= '0;
      square_im    <= '0;
    end else begin
      valid_square <= in_valid;
      shift_square <= in_shift;
      square_re    <= 45'(in_re * in_re);
      square_im    <= 45'(in_im * in_im);
    end
  end

  // Energy, 46 bits
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_sum <= 1'b0;
      shift_sum <= '0;
      energy    <= '0;
    end else begin
      valid_sum <= valid_square;
      shift_sum <= shift_square;
      energy    <= 46'(square_re) + 46'(square_im);
    end
  end

  // Shift and saturate to 32 bits
  assign shifted = energy >> shift_sum;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_power <= '0;
    end else begin
      out_valid <= valid_sum;
      out_power <= (shifted[45:32] != '0) ? 32'hFFFF_FFFF : shifted[31:0];
    end
  end

endmodule
