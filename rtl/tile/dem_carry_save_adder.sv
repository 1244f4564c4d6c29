module dem_carry_save_adder #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [WIDTH-1:0] z,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // carry bit m has the weight of sum bit m + 1, so callers place it one column up.
  assign sum = x ^ y ^ z;
  assign carry = (x & y) | (x & z) | (y & z);

endmodule
