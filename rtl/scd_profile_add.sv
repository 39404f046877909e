// Profile running-sum adder

module scd_profile_add (
  input  logic [16:0] mantissa_big,
  input  logic [16:0] mantissa_small,
  input  logic [7:0]  exp_big,
  input  logic [4:0]  distance_high,
  input  logic [4:0]  distance_low,
  input  logic [4:0]  distance_sticky,
  output logic [15:0] frac,
  output logic        hidden,
  output logic [7:0]  exponent,
  output logic        carry
);

  logic [17:0] aligned;
  logic [16:0] small_int;
  logic        guard;
  logic        sticky;
  logic [17:0] total;
  logic [17:0] total_plus;
  logic        overflow;
  logic        round_low;
  logic        round_high;

  // Align the smaller operand, keeping a guard bit and a sticky bit.
  // Each half of the shifter and the sticky mask has its own copy of the distance to limit fanout.
  assign aligned[17:9] = 9'(({mantissa_small, 1'b0} >> distance_high) >> 9);
  assign aligned[8:0] = 9'({mantissa_small, 1'b0} >> distance_low);
  assign small_int = aligned[17:1];
  assign guard = aligned[0];
  assign sticky = |(mantissa_small & 17'(((19'd1 << distance_sticky) - 19'd1) >> 1));

  // Form the sum and the sum plus one together
  scd_compound_add #(
    .WIDTH (18)
  ) u_sum (
    .a        ({1'b0, mantissa_big}),
    .b        ({1'b0, small_int}),
    .sum      (total),
    .sum_plus (total_plus)
  );

  // Round to nearest even at either result position
  assign overflow = total[17];
  assign round_low = guard & (sticky | total[0]);
  assign round_high = total[0] & (guard | sticky | total[1]);

  // Pick the result, which never needs more than one right shift
  assign carry = overflow | (round_low & total_plus[17]);
  assign hidden = carry | (round_low ? total_plus[16] : total[16]);
  assign exponent = carry ? exp_big + 8'd1 : exp_big;

  always_comb begin
    if (overflow) begin
      frac = round_high ? total_plus[16:1] : total[16:1];
    end else begin
      frac = round_low ? total_plus[15:0] : total[15:0];
    end
  end

endmodule
