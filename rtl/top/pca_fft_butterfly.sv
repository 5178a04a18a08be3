// ============================================================================
// pca_fft_butterfly.sv : radix-2 delay-feedback butterfly, BF2I or BF2II
// ============================================================================
module pca_fft_butterfly #(
  parameter int WIDTH  = 16,
  parameter int DEPTH  = 32,
  parameter bit ROTATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_start,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_start_early,
  output logic                    out_start,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam int SEL_BIT = $clog2(DEPTH);

  logic [6:0]            count;
  logic [6:0]            position;
  logic                  second_half;
  logic                  rotate_now;
  logic signed [WIDTH:0] wide_re;
  logic signed [WIDTH:0] wide_im;
  logic signed [WIDTH:0] turned_re;
  logic signed [WIDTH:0] turned_im;
  logic signed [WIDTH:0] held_re;
  logic signed [WIDTH:0] held_im;
  logic signed [WIDTH:0] store_re;
  logic signed [WIDTH:0] store_im;
  logic signed [WIDTH:0] result_re;
  logic signed [WIDTH:0] result_im;

  // Position in the column
  // The count stops at 127, so an idle stage sends no token.
  assign position = in_start ? 7'd0 : (count == 7'd127) ? count : count + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 7'd127;
    end else begin
      count <= position;
    end
  end

  assign second_half     = position[SEL_BIT];
  assign rotate_now      = ROTATE && position[SEL_BIT+1] && position[SEL_BIT];
  assign out_start_early = (position == 7'(DEPTH));

  // Input, times -j in the last quarter of a BF2II block
  assign wide_re   = (WIDTH+1)'(in_re);
  assign wide_im   = (WIDTH+1)'(in_im);
  assign turned_re = rotate_now ? wide_im : wide_re;
  assign turned_im = rotate_now ? -wide_re : wide_im;

  // Butterfly and feedback
  pca_fft_delay #(
    .WIDTH (2 * (WIDTH + 1)),
    .DEPTH (DEPTH)
  ) u_delay (
    .clk   (clk),
    .rst_n (rst_n),
    .din   ({store_re, store_im}),
    .dout  ({held_re, held_im})
  );

  always_comb begin
    if (second_half) begin
      result_re = held_re + turned_re;
      result_im = held_im + turned_im;
      store_re  = held_re - turned_re;
      store_im  = held_im - turned_im;
    end else begin
      result_re = held_re;
      result_im = held_im;
      store_re  = turned_re;
      store_im  = turned_im;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_re    <= '0;
      out_im    <= '0;
    end else begin
      out_start <= out_start_early;
      out_re    <= result_re;
      out_im    <= result_im;
    end
  end

endmodule
