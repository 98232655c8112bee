// Three-stage FP32 multiply by a positive factor with a 17-bit significand, RNE.
module attn_mul_fp32 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [7:0]  factor_exp,   // biased, 0 reads as zero
  input  logic [15:0] factor_frac,
  output logic [31:0] product
);

  // STAGE 1: PARTIAL PRODUCTS

  logic [23:0] sig_a;
  logic [16:0] sig_f;

  assign sig_a = {1'b1, a[22:0]};
  assign sig_f = {1'b1, factor_frac};

  // The product is taken in three slices of the factor to keep this stage
  // short.
  logic [29:0] low_q;
  logic [29:0] middle_q;
  logic [28:0] high_q;
  logic [8:0]  exp_sum_q;
  logic        sign_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    low_q <= sig_a * sig_f[5:0];
    middle_q <= sig_a * sig_f[11:6];
    high_q <= sig_a * sig_f[16:12];
    exp_sum_q <= a[30:23] + factor_exp;
    sign_q <= a[31];
    zero_q <= (a[30:23] == 8'd0) || (factor_exp == 8'd0);
  end

  // STAGE 2: SUM

  logic [40:0] full_q;
  logic [8:0]  exp_sum2_q;
  logic        sign2_q;
  logic        zero2_q;

  always_ff @(posedge clk) begin
    full_q <= {11'd0, low_q} + {5'd0, middle_q, 6'd0} + {high_q, 12'd0};
    exp_sum2_q <= exp_sum_q;
    sign2_q <= sign_q;
    zero2_q <= zero_q;
  end

  // STAGE 3: NORMALIZE, ROUND AND FLUSH

  logic        top;
  logic [22:0] mant;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic signed [9:0] exp_base;
  logic signed [9:0] exp_final;

  assign top = full_q[40];
  assign mant = top ? full_q[39:17] : full_q[38:16];
  assign guard = top ? full_q[16] : full_q[15];
  assign sticky = top ? (|full_q[15:0]) : (|full_q[14:0]);
  assign round_up = guard && (sticky || mant[0]);
  assign rounded = {1'b0, mant} + {23'd0, round_up};
  assign exp_base = signed'({1'b0, exp_sum2_q}) - 10'sd127 + signed'({9'd0, top});
  assign exp_final = exp_base + signed'({9'd0, rounded[23]});

  always_ff @(posedge clk) begin
    if (zero2_q || exp_final <= 10'sd0)
      product <= 32'd0;
    else
      product <= {sign2_q, exp_final[7:0], rounded[22:0]};
  end

endmodule
