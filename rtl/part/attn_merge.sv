// Accumulator update add(mul(A, alpha), pv) in LANES lanes, and mul(A, g) in the drain.
module attn_merge #(
  parameter int LANES = 8,
  localparam int PAIRS = LANES / 2,
  localparam int SETS = 4 / PAIRS,
  localparam int SET_BITS = (SETS > 1) ? $clog2(SETS) : 1
) (
  input  logic                clk,

  input  logic                g1_clear,      // first token, A reads as zero
  input  logic                g1_sum_word,   // drain word 0, lane 0 takes l
  input  logic [SET_BITS-1:0] g1_set,        // which banks feed the lanes
  input  logic [63:0]         bank_data [4],
  input  logic [31:0]         sum_in,
  input  logic [7:0]          alpha_exp,
  input  logic [15:0]         alpha_frac,
  input  logic [31:0]         products [LANES],

  input  logic                g9_sum_word,
  input  logic [1:0]          g9_pair,       // bank of a drain word
  output logic [31:0]         results [LANES],
  output logic [63:0]         drain_word
);

  // G1 TO G9: LANES

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] row;
    logic [31:0] accumulator;
    logic [31:0] operand;
    logic [31:0] scaled;

    if (SETS > 1) begin : g_select
      assign row = bank_data[PAIRS * g1_set + lane / 2];
    end else begin : g_direct
      assign row = bank_data[lane / 2];
    end

    assign accumulator = row[32 * (lane % 2) +: 32];

    if (lane == 0) begin : g_sum_operand
      assign operand = g1_sum_word ? sum_in : (g1_clear ? 32'd0 : accumulator);
    end else begin : g_operand
      assign operand = g1_clear ? 32'd0 : accumulator;
    end

    // The macro output is registered before the multiplier.
    logic [31:0] operand_q;

    always_ff @(posedge clk) begin
      operand_q <= operand;
    end

    attn_mul_fp32 u_scale (
      .clk(clk),
      .a(operand_q),
      .factor_exp(alpha_exp),
      .factor_frac(alpha_frac),
      .product(scaled)
    );

    attn_add_fp32 u_add (
      .clk(clk),
      .a(scaled),
      .b(products[lane]),
      .sum(results[lane])
    );
  end

  // DRAIN WORD

  logic [63:0] pair_word;

  always_comb begin
    pair_word = {results[1], results[0]};
    for (int pair = 1; pair < PAIRS; pair++)
      if (int'(g9_pair) % PAIRS == pair)
        pair_word = {results[2 * pair + 1], results[2 * pair]};
  end
  assign drain_word = g9_sum_word ? {32'd0, results[0]} : pair_word;

endmodule
