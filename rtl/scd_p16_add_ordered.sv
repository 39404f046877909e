// Plane float adder, one operand order

module scd_p16_add_ordered (
  input  logic [5:0]  exp_big,
  input  logic [10:0] mantissa_big,
  input  logic [10:0] mantissa_small,
  input  logic [6:0]  distance,
  output logic [15:0] sum
);

  logic [3:0]  shift;
  logic [11:0] aligned;
  logic        guard;
  logic        sticky;
  logic [11:0] total;
  logic [11:0] total_plus;
  logic        overflow;
  logic        round_low;
  logic        round_high;
  logic        carry;
  logic        hidden;
  logic [6:0]  exp_sum;
  logic [9:0]  frac_sum;

  // Align the smaller operand, keeping a guard bit and a sticky bit
  assign shift = (distance > 7'd12) ? 4'd12 : distance[3:0];
  assign aligned = {mantissa_small, 1'b0} >> shift;
  assign guard = aligned[0];
  assign sticky = |(mantissa_small & 11'(((13'd1 << shift) - 13'd1) >> 1));

  // Form the sum and the sum plus one together
  scd_compound_add #(
    .WIDTH (12)
  ) u_sum (
    .a        ({1'b0, mantissa_big}),
    .b        ({1'b0, aligned[11:1]}),
    .sum      (total),
    .sum_plus (total_plus)
  );

  // Round to nearest even at either result position
  assign overflow = total[11];
  assign round_low = guard & (sticky | total[0]);
  assign round_high = total[0] & (guard | sticky | total[1]);
  assign carry = overflow | (round_low & total_plus[11]);
  assign hidden = carry | (round_low ? total_plus[10] : total[10]);

  always_comb begin
    if (overflow) begin
      frac_sum = round_high ? total_plus[10:1] : total[10:1];
    end else begin
      frac_sum = round_low ? total_plus[9:0] : total[9:0];
    end
  end

  // Pack, saturating above the largest plane value
  always_comb begin
    if (carry) begin
      exp_sum = 7'(exp_big) + 7'd1;
    end else if (hidden) begin
      exp_sum = 7'(exp_big);
    end else begin
      exp_sum = 7'd0;
    end
  end

  assign sum = exp_sum[6] ? 16'hffff : {exp_sum[5:0], frac_sum};

endmodule
