// Two pipelined FP32 by FP32 dividers with a shared divisor, giving RNE BF16 quotients.
module attn_div_bf16 (
  input  logic        clk,
  input  logic [31:0] dividend_low,
  input  logic [31:0] dividend_high,
  input  logic [31:0] divisor,
  output logic [15:0] quotient_low,
  output logic [15:0] quotient_high
);

  localparam int STEPS = 4;  // stages of two quotient bits each

  logic [31:0] dividend [2];
  logic [23:0] divisor_mant;
  logic        divisor_zero;

  assign dividend[0] = dividend_low;
  assign dividend[1] = dividend_high;
  assign divisor_mant = {1'b1, divisor[22:0]};
  assign divisor_zero = divisor[30:23] == 8'd0;

  // SHARED DIVISOR PIPELINE

  logic [23:0] divisor_pipe [STEPS];

  always_ff @(posedge clk) begin
    divisor_pipe[0] <= divisor_mant;
    for (int s = 1; s < STEPS; s++) begin
      divisor_pipe[s] <= divisor_pipe[s-1];
    end
  end

  // LANES

  logic [15:0] result [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // Prescale so the quotient lies in [1, 2), then take its integer bit.
    logic [23:0] numerator;
    logic        below;
    logic [24:0] prescaled;
    logic [9:0]  exp_start;

    assign numerator = {1'b1, dividend[lane][22:0]};
    assign below = numerator < divisor_mant;
    assign prescaled = below ? {numerator, 1'b0} : {1'b0, numerator};
    assign exp_start = {2'b00, dividend[lane][30:23]} - {2'b00, divisor[30:23]} + 10'd127 - {9'd0, below};

    logic [24:0] remainder [STEPS+1];
    logic [24:0] remainder_n [STEPS+1];  // complement, read through the inverted flip-flop output
    logic [7:0]  bits [STEPS+1];
    logic [9:0]  exponent [STEPS+1];
    logic        sign [STEPS+1];
    logic        zero [STEPS+1];

    always_ff @(posedge clk) begin
      remainder_n[0] <= ~(prescaled - {1'b0, divisor_mant});
      bits[0] <= 8'd0;
      exponent[0] <= exp_start;
      sign[0] <= dividend[lane][31] ^ divisor[31];
      zero[0] <= divisor_zero || dividend[lane][30:23] == 8'd0;
    end

    for (genvar s = 0; s <= STEPS; s++) begin : g_remainder
      assign remainder[s] = ~remainder_n[s];
    end

    // Restoring steps, two quotient bits a stage.
    for (genvar s = 0; s < STEPS; s++) begin : g_step
      logic [24:0] shifted_first;
      logic [25:0] trial_first;
      logic [23:0] partial;
      logic [24:0] shifted_second;
      logic [25:0] trial_second;

      assign shifted_first = {remainder[s][23:0], 1'b0};
      assign trial_first = {1'b0, shifted_first} - {2'b00, divisor_pipe[s]};
      assign partial = trial_first[25] ? shifted_first[23:0] : trial_first[23:0];
      assign shifted_second = {partial, 1'b0};
      assign trial_second = {1'b0, shifted_second} - {2'b00, divisor_pipe[s]};

      always_ff @(posedge clk) begin
        remainder_n[s+1] <= ~(trial_second[25] ? shifted_second : trial_second[24:0]);
        bits[s+1] <= {bits[s][5:0], !trial_first[25], !trial_second[25]};
        exponent[s+1] <= exponent[s];
        sign[s+1] <= sign[s];
        zero[s+1] <= zero[s];
      end
    end

    // Round on seven fraction bits, guard and sticky.
    logic       round_up;
    logic [7:0] rounded;  // carry and fraction
    logic [9:0] exp_final;  // two's complement

    assign round_up = bits[STEPS][0] & ((remainder[STEPS] != 25'd0) | bits[STEPS][1]);
    assign rounded = {1'b0, bits[STEPS][7:1]} + {7'd0, round_up};
    assign exp_final = exponent[STEPS] + {9'd0, rounded[7]};

    always_ff @(posedge clk) begin
      if (zero[STEPS] || exp_final[9] || exp_final == 10'd0) begin
        result[lane] <= 16'd0;
      end else if (exp_final[8:0] >= 9'd255) begin
        result[lane] <= {sign[STEPS], 8'hFF, 7'd0};
      end else begin
        result[lane] <= {sign[STEPS], exp_final[7:0], rounded[6:0]};
      end
    end
  end

  assign quotient_low = result[0];
  assign quotient_high = result[1];

endmodule
