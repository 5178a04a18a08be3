// ============================================================================
// pca_corr_lane.sv : complex 8-bit multiply-accumulate for one lag
// ============================================================================
module pca_corr_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              first,
  input  logic signed [7:0] x_re,
  input  logic signed [7:0] x_im,
  input  logic signed [7:0] r_re,
  input  logic signed [7:0] r_im,
  output logic [21:0]       acc_re,
  output logic [21:0]       acc_im
);

  logic signed [16:0] prod_re;
  logic signed [16:0] prod_im;
  logic signed [21:0] acc_re_q;
  logic signed [21:0] acc_im_q;

  // Products, x times conj(r)
  assign prod_re = 17'(x_re * r_re) + 17'(x_im * r_im);
  assign prod_im = 17'(x_im * r_re) - 17'(x_re * r_im);

  // Accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re_q <= '0;
      acc_im_q <= '0;
    end else if (first) begin
      acc_re_q <= 22'(prod_re);
      acc_im_q <= 22'(prod_im);
    end else begin
      acc_re_q <= acc_re_q + 22'(prod_re);
      acc_im_q <= acc_im_q + 22'(prod_im);
    end
  end

  assign acc_re = acc_re_q;
  assign acc_im = acc_im_q;

endmodule
