// ============================================================================
// pca_accum.sv : bin-power accumulator over eight SRAM banks
// ============================================================================
module pca_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        bin_valid,
  input  logic [5:0]  bin_position,
  input  logic [1:0]  bin_channel,
  input  logic [3:0]  bin_gate,
  input  logic        bin_first,
  input  logic        power_valid,
  input  logic [31:0] power,
  output logic        sum_valid,
  output logic [5:0]  sum_position,
  output logic [31:0] sum
);

  logic [7:0]  select;
  logic [8:0]  address;
  logic        first;
  logic [2:0]  stage_valid;
  logic [5:0]  stage_position [3];
  logic [7:0]  bank_valid;
  logic [31:0] bank_sum [8];
  logic        gclk;

  // Clock gate
  // The gate also opens during reset, so the registers behind it see a
  // clock edge while reset is low.
  pca_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || bin_valid || (select != '0) || (stage_valid != '0) || sum_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Read issue, two cycles ahead of the bin power
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      select  <= '0;
      address <= '0;
      first   <= 1'b0;
    end else begin
      select  <= bin_valid ? (8'd1 << bin_position[2:0]) : 8'd0;
      address <= {bin_channel, bin_gate, bin_position[5:3]};
      first   <= bin_first;
    end
  end

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    pca_accum_bank u_bank (
      .clk       (gclk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .select    (select[b]),
      .first     (first),
      .address   (address),
      .power     (power),
      .sum_valid (bank_valid[b]),
      .sum       (bank_sum[b])
    );
  end

  // Position alongside the bank pipeline
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        stage_position[i] <= '0;
      end
      sum_position <= '0;
    end else begin
      stage_valid       <= {stage_valid[1:0], bin_valid};
      stage_position[0] <= bin_position;
      stage_position[1] <= stage_position[0];
      stage_position[2] <= stage_position[1];
      sum_position      <= stage_position[2];
    end
  end

  // New sum of the bank that wrote
  always_comb begin
    sum = '0;
    for (int b = 0; b < 8; b++) begin
      sum = sum | (bank_valid[b] ? bank_sum[b] : 32'd0);
    end
  end

  assign sum_valid = bank_valid != '0;

  a_power_aligned: assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) stage_valid[2] == power_valid);

endmodule
