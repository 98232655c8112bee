// Two-stage FP32 adder, RNE, with results below 2^-126 and every zero as +0.
module attn_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // STAGE 1: ORDER, ALIGN AND ADD

  logic        a_larger;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  exp_diff;
  logic [4:0]  shift;
  logic [26:0] larger_sig;
  logic [26:0] smaller_sig;   // significand, guard, round and sticky places
  logic [26:0] shifted_out;
  logic [26:0] aligned;

  assign a_larger = a[30:0] >= b[30:0];
  assign larger = a_larger ? a : b;
  assign smaller = a_larger ? b : a;
  assign diff_ab = a[30:23] - b[30:23];
  assign diff_ba = b[30:23] - a[30:23];
  assign exp_diff = a_larger ? diff_ab : diff_ba;  // both formed beside the compare
  assign shift = (exp_diff > 8'd31) ? 5'd31 : exp_diff[4:0];
  assign larger_sig = (larger[30:23] == 8'd0) ? 27'd0 : {1'b1, larger[22:0], 3'b000};
  assign smaller_sig = (smaller[30:23] == 8'd0) ? 27'd0 : {1'b1, smaller[22:0], 3'b000};

  for (genvar i = 0; i < 27; i++) begin : g_sticky
    assign shifted_out[i] = smaller_sig[i] && shift > 5'(i);
  end

  assign aligned = (smaller_sig >> shift) | {26'd0, |shifted_out};

  logic [27:0] raw;
  logic [26:0] magnitude_q;
  logic        carry_q;
  logic [7:0]  exp_q;
  logic        sign_q;

  assign raw = (larger[31] ^ smaller[31]) ? {1'b0, larger_sig} - {1'b0, aligned}
                                          : {1'b0, larger_sig} + {1'b0, aligned};

  always_ff @(posedge clk) begin
    magnitude_q <= raw[27] ? {raw[27:2], raw[1] | raw[0]} : raw[26:0];
    carry_q <= raw[27];
    exp_q <= larger[30:23];
    sign_q <= larger[31];
  end

  // STAGE 2: NORMALIZE AND ROUND

  logic [4:0]  lead_zeros;
  logic [31:0] shifted [6];
  logic [26:0] normalized;
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded;
  logic [9:0]  exp_base;  // two's complement
  logic [9:0]  exp_next;
  logic [7:0]  exp_result;
  logic        underflow;
  logic        overflow;

  // Normalize in five steps of 16, 8, 4, 2 and 1 places, each deciding one bit of the count.
  assign shifted[0] = {magnitude_q, 5'd0};

  for (genvar k = 0; k < 5; k++) begin : g_normalize
    localparam int PLACES = 16 >> k;

    assign lead_zeros[4-k] = shifted[k][31 -: PLACES] == '0;
    assign shifted[k+1] = lead_zeros[4-k] ? shifted[k] << PLACES : shifted[k];
  end

  assign normalized = shifted[5][31:5];
  assign round_up = normalized[2] & (normalized[1] | normalized[0] | normalized[3]);
  assign round_carry = round_up & (&normalized[26:3]);
  assign rounded = normalized[25:3] + {22'd0, round_up};

  // Both exponents and their range checks are formed beside the rounding, which then only selects.
  assign exp_base = {2'b00, exp_q} + {9'd0, carry_q} - {5'd0, lead_zeros};
  assign exp_next = exp_base + 10'd1;
  assign exp_result = round_carry ? exp_next[7:0] : exp_base[7:0];
  assign underflow = round_carry ? (exp_next[9] || exp_next == 10'd0) : (exp_base[9] || exp_base == 10'd0);
  assign overflow = round_carry ? (!exp_next[9] && exp_next[8:0] >= 9'd255) : (!exp_base[9] && exp_base[8:0] >= 9'd255);

  always_ff @(posedge clk) begin
    if (magnitude_q == 27'd0 || underflow) begin
      sum <= 32'd0;
    end else if (overflow) begin
      sum <= {sign_q, 8'hFF, 23'd0};
    end else begin
      sum <= {sign_q, exp_result, rounded};
    end
  end

endmodule
