// Exact E4M3 dot product over 64 elements, LANES a cycle, rounded once to FP32.
module attn_dot #(
  parameter int LANES = 8,
  localparam int STEPS = 64 / LANES,
  localparam int STEP_BITS = $clog2(STEPS)
) (
  input  logic                   clk,
  input  logic [STEP_BITS-1:0]   d0_step,     // step of the pair in D0
  input  logic                   d2_first,    // step 0 of the pair in D2
  input  logic [63:0]            query_row,
  input  logic [8*LANES-1:0]     key_elements,
  output logic [31:0]            score
);

  // D0: DECODE AND SIGNIFICAND PRODUCTS

  logic [8*LANES-1:0] query_elements;

  if (LANES == 8) begin : g_query_full
    assign query_elements = query_row;
  end else begin : g_query_part
    localparam int PARTS = 8 / LANES;
    assign query_elements = query_row[8*LANES*(int'(d0_step) % PARTS) +: 8*LANES];
  end

  logic [7:0] sig_prod_q [LANES];
  logic [4:0] shift_q [LANES];
  logic       neg_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    logic [7:0] q;
    logic [7:0] k;
    logic [3:0] q_sig;
    logic [3:0] k_sig;
    logic [3:0] q_shift;
    logic [3:0] k_shift;
    logic       nan;

    assign q = query_elements[8*lane +: 8];
    assign k = key_elements[8*lane +: 8];
    assign q_sig = {q[6:3] != 4'd0, q[2:0]};
    assign k_sig = {k[6:3] != 4'd0, k[2:0]};
    assign q_shift = (q[6:3] == 4'd0) ? 4'd0 : q[6:3] - 4'd1;
    assign k_shift = (k[6:3] == 4'd0) ? 4'd0 : k[6:3] - 4'd1;
    // 0x7F and 0xFF are NaN and count as zero.
    assign nan = (q[6:0] == 7'h7f) || (k[6:0] == 7'h7f);

    always_ff @(posedge clk) begin
      sig_prod_q[lane] <= nan ? 8'd0 : q_sig * k_sig;
      shift_q[lane] <= q_shift + k_shift;
      neg_q[lane] <= !nan && (q[7] ^ k[7]);
    end
  end

  // D1: ALIGN AND COMPRESS

  // Negative terms enter as one's complement, and their count is added as
  // one more operand, so no negation carry chain sits in this stage.
  localparam int OPERANDS = LANES + 1;

  logic [42:0] term [OPERANDS];

  always_comb begin
    logic [3:0] negatives;
    negatives = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [42:0] magnitude;
      magnitude = {35'd0, sig_prod_q[lane]} << shift_q[lane];
      term[lane] = neg_q[lane] ? ~magnitude : magnitude;
      negatives = negatives + {3'd0, neg_q[lane]};
    end
    term[LANES] = {39'd0, negatives};
  end

  logic [42:0] partial_sum;
  logic [42:0] partial_carry;

  if (LANES == 8) begin : g_tree9
    logic [42:0] s1 [3];
    logic [42:0] c1 [3];
    logic [42:0] s2 [2];
    logic [42:0] c2 [2];
    logic [42:0] s3;
    logic [42:0] c3;

    for (genvar group = 0; group < 3; group++) begin : g_level1
      attn_csa #(.WIDTH(43)) u_csa (
        .x(term[3*group]), .y(term[3*group+1]), .z(term[3*group+2]),
        .sum(s1[group]), .carry(c1[group])
      );
    end
    attn_csa #(.WIDTH(43)) u_csa2a (.x(s1[0]), .y(c1[0]), .z(s1[1]), .sum(s2[0]), .carry(c2[0]));
    attn_csa #(.WIDTH(43)) u_csa2b (.x(c1[1]), .y(s1[2]), .z(c1[2]), .sum(s2[1]), .carry(c2[1]));
    attn_csa #(.WIDTH(43)) u_csa3 (.x(s2[0]), .y(c2[0]), .z(s2[1]), .sum(s3), .carry(c3));
    attn_csa #(.WIDTH(43)) u_csa4 (.x(s3), .y(c3), .z(c2[1]), .sum(partial_sum), .carry(partial_carry));
  end else begin : g_tree5
    logic [42:0] s1;
    logic [42:0] c1;
    logic [42:0] s2;
    logic [42:0] c2;

    attn_csa #(.WIDTH(43)) u_csa1 (.x(term[0]), .y(term[1]), .z(term[2]), .sum(s1), .carry(c1));
    attn_csa #(.WIDTH(43)) u_csa2 (.x(s1), .y(c1), .z(term[3]), .sum(s2), .carry(c2));
    attn_csa #(.WIDTH(43)) u_csa3 (.x(s2), .y(c2), .z(term[4]), .sum(partial_sum), .carry(partial_carry));
  end

  // The lowest bits of the final carry are always zero: one bit for the tree
  // of five operands, two for that of nine.
  localparam int CARRY_LOW = (LANES == 8) ? 2 : 1;

  logic [42:0]          sum_q;
  logic [42:CARRY_LOW]  carry_q;

  always_ff @(posedge clk) begin
    sum_q <= partial_sum;
    carry_q <= partial_carry[42:CARRY_LOW];
  end

  // D2: ACCUMULATE

  // The sum is exact in 43 bits, so the accumulator wraps modulo 2^43 freely.
  logic [42:0] total_q;

  always_ff @(posedge clk) begin
    total_q <= (d2_first ? 43'd0 : total_q) + sum_q + {carry_q, CARRY_LOW'(0)};
  end

  // C1: MAGNITUDE AND LEADING ZEROS

  logic [41:0] magnitude;
  logic [5:0]  zeros;

  assign magnitude = total_q[42] ? 42'(-total_q) : total_q[41:0];

  always_comb begin
    zeros = 6'd42;
    for (int k = 0; k < 42; k++)
      if (magnitude[k])
        zeros = 6'(41 - k);
  end

  logic [41:0] magnitude_q;
  logic [5:0]  zeros_q;
  logic        negative_q;

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    zeros_q <= zeros;
    negative_q <= total_q[42];
  end

  // C2: NORMALIZE

  logic [40:0] normal_q;     // below the leading one
  logic [5:0]  zeros2_q;
  logic        negative2_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    normal_q <= 41'(magnitude_q << zeros_q);
    zeros2_q <= zeros_q;
    negative2_q <= negative_q;
    zero_q <= magnitude_q == 42'd0;
  end

  // C3: ROUND

  // The score is S * 2^-18, so a leading one at bit 41 has exponent 23.
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent;

  assign round_up = normal_q[17] && ((|normal_q[16:0]) || normal_q[18]);
  assign rounded = {1'b0, normal_q[40:18]} + {23'd0, round_up};
  assign exponent = 8'd150 - {2'd0, zeros2_q} + {7'd0, rounded[23]};

  always_ff @(posedge clk) begin
    if (zero_q)
      score <= 32'd0;
    else
      score <= {negative2_q, exponent, rounded[22:0]};
  end

endmodule
