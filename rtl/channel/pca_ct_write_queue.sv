// ============================================================================
// pca_ct_write_queue.sv : eight-entry queue of gate writes that lost
// ============================================================================
module pca_ct_write_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [1:0]  push_bank,
  input  logic [8:0]  push_addr,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_bank,
  output logic [8:0]  head_addr,
  output logic [31:0] head_data,
  output logic        full,
  output logic [1:0]  buf_pending
);

  // --------------------------------------------------------------------------
  // Pointers and entry flags
  // --------------------------------------------------------------------------

  // The buffer bit of each entry is kept beside its valid flag,
  // because a buffer is full only once no entry of it is left.
  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [7:0] valid_q;
  logic [7:0] buf_q;
  logic       accept;

  assign full       = valid_q[tail_q];
  assign head_valid = valid_q[head_q];
  assign accept     = push && (!full || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      valid_q <= '0;
      buf_q   <= '0;
    end else begin
      if (pop) begin
        head_q          <= head_q + 3'd1;
        valid_q[head_q] <= 1'b0;
      end
      if (accept) begin
        tail_q          <= tail_q + 3'd1;
        valid_q[tail_q] <= 1'b1;
        buf_q[tail_q]   <= push_addr[8];
      end
    end
  end

  assign buf_pending[0] = |(valid_q & ~buf_q);
  assign buf_pending[1] = |(valid_q & buf_q);

  // --------------------------------------------------------------------------
  // Entry store
  // --------------------------------------------------------------------------

  // The entries are a latch array of nine words with their own pointers, so
  // the word that a push opens is never the head that a pop reads on the
  // same edge, even when a full queue pushes and pops together.
  localparam int WORDS = 9;

  logic [3:0]  write_word_q;
  logic [3:0]  read_word_q;
  logic [41:0] head_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word_q <= '0;
      read_word_q  <= '0;
    end else begin
      if (accept) begin
        write_word_q <= (write_word_q == 4'(WORDS - 1)) ? '0 : write_word_q + 4'd1;
      end
      if (pop) begin
        read_word_q <= (read_word_q == 4'(WORDS - 1)) ? '0 : read_word_q + 4'd1;
      end
    end
  end

  pca_latch_rf #(
    .WORDS (WORDS),
    .WIDTH (42)
  ) u_entries (
    .clk   (clk),
    .rst_n (rst_n),
    .we    (accept),
    .waddr (write_word_q),
    .wdata ({push_bank, push_addr[7:0], push_data}),
    .raddr (read_word_q),
    .rdata (head_entry)
  );

  assign head_bank = head_entry[41:40];
  assign head_addr = {buf_q[head_q], head_entry[39:32]};
  assign head_data = head_entry[31:0];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(push && full && !pop));

  a_pop_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> head_valid);

endmodule
