// Radix-4 Booth multiplier for the lanes

module scd_lane_multiply (
  input  logic signed [8:0]  multiplicand,
  input  logic signed [7:0]  multiplier,
  output logic signed [17:0] product
);

  logic [8:0]  recode;
  logic [3:0]  one;
  logic [3:0]  two;
  logic [3:0]  negate;
  logic [10:0] row [4];
  logic [17:0] negate_bits;

  // Recode the multiplier into four digits in -2..+2
  assign recode = {multiplier, 1'b0};

  for (genvar i = 0; i < 4; i++) begin : g_digit

    logic [10:0] magnitude;
    logic [10:0] selected;

    assign one[i] = recode[2*i+1] ^ recode[2*i];
    assign two[i] = (recode[2*i+2] & ~recode[2*i+1] & ~recode[2*i]) | (~recode[2*i+2] & recode[2*i+1] & recode[2*i]);
    assign negate[i] = recode[2*i+2] & ~(recode[2*i+1] & recode[2*i]);

    // Select 0, x or 2x and invert for a negative digit
    assign magnitude = two[i] ? 11'(signed'({multiplicand, 1'b0})) : (one[i] ? 11'(multiplicand) : 11'd0);
    assign selected = magnitude ^ {11{negate[i]}};

    // Replace the sign extension by an inverted sign bit and a constant
    assign row[i] = {~selected[10], selected[9:0]};

  end

  // Complete the two's complement of negative digits
  assign negate_bits = {11'd0, negate[3], 1'b0, negate[2], 1'b0, negate[1], 1'b0, negate[0]};

  // Sum the rows with the sign constant, minus (2^10 + 2^12 + 2^14 + 2^16) modulo 2^18
  assign product = 18'(row[0]) + (18'(row[1]) << 2) + (18'(row[2]) << 4) + (18'(row[3]) << 6) + negate_bits + 18'h2ac00;

endmodule
