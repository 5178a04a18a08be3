// ============================================================================
// pca_core_regs.sv : core-domain settings, commands and sticky status
// ============================================================================
module pca_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  cfg_enable,
  input  logic [2:0]  cfg_alpha,
  input  logic [7:0]  cfg_cpi_count,
  input  logic [4:0]  cfg_pwr_shift,
  input  logic [4:0]  cfg_rpt_shift,
  input  logic        clear_strobe,
  input  logic [3:0]  clear_mask,
  input  logic        w1c_strobe,
  input  logic [11:0] w1c_mask,
  input  logic [3:0]  drops_lsb,
  input  logic [3:0]  overrun,
  input  logic [3:0]  wq_overflow,
  input  logic        result_sent,
  output logic [3:0]  ctl_enable,
  output logic [2:0]  ctl_alpha,
  output logic [3:0]  ctl_clear,
  output logic [7:0]  cpi_count,
  output logic [4:0]  pwr_shift,
  output logic [4:0]  rpt_shift,
  output logic [11:0] status,
  output logic [15:0] results
);

  // Settings taken from cfg_clk registers
  // cfg_clk is core_clk divided by 2 and edge-aligned, so these are plain
  // synchronous paths of one core_clk period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_enable <= '0;
      ctl_alpha  <= 3'd3;
      cpi_count  <= 8'd1;
      pwr_shift  <= '0;
      rpt_shift  <= '0;
    end else begin
      ctl_enable <= cfg_enable;
      ctl_alpha  <= cfg_alpha;
      cpi_count  <= cfg_cpi_count;
      pwr_shift  <= cfg_pwr_shift;
      rpt_shift  <= cfg_rpt_shift;
    end
  end

  // Command edges
  // A command strobe lasts one cfg_clk cycle, which is two core cycles, and
  // acts only in the first of them.
  logic clear_seen;
  logic w1c_seen;
  logic clear_now;
  logic w1c_now;

  assign clear_now = clear_strobe && !clear_seen;
  assign w1c_now   = w1c_strobe && !w1c_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      w1c_seen   <= 1'b0;
      ctl_clear  <= '0;
    end else begin
      clear_seen <= clear_strobe;
      w1c_seen   <= w1c_strobe;
      ctl_clear  <= clear_now ? clear_mask : 4'd0;
    end
  end

  // Status events
  // sts_drops counts by one, so a change of its lowest bit marks one drop.
  logic [3:0]  drops_seen;
  logic [11:0] events;
  logic [11:0] clear_bits;
  logic        gclk;

  assign events     = {wq_overflow, overrun, drops_lsb ^ drops_seen};
  assign clear_bits = w1c_now ? w1c_mask : 12'd0;

  // The gate also opens during reset, so the registers behind it see a
  // clock edge while reset is low.
  pca_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (events != '0) || w1c_now || result_sent),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Sticky bits, an event wins over its clear
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drops_seen <= '0;
      status     <= '0;
      results    <= '0;
    end else begin
      drops_seen <= drops_lsb;
      status     <= (status & ~clear_bits) | events;
      results    <= results + 16'(result_sent);
    end
  end

endmodule
