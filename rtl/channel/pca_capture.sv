// ============================================================================
// pca_capture.sv : sample port register and FIFO to core_clk
// ============================================================================
module pca_capture (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        fifo_wr_rst_n,
  input  logic        core_clk,
  input  logic        fifo_rd_rst_n,
  input  logic        scan_en,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_start,
  output logic        sample_valid,
  output logic        sample_start,
  output logic [31:0] sample_data
);

  logic [31:0] data_q;
  logic        valid_q;
  logic        start_q;
  logic [32:0] entry;

  // Port register
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      data_q  <= '0;
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      data_q  <= smp_data;
      valid_q <= smp_valid;
      start_q <= smp_start;
    end
  end

  // Crossing to core_clk
  pca_gray_fifo u_fifo (
    .wr_clk   (smp_clk),
    .wr_rst_n (fifo_wr_rst_n),
    .scan_en  (scan_en),
    .wr_valid (valid_q),
    .wr_entry ({start_q, data_q}),
    .rd_clk   (core_clk),
    .rd_rst_n (fifo_rd_rst_n),
    .rd_valid (sample_valid),
    .rd_entry (entry)
  );

  assign sample_start = entry[32];
  assign sample_data  = entry[31:0];

endmodule
