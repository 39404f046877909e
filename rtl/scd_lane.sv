// Conjugate product lane

module scd_lane (
  input  logic               clk,
  input  logic        [15:0] x_k,
  input  logic        [15:0] x_l,
  output logic signed [17:0] p_i,
  output logic signed [17:0] p_q
);

  logic signed [7:0]  a;
  logic signed [7:0]  b;
  logic signed [7:0]  c;
  logic signed [7:0]  d;
  logic signed [8:0]  sum_ab;
  logic signed [8:0]  sum_cd;
  logic signed [8:0]  diff_cd;
  logic signed [17:0] k1;
  logic signed [17:0] k2;
  logic signed [17:0] k3;
  logic signed [17:0] k1_q;
  logic signed [17:0] k2_q;
  logic signed [17:0] k3_q;

  // Split the two bins into I and Q
  assign a = x_k[7:0];
  assign b = x_k[15:8];
  assign c = x_l[7:0];
  assign d = x_l[15:8];

  // Form the pre-adder terms
  assign sum_ab = a + b;
  assign sum_cd = c + d;
  assign diff_cd = c - d;

  // Form the three real products
  scd_lane_multiply u_k1 (
    .multiplicand (sum_ab),
    .multiplier   (c),
    .product      (k1)
  );

  scd_lane_multiply u_k2 (
    .multiplicand (sum_cd),
    .multiplier   (a),
    .product      (k2)
  );

  scd_lane_multiply u_k3 (
    .multiplicand (diff_cd),
    .multiplier   (b),
    .product      (k3)
  );

  always_ff @(posedge clk) begin
    k1_q <= k1;
    k2_q <= k2;
    k3_q <= k3;
  end

  // Combine them into (ac + bd) + j(bc - ad)
  assign p_i = k1_q - k3_q;
  assign p_q = k1_q - k2_q;

endmodule
