// ============================================================================
// pca_reference.sv : coherent reference, correlator copy and gates
// ============================================================================
module pca_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        first,
  input  logic [2:0]  alpha,
  input  logic        z_valid,
  input  logic [31:0] z_data,
  input  logic        load_valid,
  input  logic [31:0] load_data,
  output logic        update_done,
  input  logic        copy_start,
  output logic        copy_busy,
  input  logic [4:0]  refc_addr,
  output logic [15:0] refc_data,
  output logic        gate_valid,
  output logic [3:0]  gate_index,
  output logic [31:0] gate_data
);

  logic               gclk;
  logic               active;
  logic               first_q;
  logic [2:0]         alpha_q;
  logic               sample_valid;
  logic [31:0]        sample;
  logic [4:0]         index_q;
  logic [4:0]         read_addr;
  logic [31:0]        read_data;
  logic [31:0]        old;
  logic [15:0]        step_re;
  logic [15:0]        step_im;
  logic               update_valid_q;
  logic [4:0]         update_index_q;
  logic [31:0]        update_new_q;
  logic [15:0]        new_re;
  logic [15:0]        new_im;
  logic [31:0]        even_q;
  logic [15:0]        gate_re;
  logic [15:0]        gate_im;
  logic [4:0]         copy_index_q;
  logic [15:0]        copy_read;

  assign sample_valid = z_valid || load_valid;
  assign sample       = load_valid ? load_data : z_data;

  assign active = start || sample_valid || update_valid_q || gate_valid || copy_start || copy_busy;

  // Held open in reset, because a simulator applies an asynchronous
  // reset to a gated register only on a clock edge
  pca_clock_gate u_gate (
    .clk         (clk),
    .enable      (active || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Reference array
  // ==========================================================================

  assign read_addr = copy_busy ? copy_index_q : index_q;

  pca_latch_rf #(
    .WORDS (32),
    .WIDTH (32)
  ) u_reference (
    .clk   (clk),
    .rst_n (rst_n),
    .we    (update_valid_q),
    .waddr (update_index_q),
    .wdata (update_new_q),
    .raddr (read_addr),
    .rdata (read_data)
  );

  // ==========================================================================
  // Update R + ((z - R) >> alpha)
  // ==========================================================================

  // A first pulse writes z itself. The old word is forced to zero, so the
  // load never depends on the array contents after power-up.
  assign old     = first_q ? 32'd0 : read_data;
  assign step_re = 16'(($signed({sample[31], sample[31:16]}) - $signed({old[31], old[31:16]})) >>> alpha_q);
  assign step_im = 16'(($signed({sample[15], sample[15:0]}) - $signed({old[15], old[15:0]})) >>> alpha_q);
  assign new_re  = old[31:16] + step_re;
  assign new_im  = old[15:0] + step_im;

  // The new word is formed in its sample's cycle and written a cycle
  // later, so no word opens on the edge that ends its own read.

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      first_q          <= 1'b0;
      alpha_q          <= '0;
      index_q          <= '0;
      update_valid_q   <= 1'b0;
      update_index_q   <= '0;
      update_new_q     <= '0;
    end else begin
      if (start) begin
        first_q <= first;
        alpha_q <= first ? 3'd0 : alpha;
        index_q <= '0;
      end else if (sample_valid) begin
        index_q <= index_q + 5'd1;
      end
      update_valid_q <= sample_valid;
      if (sample_valid) begin
        update_index_q <= index_q;
        update_new_q   <= {new_re, new_im};
      end
    end
  end

  assign update_done = update_valid_q && update_index_q == 5'd31;

  // ==========================================================================
  // Gates
  // ==========================================================================

  assign gate_re = 16'(($signed({even_q[31], even_q[31:16]}) + $signed({sample[31], sample[31:16]}) + 17'sd1) >>> 1);
  assign gate_im = 16'(($signed({even_q[15], even_q[15:0]}) + $signed({sample[15], sample[15:0]}) + 17'sd1) >>> 1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      even_q     <= '0;
      gate_valid <= 1'b0;
      gate_index <= '0;
      gate_data  <= '0;
    end else begin
      gate_valid <= sample_valid && index_q[0];
      if (sample_valid && !index_q[0]) begin
        even_q <= sample;
      end
      if (sample_valid && index_q[0]) begin
        gate_index <= index_q[4:1];
        gate_data  <= {gate_re, gate_im};
      end
    end
  end

  // ==========================================================================
  // Correlator copy
  // ==========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      copy_busy    <= 1'b0;
      copy_index_q <= '0;
    end else if (copy_start) begin
      copy_busy    <= 1'b1;
      copy_index_q <= '0;
    end else if (copy_busy) begin
      copy_busy    <= copy_index_q != 5'd31;
      copy_index_q <= copy_index_q + 5'd1;
    end
  end

  pca_latch_rf #(
    .WORDS (32),
    .WIDTH (16)
  ) u_copy (
    .clk   (clk),
    .rst_n (rst_n),
    .we    (copy_busy),
    .waddr (copy_index_q),
    .wdata ({read_data[31:24], read_data[15:8]}),
    .raddr (refc_addr),
    .rdata (copy_read)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refc_data <= '0;
    end else begin
      refc_data <= copy_read;
    end
  end

  // Checks
  a_one_reader: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(copy_busy && sample_valid));
  a_one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(z_valid && load_valid));

endmodule
