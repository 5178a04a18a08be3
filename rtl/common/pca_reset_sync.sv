// ============================================================================
// pca_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================
module pca_reset_sync #(
  parameter int STAGES      = 2,
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] chain;

  // With SYNC_ASSERT the port acts on a clock edge, all registers of the
  // domain together, a fixed number of cycles after it. Without it the port
  // clears the chain at once, also with the clock stopped, which suits only
  // a domain that no running domain samples while it is cleared.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      chain <= {chain[STAGES-2:0], rst_in_n};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        chain <= '0;
      end else begin
        chain <= {chain[STAGES-2:0], 1'b1};
      end
    end
  end

  // Scan bypass: the reset port drives every register in test modes
  assign rst_out_n = scan_mode ? rst_in_n : chain[STAGES-1];

endmodule
