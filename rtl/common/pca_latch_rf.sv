// ============================================================================
// pca_latch_rf.sv : latch-array register file, one write, one read
// ============================================================================
module pca_latch_rf #(
  parameter int WORDS     = 32,
  parameter int WIDTH     = 32,
  parameter bit WDATA_REG = 1'b1,
  parameter int AW        = $clog2(WORDS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             we,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] word_data;
  logic [WIDTH-1:0] word_q [WORDS];

  // Write data register
  // With WDATA_REG clear, the caller's own register drives the words
  // instead, and it must hold the data of the write cycle through the next
  // high phase.
  if (WDATA_REG) begin : g_wdata
    logic [WIDTH-1:0] wdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wdata_q <= '0;
      end else if (we) begin
        wdata_q <= wdata;
      end
    end

    assign word_data = wdata_q;
  end else begin : g_wdata_in
    assign word_data = wdata;
  end

  // Word gates and latches
  // Each word opens only in the high phase after its write cycle. The word
  // gates have no test enable: the array is not scanned, and is tested
  // through its own write and read ports.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic word_gclk;

    sg13g2_lgcp_1 u_word_gate (
      .CLK  (clk),
      .GATE (we && (waddr == AW'(w))),
      .GCLK (word_gclk)
    );

    // Inferred latches, mapped to the kit's latch cell by synthesis. No word
    // is read on the edge that opens it, so a simulator's ordering of that
    // edge never shows.
    always_latch begin
      if (word_gclk) begin
        word_q[w] = word_data;
      end
    end
  end

  // Read port
  always_comb begin
    rdata = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (raddr == AW'(w)) begin
        rdata = word_q[w];
      end
    end
  end

endmodule
