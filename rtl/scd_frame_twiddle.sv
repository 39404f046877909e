// Rounded twiddle product

module scd_frame_twiddle (
  input  logic signed [19:0] value,
  input  logic signed [19:0] even,
  output logic signed [19:0] result
);

  // The sum is kept modulo 2^35, which is exact for the 20 result bits above bit 15
  localparam int WIDTH = 35;

  logic [WIDTH-1:0] value_wide;
  logic [WIDTH-1:0] row [8];
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [3];
  logic [WIDTH-1:0] level4 [2];
  logic [14:0]      unused_low;
  logic [WIDTH-1:0] unused_plus;
  logic             negative;

  // Multiply by 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1
  assign value_wide = WIDTH'(value);
  assign row[0] = value_wide << 14;
  assign row[1] = value_wide << 12;
  assign row[2] = value_wide << 11;
  assign row[3] = value_wide << 9;
  assign row[4] = value_wide << 7;
  assign row[5] = value_wide << 1;

  // Add the even part above the rounding point
  assign row[6] = WIDTH'(even) << 15;

  // Add 2^14 for a positive value and 2^14 - 1 for a negative one, which rounds ties away from zero
  assign negative = value[19];
  assign row[7] = WIDTH'({~negative, {14{negative}}});

  // Reduce eight rows to two with carry-save adders
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum_bits;
    logic [WIDTH-1:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  assign {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
  assign level1[4] = row[6];
  assign level1[5] = row[7];
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);

  // Resolve the carries with a prefix adder
  scd_compound_add #(
    .WIDTH (WIDTH)
  ) u_sum (
    .a        (level4[0]),
    .b        (level4[1]),
    .sum      ({result, unused_low}),
    .sum_plus (unused_plus)
  );

endmodule
