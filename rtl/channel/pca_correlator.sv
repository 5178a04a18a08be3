// ============================================================================
// pca_correlator.sv : lane bank, sample shift register and pass sequence
// ============================================================================
module pca_correlator #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  output logic                   win_re,
  output logic [5:0]             win_addr,
  input  logic [31:0]            win_data,
  output logic [4:0]             refc_addr,
  input  logic [15:0]            refc_data,
  output logic                   pass_valid,
  output logic [3:0]             pass_index,
  output logic [LANES-1:0][21:0] lane_re,
  output logic [LANES-1:0][21:0] lane_im,
  output logic [LANES-1:0][15:0] lane_first,
  output logic [LANES-1:0][15:0] lane_last,
  output logic                   last_valid,
  output logic [20:0]            energy,
  output logic [15:0]            ref_first,
  output logic [15:0]            ref_last,
  output logic                   passes_done
);

  localparam int PASSES = (17 + LANES - 1) / LANES;

  // --------------------------------------------------------------------------
  // Pass sequence
  // --------------------------------------------------------------------------

  // The beat is the copy address, which leads the lanes by one cycle, so a
  // pass ends in the cycle where it is 0. The priming reads count up to the
  // first 0, so the beat is loaded with 2 - LANES (modulo 32) after start.
  logic       run_q;
  logic       prime_q;
  logic [4:0] beat_q;
  logic [3:0] pass_q;
  logic [5:0] addr_q;
  logic       pass_end;
  logic       last_end;
  logic       flush_q;

  assign pass_end = run_q && !prime_q && (beat_q == 5'd0);
  assign last_end = pass_end && (pass_q == 4'(PASSES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q   <= 1'b0;
      prime_q <= 1'b0;
      beat_q  <= '0;
      pass_q  <= '0;
      addr_q  <= '0;
    end else if (start) begin
      run_q   <= 1'b1;
      prime_q <= 1'b1;
      beat_q  <= 5'(34 - LANES);
      pass_q  <= '0;
      addr_q  <= 6'd1;
    end else if (last_end) begin
      run_q   <= 1'b0;
      beat_q  <= '0;
      pass_q  <= '0;
      addr_q  <= '0;
    end else if (run_q) begin
      beat_q <= beat_q + 5'd1;
      if (beat_q == 5'd0) begin
        prime_q <= 1'b0;
      end
      if (pass_end) begin
        pass_q <= pass_q + 4'd1;
      end
      // Pass p reads from word p * LANES + LANES - 1, so the address steps
      // back one cycle before each pass ends.
      if (!prime_q && (beat_q == 5'd31)) begin
        addr_q <= addr_q + 6'(LANES - 31);
      end else begin
        addr_q <= addr_q + 6'd1;
      end
    end
  end

  // Window reads start in the cycle of start, from the idle address 0
  assign win_re    = start || (run_q && !passes_done);
  assign win_addr  = addr_q;
  assign refc_addr = beat_q;

  // --------------------------------------------------------------------------
  // Result strobes
  // --------------------------------------------------------------------------

  logic       first_q;
  logic       result_q;
  logic [3:0] result_pass_q;
  logic       pass_valid_q;
  logic [3:0] pass_index_q;
  logic       passes_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q       <= 1'b0;
      result_q      <= 1'b0;
      result_pass_q <= '0;
      pass_valid_q  <= 1'b0;
      pass_index_q  <= '0;
      passes_done_q <= 1'b0;
      flush_q       <= 1'b0;
    end else begin
      first_q       <= run_q && !prime_q && (beat_q == 5'd1);
      result_q      <= pass_end;
      result_pass_q <= pass_q;
      pass_valid_q  <= result_q;
      pass_index_q  <= result_pass_q;
      passes_done_q <= run_q && !prime_q && (beat_q == 5'd31) && (pass_q == 4'(PASSES - 1));
      flush_q       <= run_q;
    end
  end

  assign pass_valid  = pass_valid_q;
  assign last_valid  = result_q;
  assign pass_index  = pass_index_q;
  assign passes_done = passes_done_q;

  // --------------------------------------------------------------------------
  // Datapath clock gate
  // --------------------------------------------------------------------------

  logic gclk;

  // Held open in reset, because a simulator applies an asynchronous
  // reset to a gated register only on a clock edge
  pca_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || run_q || flush_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Sample shift register and shadow
  // --------------------------------------------------------------------------

  // The lanes multiply the pair of the previous cycle, so the shift register
  // runs one cycle behind the window read. Its last stage holds the read
  // register's sample of the cycle before, and it loads the shadow on
  // result_q, one cycle after the pass end. The shadow takes the samples
  // that reach the last stage in cycles 1 to LANES - 1 of a pass, which are
  // the next pass's start.
  logic [15:0] tap    [LANES];
  logic [15:0] stage  [LANES-1];
  logic [15:0] shadow [LANES-1];
  logic [15:0] sample_q;
  logic [15:0] refc_q;
  logic        shadow_take;
  logic        shadow_take_q;

  assign tap[LANES-1] = sample_q;

  for (genvar l = 0; l < LANES - 1; l++) begin : g_tap
    assign tap[l] = stage[l];
  end

  assign shadow_take = !prime_q && (beat_q >= 5'd2) && (beat_q <= 5'(LANES));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q      <= '0;
      refc_q        <= '0;
      shadow_take_q <= 1'b0;
    end else begin
      sample_q      <= {win_data[31:24], win_data[15:8]};
      refc_q        <= refc_data;
      shadow_take_q <= shadow_take;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES - 1; l++) begin
        stage[l] <= '0;
      end
    end else if (result_q) begin
      for (int l = 0; l < LANES - 1; l++) begin
        stage[l] <= shadow[l];
      end
    end else begin
      for (int l = 0; l < LANES - 1; l++) begin
        stage[l] <= tap[l+1];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES - 1; l++) begin
        shadow[l] <= '0;
      end
    end else if (shadow_take_q) begin
      for (int l = 0; l < LANES - 2; l++) begin
        shadow[l] <= shadow[l+1];
      end
      shadow[LANES-2] <= tap[LANES-1];
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pca_corr_lane u_lane (
      .clk    (gclk),
      .rst_n  (rst_n),
      .first  (first_q),
      .x_re   (tap[l][15:8]),
      .x_im   (tap[l][7:0]),
      .r_re   (refc_q[15:8]),
      .r_im   (refc_q[7:0]),
      .acc_re (lane_re[l]),
      .acc_im (lane_im[l])
    );
  end

  // --------------------------------------------------------------------------
  // Samples and energy for the peak search
  // --------------------------------------------------------------------------

  // The lanes take their first product in the cycle of first_q and their
  // last in the cycle of result_q, so the taps then hold each lag's first
  // and last window sample. The last samples are read straight from the
  // taps with last_valid, and the first ones are held to pass_valid.
  logic [15:0]        first_sample_q [LANES];
  logic [15:0]        ref_first_q;
  logic [15:0]        ref_last_q;
  logic signed [7:0]  energy_re;
  logic signed [7:0]  energy_im;
  logic [16:0]        energy_step;
  logic [20:0]        energy_q;

  assign energy_re   = tap[0][15:8];
  assign energy_im   = tap[0][7:0];
  assign energy_step = 17'(16'(energy_re * energy_re)) + 17'(16'(energy_im * energy_im));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        first_sample_q[l] <= '0;
      end
      ref_first_q <= '0;
      ref_last_q  <= '0;
      energy_q    <= '0;
    end else begin
      if (first_q) begin
        for (int l = 0; l < LANES; l++) begin
          first_sample_q[l] <= tap[l];
        end
        ref_first_q <= refc_q;
        energy_q    <= 21'(energy_step);
      end else begin
        energy_q <= energy_q + 21'(energy_step);
      end
      if (result_q) begin
        ref_last_q <= refc_q;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_sample
    assign lane_first[l] = first_sample_q[l];
    assign lane_last[l]  = tap[l];
  end

  assign energy    = energy_q;
  assign ref_first = ref_first_q;
  assign ref_last  = ref_last_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  start_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> !run_q);

endmodule
