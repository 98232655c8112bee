// Carry-save adder, three operands to a sum and a shifted carry.
module attn_csa #(
  parameter int WIDTH = 43
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [WIDTH-1:0] z,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = x ^ y ^ z;
  assign majority = (x & y) | (x & z) | (y & z);
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
