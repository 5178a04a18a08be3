// ============================================================================
// pca_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================
module pca_reset_sync #(
  parameter int STAGES      = 2,
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic clear_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] chain;

  // With SYNC_ASSERT the port acts on a clock edge, all registers of the
  // domain together, a fixed number of cycles after it. clear_n still clears
  // the chain at once, so the domain is reset without a clock at power-up.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        chain <= '0;
      end else begin
        chain <= {chain[STAGES-2:0], rst_in_n};
      end
    end
  end else begin : g_async_assert
    logic chain_clear_n;

    assign chain_clear_n = rst_in_n && clear_n;

    always_ff @(posedge clk or negedge chain_clear_n) begin
      if (!chain_clear_n) begin
        chain <= '0;
      end else begin
        chain <= {chain[STAGES-2:0], 1'b1};
      end
    end
  end

  // Scan bypass: the reset port drives every register in test modes
  assign rst_out_n = scan_mode ? rst_in_n : chain[STAGES-1];

endmodule
