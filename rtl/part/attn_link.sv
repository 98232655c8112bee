// Link word register, credit counter and the queue of (m, l) words.
module attn_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        credit_return,   // registered link_credit
  input  logic        drain_send,
  input  logic [63:0] drain_word,
  input  logic        done_valid,      // last pair of a slot merged
  input  logic [2:0]  done_slot,
  input  logic [31:0] slot_max,        // m and l of summary_slot
  input  logic [31:0] slot_sum,
  output logic [2:0]  summary_slot,
  output logic        summary_idle,
  output logic        credit_next_ok,
  output logic        link_valid,
  output logic [63:0] link_data
);

  // PENDING SUMMARIES

  logic [7:0] pending_q;
  logic [3:0] credits_q;
  logic       summary_send;

  always_comb begin
    summary_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--)
      if (pending_q[slot])
        summary_slot = 3'(slot);
  end

  assign summary_idle = pending_q == 8'd0;
  assign summary_send = !summary_idle && credits_q != 4'd0 && !drain_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 8'd0;
    end else begin
      if (summary_send)
        pending_q[summary_slot] <= 1'b0;
      if (done_valid)
        pending_q[done_slot] <= 1'b1;
    end
  end

  // CREDITS

  logic [3:0] credits_next;

  assign credits_next = credits_q - {3'd0, summary_send || drain_send} + {3'd0, credit_return};
  assign credit_next_ok = credits_next != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_q <= 4'd8;
    else
      credits_q <= credits_next;
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_data <= 64'd0;
    end else begin
      link_valid <= summary_send || drain_send;
      if (drain_send)
        link_data <= drain_word;
      else if (summary_send)
        link_data <= {slot_sum, slot_max};
    end
  end

endmodule
