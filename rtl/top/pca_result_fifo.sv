// ============================================================================
// pca_result_fifo.sv : result FIFO and registered east output stage
// ============================================================================
module pca_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_word,
  output logic        pop,
  output logic        sent,
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

  logic [63:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        advance;
  logic        gclk;

  // Clock gate
  // The gate also opens during reset, so the registers behind it see a
  // clock edge while reset is low.
  pca_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || push || (count != '0) || res_valid || skid_valid || sent),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Entries
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= '0;
      end
      write_pointer <= '0;
    end else if (push) begin
      entry[write_pointer] <= push_word;
      write_pointer        <= write_pointer + 2'd1;
    end
  end

  // The FIFO is read only while the skid register is empty, so its side of
  // the output stage sees a registered ready.
  assign pop     = (count != '0) && !skid_valid;
  assign advance = !res_valid || res_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count        <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Output register and skid buffer
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      res_data   <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      sent       <= 1'b0;
    end else begin
      sent <= res_valid && res_ready;
      if (advance) begin
        if (skid_valid) begin
          res_valid  <= 1'b1;
          res_data   <= skid_data;
          skid_valid <= 1'b0;
        end else if (pop) begin
          res_valid <= 1'b1;
          res_data  <= entry[read_pointer];
        end else begin
          res_valid <= 1'b0;
        end
      end else if (pop) begin
        skid_valid <= 1'b1;
        skid_data  <= entry[read_pointer];
      end
    end
  end

  a_no_overflow: assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) !(push && (count == 3'd4) && !pop));

endmodule
