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
  logic [5:0]  stage_row [3];
  logic [1:0]  stage_first;
  logic [8:0]  write_address;
  logic [31:0] read_value [8];
  logic [31:0] old_sum;
  logic [32:0] total;
  logic [31:0] new_sum;
  logic [31:0] sum_register;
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

  // Bank pipeline
  // One bin enters per cycle, so at most one bank is in each step. The
  // add, the sum register and the write address are therefore shared by
  // all eight banks, and each bank's write is decoded from the position.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        stage_position[i] <= '0;
        stage_row[i]      <= '0;
      end
      stage_first  <= '0;
      sum_valid    <= 1'b0;
      sum_position <= '0;
    end else begin
      stage_valid       <= {stage_valid[1:0], bin_valid};
      stage_position[0] <= bin_position;
      stage_position[1] <= stage_position[0];
      stage_position[2] <= stage_position[1];
      stage_row[0]      <= address[8:3];
      stage_row[1]      <= stage_row[0];
      stage_row[2]      <= stage_row[1];
      stage_first       <= {stage_first[0], first};
      sum_valid         <= stage_valid[2];
      sum_position      <= stage_position[2];
    end
  end

  assign write_address = {stage_row[2], sum_position[5:3]};

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    pca_accum_bank u_bank (
      .clk           (gclk),
      .rst_n         (rst_n),
      .scan_mode     (scan_mode),
      .select        (select[b]),
      .first         (first),
      .address       (address),
      .write         (sum_valid && (sum_position[2:0] == 3'(b))),
      .write_address (write_address),
      .write_data    (sum_register),
      .read_value    (read_value[b])
    );
  end

  // Saturating add
  always_comb begin
    old_sum = '0;
    for (int b = 0; b < 8; b++) begin
      old_sum = old_sum | ((stage_position[2][2:0] == 3'(b)) ? read_value[b] : 32'd0);
    end
  end

  assign total   = 33'(old_sum) + 33'(power);
  assign new_sum = stage_first[1] ? power : total[32] ? 32'hFFFF_FFFF : total[31:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_register <= '0;
    end else if (stage_valid[2]) begin
      sum_register <= new_sum;
    end
  end

  // The report sees zero between sums
  assign sum = sum_valid ? sum_register : 32'd0;

  a_power_aligned: assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) stage_valid[2] == power_valid);

endmodule
