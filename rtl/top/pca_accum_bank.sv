// ============================================================================
// pca_accum_bank.sv : one accumulator bank and its read register
// ============================================================================
module pca_accum_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        select,
  input  logic        first,
  input  logic [8:0]  address,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] read_value
);

  logic        read_now;
  logic [31:0] read_data;

  // Macro access
  // The write of a bin comes three cycles after its read. The next read
  // of the same bank is eight cycles after that read, so the two never meet.
  assign read_now = select && !first;

  pca_sram_512x32 u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (read_now || write),
    .wen       (write),
    .ren       (read_now),
    .addr      (write ? write_address : address),
    .din       (write_data),
    .dout      (read_data)
  );

  // Read register beside the macro
  // The register loads on every edge, so the macro output meets no enable
  // multiplexer on its way in. Only the value taken two cycles after a
  // read is used by the add.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= '0;
    end else begin
      read_value <= read_data;
    end
  end

  a_no_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(select && write));

endmodule
