// Four-stage FP32 adder, RNE, with results below 2^-126 and every zero as +0.
module attn_add_fp32 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // STAGE 1: ORDER AND ALIGN

  logic        swap;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  shift;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [26:0] smaller_ext;
  logic [26:0] smaller_shifted;
  logic [26:0] shifted_out;
  logic        sticky;

  assign swap = b[30:0] > a[30:0];
  assign diff_ab = a[30:23] - b[30:23];
  assign diff_ba = b[30:23] - a[30:23];
  assign shift = swap ? diff_ba : diff_ab;
  assign larger = swap ? b : a;
  assign smaller = swap ? a : b;
  assign smaller_ext = (smaller[30:23] == 8'd0) ? 27'd0 : {1'b1, smaller[22:0], 3'b000};
  assign smaller_shifted = (shift > 8'd26) ? 27'd0 : (smaller_ext >> shift[4:0]);
  assign shifted_out = (shift > 8'd26) ? smaller_ext : (smaller_ext & ~(27'h7ffffff << shift[4:0]));
  assign sticky = |shifted_out;

  logic [23:0] larger_sig_q;
  logic [26:0] smaller_q;    // aligned, guard, round, sticky
  logic [7:0]  exp_q;
  logic        sign_q;
  logic        subtract_q;

  always_ff @(posedge clk) begin
    larger_sig_q <= (larger[30:23] == 8'd0) ? 24'd0 : {1'b1, larger[22:0]};
    smaller_q <= {smaller_shifted[26:1], smaller_shifted[0] | sticky};
    exp_q <= larger[30:23];
    sign_q <= larger[31];
    subtract_q <= a[31] ^ b[31];
  end

  // STAGE 2: ADD AND COUNT ZEROS

  logic [27:0] total;
  logic [4:0]  zeros;

  assign total = subtract_q ? ({1'b0, larger_sig_q, 3'b000} - {1'b0, smaller_q})
                            : ({1'b0, larger_sig_q, 3'b000} + {1'b0, smaller_q});

  always_comb begin
    zeros = 5'd28;
    for (int k = 0; k < 28; k++)
      if (total[k])
        zeros = 5'(27 - k);
  end

  logic [27:0] total_q;
  logic [4:0]  zeros_q;
  logic [7:0]  exp2_q;
  logic        sign2_q;

  always_ff @(posedge clk) begin
    total_q <= total;
    zeros_q <= zeros;
    exp2_q <= exp_q;
    sign2_q <= sign_q;
  end

  // STAGE 3: NORMALIZE

  logic [26:0] normal_q;     // below the leading one
  logic signed [9:0] exp3_q;
  logic        sign3_q;
  logic        zero3_q;

  always_ff @(posedge clk) begin
    normal_q <= 27'(total_q << zeros_q);
    exp3_q <= signed'({2'b00, exp2_q}) + 10'sd1 - signed'({5'd0, zeros_q});
    sign3_q <= sign2_q;
    zero3_q <= total_q == 28'd0;
  end

  // STAGE 4: ROUND AND FLUSH

  logic        round_up;
  logic [23:0] rounded;
  logic signed [9:0] exp_final;

  assign round_up = normal_q[3] && ((|normal_q[2:0]) || normal_q[4]);
  assign rounded = {1'b0, normal_q[26:4]} + {23'd0, round_up};
  assign exp_final = exp3_q + signed'({9'd0, rounded[23]});

  always_ff @(posedge clk) begin
    if (zero3_q || exp_final <= 10'sd0)
      sum <= 32'd0;
    else
      sum <= {sign3_q, exp_final[7:0], rounded[22:0]};
  end

endmodule
