// Per-slot running maximum and sum, alpha and p for each pair, and the drain scale.
module attn_softmax (
  input  logic        clk,

  input  logic        s0_drain,
  input  logic [2:0]  max_slot,     // slot entering S0 next
  input  logic [31:0] score,        // from the dot product, in S0
  input  logic [31:0] drain_max,    // M of a drain request, in S0

  input  logic        s1_write,     // pair in S1
  input  logic        s1_first,
  input  logic [2:0]  s1_slot,

  input  logic        s4_load,      // pair or drain request in S4
  input  logic        s4_drain,
  input  logic        s4_first,

  input  logic        s4_first_sum,  // pair or drain request in S4 reads l
  input  logic [2:0]  s4_slot,

  input  logic        s13_write,
  input  logic [2:0]  s13_slot,

  input  logic [2:0]  link_slot,

  output logic [7:0]  alpha_exp,
  output logic [15:0] alpha_frac,
  output logic [7:0]  pv_exp,       // p three cycles after S4, for the value products
  output logic [15:0] pv_frac,
  output logic [31:0] sum_in_s5,    // l of the S5 slot, zero on the first token
  output logic [31:0] link_max,
  output logic [31:0] link_sum
);

  // SLOT REGISTERS

  logic [31:0] max_q [8];
  logic [31:0] sum_q [8];

  assign link_max = max_q[link_slot];
  assign link_sum = sum_q[link_slot];

  // S0: FIXED-POINT OPERANDS

  // Scores and maxima are multiples of 2^-18 below 2^24, so both convert
  // exactly to integers in units of 2^-18.
  function automatic logic [42:0] to_fixed(input logic [23:0] significand, input logic [7:0] exp_offset,
                                           input logic out_of_range);
    logic [65:0] wide;
    wide = {42'd0, significand} << exp_offset[5:0];
    return out_of_range ? 43'd0 : wide[65:23];
  endfunction

  // The shift of each source is formed before the select, so that the
  // select sits just ahead of the shifter.
  logic [7:0]  score_offset;
  logic [7:0]  drain_offset;
  logic [23:0] operand_significand;
  logic [7:0]  operand_offset;
  logic        operand_out_of_range;
  logic [31:0] operand;

  assign score_offset = score[30:23] - 8'd109;
  assign drain_offset = drain_max[30:23] - 8'd109;
  assign operand = s0_drain ? drain_max : score;
  assign operand_significand = {1'b1, operand[22:0]};
  assign operand_offset = s0_drain ? drain_offset : score_offset;
  assign operand_out_of_range = s0_drain ? (drain_max[30:23] < 8'd109) : (score[30:23] < 8'd109);

  logic [31:0] max_read_q;

  always_ff @(posedge clk) begin
    max_read_q <= max_q[max_slot];
  end

  logic [42:0] operand_fixed_q;
  logic [42:0] max_fixed_q;
  logic        max_negative_q;
  logic [31:0] operand_q;

  always_ff @(posedge clk) begin
    operand_fixed_q <= to_fixed(operand_significand, operand_offset, operand_out_of_range);
    max_fixed_q <= to_fixed({1'b1, max_read_q[22:0]}, max_read_q[30:23] - 8'd109, max_read_q[30:23] < 8'd109);
    max_negative_q <= max_read_q[31];
    operand_q <= operand;
  end

  // S1: COMPARE AND UPDATE THE MAXIMUM

  // Both differences of the signed operands are formed straight from the
  // magnitudes in one's complement, with the two carries added in, so no
  // negation sits in front of the subtraction.
  logic [44:0] operand_term;
  logic [44:0] max_term;
  logic [44:0] operand_flip;
  logic [44:0] max_flip;
  logic [44:0] above;
  logic [44:0] below;
  logic        greater;
  logic [44:0] distance;

  assign operand_term = {2'b00, operand_fixed_q} ^ {45{operand_q[31]}};
  assign max_term = {2'b00, max_fixed_q} ^ {45{max_negative_q}};
  assign operand_flip = ~operand_term;
  assign max_flip = ~max_term;
  assign above = operand_term + max_flip + {44'd0, operand_q[31]} + {44'd0, !max_negative_q};
  assign below = max_term + operand_flip + {44'd0, max_negative_q} + {44'd0, !operand_q[31]};
  assign greater = s1_first || (!above[44] && above != 45'd0);
  assign distance = greater ? above : below;

  always_ff @(posedge clk) begin
    if (s1_write && greater)
      max_q[s1_slot] <= operand_q;
  end

  logic [6:0]  whole_q;
  logic [15:0] fraction_q;
  logic        underflow_q;
  logic        greater_q;

  always_ff @(posedge clk) begin
    whole_q <= distance[24:18];
    fraction_q <= distance[17:2];
    underflow_q <= (|distance[44:25]) || (distance[24:18] >= 7'd126);
    greater_q <= greater;
  end

  // S2 TO S4: POWER OF TWO

  logic [7:0]  power_exp;
  logic [15:0] power_frac;
  logic        greater2_q;
  logic        greater3_q;

  attn_exp2 u_exp2 (
    .clk(clk),
    .whole(whole_q),
    .fraction(fraction_q),
    .underflow(underflow_q),
    .result_exp(power_exp),
    .result_frac(power_frac)
  );

  always_ff @(posedge clk) begin
    greater2_q <= greater_q;
    greater3_q <= greater2_q;
  end

  // S4: ALPHA AND P

  logic [7:0]  alpha_exp_q;
  logic [15:0] alpha_frac_q;
  logic [7:0]  p_exp_q;
  logic [15:0] p_frac_q;

  always_ff @(posedge clk) begin
    if (s4_load) begin
      if (s4_drain) begin
        alpha_exp_q <= power_exp;
        alpha_frac_q <= power_frac;
      end else if (s4_first) begin
        alpha_exp_q <= 8'd0;
        alpha_frac_q <= 16'd0;
      end else if (greater3_q) begin
        alpha_exp_q <= power_exp;
        alpha_frac_q <= power_frac;
      end else begin
        alpha_exp_q <= 8'd127;
        alpha_frac_q <= 16'd0;
      end
      if (s4_first || greater3_q) begin
        p_exp_q <= 8'd127;
        p_frac_q <= 16'd0;
      end else begin
        p_exp_q <= power_exp;
        p_frac_q <= power_frac;
      end
    end
  end

  // DELAYS

  // alpha and l meet the lane operands in S6, pv is needed in S8 and p by
  // the sum update in S9.
  logic [7:0]  p_exp_d1;
  logic [15:0] p_frac_d1;
  logic [7:0]  p_exp_d2;
  logic [15:0] p_frac_d2;
  logic [7:0]  p_exp_d4;
  logic [15:0] p_frac_d4;
  logic [31:0] sum_in_s6;

  always_ff @(posedge clk) begin
    alpha_exp <= alpha_exp_q;
    alpha_frac <= alpha_frac_q;
    p_exp_d1 <= p_exp_q;
    p_frac_d1 <= p_frac_q;
    p_exp_d2 <= p_exp_d1;
    p_frac_d2 <= p_frac_d1;
    pv_exp <= p_exp_d2;
    pv_frac <= p_frac_d2;
    p_exp_d4 <= pv_exp;
    p_frac_d4 <= pv_frac;
    sum_in_s6 <= sum_in_s5;
  end

  // S5 TO S13: SUM UPDATE

  // l is read one stage early to keep the slot select off the multiplier
  // input. The next pair of the slot reads it at least 16 cycles later,
  // after the write in S13.
  always_ff @(posedge clk) begin
    sum_in_s5 <= s4_first_sum ? 32'd0 : sum_q[s4_slot];
  end

  logic [31:0] scaled_sum;
  logic [31:0] new_sum;

  attn_mul_fp32 u_scale (
    .clk(clk),
    .a(sum_in_s6),
    .factor_exp(alpha_exp),
    .factor_frac(alpha_frac),
    .product(scaled_sum)
  );

  attn_add_fp32 u_accumulate (
    .clk(clk),
    .a(scaled_sum),
    .b({1'b0, p_exp_d4, p_frac_d4, 7'd0}),
    .sum(new_sum)
  );

  always_ff @(posedge clk) begin
    if (s13_write)
      sum_q[s13_slot] <= new_sum;
  end

endmodule
