// Value products mulv(p, v) for LANES elements a cycle.
module attn_vacc #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 g4_zero,      // drain word, no value term
  input  logic [7:0]           p_exp,
  input  logic [15:0]          p_frac,
  input  logic [8*LANES-1:0]   value_elements,
  output logic [31:0]          products [LANES]
);

  // G3: ELEMENTS

  logic [8*LANES-1:0] value_q;

  always_ff @(posedge clk) begin
    value_q <= value_elements;
  end

  // G4: EXACT PRODUCT

  // p has 17 significant bits and v at most 4, so the product is exact and
  // only the flush below 2^-126 applies.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0]  v;
    logic [3:0]  v_sig;
    logic signed [4:0] v_exp;   // unbiased exponent of the leading bit
    logic        v_zero;
    logic [20:0] full;
    logic        top;
    logic signed [9:0] exp_final;
    logic [19:0] mant;          // fraction above the three zero bits

    assign v = value_q[8*lane +: 8];
    assign v_zero = (v[6:0] == 7'h00) || (v[6:0] == 7'h7f);

    always_comb begin
      if (v[6:3] != 4'd0) begin
        v_sig = {1'b1, v[2:0]};
        v_exp = 5'(v[6:3]) - 5'sd7;
      end else if (v[2]) begin
        v_sig = {v[2:0], 1'b0};
        v_exp = -5'sd7;
      end else if (v[1]) begin
        v_sig = {v[1:0], 2'b00};
        v_exp = -5'sd8;
      end else begin
        v_sig = {v[0], 3'b000};
        v_exp = -5'sd9;
      end
    end

    assign full = {1'b1, p_frac} * v_sig;
    assign top = full[20];
    assign mant = top ? full[19:0] : {full[18:0], 1'b0};
    assign exp_final = 10'(p_exp) + 10'(v_exp) + 10'(top);

    // The low three fraction bits of a product are always zero.
    logic [31:3] product_q;

    always_ff @(posedge clk) begin
      if (g4_zero || v_zero || p_exp == 8'd0 || exp_final <= 10'sd0)
        product_q <= '0;
      else
        product_q <= {v[7], exp_final[7:0], mant};
    end

    assign products[lane] = {product_q, 3'b000};
  end

endmodule
