// Plane float adder

module scd_p16_add (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  logic [5:0]  exp_a;
  logic [5:0]  exp_b;
  logic [10:0] mantissa_a;
  logic [10:0] mantissa_b;
  logic [6:0]  a_minus_b;
  logic [6:0]  b_minus_a;
  logic [15:0] sum_a_big;
  logic [15:0] sum_b_big;

  // Unpack, with a subnormal taking exponent 1 and no hidden bit
  assign exp_a = (a[15:10] == 6'd0) ? 6'd1 : a[15:10];
  assign exp_b = (b[15:10] == 6'd0) ? 6'd1 : b[15:10];
  assign mantissa_a = {a[15:10] != 6'd0, a[9:0]};
  assign mantissa_b = {b[15:10] != 6'd0, b[9:0]};

  // Take the exponent difference both ways
  assign a_minus_b = 7'(exp_a) - 7'(exp_b);
  assign b_minus_a = 7'(exp_b) - 7'(exp_a);

  // Add for both orders and keep the one that was right.
  // The order is known late, so it only steers the final result.
  scd_p16_add_ordered u_a_big (
    .exp_big        (exp_a),
    .mantissa_big   (mantissa_a),
    .mantissa_small (mantissa_b),
    .distance       (a_minus_b),
    .sum            (sum_a_big)
  );

  scd_p16_add_ordered u_b_big (
    .exp_big        (exp_b),
    .mantissa_big   (mantissa_b),
    .mantissa_small (mantissa_a),
    .distance       (b_minus_a),
    .sum            (sum_b_big)
  );

  assign sum = a_minus_b[6] ? sum_b_big : sum_a_big;

endmodule
