// One query element times the scale, rounded RNE to OCP E4M3, in one register stage.
module attn_e4m3_cvt (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] element,
  input  logic [15:0] scale,
  output logic [7:0]  code,
  output logic        nan,
  output logic        saturated
);

  // CLASSIFY AND MULTIPLY

  logic element_zero;
  logic element_inf;
  logic element_nan;
  logic scale_zero;
  logic scale_inf;
  logic scale_nan;

  assign element_zero = element[14:7] == 8'd0;
  assign element_inf = element[14:7] == 8'hFF && element[6:0] == 7'd0;
  assign element_nan = element[14:7] == 8'hFF && element[6:0] != 7'd0;
  assign scale_zero = scale[14:7] == 8'd0;
  assign scale_inf = scale[14:7] == 8'hFF && scale[6:0] == 7'd0;
  assign scale_nan = scale[14:7] == 8'hFF && scale[6:0] != 7'd0;

  logic        nan_case;
  logic        inf_case;
  logic        zero_case;

  assign nan_case = element_nan || scale_nan || (element_inf && scale_zero) || (scale_inf && element_zero);
  assign inf_case = element_inf || scale_inf;
  assign zero_case = element_zero || scale_zero;

  logic [15:0] product;
  logic [8:0]  exp_sum;
  logic        sign;
  logic        inf_only;
  logic        zero_only;

  assign product = {8'd1, element[6:0]} * {8'd1, scale[6:0]};
  assign exp_sum = {1'b0, element[14:7]} + {1'b0, scale[14:7]};
  assign sign = element[15] ^ scale[15];
  assign inf_only = !nan_case && inf_case;
  assign zero_only = !nan_case && !inf_case && zero_case;

  // NORMALIZE, ROUND AND ENCODE

  logic [15:0] significand;  // leading one at bit 15
  logic [9:0]  exp_biased;   // unbiased exponent plus 254
  logic        overflow;
  logic        normal;
  logic [3:0]  sub_shift;
  logic [23:0] sub_aligned;
  logic [6:0]  truncated;
  logic        guard;
  logic        sticky;
  logic [6:0]  rounded;

  assign significand = product[15] ? product : {product[14:0], 1'b0};
  assign exp_biased = {1'b0, exp_sum} + {9'd0, product[15]};
  assign overflow = exp_biased > 10'd262 || (exp_biased == 10'd262 && significand > 16'hE000);
  assign normal = exp_biased >= 10'd248;

  // Subnormal shifts beyond four extra places all round to zero, so the shift is clipped there.
  assign sub_shift = (exp_biased <= 10'd243) ? 4'd4 : 4'(10'd247 - exp_biased);
  assign sub_aligned = {significand, 8'd0} >> sub_shift;

  always_comb begin
    if (normal) begin
      truncated = {4'(exp_biased - 10'd247), significand[14:12]};
      guard = significand[11];
      sticky = |significand[10:0];
    end else begin
      truncated = {4'd0, sub_aligned[23:21]};
      guard = sub_aligned[20];
      sticky = |sub_aligned[19:0];
    end
  end

  assign rounded = truncated + {6'd0, guard & (sticky | truncated[0])};

  always_ff @(posedge clk) begin
    if (load) begin
      nan <= nan_case;
      saturated <= inf_only || (!nan_case && !zero_only && overflow);
      if (nan_case || zero_only || (!inf_only && !overflow && rounded == 7'd0)) begin
        code <= 8'h00;
      end else if (inf_only || overflow) begin
        code <= {sign, 7'h7E};
      end else begin
        code <= {sign, rounded};
      end
    end
  end

endmodule
