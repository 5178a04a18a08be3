// ============================================================================
// pca_report.sv : zero-Doppler and peak-sideband report per gate
// ============================================================================
module pca_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sum_valid,
  input  logic [5:0]  sum_position,
  input  logic [31:0] sum,
  input  logic [1:0]  column_channel,
  input  logic [3:0]  column_gate,
  input  logic        column_last,
  input  logic [4:0]  column_shift,
  output logic        result_push,
  output logic [63:0] result_word
);

  logic [5:0]  bin;
  logic        better;
  logic [1:0]  channel;
  logic [3:0]  gate;
  logic        last;
  logic [4:0]  shift;
  logic [31:0] zero_doppler;
  logic [31:0] sideband;
  logic [5:0]  sideband_bin;
  logic        done;
  logic [31:0] zero_shifted;
  logic [31:0] sideband_shifted;
  logic [25:0] zero_field;
  logic [25:0] sideband_field;
  logic        gclk;

  // Clock gate
  // The gate also opens during reset, so the registers behind it see a
  // clock edge while reset is low.
  pca_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || sum_valid || done),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Bin number of the output position
  assign bin = {sum_position[0], sum_position[1], sum_position[2],
                sum_position[3], sum_position[4], sum_position[5]};

  // Largest sideband, lower bin on a tie
  assign better = (sum > sideband) || ((sum == sideband) && (bin < sideband_bin));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      channel      <= '0;
      gate         <= '0;
      last         <= 1'b0;
      shift        <= '0;
      zero_doppler <= '0;
      sideband     <= '0;
      sideband_bin <= '0;
      done         <= 1'b0;
    end else begin
      done <= sum_valid && (sum_position == 6'd63) && last;
      if (sum_valid) begin
        if (sum_position == 6'd0) begin
          channel      <= column_channel;
          gate         <= column_gate;
          last         <= column_last;
          shift        <= column_shift;
          zero_doppler <= sum;
        end else if ((sum_position == 6'd1) || better) begin
          sideband     <= sum;
          sideband_bin <= bin;
        end
      end
    end
  end

  // Result word
  assign zero_shifted     = zero_doppler >> shift;
  assign sideband_shifted = sideband >> shift;
  assign zero_field       = (zero_shifted[31:26] != '0) ? 26'h3FF_FFFF : zero_shifted[25:0];
  assign sideband_field   = (sideband_shifted[31:26] != '0) ? 26'h3FF_FFFF : sideband_shifted[25:0];

  assign result_push = done;
  assign result_word = {channel, gate, sideband_bin, zero_field, sideband_field};

endmodule
