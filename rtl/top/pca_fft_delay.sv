// ============================================================================
// pca_fft_delay.sv : fixed delay line for one FFT butterfly
// ============================================================================
module pca_fft_delay #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  if (DEPTH >= 16) begin : g_latch

    localparam int WORDS = DEPTH + 1;
    localparam int AW    = $clog2(WORDS);

    logic [AW-1:0] write_pointer;
    logic [AW-1:0] read_pointer;

    // Circular buffer with one spare word
    // The read runs one word ahead of the write, so no word is read in the
    // cycle at whose end its latch opens. A write lands in the next cycle,
    // which gives each word exactly DEPTH cycles between write and read.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= AW'(1);
      end else begin
        write_pointer <= (write_pointer == AW'(WORDS - 1)) ? '0 : write_pointer + 1'b1;
        read_pointer  <= (read_pointer == AW'(WORDS - 1)) ? '0 : read_pointer + 1'b1;
      end
    end

    pca_latch_rf #(
      .WORDS (WORDS),
      .WIDTH (WIDTH)
    ) u_array (
      .clk   (clk),
      .rst_n (rst_n),
      .we    (1'b1),
      .waddr (write_pointer),
      .wdata (din),
      .raddr (read_pointer),
      .rdata (dout)
    );

  end else begin : g_shift

    logic [WIDTH-1:0] stage [DEPTH];

    // Register chain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < DEPTH; i++) begin
          stage[i] <= '0;
        end
      end else begin
        stage[0] <= din;
        for (int i = 1; i < DEPTH; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end

    assign dout = stage[DEPTH-1];

  end

endmodule
