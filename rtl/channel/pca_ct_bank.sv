// ============================================================================
// pca_ct_bank.sv : corner-turn bank, arbiter select and read capture
// ============================================================================
module pca_ct_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        read_sel,
  input  logic [8:0]  read_addr,
  input  logic        write_sel,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  output logic        capture_valid,
  output logic [31:0] capture_data
);

  // --------------------------------------------------------------------------
  // Arbiter select
  // --------------------------------------------------------------------------

  // Both requests arrive from registers and the macro clock runs early, so
  // this select is all the logic allowed in front of A_MEN, A_WEN and A_ADDR.
  logic        macro_men;
  logic        macro_wen;
  logic [8:0]  macro_addr;
  logic [31:0] macro_dout;

  assign macro_men  = read_sel | write_sel;
  assign macro_wen  = write_sel & ~read_sel;
  assign macro_addr = read_sel ? read_addr : write_addr;

  pca_sram_512x32 u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (macro_men),
    .wen       (macro_wen),
    .ren       (read_sel),
    .addr      (macro_addr),
    .din       (write_data),
    .dout      (macro_dout)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  // The macro output settles late in the cycle after the read, so the
  // capture register takes it straight from the pins with no select.
  logic capture_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_sel;
    end
  end

  // Held open in reset, because a simulator applies an asynchronous
  // reset to a gated register only on a clock edge
  pca_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= macro_dout;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_no_lost_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(read_sel && write_sel));

endmodule
