// ============================================================================
// pca_accum_bank.sv : one accumulator bank with read-modify-write
// ============================================================================
module pca_accum_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        select,
  input  logic        first,
  input  logic [8:0]  address,
  input  logic [31:0] power,
  output logic        sum_valid,
  output logic [31:0] sum
);

  logic        read_now;
  logic        write_now;
  logic        captured;
  logic        added;
  logic        held_first;
  logic [8:0]  held_address;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic [32:0] total;

  // Macro access
  // The write of a bin comes three cycles after its read. The next read
  // of the same bank is eight cycles after that read, so the two never meet.
  assign read_now  = select && !first;
  assign write_now = sum_valid;

  pca_sram_512x32 u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .men       (read_now || write_now),
    .wen       (write_now),
    .ren       (read_now),
    .addr      (write_now ? held_address : address),
    .din       (sum),
    .dout      (read_data)
  );

  // Access pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured     <= 1'b0;
      added        <= 1'b0;
      sum_valid    <= 1'b0;
      held_first   <= 1'b0;
      held_address <= '0;
    end else begin
      captured  <= select;
      added     <= captured;
      sum_valid <= added;
      if (select) begin
        held_first   <= first;
        held_address <= address;
      end
    end
  end

  // Read register beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= '0;
    end else if (captured) begin
      read_value <= read_data;
    end
  end

  // Saturating add
  assign total = 33'(read_value) + 33'(power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (added) begin
      if (held_first) begin
        sum <= power;
      end else if (total[32]) begin
        sum <= 32'hFFFF_FFFF;
      end else begin
        sum <= total[31:0];
      end
    end
  end

  a_no_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(select && sum_valid));

endmodule
