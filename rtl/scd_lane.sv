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

  // Register the three real products
  always_ff @(posedge clk) begin
    k1_q <= c * sum_ab;
    k2_q <= a * sum_cd;
    k3_q <= b * diff_cd;
  end

  // Combine them into (ac + bd) + j(bc - ad)
  assign p_i = k1_q - k3_q;
  assign p_q = k1_q - k2_q;

endmodule
