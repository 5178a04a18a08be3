// ============================================================================
// pca_gray_fifo.sv : 8-entry sample FIFO with Gray-coded pointers
// ============================================================================
module pca_gray_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [32:0] wr_entry,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [32:0] rd_entry
);

  localparam int DEPTH = 8;

  logic [3:0]  wr_bin_q;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray_q;
  logic [3:0]  wr_gray_rd;
  logic [3:0]  rd_bin_q;
  logic [3:0]  rd_bin_next;
  logic [3:0]  rd_gray_q;
  logic [3:0]  rd_gray_wr;
  logic [32:0] entry_q [DEPTH];
  logic        full;
  logic        empty;
  logic        wr_take;
  logic        wr_gclk;

  // ==========================================================================
  // Write side (wr_clk)
  // ==========================================================================

  assign full        = wr_gray_q == {~rd_gray_wr[3:2], rd_gray_wr[1:0]};
  assign wr_take     = wr_valid && !full;
  assign wr_bin_next = wr_bin_q + 4'd1;

  // Held open in reset, because a simulator applies an asynchronous
  // reset to a gated register only on a clock edge
  pca_clock_gate u_wr_gate (
    .clk         (wr_clk),
    .enable      (wr_take || !wr_rst_n),
    .test_enable (scan_en),
    .gclk        (wr_gclk)
  );

  always_ff @(posedge wr_gclk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        entry_q[e] <= '0;
      end
    end else begin
      entry_q[wr_bin_q[2:0]] <= wr_entry;
      wr_bin_q               <= wr_bin_next;
      wr_gray_q              <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  pca_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_wr)
  );

  // ==========================================================================
  // Read side (rd_clk)
  // ==========================================================================

  pca_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_rd)
  );

  assign empty       = rd_gray_q == wr_gray_rd;
  assign rd_bin_next = rd_bin_q + 4'd1;

  // Pop whenever an entry waits; the window assembler takes one per cycle
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
      rd_valid  <= 1'b0;
      rd_entry  <= '0;
    end else begin
      rd_valid <= !empty;
      if (!empty) begin
        rd_entry  <= entry_q[rd_bin_q[2:0]];
        rd_bin_q  <= rd_bin_next;
        rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // Checks
  a_no_overflow: assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1) wr_valid |-> !full);

endmodule
